// Jimenor-RCE top level: instances and wiring only
module jimenor_rce
  import rce_pkg::*;
(
  // pixel clock and reset
  input  logic                pix_clk,
  input  logic                pix_rst_n,

  // pixel input from the scaler
  input  logic                in_valid,
  input  logic [PIX_W-1:0]    in_data,
  input  logic                in_sof,
  input  logic                in_eol,
  input  logic                in_eof,
  output logic                in_ready,

  // pixel output to the timing controller
  output logic                out_valid,
  output logic [PAIR_W-1:0]   out_data,
  output logic                out_sof,
  output logic                out_eol,
  output logic                out_eof,
  input  logic                out_ready,

  // AHB-Lite slave
  input  logic                hclk,
  input  logic                hresetn,
  input  logic                ahb_hsel,
  input  logic [11:0]         ahb_haddr,
  input  logic [1:0]          ahb_htrans,
  input  logic                ahb_hwrite,
  input  logic [2:0]          ahb_hsize,
  input  logic [31:0]         ahb_hwdata,
  input  logic                ahb_hready,
  output logic                ahb_hreadyout,
  output logic [31:0]         ahb_hrdata,
  output logic                ahb_hresp,
  output logic                irq,

  // test
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out
);

  // resets
  logic pix_rst_n_sync;
  logic pix_mem_rst_n;
  logic h_rst_n_sync;

  // pipeline control
  logic stall_q;
  logic obuf_full_next;
  logic coef_slot_next;

  // frame configuration in the pixel domain
  logic              cfg_enable;
  logic [GEOM_W-1:0] cfg_width;
  logic [GEOM_W-1:0] cfg_height;

  // pix_in and line_ctrl
  logic                   frame_start;
  logic [GEOM_W-1:0]      frame_width;
  logic [GEOM_W-1:0]      frame_height;
  logic                   line_done;
  logic                   frame_end;
  logic                   frame_drop;
  logic [STORE_SEL_W-1:0] fill_store;
  logic                   fill_free;
  logic                   slot_free;
  logic [2:0]             err_toggle;

  // line store ports
  logic                   ls_wr_en;
  logic [STORE_SEL_W-1:0] ls_wr_store;
  logic [MEM_ADDR_W-1:0]  ls_wr_addr;
  logic [PAIR_W-1:0]      ls_wr_data;
  logic [STORES-1:0]      ls_rd_en;
  logic [MEM_ADDR_W-1:0]  ls_rd_addr;
  logic [PAIR_W-1:0]      ls_dout_e1 [STORES];

  // sweep tokens
  logic [STORE_SEL_W-1:0] row_store_e1 [ROWS];
  logic                   half_e1;
  logic                   phase_e4;
  logic                   tok_valid_e10;
  logic                   tok_sof_e10;
  logic                   tok_eol_e10;
  logic                   tok_eof_e10;

  // window, classifier and coefficients
  logic [COMP_W-1:0]      luma_e3 [9];
  logic [PIX_W-1:0]       taps_e7 [TAPS];
  logic [COMP_W-1:0]      taps_r_e7 [TAPS];
  logic [COMP_W-1:0]      taps_g_e7 [TAPS];
  logic [COMP_W-1:0]      taps_b_e7 [TAPS];
  logic [MEM_ADDR_W-1:0]  coef_addr_e5;
  logic [COEF_BITS-1:0]   coef_e7;
  logic [COMP_W-1:0]      res_r_e11 [2];
  logic [COMP_W-1:0]      res_g_e11 [2];
  logic [COMP_W-1:0]      res_b_e11 [2];

  // coefficient port across the clocks
  logic                   h_start;
  logic [1:0]             h_cmd;
  logic                   h_busy;
  logic                   h_done;
  logic                   h_read_done;
  logic                   h_dropped;
  logic                   h_pix_reset;
  logic [COEF_BITS-1:0]   coef_wdata;
  logic [MEM_ADDR_W-1:0]  coef_cmd_addr;
  logic                   reg_enable;
  logic [GEOM_W-1:0]      reg_width;
  logic [GEOM_W-1:0]      reg_height;
  logic                   p_cmd_valid;
  logic                   p_cmd_read;
  logic                   p_cmd_done;
  logic [COEF_BITS-1:0]   coef_rdata;

  // scan chains are stitched after the floorplan
  assign scan_out = '0;

  reset_sync u_pix_rst_sync (
    .clk        (pix_clk),
    .rst_n_in   (pix_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (pix_rst_n_sync)
  );

  // Registers at the macro pins take this reset synchronously, so that a
  // pixel reset never moves a macro input inside its setup and hold window.
  sync_2ff u_pix_mem_rst (
    .clk    (pix_clk),
    .rst_n  (1'b1),
    .d      (pix_rst_n_sync),
    .q      (pix_mem_rst_n)
  );

  reset_sync u_h_rst_sync (
    .clk        (hclk),
    .rst_n_in   (hresetn),
    .test_mode  (test_mode),
    .rst_n_out  (h_rst_n_sync)
  );

  pix_in u_pix_in (
    .clk          (pix_clk),
    .rst_n        (pix_rst_n_sync),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_sof       (in_sof),
    .in_eol       (in_eol),
    .in_eof       (in_eof),
    .in_ready     (in_ready),
    .cfg_enable   (cfg_enable),
    .cfg_width    (cfg_width),
    .cfg_height   (cfg_height),
    .fill_store   (fill_store),
    .fill_free    (fill_free),
    .slot_free    (slot_free),
    .frame_start  (frame_start),
    .frame_width  (frame_width),
    .frame_height (frame_height),
    .line_done    (line_done),
    .frame_end    (frame_end),
    .frame_drop   (frame_drop),
    .wr_en        (ls_wr_en),
    .wr_store     (ls_wr_store),
    .wr_addr      (ls_wr_addr),
    .wr_data      (ls_wr_data),
    .err_toggle   (err_toggle)
  );

  line_ctrl u_line_ctrl (
    .clk           (pix_clk),
    .rst_n         (pix_rst_n_sync),
    .mem_rst_n     (pix_mem_rst_n),
    .stall_q       (stall_q),
    .scan_en       (scan_en),
    .frame_start   (frame_start),
    .frame_width   (frame_width),
    .frame_height  (frame_height),
    .line_done     (line_done),
    .frame_end     (frame_end),
    .frame_drop    (frame_drop),
    .fill_store    (fill_store),
    .fill_free     (fill_free),
    .slot_free     (slot_free),
    .rd_en         (ls_rd_en),
    .rd_addr       (ls_rd_addr),
    .row_store_e1  (row_store_e1),
    .half_e1       (half_e1),
    .phase_e4      (phase_e4),
    .tok_valid_e10 (tok_valid_e10),
    .tok_sof_e10   (tok_sof_e10),
    .tok_eol_e10   (tok_eol_e10),
    .tok_eof_e10   (tok_eof_e10)
  );

  line_bank u_line_bank (
    .clk        (pix_clk),
    .mem_rst_n  (pix_mem_rst_n),
    .stall_q    (stall_q),
    .scan_en    (scan_en),
    .wr_en      (ls_wr_en),
    .wr_store   (ls_wr_store),
    .wr_addr    (ls_wr_addr),
    .wr_data    (ls_wr_data),
    .rd_en      (ls_rd_en),
    .rd_addr    (ls_rd_addr),
    .dout_e1    (ls_dout_e1)
  );

  window u_window (
    .clk          (pix_clk),
    .stall_q      (stall_q),
    .scan_en      (scan_en),
    .dout_e1      (ls_dout_e1),
    .row_store_e1 (row_store_e1),
    .half_e1      (half_e1),
    .luma_e3      (luma_e3),
    .taps_e7      (taps_e7)
  );

  classifier u_classifier (
    .clk          (pix_clk),
    .stall_q      (stall_q),
    .scan_en      (scan_en),
    .luma_e3      (luma_e3),
    .phase_e4     (phase_e4),
    .coef_addr_e5 (coef_addr_e5)
  );

  coef_bank u_coef_bank (
    .clk           (pix_clk),
    .mem_rst_n     (pix_mem_rst_n),
    .stall_q       (stall_q),
    .scan_en       (scan_en),
    .coef_addr_e5  (coef_addr_e5),
    .cmd_valid     (p_cmd_valid),
    .cmd_read      (p_cmd_read),
    .cmd_done      (p_cmd_done),
    .cmd_addr      (coef_cmd_addr),
    .cmd_wdata     (coef_wdata),
    .rdata         (coef_rdata),
    .slot_next     (coef_slot_next),
    .coef_e7       (coef_e7)
  );

  // components of each tap for the three arrays
  for (genvar t = 0; t < TAPS; t++) begin : g_taps
    assign taps_r_e7[t] = taps_e7[t][3*COMP_W-1:2*COMP_W];
    assign taps_g_e7[t] = taps_e7[t][2*COMP_W-1:COMP_W];
    assign taps_b_e7[t] = taps_e7[t][COMP_W-1:0];
  end

  mac_array u_mac_r (
    .clk      (pix_clk),
    .stall_q  (stall_q),
    .scan_en  (scan_en),
    .coef_e7  (coef_e7),
    .pix_e7   (taps_r_e7),
    .res_e11  (res_r_e11)
  );

  mac_array u_mac_g (
    .clk      (pix_clk),
    .stall_q  (stall_q),
    .scan_en  (scan_en),
    .coef_e7  (coef_e7),
    .pix_e7   (taps_g_e7),
    .res_e11  (res_g_e11)
  );

  mac_array u_mac_b (
    .clk      (pix_clk),
    .stall_q  (stall_q),
    .scan_en  (scan_en),
    .coef_e7  (coef_e7),
    .pix_e7   (taps_b_e7),
    .res_e11  (res_b_e11)
  );

  pix_out u_pix_out (
    .clk            (pix_clk),
    .rst_n          (pix_rst_n_sync),
    .stall_q        (stall_q),
    .scan_en        (scan_en),
    .tok_valid_e10  (tok_valid_e10),
    .tok_sof_e10    (tok_sof_e10),
    .tok_eol_e10    (tok_eol_e10),
    .tok_eof_e10    (tok_eof_e10),
    .res_r_e11      (res_r_e11),
    .res_g_e11      (res_g_e11),
    .res_b_e11      (res_b_e11),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_sof        (out_sof),
    .out_eol        (out_eol),
    .out_eof        (out_eof),
    .out_ready      (out_ready),
    .full_next      (obuf_full_next)
  );

  stall_ctrl u_stall_ctrl (
    .clk            (pix_clk),
    .mem_rst_n      (pix_mem_rst_n),
    .obuf_full_next (obuf_full_next),
    .coef_slot_next (coef_slot_next),
    .stall_q        (stall_q)
  );

  ahb_regs u_ahb_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .rst_n         (h_rst_n_sync),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .start         (h_start),
    .cmd           (h_cmd),
    .busy          (h_busy),
    .done          (h_done),
    .read_done     (h_read_done),
    .dropped       (h_dropped),
    .pix_reset     (h_pix_reset),
    .reg_enable    (reg_enable),
    .reg_width     (reg_width),
    .reg_height    (reg_height),
    .coef_addr     (coef_cmd_addr),
    .coef_wdata    (coef_wdata),
    .coef_rdata    (coef_rdata),
    .err_toggle    (err_toggle)
  );

  coef_cdc u_coef_cdc (
    .hclk         (hclk),
    .h_rst_n      (h_rst_n_sync),
    .pix_clk      (pix_clk),
    .pix_rst_n    (pix_rst_n),
    .p_rst_n      (pix_rst_n_sync),
    .test_mode    (test_mode),
    .start        (h_start),
    .cmd          (h_cmd),
    .busy         (h_busy),
    .done         (h_done),
    .read_done    (h_read_done),
    .dropped      (h_dropped),
    .pix_reset    (h_pix_reset),
    .reg_enable   (reg_enable),
    .reg_width    (reg_width),
    .reg_height   (reg_height),
    .cmd_valid    (p_cmd_valid),
    .cmd_read     (p_cmd_read),
    .cmd_done     (p_cmd_done),
    .cfg_enable   (cfg_enable),
    .cfg_width    (cfg_width),
    .cfg_height   (cfg_height)
  );

endmodule
