// Filter of one color component for both horizontal phases of a center. The
// coefficients and taps are registered at E8, E9 holds exact sums of groups
// of three products, and E10 adds the groups with the rounding constant.
// E11 clips the rounded result to the pixel range.
module mac_array
  import rce_pkg::*;
(
  input  logic                 clk,
  input  logic                 stall_q,
  input  logic                 scan_en,
  input  logic [COEF_BITS-1:0] coef_e7,
  input  logic [COMP_W-1:0]    pix_e7 [TAPS],
  output logic [COMP_W-1:0]    res_e11 [2]
);

  localparam int PRODUCT_W = COEF_W + COMP_W;

  // Three products per group keep E9 and E10 about even. With six, E9 would
  // hold fewer flops but become the longest stage by far, with little room
  // left for the wires of the product trees.
  localparam int GROUP = 3;
  localparam int GROUPS = (TAPS + GROUP - 1) / GROUP;
  localparam int PHASE_BITS = TAP_FIELDS * COEF_W;

  logic advance;

  assign advance = ~stall_q;

  // E8 coefficient and tap registers, two taps per clock gate
  logic signed [COEF_W-1:0] coef_e8 [2][TAPS];
  logic        [COMP_W-1:0] pix_e8 [TAPS];

  for (genvar b = 0; b < (TAPS + 1) / 2; b++) begin : g_input_bank
    localparam int FIRST = 2 * b;
    localparam int COUNT = (TAPS - FIRST < 2) ? TAPS - FIRST : 2;

    logic bank_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (advance),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    for (genvar j = 0; j < COUNT; j++) begin : g_tap
      localparam int T = FIRST + j;

      logic signed [COEF_W-1:0] phase0_q;
      logic signed [COEF_W-1:0] phase1_q;
      logic        [COMP_W-1:0] pix_q;

      always_ff @(posedge bank_clk) begin
        phase0_q <= coef_e7[T*COEF_W +: COEF_W];
        phase1_q <= coef_e7[PHASE_BITS + T*COEF_W +: COEF_W];
        pix_q <= pix_e7[T];
      end

      assign coef_e8[0][T] = phase0_q;
      assign coef_e8[1][T] = phase1_q;
      assign pix_e8[T] = pix_q;
    end
  end

  // E9 group sums, one clock gate per group for both phases
  logic signed [SUM_W-1:0] group_e9 [2][GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = GROUP * g;
    localparam int COUNT = (TAPS - FIRST < GROUP) ? TAPS - FIRST : GROUP;
    localparam int WIDTH = PRODUCT_W + $clog2(COUNT);

    logic bank_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (advance),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    for (genvar h = 0; h < 2; h++) begin : g_phase
      logic signed [WIDTH-1:0] partial;
      logic signed [WIDTH-1:0] partial_q;

      always_comb begin
        partial = '0;
        for (int j = 0; j < COUNT; j++) begin
          partial = partial + coef_e8[h][FIRST+j] * signed'({1'b0, pix_e8[FIRST+j]});
        end
      end

      always_ff @(posedge bank_clk) begin
        partial_q <= partial;
      end

      assign group_e9[h][g] = SUM_W'(partial_q);
    end
  end

  // E10 exact sum with the rounding constant, E11 clip
  logic tail_clk;

  clock_gate u_gate_tail (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (tail_clk)
  );

  for (genvar h = 0; h < 2; h++) begin : g_result
    logic signed [SUM_W-1:0] total;
    logic [COMP_W-1:0]       level_e10;
    logic                    negative_e10;
    logic                    overflow_e10;

    always_comb begin
      total = SUM_W'(1 << (COEF_FRAC - 1));
      for (int g = 0; g < GROUPS; g++) begin
        total = total + group_e9[h][g];
      end
    end

    // the bits above the pixel range are kept only as two flags
    always_ff @(posedge tail_clk) begin
      level_e10 <= total[COEF_FRAC +: COMP_W];
      negative_e10 <= total[SUM_W-1];
      overflow_e10 <= |total[SUM_W-2:COEF_FRAC+COMP_W];
    end

    always_ff @(posedge tail_clk) begin
      if (negative_e10) begin
        res_e11[h] <= '0;
      end else if (overflow_e10) begin
        res_e11[h] <= '1;
      end else begin
        res_e11[h] <= level_e10;
      end
    end
  end

endmodule
