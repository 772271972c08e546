// Classifier for the coefficient fetch. We reduce the 3x3 luma patch around
// a center to a 9-bit code, one bit per luma at or above the midpoint of the
// patch, and fold the code so that its top-left bit is always 0. E4 finds the
// minimum and maximum, and E5 compares and registers the coefficient address.
module classifier
  import rce_pkg::*;
(
  input  logic                  clk,
  input  logic                  stall_q,
  input  logic                  scan_en,
  input  logic [COMP_W-1:0]     luma_e3 [9],
  input  logic                  phase_e4,
  output logic [MEM_ADDR_W-1:0] coef_addr_e5
);

  logic advance;

  assign advance = ~stall_q;

  // pairwise order
  logic [COMP_W-1:0] pair_low [4];
  logic [COMP_W-1:0] pair_high [4];

  for (genvar k = 0; k < 4; k++) begin : g_pair
    logic swap;

    assign swap = luma_e3[2*k+1] < luma_e3[2*k];
    assign pair_low[k] = swap ? luma_e3[2*k+1] : luma_e3[2*k];
    assign pair_high[k] = swap ? luma_e3[2*k] : luma_e3[2*k+1];
  end

  // minimum and maximum trees
  logic [COMP_W-1:0] quad_low [2];
  logic [COMP_W-1:0] quad_high [2];
  logic [COMP_W-1:0] octet_low;
  logic [COMP_W-1:0] octet_high;
  logic [COMP_W-1:0] patch_low;
  logic [COMP_W-1:0] patch_high;

  for (genvar k = 0; k < 2; k++) begin : g_quad
    assign quad_low[k] = (pair_low[2*k+1] < pair_low[2*k]) ? pair_low[2*k+1] : pair_low[2*k];
    assign quad_high[k] = (pair_high[2*k+1] > pair_high[2*k]) ? pair_high[2*k+1] : pair_high[2*k];
  end

  assign octet_low = (quad_low[1] < quad_low[0]) ? quad_low[1] : quad_low[0];
  assign octet_high = (quad_high[1] > quad_high[0]) ? quad_high[1] : quad_high[0];
  assign patch_low = (luma_e3[8] < octet_low) ? luma_e3[8] : octet_low;
  assign patch_high = (luma_e3[8] > octet_high) ? luma_e3[8] : octet_high;

  // E4 registers
  logic              upper_clk;
  logic              lower_clk;
  logic [COMP_W-1:0] upper_e4 [6];
  logic [COMP_W-1:0] lower_e4 [3];
  logic [COMP_W-1:0] low_e4;
  logic [COMP_W-1:0] high_e4;
  logic [COMP_W-1:0] luma_e4 [9];

  clock_gate u_gate_upper (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (upper_clk)
  );

  clock_gate u_gate_lower (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (lower_clk)
  );

  always_ff @(posedge upper_clk) begin
    for (int k = 0; k < 6; k++) begin
      upper_e4[k] <= luma_e3[k+3];
    end
  end

  always_ff @(posedge lower_clk) begin
    for (int k = 0; k < 3; k++) begin
      lower_e4[k] <= luma_e3[k];
    end
    low_e4 <= patch_low;
    high_e4 <= patch_high;
  end

  for (genvar k = 0; k < 3; k++) begin : g_lower
    assign luma_e4[k] = lower_e4[k];
  end

  for (genvar k = 3; k < 9; k++) begin : g_upper
    assign luma_e4[k] = upper_e4[k-3];
  end

  // threshold and code
  logic [COMP_W-1:0]  threshold;
  logic [8:0]         code;
  logic [CLASS_W-1:0] pattern;

  assign threshold = low_e4 + ((high_e4 - low_e4) >> 1);

  for (genvar k = 0; k < 9; k++) begin : g_code
    assign code[k] = luma_e4[k] >= threshold;
  end

  assign pattern = code[8] ? ~code[7:0] : code[7:0];

  // The address shares the lower bank, which has the same enable. It has no
  // reset because it drives the coefficient memory address through a mux.
  always_ff @(posedge lower_clk) begin
    coef_addr_e5 <= {phase_e4, pattern};
  end

endmodule
