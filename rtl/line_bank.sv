// Six line stores with their read and write muxing and capture registers
module line_bank
  import rce_pkg::*;
(
  input  logic                   clk,
  input  logic                   mem_rst_n,
  input  logic                   stall_q,
  input  logic                   scan_en,
  input  logic                   wr_en,
  input  logic [STORE_SEL_W-1:0] wr_store,
  input  logic [MEM_ADDR_W-1:0]  wr_addr,
  input  logic [PAIR_W-1:0]      wr_data,
  input  logic [STORES-1:0]      rd_en,
  input  logic [MEM_ADDR_W-1:0]  rd_addr,
  output logic [PAIR_W-1:0]      dout_e1 [STORES]
);

  logic advance;

  assign advance = ~stall_q;

  for (genvar k = 0; k < STORES; k++) begin : g_store
    logic                  write;
    logic                  read;
    logic                  enable;
    logic [MEM_ADDR_W-1:0] address;
    logic [MEM_DATA_W-1:0] word;
    logic                  capture_clk;
    logic [PAIR_W-1:0]     capture;

    // The write enable from pix_in has no reset of its own, so the memory
    // reset holds every write off while the pixel domain is in reset.
    assign write = mem_rst_n & wr_en & (wr_store == STORE_SEL_W'(k));
    assign read = rd_en[k] & advance;
    assign enable = write | read;
    assign address = write ? wr_addr : rd_addr;

    sram_512x64 u_sram (
      .clk  (clk),
      .hold (scan_en),
      .men  (enable),
      .wen  (write),
      .ren  (read & ~write),
      .addr (address),
      .din  ({(MEM_DATA_W - PAIR_W)'(0), wr_data}),
      .dout (word)
    );

    // A store that is not read keeps its output, so the capture register
    // loads on every advancing edge and holds the word between reads.
    clock_gate u_gate (
      .clk         (clk),
      .enable      (advance),
      .test_enable (scan_en),
      .gclk        (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture <= word[PAIR_W-1:0];
    end

    assign dout_e1[k] = capture;

    // Reads and writes never meet on one store. The memory reset has no
    // value of its own for two edges after power-up, so the check waits
    // until it is 1.
    assert property (@(posedge clk) disable iff (mem_rst_n !== 1'b1) !(write && rd_en[k]));
  end

endmodule
