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
  // Each position checks all lower ones at once, which is shallower than a carry.
  assign upper = request & after_last;

  for (genvar k = 0; k < WIDTH; k++) begin : g_pick
    if (k == 0) begin : g_first
      assign pick_upper[k] = upper[k];
      assign pick_any[k] = request[k];
    end else begin : g_next
      assign pick_upper[k] = upper[k] && upper[k-1:0] == '0;
      assign pick_any[k] = request[k] && request[k-1:0] == '0;
    end
  end

  assign grant = !enable ? '0 : (upper != '0) ? pick_upper : pick_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= '0;
    end else if (grant != '0) begin
      last_grant <= grant;
    end
  end

endmodule
