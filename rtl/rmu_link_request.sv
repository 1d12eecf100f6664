// Link request path along the north strip: the slices' OR bus, a register at
// the middle of the strip, and the link request register at the east edge.
// The middle register takes the request path's spare cycle, because a word from
// the outer slices cannot cross the die and its OR tree in one cycle.
module rmu_link_request
  import rmu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       ports_open,
  input  logic [SLICES-1:0]          egr_valid,
  input  logic [LINK_WORD_WIDTH-1:0] egr_data [SLICES],
  output logic                       lreq_valid,
  output logic [LINK_WORD_WIDTH-1:0] lreq_data,
  input  logic                       lreq_credit,
  output logic                       link_credit
);

  logic                       word_valid;
  logic [LINK_WORD_WIDTH-1:0] word;

  // slices drive zero unless sending
  always_comb begin
    word = '0;
    for (int s = 0; s < SLICES; s++) begin
      word = word | egr_data[s];
    end
  end

  assign word_valid = egr_valid != '0;

  // middle register
  logic                       middle_valid;
  logic [LINK_WORD_WIDTH-1:0] middle_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
    end else begin
      middle_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      middle_word <= word;
    end
  end

  // link request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lreq_valid <= 1'b0;
      link_credit <= 1'b0;
    end else begin
      lreq_valid <= middle_valid;
      link_credit <= lreq_credit && ports_open;
    end
  end

  always_ff @(posedge clk) begin
    if (middle_valid) begin
      lreq_data <= middle_word;
    end
  end

endmodule
