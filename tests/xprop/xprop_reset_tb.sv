// Reset from an unknown start and check that no control output stays X or Z
`timescale 1ns/10ps

module xprop_reset_tb;

  localparam int SETTLE = 4;
  localparam int CHECK_CYCLES = 400;

  logic pix_clk = 1'b0;
  logic hclk = 1'b0;
  logic pix_rst_n = 1'b1;
  logic hresetn = 1'b1;

  wire        in_ready, out_valid, out_sof, out_eol, out_eof;
  wire [59:0] out_data;
  wire        ahb_hreadyout, ahb_hresp, irq;
  wire [31:0] ahb_hrdata;
  wire [15:0] scan_out;

  always #4 pix_clk = ~pix_clk;
  always #5 hclk = ~hclk;

  // every input known, no traffic
  jimenor_rce dut (
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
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
    .hresetn       (hresetn),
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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  wire [4:0]  pixel_controls = {in_ready, out_valid, out_sof, out_eol, out_eof};
  wire [2:0]  fabric_controls = {ahb_hreadyout, ahb_hresp, irq};
  string      pixel_names [5] = '{"in_ready", "out_valid", "out_sof", "out_eol", "out_eof"};
  string      fabric_names [3] = '{"ahb_hreadyout", "ahb_hresp", "irq"};

  bit pixel_checking;
  bit fabric_checking;
  bit pixel_done;
  bit fabric_done;
  int pixel_faults;
  int fabric_faults;
  int scan_faults;
  int out_data_unknown;
  int hrdata_unknown;
  int pixel_seen;
  int fabric_seen;
  int unknown_at_start;

  // resets of minimum length
  // Both are asserted before the first clock edge, so that no register
  // leaves X except through its reset. Letting the clocks run first would
  // fill the reset synchronizers with 1 over unknown state, which the
  // RTL's own assertions rightly reject. hresetn is released just after an
  // hclk edge, as AHB-Lite asks.
  initial begin
    #1;
    unknown_at_start = $countbits({pixel_controls, fabric_controls}, 1'bx, 1'bz);
    pix_rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        repeat (4) @(posedge pix_clk);
        #1 pix_rst_n = 1'b1;
        repeat (SETTLE) @(posedge pix_clk);
        pixel_checking = 1'b1;
      end
      begin
        repeat (8) @(posedge hclk);
        #1 hresetn = 1'b1;
        repeat (SETTLE) @(posedge hclk);
        fabric_checking = 1'b1;
      end
    join
  end

  // pixel side, sampled at the falling edge
  always @(negedge pix_clk) begin
    if (pixel_checking && !pixel_done) begin
      foreach (pixel_names[index]) begin
        if ($isunknown(pixel_controls[4 - index])) begin
          if (pixel_faults < 10)
            $display("%t %s is %b", $time, pixel_names[index], pixel_controls[4 - index]);
          pixel_faults++;
        end
      end
      for (int chain = 0; chain < 16; chain++) begin
        if ($isunknown(scan_out[chain])) begin
          if (scan_faults < 10)
            $display("%t scan_out[%0d] is %b", $time, chain, scan_out[chain]);
          scan_faults++;
        end
      end
      if ($isunknown(out_data))
        out_data_unknown++;
      pixel_seen++;
      if (pixel_seen == CHECK_CYCLES)
        pixel_done = 1'b1;
    end
  end

  // fabric side
  always @(negedge hclk) begin
    if (fabric_checking && !fabric_done) begin
      foreach (fabric_names[index]) begin
        if ($isunknown(fabric_controls[2 - index])) begin
          if (fabric_faults < 10)
            $display("%t %s is %b", $time, fabric_names[index], fabric_controls[2 - index]);
          fabric_faults++;
        end
      end
      if ($isunknown(ahb_hrdata))
        hrdata_unknown++;
      fabric_seen++;
      if (fabric_seen == CHECK_CYCLES)
        fabric_done = 1'b1;
    end
  end

  // results
  initial begin
    wait (pixel_done && fabric_done);
    $display("control outputs unknown before reset: %0d of 8", unknown_at_start);
    $display("pixel controls: %0d cycles checked, %0d unknown samples", pixel_seen, pixel_faults);
    $display("scan_out: %0d cycles checked, %0d unknown samples", pixel_seen, scan_faults);
    $display("fabric controls: %0d cycles checked, %0d unknown samples", fabric_seen, fabric_faults);
    $display("out_data (not judged): unknown in %0d of %0d cycles, last %h",
             out_data_unknown, pixel_seen, out_data);
    $display("ahb_hrdata (not judged): unknown in %0d of %0d cycles, last %h",
             hrdata_unknown, fabric_seen, ahb_hrdata);
    $display("%0d passed, %0d failed",
             int'(pixel_faults == 0) + int'(scan_faults == 0) + int'(fabric_faults == 0),
             int'(pixel_faults != 0) + int'(scan_faults != 0) + int'(fabric_faults != 0));
    // a start that is already known would prove nothing
    if (unknown_at_start == 0)
      $error("no control output was unknown before reset");
    if (pixel_faults + scan_faults + fabric_faults != 0)
      $error("control outputs unknown after reset");
    $finish;
  end

  // the run must end even if a clock stops
  initial begin
    #100us;
    $fatal(1, "timed out before %0d cycles of each clock were checked", CHECK_CYCLES);
  end

endmodule
