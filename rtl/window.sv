// Window of five input lines around the current output line. Each feed picks
// one pixel per row from the line stores into the head of that row's shift
// register, and the whole window moves one column per advancing edge. The
// classifier reads lumas at the leading columns, and the filter taps are read
// six columns further back so that they meet the coefficients of the same
// center.
module window
  import rce_pkg::*;
(
  input  logic                   clk,
  input  logic                   stall_q,
  input  logic                   scan_en,
  input  logic [PAIR_W-1:0]      dout_e1 [STORES],
  input  logic [STORE_SEL_W-1:0] row_store_e1 [ROWS],
  input  logic                   half_e1,
  output logic [COMP_W-1:0]      luma_e3 [9],
  output logic [PIX_W-1:0]       taps_e7 [TAPS]
);

  // In the cycle after E7, column k of a row holds the pixel at dx = 7 - k
  // from the center, so the taps at dx = 2 down to -2 sit in columns 5 to 9.
  localparam int TAP_BASE = 7;
  localparam int DEPTH = TAP_BASE + 3;

  // Rows without taps are left out, and every other row is only as long as
  // its oldest tap.
  function automatic int row_length(input int row);
    int length;
    length = 0;
    for (int t = 0; t < TAPS; t++) begin
      if (TAP_DY[t] + 2 == row && TAP_BASE - TAP_DX[t] + 1 > length) begin
        length = TAP_BASE - TAP_DX[t] + 1;
      end
    end
    return length;
  endfunction

  logic advance;

  assign advance = ~stall_q;

  // half select, shared by the rows
  logic [PIX_W-1:0] store_pixel [STORES];

  for (genvar s = 0; s < STORES; s++) begin : g_store
    assign store_pixel[s] = half_e1 ? dout_e1[s][PAIR_W-1:PIX_W] : dout_e1[s][PIX_W-1:0];
  end

  // row shift registers
  logic [PIX_W-1:0] column [ROWS][DEPTH];

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    localparam int LENGTH = row_length(r);

    if (LENGTH > 0) begin : g_used
      logic [PIX_W-1:0] entry;

      always_comb begin
        entry = '0;
        for (int s = 0; s < STORES; s++) begin
          if (row_store_e1[r] == STORE_SEL_W'(s)) begin
            entry = store_pixel[s];
          end
        end
      end

      // two columns per clock gate
      for (genvar b = 0; b < (LENGTH + 1) / 2; b++) begin : g_bank
        logic             bank_clk;
        logic [PIX_W-1:0] shift_in;
        logic [PIX_W-1:0] first_q;

        clock_gate u_gate (
          .clk         (clk),
          .enable      (advance),
          .test_enable (scan_en),
          .gclk        (bank_clk)
        );

        if (b == 0) begin : g_head
          assign shift_in = entry;
        end else begin : g_body
          assign shift_in = column[r][2*b-1];
        end

        always_ff @(posedge bank_clk) begin
          first_q <= shift_in;
        end

        assign column[r][2*b] = first_q;

        if (2 * b + 1 < LENGTH) begin : g_second
          logic [PIX_W-1:0] second_q;

          always_ff @(posedge bank_clk) begin
            second_q <= first_q;
          end

          assign column[r][2*b+1] = second_q;
        end
      end
    end

    for (genvar k = LENGTH; k < DEPTH; k++) begin : g_absent
      assign column[r][k] = '0;
    end
  end

  // Luma is taken as a pixel moves from column 1 to column 2, so the patch
  // needs no register beyond the nine outputs.
  for (genvar r = 1; r <= 3; r++) begin : g_luma
    logic              luma_clk;
    logic [PIX_W-1:0]  pixel;
    logic [COMP_W-1:0] luma;
    logic [COMP_W-1:0] luma_q [3];

    assign pixel = column[r][1];
    assign luma = COMP_W'((12'(pixel[3*COMP_W-1:2*COMP_W])
                         + 12'({pixel[2*COMP_W-1:COMP_W], 1'b0})
                         + 12'(pixel[COMP_W-1:0])) >> 2);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (advance),
      .test_enable (scan_en),
      .gclk        (luma_clk)
    );

    always_ff @(posedge luma_clk) begin
      luma_q[0] <= luma;
      luma_q[1] <= luma_q[0];
      luma_q[2] <= luma_q[1];
    end

    // raster order from the bottom-right pixel, dx = +1, 0, -1
    for (genvar k = 0; k < 3; k++) begin : g_out
      assign luma_e3[(3 - r) * 3 + k] = luma_q[k];
    end
  end

  // filter taps
  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    assign taps_e7[t] = column[TAP_DY[t] + 2][TAP_BASE - TAP_DX[t]];
  end

endmodule
