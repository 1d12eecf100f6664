// Round-robin pick of one request, starting after the last grant
module rmu_round_robin #(
  parameter int WIDTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             enable,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] last_grant;
  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] upper;
  logic [WIDTH-1:0] pick_upper;
  logic [WIDTH-1:0] pick_any;

  // positions above the last grant, from the register alone
  assign after_last = ~(last_grant | (last_grant - 1'b1));

  // lowest request above the last grant, else the lowest of all
  assign upper = request & after_last;
  assign pick_upper = upper & (~upper + 1'b1);
  assign pick_any = request & (~request + 1'b1);
  assign grant = !enable ? '0 : (upper != '0) ? pick_upper : pick_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= '0;
    end else if (grant != '0) begin
      last_grant <= grant;
    end
  end

endmodule
