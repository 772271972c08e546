// Six coefficient memories with the pipeline read and the command slots.
// On every advancing edge all six read the classifier's address (E6), and
// the capture registers at their pins take the word on the next advancing
// edge (E7). A write command owns the memories for one stalled cycle and a
// read command for two, the second of which reads the pipeline's last
// address again, so DOUT holds the pipeline's word when the stall ends.
module coef_bank
  import rce_pkg::*;
(
  input  logic                  clk,
  input  logic                  mem_rst_n,
  input  logic                  stall_q,
  input  logic                  scan_en,
  input  logic [MEM_ADDR_W-1:0] coef_addr_e5,
  input  logic                  cmd_valid,
  input  logic                  cmd_read,
  output logic                  cmd_done,
  input  logic [MEM_ADDR_W-1:0] cmd_addr,
  input  logic [COEF_BITS-1:0]  cmd_wdata,
  output logic [COEF_BITS-1:0]  rdata,
  output logic                  slot_next,
  output logic [COEF_BITS-1:0]  coef_e7
);

  localparam int MEMS = COEF_WORD_W / MEM_DATA_W;

  logic advance;

  assign advance = ~stall_q;

  // Slot registers drive the memory enables and address select, so they
  // take the pixel reset only synchronously, from mem_rst_n.
  logic write_slot;
  logic read_slot;
  logic reread_slot;

  always_ff @(posedge clk) begin
    if (!mem_rst_n) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      reread_slot <= 1'b0;
    end else begin
      write_slot <= cmd_valid & ~cmd_read;
      read_slot <= cmd_valid & cmd_read;
      reread_slot <= read_slot;
    end
  end

  assign slot_next = cmd_valid | read_slot;
  assign cmd_done = write_slot | reread_slot;

  // address of the last pipeline read
  logic [MEM_ADDR_W-1:0] shadow;

  always_ff @(posedge clk) begin
    if (advance) begin
      shadow <= coef_addr_e5;
    end
  end

  // memory controls, shared by all six macros
  logic                   mem_enable;
  logic                   mem_write;
  logic                   mem_read;
  logic [MEM_ADDR_W-1:0]  mem_addr;
  logic [COEF_WORD_W-1:0] word_in;

  assign mem_enable = advance | write_slot | read_slot | reread_slot;
  assign mem_write = write_slot;
  assign mem_read = ~write_slot;
  assign mem_addr = (write_slot | read_slot) ? cmd_addr : (reread_slot ? shadow : coef_addr_e5);
  assign word_in = COEF_WORD_W'(cmd_wdata);

  for (genvar k = 0; k < MEMS; k++) begin : g_mem
    localparam int LOW = k * MEM_DATA_W;
    localparam int SIZE = (COEF_BITS - LOW < MEM_DATA_W) ? COEF_BITS - LOW : MEM_DATA_W;
    localparam int HALF = SIZE / 2;

    logic [MEM_DATA_W-1:0] dout;

    sram_512x64 u_sram (
      .clk  (clk),
      .hold (scan_en),
      .men  (mem_enable),
      .wen  (mem_write),
      .ren  (mem_read),
      .addr (mem_addr),
      .din  (word_in[LOW +: MEM_DATA_W]),
      .dout (dout)
    );

    // capture registers at the pins, two banks per macro
    for (genvar b = 0; b < 2; b++) begin : g_bank
      localparam int FIRST = b * HALF;
      localparam int WIDTH = (b == 0) ? HALF : SIZE - HALF;

      logic             pipe_clk;
      logic             read_clk;
      logic [WIDTH-1:0] pipe_q;
      logic [WIDTH-1:0] read_q;

      clock_gate u_gate_pipe (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gclk        (pipe_clk)
      );

      clock_gate u_gate_read (
        .clk         (clk),
        .enable      (reread_slot),
        .test_enable (scan_en),
        .gclk        (read_clk)
      );

      always_ff @(posedge pipe_clk) begin
        pipe_q <= dout[FIRST +: WIDTH];
      end

      // the command's word is at DOUT in the second read slot
      always_ff @(posedge read_clk) begin
        read_q <= dout[FIRST +: WIDTH];
      end

      assign coef_e7[LOW + FIRST +: WIDTH] = pipe_q;
      assign rdata[LOW + FIRST +: WIDTH] = read_q;
    end
  end

  // slot checks
  always_ff @(posedge clk) begin
    if (mem_rst_n) begin
      assert (!(write_slot && !stall_q));
      assert (!(read_slot && !stall_q));
      assert (!(reread_slot && !stall_q));
      assert (!(cmd_valid && (write_slot || read_slot || reread_slot)));
    end
  end

endmodule
