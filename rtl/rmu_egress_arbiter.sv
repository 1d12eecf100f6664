// Egress arbiter and the link request credit count
module rmu_egress_arbiter
  import rmu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [SLICES-1:0]            egr_request,
  output logic [SLICES-1:0]            egr_grant,
  input  logic                         link_credit,
  output logic [LREQ_CREDIT_WIDTH-1:0] credits
);

  // A slice's request in the cycle after its grant is stale, so that slice
  // is passed over for one cycle. The grant is registered here, in the strip,
  // and the slice acts on it without a pin register of its own, so each half
  // of the round trip gets a whole cycle.
  logic [SLICES-1:0] request;
  logic [SLICES-1:0] pick;

  assign request = egr_request & ~egr_grant;

  rmu_round_robin #(.WIDTH(SLICES)) u_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .enable  (credits != '0),
    .grant   (pick)
  );

  // The count for both outcomes is formed ahead of the late requests, which
  // only choose between them. A grant is given whenever a request meets a
  // credit.
  logic                         granting;
  logic [LREQ_CREDIT_WIDTH-1:0] credits_kept;
  logic [LREQ_CREDIT_WIDTH-1:0] credits_spent;

  assign granting = request != '0 && credits != '0;
  assign credits_kept = credits + LREQ_CREDIT_WIDTH'(link_credit);
  assign credits_spent = credits - LREQ_CREDIT_WIDTH'(!link_credit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_grant <= '0;
      credits <= '0;
    end else begin
      egr_grant <= pick;
      credits <= granting ? credits_spent : credits_kept;
    end
  end

endmodule
