// Shift a walking one and random bits through every scan chain of a netlist
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int LEAD = 8;

  logic        pix_clk = 1'b0;
  logic        hclk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  wire         in_ready, out_valid, out_sof, out_eol, out_eof;
  wire  [59:0] out_data;
  wire         ahb_hreadyout, ahb_hresp, irq;
  wire  [31:0] ahb_hrdata;

  // shift mode, resets released, functional inputs quiet
  jimenor_rce dut (
    .pix_clk       (pix_clk),
    .pix_rst_n     (1'b1),
    .in_valid      (1'b0),
    .in_data       (30'd0),
    .in_sof        (1'b0),
    .in_eol        (1'b0),
    .in_eof        (1'b0),
    .in_ready      (in_ready),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_sof       (out_sof),
    .out_eol       (out_eol),
    .out_eof       (out_eof),
    .out_ready     (1'b1),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int length [CHAINS];
  int inverted [CHAINS];
  int mismatches [CHAINS];
  bit stimulus [CHAINS][];
  int longest;
  int pattern_length;
  int unsigned seed;
  int unsigned state;
  int failed;

  function automatic logic expected(int chain, int edges);
    int index = edges - length[chain];
    if (index < 0)
      return 1'bx;
    return stimulus[chain][index] ^ inverted[chain][0];
  endfunction

  initial begin
    // chain lengths traced from the netlist
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), inverted[chain]))
        $fatal(1, "no traced length for chain %0d", chain);
      if (length[chain] < 1)
        $fatal(1, "chain %0d has no flops", chain);
      if (length[chain] > longest)
        longest = length[chain];
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // walking one, then random bits from a xorshift generator
    pattern_length = 2 * (LEAD + longest) + 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = seed * 32'h9E37_79B9 + chain + 1;
      stimulus[chain] = new[pattern_length];
      for (int index = 0; index < pattern_length; index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stimulus[chain][index] = (index == LEAD) || (index > 2 * LEAD + longest && state[7]);
      end
    end

    // shift from an unknown start
    // Before its own length a chain must still give X, which proves that
    // no known bit arrives early.
    for (int edges = 1; edges <= pattern_length + longest; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = edges <= pattern_length ? stimulus[chain][edges - 1] : 1'b0;
      #20;
      pix_clk = 1'b1;
      hclk = 1'b1;
      #10;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= length[chain] + pattern_length)
          continue;
        if (scan_out[chain] !== expected(chain, edges)) begin
          if (mismatches[chain] < 4)
            $display("chain %0d: after %0d edges scan_out is %b, expected %b",
                     chain, edges, scan_out[chain], expected(chain, edges));
          mismatches[chain]++;
        end
      end
      #10;
      pix_clk = 1'b0;
      hclk = 1'b0;
    end

    // results
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits shifted, %0d mismatches",
               chain, length[chain], pattern_length, mismatches[chain]);
      if (mismatches[chain] != 0)
        failed++;
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0)
      $error("scan shift failed on %0d chains", failed);
    $finish;
  end

endmodule
