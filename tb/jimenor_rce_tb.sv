`timescale 1ns / 1ps
// Self-checking testbench of jimenor_rce, one run per +test= name
module jimenor_rce_tb;
  import rce_model::*;
  import rce_tb_pkg::*;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_WIDTH = 12'h004;
  localparam logic [11:0] REG_HEIGHT = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_EN = 12'h010;
  localparam logic [11:0] REG_COEF_ADDR = 12'h014;
  localparam logic [11:0] REG_COEF_CMD = 12'h018;
  localparam logic [11:0] REG_ID = 12'h01C;
  localparam logic [11:0] REG_WDATA = 12'h040;
  localparam logic [11:0] REG_RDATA = 12'h080;

  localparam int BIT_BUSY = 8;
  localparam int BIT_PIX_RESET = 9;
  localparam int FLAG_DROP = 3;

  // bounds read from the interface document; the read path of STATUS adds up
  // to two hclk edges to each of the PIX_RESET bounds
  localparam int BUSY_LIMIT_HCLK = 24;
  localparam int PIX_RESET_RISE_HCLK = 3 + 2;
  localparam int PIX_RESET_FALL_HCLK = 6 + 2;
  localparam int ERROR_AFTER_RESET_HCLK = 4 + 2 + 2;
  localparam real CONFIG_SETTLE_NS = 200.0;
  localparam logic signed [10:0] COEF_MAX = 11'sh3FF;
  localparam logic signed [10:0] COEF_MIN = 11'sh400;

  typedef enum int {
    PATTERN_RANDOM,
    PATTERN_FLAT,
    PATTERN_LEVELS,
    PATTERN_COLUMNS,
    PATTERN_ROWS,
    PATTERN_CHECKER,
    PATTERN_SPARSE,
    PATTERN_GRADIENT,
    PATTERN_COUNT
  } pattern_t;

  typedef enum int {
    WORD_SMOOTH,
    WORD_RANDOM,
    WORD_MIXED
  } word_style_t;

  // clocks and resets
  real period_ns = 8.0;
  real hclk_ns = 10.0;
  real hclk_phase_ns = 1.3;
  logic pix_clk = 1'b0;
  logic hclk = 1'b0;
  logic pix_rst_n = 1'b1;
  logic hresetn = 1'b1;

  // ports
  logic        in_valid;
  logic [29:0] in_data;
  logic        in_sof;
  logic        in_eol;
  logic        in_eof;
  logic        in_ready;
  logic        out_valid;
  logic [59:0] out_data;
  logic        out_sof;
  logic        out_eol;
  logic        out_eof;
  logic        out_ready;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;
  logic [15:0] scan_out;

  string test_name = "workload";
  int seed = 1;
  real watchdog_us = 0.0;

  // release under test, 12 for 1.0 to 1.2 and 13 for 1.3
  int release_number = 12;
  // FIXED_CLASS of the workload frame, -1 for both modes in turn
  int fixed_class = -1;
  logic [31:0] id_value = 32'h5243_0100;
  logic [31:0] ctrl_mask = 32'h1;


  // The bench drives the inputs a little after each edge and reads the
  // outputs as they were before it, so that its processes never race the
  // design on an edge in any simulator.
  logic d_pix_rst_n;
  assign #0.1 d_pix_rst_n = pix_rst_n;
  logic d_in_valid;
  assign #0.1 d_in_valid = in_valid;
  logic [29:0] d_in_data;
  assign #0.1 d_in_data = in_data;
  logic d_in_sof;
  assign #0.1 d_in_sof = in_sof;
  logic d_in_eol;
  assign #0.1 d_in_eol = in_eol;
  logic d_in_eof;
  assign #0.1 d_in_eof = in_eof;
  logic d_out_ready;
  assign #0.1 d_out_ready = out_ready;
  logic d_hresetn;
  assign #0.1 d_hresetn = hresetn;
  logic d_ahb_hsel;
  assign #0.1 d_ahb_hsel = ahb_hsel;
  logic [11:0] d_ahb_haddr;
  assign #0.1 d_ahb_haddr = ahb_haddr;
  logic [1:0] d_ahb_htrans;
  assign #0.1 d_ahb_htrans = ahb_htrans;
  logic d_ahb_hwrite;
  assign #0.1 d_ahb_hwrite = ahb_hwrite;
  logic [2:0] d_ahb_hsize;
  assign #0.1 d_ahb_hsize = ahb_hsize;
  logic [31:0] d_ahb_hwdata;
  assign #0.1 d_ahb_hwdata = ahb_hwdata;
  logic d_in_ready;
  logic d_out_valid;
  logic [59:0] d_out_data;
  logic d_out_sof;
  logic d_out_eol;
  logic d_out_eof;
  logic [31:0] d_ahb_hrdata;
  logic d_ahb_hresp;
  logic d_irq;
  logic d_ahb_hreadyout;

  logic sampled_in_ready;
  logic sampled_out_valid;
  logic [59:0] sampled_out_data;
  logic sampled_out_sof;
  logic sampled_out_eol;
  logic sampled_out_eof;

  // A sample counts only if no pixel reset has begun since it was taken, so
  // that a pulse shorter than half a cycle leaves no stale value behind.
  int pix_resets = 0;
  int sampled_resets = 0;
  logic sampled_out_of_reset = 1'b0;
  logic pix_sample_good;

  always @(negedge d_pix_rst_n)
    pix_resets++;

  always @(negedge pix_clk) begin
    sampled_resets <= pix_resets;
    sampled_out_of_reset <= d_pix_rst_n;
    sampled_in_ready <= d_in_ready;
    sampled_out_valid <= d_out_valid;
    sampled_out_data <= d_out_data;
    sampled_out_sof <= d_out_sof;
    sampled_out_eol <= d_out_eol;
    sampled_out_eof <= d_out_eof;
  end

  // a reset acts at once, without waiting for the sampling edge
  assign pix_sample_good = d_pix_rst_n && sampled_out_of_reset && (sampled_resets == pix_resets);
  assign in_ready = pix_sample_good ? sampled_in_ready : d_in_ready;
  assign out_valid = pix_sample_good ? sampled_out_valid : d_out_valid;
  assign out_data = pix_sample_good ? sampled_out_data : d_out_data;
  assign out_sof = pix_sample_good ? sampled_out_sof : d_out_sof;
  assign out_eol = pix_sample_good ? sampled_out_eol : d_out_eol;
  assign out_eof = pix_sample_good ? sampled_out_eof : d_out_eof;

  logic sampled_ahb_hreadyout;
  logic [31:0] sampled_ahb_hrdata;
  logic sampled_ahb_hresp;
  logic sampled_irq;

  always @(negedge hclk) begin
    sampled_ahb_hreadyout <= d_ahb_hreadyout;
    sampled_ahb_hrdata <= d_ahb_hrdata;
    sampled_ahb_hresp <= d_ahb_hresp;
    sampled_irq <= d_irq;
  end

  assign ahb_hreadyout = d_hresetn ? sampled_ahb_hreadyout : d_ahb_hreadyout;
  assign ahb_hrdata = d_hresetn ? sampled_ahb_hrdata : d_ahb_hrdata;
  assign ahb_hresp = d_hresetn ? sampled_ahb_hresp : d_ahb_hresp;
  assign irq = d_hresetn ? sampled_irq : d_irq;

  jimenor_rce dut (
    .pix_clk       (pix_clk),
    .pix_rst_n     (d_pix_rst_n),
    .in_valid      (d_in_valid),
    .in_data       (d_in_data),
    .in_sof        (d_in_sof),
    .in_eol        (d_in_eol),
    .in_eof        (d_in_eof),
    .in_ready      (d_in_ready),
    .out_valid     (d_out_valid),
    .out_data      (d_out_data),
    .out_sof       (d_out_sof),
    .out_eol       (d_out_eol),
    .out_eof       (d_out_eof),
    .out_ready     (d_out_ready),
    .hclk          (hclk),
    .hresetn       (d_hresetn),
    .ahb_hsel      (d_ahb_hsel),
    .ahb_haddr     (d_ahb_haddr),
    .ahb_htrans    (d_ahb_htrans),
    .ahb_hwrite    (d_ahb_hwrite),
    .ahb_hsize     (d_ahb_hsize),
    .ahb_hwdata    (d_ahb_hwdata),
    .ahb_hready    (d_ahb_hreadyout),
    .ahb_hreadyout (d_ahb_hreadyout),
    .ahb_hrdata    (d_ahb_hrdata),
    .ahb_hresp     (d_ahb_hresp),
    .irq           (d_irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  rce_ahb_master u_ahb (
    .hclk      (hclk),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  rce_pixel_source u_source (
    .pix_clk  (pix_clk),
    .in_valid (in_valid),
    .in_data  (in_data),
    .in_sof   (in_sof),
    .in_eol   (in_eol),
    .in_eof   (in_eof),
    .in_ready (in_ready)
  );

  rce_pixel_sink u_sink (
    .pix_clk   (pix_clk),
    .pix_rst_n (d_pix_rst_n),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_sof   (out_sof),
    .out_eol   (out_eol),
    .out_eof   (out_eof),
    .out_ready (out_ready)
  );

  rce_scoreboard u_board (
    .pix_clk   (pix_clk),
    .pix_rst_n (d_pix_rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_sof    (in_sof),
    .in_eol    (in_eol),
    .in_eof    (in_eof),
    .in_ready  (in_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_sof   (out_sof),
    .out_eol   (out_eol),
    .out_eof   (out_eof),
    .out_ready (out_ready)
  );

  // plusargs, clocks; the resets fall at time 0 so that they act at once
  initial begin
    pix_rst_n = 1'b0;
    hresetn = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("hclk_ns=%f", hclk_ns));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($value$plusargs("release=%d", release_number));
    void'($value$plusargs("fixed_class=%d", fixed_class));
    if (release_number >= 13) begin
      id_value = 32'h5243_0103;
      ctrl_mask = 32'h3;
    end
    void'($urandom(seed));
    hclk_phase_ns = 0.7 + 0.37 * (seed % 23);
    fork
      forever #(period_ns / 2.0) pix_clk = ~pix_clk;
      begin
        #(hclk_phase_ns);
        forever #(hclk_ns / 2.0) hclk = ~hclk;
      end
    join_none
  end

  // fabric register copies
  logic [31:0] fab_ctrl = 32'd0;
  logic [31:0] fab_width = 32'd960;
  logic [31:0] fab_height = 32'd540;
  logic [31:0] fab_irq_en = 32'd0;
  logic [8:0]  fab_coef_addr = '0;
  bit          coef_addr_known = 1'b0;
  logic [31:0] staging [12];
  bit          staging_known [12];
  coef_word_t  last_read_word;
  bit          read_word_known = 1'b0;
  logic        drop_possible = 1'b0;

  int sof_holds = 0;

  // Flags shared with processes forked off a task live here, because an
  // automatic variable may be copied into a process that join_none starts.
  bit background_run = 1'b0;
  bit background_done = 1'b0;
  int background_writes = 0;
  int background_landed = 0;
  int background_reads = 0;
  int busy_worst = 0;
  int last_waits = 0;
  logic last_error = 1'b0;
  bit needed [512];

  // irq at every hclk edge while irq_watch is set
  bit irq_watch = 1'b0;
  logic irq_seen[$];
  realtime irq_times[$];

  always @(posedge hclk)
    if (irq_watch) begin
      irq_seen.push_back(irq);
      irq_times.push_back($realtime);
    end

  // frames prepared for a run
  typedef struct {
    int base;
    int width;
    int height;
  } plan_t;

  pixel_t plan_pixels[$];
  plan_t plans[$];

  // ---------------------------------------------------------------------------
  // small helpers

  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic int random_even(int low, int high);
    return 2 * random_range(low / 2, high / 2);
  endfunction

  function automatic pixel_t random_pixel();
    return {10'($urandom_range(1023)), 10'($urandom_range(1023)), 10'($urandom_range(1023))};
  endfunction

  function automatic pixel_t gray(int level);
    return {10'(level), 10'(level), 10'(level)};
  endfunction

  function automatic coef_word_t random_word(word_style_t style);
    /*verilator no_inline_task*/
    coef_word_t word;
    bit wild;
    int value;
    word = '0;
    wild = (style == WORD_RANDOM) || (style == WORD_MIXED && $urandom_range(3) == 0);
    for (int h = 0; h < 2; h++)
      for (int t = 0; t < 17; t++) begin
        if (wild)
          value = random_range(-1024, 1023);
        else if (t == 0)
          value = random_range(150, 620);
        else
          value = random_range(-140, 170);
        word = set_tap(word, h, t, 11'(value));
      end
    return word;
  endfunction

  // pixels of one frame, appended in raster order
  function automatic void fill_pixels(int width, int height, pattern_t pattern, ref pixel_t pixels[$]);
    /*verilator no_inline_task*/
    pixel_t background;
    pixel_t other;
    pixel_t pixel;
    pixel_t band_color;
    int level;
    int cell_size;
    int band_left;
    background = random_pixel();
    other = random_pixel();
    level = random_range(1, 1022);
    cell_size = random_range(1, 3);
    for (int y = 0; y < height; y++) begin
      band_left = 0;
      band_color = random_pixel();
      for (int x = 0; x < width; x++) begin
        case (pattern)
          PATTERN_FLAT: pixel = background;
          PATTERN_LEVELS: begin
            for (int c = 0; c < 3; c++)
              case ($urandom_range(2))
                0: pixel[10 * c +: 10] = 10'd0;
                1: pixel[10 * c +: 10] = 10'd1023;
                default: pixel[10 * c +: 10] = 10'(level);
              endcase
          end
          PATTERN_COLUMNS: begin
            if (band_left == 0) begin
              band_left = random_range(1, 4);
              band_color = random_pixel();
            end
            band_left--;
            pixel = band_color;
          end
          PATTERN_ROWS: pixel = band_color;
          PATTERN_CHECKER: pixel = (((x / cell_size) + (y / cell_size)) % 2 == 0) ? background : other;
          PATTERN_SPARSE: pixel = ($urandom_range(15) == 0) ? random_pixel() : background;
          PATTERN_GRADIENT: pixel = {10'((x * 1023) / width), 10'((y * 1023) / height), 10'($urandom_range(63))};
          default: pixel = random_pixel();
        endcase
        pixels.push_back(pixel);
      end
    end
  endfunction

  function automatic int plan_frame(int width, int height, pattern_t pattern);
    plan_t plan;
    plan.base = plan_pixels.size();
    plan.width = width;
    plan.height = height;
    fill_pixels(width, height, pattern, plan_pixels);
    plans.push_back(plan);
    return plans.size() - 1;
  endfunction

  // words that a frame with lines complete lines reads
  function automatic void mark_words(ref pixel_t pixels[$], input int base, input int width,
                                     input int height, input int lines, ref bit marks [512]);
    /*verilator no_inline_task*/
    for (int y = 0; y < height; y++)
      for (int v = 0; v < 2; v++)
        for (int x = 0; x < width; x++)
          marks[coef_address(pixels, base, width, lines - 1, y, v, x)] = 1'b1;
  endfunction

  function automatic void need_plan(int index, int lines);
    mark_words(plan_pixels, plans[index].base, plans[index].width, plans[index].height, lines, needed);
  endfunction

  // beats of a planned frame into the source; count below W x H sends a partial frame
  function automatic void send_plan(int index, int count);
    plan_t plan;
    int total;
    plan = plans[index];
    total = plan.width * plan.height;
    for (int i = 0; i < count; i++)
      u_source.push(plan_pixels[plan.base + i], i == 0, (i % plan.width) == plan.width - 1,
                    i == total - 1);
  endfunction

  function automatic void send_whole(int index);
    send_plan(index, plans[index].width * plans[index].height);
  endfunction

  task automatic wait_pix(int cycles);
    repeat (cycles) @(posedge pix_clk);
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  function automatic int hclk_edges_between(realtime from, realtime upto);
    real cycles;
    cycles = (upto - from) / hclk_ns;
    return int'($ceil(cycles - 1.0e-6));
  endfunction

  function automatic string response_name(logic error);
    return error ? "ERROR" : "OKAY";
  endfunction

  function automatic bit coefficient_port(logic [11:0] addr);
    return addr == REG_COEF_ADDR || addr == REG_COEF_CMD ||
           (addr >= REG_WDATA && addr < REG_WDATA + 48) ||
           (addr >= REG_RDATA && addr < REG_RDATA + 48);
  endfunction

  // ---------------------------------------------------------------------------
  // register access

  task automatic write_check(logic [11:0] addr, logic [31:0] data, bit expect_error, string what);
    u_ahb.write(addr, data, last_error, last_waits);
    if (last_error !== expect_error)
      fail($sformatf("%s: write 0x%08h to 0x%03h gave %s, expected %s", what, data, addr,
                     response_name(last_error), response_name(expect_error)));
    if (!last_error)
      shadow_write(addr, data);
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data);
    write_check(addr, data, 1'b0, "register write");
  endtask

  task automatic write_waits(logic [11:0] addr, logic [31:0] data, int waits, string what);
    write_reg(addr, data);
    if (last_waits != waits)
      fail($sformatf("%s: write to 0x%03h took %0d wait states, expected %0d", what, addr, last_waits,
                     waits));
  endtask

  task automatic read_check(logic [11:0] addr, output logic [31:0] data, input bit expect_error,
                            input string what);
    u_ahb.read(addr, data, last_error, last_waits);
    if (last_error !== expect_error)
      fail($sformatf("%s: read of 0x%03h gave %s, expected %s", what, addr,
                     response_name(last_error), response_name(expect_error)));
    if (!last_error && !coefficient_port(addr) && last_waits != 0)
      fail($sformatf("%s: read of 0x%03h took %0d wait states", what, addr, last_waits));
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data);
    read_check(addr, data, 1'b0, "register read");
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] value, string what);
    logic [31:0] data;
    read_reg(addr, data);
    if (data !== value)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, value));
  endtask

  function automatic void shadow_write(logic [11:0] addr, logic [31:0] data);
    if (addr == REG_CTRL)
      fab_ctrl = data & ctrl_mask;
    else if (addr == REG_WIDTH)
      fab_width = data & 32'h3FF;
    else if (addr == REG_HEIGHT)
      fab_height = data & 32'h3FF;
    else if (addr == REG_IRQ_EN)
      fab_irq_en = data & 32'hF;
    else if (addr == REG_COEF_ADDR) begin
      fab_coef_addr = data[8:0];
      coef_addr_known = 1'b1;
    end else if (addr >= REG_WDATA && addr < REG_WDATA + 48) begin
      staging[(addr - REG_WDATA) / 4] = (addr == REG_WDATA + 44) ? (data & 32'h003F_FFFF) : data;
      staging_known[(addr - REG_WDATA) / 4] = 1'b1;
    end
  endfunction

  // the fabric registers with a reset value, as hresetn leaves them
  function automatic void fabric_defaults();
    fab_ctrl = 0;
    fab_width = 960;
    fab_height = 540;
    fab_irq_en = 0;
  endfunction

  // the pixel copy that a frame starting now would use, as the bench sees it
  function automatic void apply_config();
    u_board.cfg_width = fab_width;
    u_board.cfg_height = fab_height;
    u_board.cfg_fixed = fab_ctrl[1];
    u_board.set_enable(fab_ctrl[0]);
  endfunction

  function automatic void hold_sof();
    sof_holds++;
    u_source.hold_sof = 1'b1;
  endfunction

  function automatic void release_sof();
    sof_holds--;
    if (sof_holds <= 0) begin
      sof_holds = 0;
      u_source.hold_sof = 1'b0;
    end
  endfunction

  // An in_sof taken within 200 ns of a configuration write may use either set,
  // so the source keeps in_sof back from one pixel edge before the write until
  // 200 ns after its data phase.
  task automatic config_write(logic [11:0] addr, logic [31:0] data);
    hold_sof();
    @(posedge pix_clk);
    #0.1;
    if (addr == REG_CTRL && data[0]) begin
      u_board.cfg_fixed = data[1] & ctrl_mask[1];
      u_board.set_enable(1'b1);
    end
    write_check(addr, data, 1'b0, "configuration write");
    fork
      begin
        #(CONFIG_SETTLE_NS);
        apply_config();
        release_sof();
      end
    join_none
  endtask

  task automatic config_expect(logic [11:0] addr, logic [31:0] data, logic [31:0] value, string what);
    config_write(addr, data);
    expect_reg(addr, value, what);
  endtask

  task automatic configure(int width, int height, bit enable, bit fixed = 1'b0);
    if (fab_width != width)
      config_write(REG_WIDTH, width);
    if (fab_height != height)
      config_write(REG_HEIGHT, height);
    if (fab_ctrl[0] != enable || fab_ctrl[1] != (fixed & ctrl_mask[1]))
      config_write(REG_CTRL, {fixed, enable});
    wait (sof_holds == 0);
  endtask

  task automatic wait_not_busy(string what);
    logic found;
    realtime found_time;
    logic [31:0] data;
    int samples;
    u_ahb.poll(REG_STATUS, 32'h1 << BIT_BUSY, 32'h0, 4 * BUSY_LIMIT_HCLK, found, found_time, data,
               samples);
    if (!found)
      fail($sformatf("%s: BUSY still 1 after %0d hclk cycles", what, samples));
    else if (samples > busy_worst)
      busy_worst = samples;
    if (found && samples > BUSY_LIMIT_HCLK)
      fail($sformatf("%s: BUSY took %0d hclk cycles to fall", what, samples));
  endtask

  // A write command has landed once BUSY falls with CMD_DROP still 0.
  task automatic write_landed(output bit landed);
    logic found;
    realtime found_time;
    logic [31:0] data;
    int samples;
    u_ahb.poll(REG_STATUS, 32'h1 << BIT_BUSY, 32'h0, 4 * BUSY_LIMIT_HCLK, found, found_time, data,
               samples);
    landed = found && !data[FLAG_DROP];
  endtask

  // ---------------------------------------------------------------------------
  // coefficient port

  // staging registers that differ, then COEF_ADDR if it differs
  function automatic void stage_transfers(coef_word_t word, int addr, ref logic [11:0] addrs[$],
                                          ref logic [31:0] datas[$]);
    for (int n = 0; n < 12; n++)
      if (!staging_known[n] || staging[n] !== word[32 * n +: 32]) begin
        addrs.push_back(REG_WDATA + 12'(4 * n));
        datas.push_back(word[32 * n +: 32]);
      end
    if (!coef_addr_known || fab_coef_addr != addr) begin
      addrs.push_back(REG_COEF_ADDR);
      datas.push_back(32'(addr));
    end
  endfunction

  task automatic burst(logic [11:0] addrs[$], logic [31:0] datas[$], string what);
    int error_count;
    u_ahb.write_burst(addrs, datas, error_count);
    if (error_count != 0)
      fail($sformatf("%s: %0d ERROR responses", what, error_count));
    else
      foreach (addrs[i])
        shadow_write(addrs[i], datas[i]);
  endtask

  task automatic stage_word(coef_word_t word, int addr);
    logic [11:0] addrs[$];
    logic [31:0] datas[$];
    stage_transfers(word, addr, addrs, datas);
    burst(addrs, datas, "staging");
  endtask

  // write command; the scoreboard learns the new word before the command
  task automatic coef_write(int addr, coef_word_t word, bit wait_done);
    logic [11:0] addrs[$];
    logic [31:0] datas[$];
    stage_transfers(word, addr, addrs, datas);
    addrs.push_back(REG_COEF_CMD);
    datas.push_back(32'd1);
    u_board.write_word(addr, word);
    burst(addrs, datas, $sformatf("coefficient write of word %03h", addr));
    u_board.note_command(1);
    if (wait_done) begin
      wait_not_busy("write command");
      u_board.word_landed(addr);
    end
  endtask

  // COEF_RDATAn as they stand, without a command
  task automatic read_result(output coef_word_t word);
    logic [31:0] data;
    for (int n = 0; n < 12; n++) begin
      read_check(REG_RDATA + 12'(4 * n), data, 1'b0, "COEF_RDATA");
      word[32 * n +: 32] = data;
    end
  endtask

  task automatic coef_read(int addr, output coef_word_t word);
    logic [11:0] addrs[$];
    logic [31:0] datas[$];
    if (!coef_addr_known || fab_coef_addr != addr) begin
      addrs.push_back(REG_COEF_ADDR);
      datas.push_back(32'(addr));
    end
    addrs.push_back(REG_COEF_CMD);
    datas.push_back(32'd2);
    burst(addrs, datas, $sformatf("coefficient read of word %03h", addr));
    u_board.note_command(2);
    read_result(word);
    if (word[383:374] !== '0)
      fail($sformatf("COEF_RDATA11 bits 31:22 read %h", word[383:374]));
    last_read_word = word;
    read_word_known = 1'b1;
  endtask

  task automatic coef_expect(int addr, coef_word_t wanted, string what);
    coef_word_t word;
    coef_read(addr, word);
    if (word !== wanted)
      fail($sformatf("%s: word %03h reads %h, expected %h", what, addr, word, wanted));
  endtask

  // load every needed word that the scoreboard does not know yet
  task automatic load_needed(word_style_t style);
    int count;
    count = 0;
    for (int a = 0; a < 512; a++)
      if (needed[a] && !u_board.loaded(a)) begin
        coef_write(a, random_word(style), 1'b0);
        count++;
      end
    wait_not_busy("table load");
    for (int a = 0; a < 512; a++)
      if (needed[a])
        u_board.word_landed(a);
  endtask

  task automatic load_same(coef_word_t word);
    for (int a = 0; a < 512; a++)
      if (needed[a])
        coef_write(a, word, 1'b0);
    wait_not_busy("table load");
    for (int a = 0; a < 512; a++)
      if (needed[a])
        u_board.word_landed(a);
  endtask

  function automatic void clear_needed();
    for (int a = 0; a < 512; a++)
      needed[a] = 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // status flags

  // Marker flags must equal what the scoreboard caused, CMD_DROP what the run
  // expects. Flags that may have been lost or set are not compared.
  task automatic check_flags(logic drop_expected, string what);
    logic [31:0] status;
    logic [3:0] must;
    logic [3:0] may;
    #(400.0);
    read_reg(REG_STATUS, status);
    must = {drop_expected, u_board.flags_expected};
    may = {drop_possible, u_board.flags_possible};
    if ((status[3:0] & ~may) !== (must & ~may))
      fail($sformatf("%s: STATUS flags %b, expected %b (free %b)", what, status[3:0], must, may));
    if (status[3:0] != 0) begin
      write_reg(REG_STATUS, status & 32'hF);
      read_reg(REG_STATUS, status);
      if (status[3:0] != 0)
        fail($sformatf("%s: STATUS flags %b after writing 1 to clear", what, status[3:0]));
    end
    u_board.flags_expected = '0;
    u_board.flags_possible = '0;
    drop_possible = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // resets

  task automatic startup();
    pix_rst_n = 1'b0;
    hresetn = 1'b0;
    u_source.flush();
    wait_hclk(10);
    hresetn <= 1'b1;
    #(period_ns * 1.37);
    pix_rst_n = 1'b1;
    fabric_defaults();
    apply_config();
    wait_hclk(8);
    wait_not_busy("start-up configuration");
    expect_reg(REG_STATUS, 32'h0, "STATUS after start-up");
  endtask

  // pixel reset of exactly cycles periods, from now
  task automatic pixel_reset(real cycles);
    pix_rst_n = 1'b0;
    #(cycles * period_ns);
    pix_rst_n = 1'b1;
  endtask

  // fabric reset from now, released on the hclk edge that ends the cycles-th full cycle
  task automatic fabric_reset(int cycles);
    hresetn = 1'b0;
    @(posedge hclk);
    repeat (cycles) @(posedge hclk);
    hresetn <= 1'b1;
    fabric_defaults();
  endtask

  // wait until traffic has drained, or fail
  task automatic drain(int limit, string what);
    int waited;
    waited = 0;
    while ((u_source.pending() > 0 || u_board.outstanding()) && waited < limit) begin
      @(posedge pix_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: traffic still running after %0d cycles (%0d input beats left, frame %0d of %0d, line %0d beat %0d)",
                     what, limit, u_source.pending(), u_board.out_frame, u_board.frames.size(),
                     u_board.out_line, u_board.out_x));
    wait_pix(30);
  endtask

  // frames already started finish; frames still held in the source are left
  task automatic drain_started(int limit, string what);
    int waited;
    waited = 0;
    while ((u_board.open || u_board.outstanding()) && waited < limit) begin
      @(posedge pix_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: frames still running after %0d cycles", what, limit));
  endtask

  task automatic wait_source_empty();
    while (u_source.pending() > 0)
      @(posedge pix_clk);
  endtask

  task automatic expect_quiet(int cycles, string what);
    longint earlier;
    earlier = u_board.beats_out;
    wait_pix(cycles);
    if (u_board.beats_out != earlier)
      fail($sformatf("%s: %0d beats came out", what, u_board.beats_out - earlier));
  endtask

  // ---------------------------------------------------------------------------
  // the model against cases worked by hand

  task automatic model_cases();
    logic [9:0] lumas [9];
    logic [9:0] values [17];
    coef_word_t word;
    pixel_t frame[$];
    beat_t beats[$];
    int errors_before;
    int eol_count;
    int moved;
    errors_before = errors;

    if (luma(gray(1023)) != 1023 || luma({10'd1, 10'd2, 10'd3}) != 2 || luma({10'd3, 10'd0, 10'd0}) != 0)
      fail("model: luma");

    // top row white, rest black: th 511, code 111000000, class 0x3F
    for (int i = 0; i < 9; i++)
      lumas[i] = (i < 3) ? 10'd1023 : 10'd0;
    if (class_of(lumas) != 8'h3F)
      fail($sformatf("model: class of a white top row is %h", class_of(lumas)));
    for (int i = 0; i < 9; i++)
      lumas[i] = 10'd600;
    if (class_of(lumas) != 8'h00)
      fail("model: class of a flat patch");
    for (int i = 0; i < 9; i++)
      lumas[i] = (i == 4) ? 10'd1023 : 10'd0;
    if (class_of(lumas) != 8'h10)
      fail("model: class of a lone white center");
    for (int i = 0; i < 9; i++)
      lumas[i] = (i == 0) ? 10'd1023 : 10'd0;
    if (class_of(lumas) != 8'hFF)
      fail("model: class of a bright top-left corner");
    for (int i = 0; i < 9; i++)
      lumas[i] = (i == 8) ? 10'd9 : 10'd6;
    if (class_of(lumas) != 8'h01)
      fail("model: class of a bright bottom-right corner");

    // sums at the extremes, from the plan's figures at 17 taps
    for (int t = 0; t < 17; t++)
      values[t] = 10'd1023;
    if (tap_sum(uniform_word(COEF_MAX), 0, values) != longint'(TAPS) * 1023 * 1023 ||
        tap_sum(uniform_word(COEF_MIN), 1, values) != -longint'(TAPS) * 1024 * 1023)
      fail("model: extreme sums");
    if (TAPS == 17 && (tap_sum(uniform_word(COEF_MAX), 0, values) != 17790993 ||
                       tap_sum(uniform_word(COEF_MIN), 0, values) != -17808384))
      fail("model: extreme sums differ from 17,790,993 and -17,808,384");
    if (round_clip(17790993) != 1023 || round_clip(-17808384) != 0)
      fail("model: clipping of the extreme sums");

    // rounding half up, arithmetic shift
    if (round_clip(256) != 1 || round_clip(255) != 0 || round_clip(-256) != 0 ||
        round_clip(-257) != 0 || round_clip(-1) != 0 || round_clip(767) != 1 ||
        round_clip(768) != 2 || round_clip(523775) != 1023 || round_clip(523776) != 1023 ||
        round_clip(1023 * 512) != 1023 || round_clip(1022 * 512 + 255) != 1022)
      fail("model: rounding");

    // word layout: phase 0 tap 6 in bits 65:55, phase 1 tap 1 from bit 187
    word = set_tap('0, 0, 5, -11'sd1);
    if (word[65:55] !== 11'h7FF || word[54] !== 1'b0 || word[66] !== 1'b0)
      fail("model: position of phase 0 tap 6");
    word = set_tap('0, 1, 0, 11'sd5);
    if (word[197:187] !== 11'd5 || coefficient(word, 1, 0) != 5)
      fail("model: position of phase 1 tap 1");

    // identity filter: even pixel from the center, odd from its right neighbour
    for (int i = 0; i < 16 * 4; i++)
      frame.push_back(random_pixel());
    begin
      coef_word_t words [512];
      word = set_tap(set_tap('0, 0, 0, 11'sd512), 1, 3, 11'sd512);
      for (int a = 0; a < 512; a++)
        words[a] = word;
      frame_beats(frame, 0, 16, 4, 4, words, beats);
      if (beats.size() != 2 * 4 * 16)
        fail("model: beat count of a 16x4 frame");
      eol_count = 0;
      foreach (beats[i]) begin
        int line;
        int x;
        line = i / 16;
        x = i % 16;
        if (beats[i].data[29:0] !== frame[(line / 2) * 16 + x] ||
            beats[i].data[59:30] !== frame[(line / 2) * 16 + (x == 15 ? 15 : x + 1)])
          fail($sformatf("model: identity filter at line %0d beat %0d", line, x));
        eol_count += beats[i].eol;
        if (beats[i].sof != (i == 0) || beats[i].eof != (i == beats.size() - 1))
          fail("model: sof or eof marker");
      end
      if (eol_count != 8)
        fail("model: eol count");

      // frame closed after two lines: tap (1,0) shows line min(y + 1, 1)
      word = set_tap(set_tap('0, 0, 4, 11'sd512), 1, 4, 11'sd512);
      for (int a = 0; a < 512; a++)
        words[a] = word;
      beats.delete();
      frame_beats(frame, 0, 16, 4, 2, words, beats);
      if (beats.size() != 2 * 4 * 16)
        fail("model: beat count of a frame closed early");
      foreach (beats[i]) begin
        int y;
        y = i / 32;
        if (beats[i].data[29:0] !== frame[(y + 1 > 1 ? 1 : y + 1) * 16 + i % 16])
          fail($sformatf("model: row replacement in a frame closed early, beat %0d", i));
      end
      beats.delete();
      frame_beats(frame, 0, 16, 4, 0, words, beats);
      if (beats.size() != 0)
        fail("model: a frame without a complete line gave beats");

      // fixed class: identity in word 000, the line below in word 100, zero elsewhere
      for (int a = 0; a < 512; a++)
        words[a] = '0;
      words[0] = set_tap(set_tap('0, 0, 0, 11'sd512), 1, 3, 11'sd512);
      words[256] = set_tap(set_tap('0, 0, 4, 11'sd512), 1, 4, 11'sd512);
      beats.delete();
      frame_beats(frame, 0, 16, 4, 4, words, beats, 1'b1);
      moved = 0;
      foreach (beats[i]) begin
        int line;
        int x;
        int below;
        line = i / 16;
        x = i % 16;
        below = (line / 2 + 1 > 3) ? 3 : line / 2 + 1;
        if (coef_address(frame, 0, 16, 3, line / 2, line % 2, x) != {line[0], 8'd0})
          moved++;
        if (beats[i].addr !== {line[0], 8'd0})
          fail($sformatf("model: fixed class gave word %03h at line %0d beat %0d", beats[i].addr, line, x));
        else if (line % 2 == 0 && (beats[i].data[29:0] !== frame[(line / 2) * 16 + x] ||
                                   beats[i].data[59:30] !== frame[(line / 2) * 16 + (x == 15 ? 15 : x + 1)]))
          fail($sformatf("model: fixed class, even line %0d beat %0d", line, x));
        else if (line % 2 == 1 && (beats[i].data[29:0] !== frame[below * 16 + x] ||
                                   beats[i].data[59:30] !== frame[below * 16 + x]))
          fail($sformatf("model: fixed class, odd line %0d beat %0d", line, x));
      end
      if (moved == 0)
        fail("model: no center of the random frame has a class other than 0");
    end

    if (errors != errors_before)
      fail("model: hand-worked cases failed");
  endtask

  // ---------------------------------------------------------------------------
  // workload: 960x20, out_ready at 1, a coefficient write every 64 cycles

  // One workload frame with its own line timing. The counts and checks are
  // those of the frame alone, and name is "" in a run of one frame.
  task automatic workload_frame(int plan, bit fixed, string name, output int figure);
    int repeat_addr;
    longint target;
    longint active_cycles;
    longint beats_before;
    longint fixed_before;
    longint moved_before;
    longint beats;
    string suffix;
    string what;
    suffix = "";
    what = "workload";
    if (name != "") begin
      suffix = {"_", name};
      what = {"workload, ", name, " frame"};
    end
    u_board.restart_timing();
    beats_before = u_board.beats_out;
    fixed_before = u_board.fixed_beats;
    moved_before = u_board.fixed_moved;
    configure(960, 20, 1'b1, fixed);

    // every periodic write is a bare COEF_CMD on the same word and address
    repeat_addr = coef_address(plan_pixels, plans[plan].base, 960, 19, 10, 0, 480, fixed);
    coef_write(repeat_addr, u_board.latest_word(repeat_addr), 1'b1);

    background_run = 1'b1;
    background_done = 1'b0;
    background_writes = 0;
    background_landed = 0;
    fork
      begin
        bit landed;
        target = u_board.cycle + 64;
        while (background_run) begin
          while (u_board.cycle < target)
            @(posedge pix_clk);
          if (background_run) begin
            write_check(REG_COEF_CMD, 32'd1, 1'b0, "periodic write command");
            u_board.note_command(1);
            background_writes++;
            write_landed(landed);
            if (landed)
              background_landed++;
          end
          target += 64;
        end
        background_done = 1'b1;
      end
    join_none

    send_whole(plan);
    drain(200000, what);
    background_run = 1'b0;
    wait (background_done);
    wait_not_busy("last periodic write");

    // Counts from the first to the last output beat. Between the stalls each
    // cycle of a line carries one beat of two pixels, so line_cycles less the
    // three stall counts must equal output_beats.
    beats = u_board.beats_out - beats_before;
    active_cycles = u_board.line_cycles - u_board.ready_low_cycles - u_board.write_stall_cycles -
                    u_board.read_stall_cycles;
    figure = u_board.worst_line;
    $display("COUNT pix_cycles%s %0d", suffix, u_board.last_beat_cycle - u_board.first_beat_cycle + 1);
    $display("COUNT line_cycles%s %0d", suffix, u_board.line_cycles);
    $display("COUNT output_beats%s %0d", suffix, beats);
    $display("COUNT stall_out_ready%s %0d", suffix, u_board.ready_low_cycles);
    $display("COUNT stall_write_slot%s %0d", suffix, u_board.write_stall_cycles);
    $display("COUNT stall_read_slot%s %0d", suffix, u_board.read_stall_cycles);
    $display("COUNT coef_writes_issued%s %0d", suffix, background_writes);
    $display("COUNT coef_writes_landed%s %0d", suffix, background_landed);
    if (name == "")
      $display("FIGURE sweep_cycles %0d", figure);
    note($sformatf("%s: %0d output lines, %0d cycles inside lines less stalls, %0d output pixels",
                   what, u_board.lines_measured, active_cycles, 2 * beats));
    if (active_cycles != beats)
      fail($sformatf("%s: %0d cycles inside lines without a stall, but %0d output beats",
                     what, active_cycles, beats));
    if (background_landed != background_writes)
      fail($sformatf("%s: %0d periodic writes issued, %0d completed", what, background_writes,
                     background_landed));
    if (u_board.lines_measured != 40)
      fail($sformatf("%s: %0d output lines measured, expected 40", what, u_board.lines_measured));
    if (figure != 960)
      fail($sformatf("%s: sweep figure %0d, expected 960", what, figure));
    if (u_board.commands_charged < 40 * 14)
      fail($sformatf("%s: only %0d write stalls fell inside lines", what, u_board.commands_charged));
    if (fixed) begin
      note($sformatf("%s: %0d fixed-class beats, %0d of them on a patch whose class is not 0", what,
                     u_board.fixed_beats - fixed_before, u_board.fixed_moved - moved_before));
      if (u_board.fixed_beats - fixed_before != beats || u_board.fixed_moved == moved_before)
        fail({what, ": the frame did not run in fixed-class mode"});
    end else if (u_board.fixed_beats != fixed_before) begin
      fail({what, ": the frame ran in fixed-class mode"});
    end
    check_flags(1'b0, what);
  endtask

  // Release 1.3 runs the frame in normal mode and then in fixed-class mode,
  // unless +fixed_class picks one mode.
  task automatic test_workload();
    int plan;
    int figure;
    int worst;
    int figures[$];
    bit modes[$];
    string name;
    if (release_number < 13 || fixed_class == 0)
      modes = '{1'b0};
    else if (fixed_class > 0)
      modes = '{1'b1};
    else
      modes = '{1'b0, 1'b1};

    startup();
    clear_needed();
    plan = plan_frame(960, 20, PATTERN_RANDOM);
    need_plan(plan, 20);
    if (modes[modes.size() - 1]) begin
      needed[0] = 1'b1;
      needed[256] = 1'b1;
    end
    load_needed(WORD_MIXED);

    worst = 0;
    foreach (modes[i]) begin
      name = "";
      if (modes.size() > 1 && modes[i])
        name = "fixed";
      else if (modes.size() > 1)
        name = "normal";
      workload_frame(plan, modes[i], name, figure);
      figures.push_back(figure);
      if (figure > worst)
        worst = figure;
    end

    // The mode name goes through a string variable, because a choice between
    // string literals of unequal length prints padded in Verilator.
    if (modes.size() > 1)
      $display("FIGURE sweep_cycles %0d", worst);
    if (release_number >= 13)
      foreach (modes[i]) begin
        name = "normal";
        if (modes[i])
          name = "fixed";
        $display("FIGURE sweep_cycles_%s %0d", name, figures[i]);
      end
  endtask

  // ---------------------------------------------------------------------------
  // random frames, back-pressure on both sides, geometry changes between frames

  task automatic test_random();
    int count;
    int widths[$];
    int heights[$];
    int first;
    longint sof_at;
    startup();
    clear_needed();
    count = random_range(6, 8);
    for (int i = 0; i < count; i++) begin
      widths.push_back(random_even(16, 72));
      heights.push_back(random_range(4, 9));
    end
    widths[0] = 16;
    heights[0] = 4;
    if (seed % 2 == 0) begin
      // largest and smallest back to back
      widths[1] = 960;
      heights[1] = 4;
      widths[2] = 16;
      heights[2] = 4;
    end
    first = plans.size();
    for (int i = 0; i < count; i++) begin
      int plan;
      plan = plan_frame(widths[i], heights[i], pattern_t'($urandom_range(PATTERN_COUNT - 1)));
      need_plan(plan, heights[i]);
    end
    load_needed(WORD_MIXED);

    u_source.gap_percent = random_range(0, 30);
    u_source.gap_run_max = random_range(1, 12);
    u_sink.stall_percent = random_range(5, 40);
    u_sink.stall_run_max = random_range(1, 10);
    note($sformatf("random: %0d frames, input gaps %0d%% up to %0d, output stalls %0d%% up to %0d",
                   count, u_source.gap_percent, u_source.gap_run_max, u_sink.stall_percent,
                   u_sink.stall_run_max));

    configure(widths[0], heights[0], 1'b1);
    sof_at = u_source.sent;
    send_whole(first);
    for (int i = 1; i < count; i++) begin
      // the previous frame must have taken its geometry first
      while (u_source.sent <= sof_at)
        @(posedge pix_clk);
      if (widths[i] != fab_width)
        config_write(REG_WIDTH, widths[i]);
      if (heights[i] != fab_height)
        config_write(REG_HEIGHT, heights[i]);
      sof_at = u_source.sent + u_source.pending();
      send_whole(first + i);
    end
    drain(400000, "random");
    if (u_board.frames_done != count)
      fail($sformatf("random: %0d frames came out, expected %0d", u_board.frames_done, count));
    check_flags(1'b0, "random");
  endtask

  // ---------------------------------------------------------------------------
  // extreme coefficients on white, black and alternating fields

  task automatic test_extreme();
    coef_word_t words[$];
    int fields[$];
    coef_word_t alternate;
    coef_word_t split;
    startup();
    configure(16, 4, 1'b1);

    // fields: white, black, checker, columns of white and black, levels 255 and 256
    fields.push_back(plan_frame(16, 4, PATTERN_FLAT));
    for (int i = 0; i < 64; i++)
      plan_pixels[plans[fields[0]].base + i] = gray(1023);
    fields.push_back(plan_frame(16, 4, PATTERN_FLAT));
    for (int i = 0; i < 64; i++)
      plan_pixels[plans[fields[1]].base + i] = gray(0);
    fields.push_back(plan_frame(16, 4, PATTERN_FLAT));
    for (int i = 0; i < 64; i++)
      plan_pixels[plans[fields[2]].base + i] = (((i % 16) + (i / 16)) % 2 == 0) ? gray(1023) : gray(0);
    fields.push_back(plan_frame(16, 4, PATTERN_FLAT));
    for (int i = 0; i < 64; i++)
      plan_pixels[plans[fields[3]].base + i] = ((i % 16) % 4 < 2) ? gray(1023) : gray(0);
    fields.push_back(plan_frame(16, 4, PATTERN_FLAT));
    for (int i = 0; i < 64; i++)
      plan_pixels[plans[fields[4]].base + i] = (i < 32) ? gray(256) : gray(255);
    fields.push_back(plan_frame(16, 4, PATTERN_LEVELS));
    clear_needed();
    foreach (fields[i])
      need_plan(fields[i], 4);

    alternate = '0;
    split = '0;
    for (int h = 0; h < 2; h++)
      for (int t = 0; t < 17; t++) begin
        alternate = set_tap(alternate, h, t, (t % 2 == 0) ? COEF_MAX : COEF_MIN);
        split = set_tap(split, h, t, (h == 0) ? COEF_MAX : COEF_MIN);
      end
    words.push_back(uniform_word(COEF_MAX));
    words.push_back(uniform_word(COEF_MIN));
    words.push_back(alternate);
    words.push_back(~alternate & {10'd0, {374{1'b1}}});
    words.push_back(split);
    words.push_back(set_tap(set_tap('0, 0, 0, 11'sd1), 1, 0, -11'sd1));
    words.push_back(set_tap(set_tap('0, 0, 11, 11'sd512), 1, 10, 11'sd512));
    words.push_back(set_tap(set_tap('0, 0, 16, 11'sd512), 1, 9, 11'sd512));

    u_sink.stall_percent = 0;
    foreach (words[w]) begin
      load_same(words[w]);
      foreach (fields[i])
        send_whole(fields[i]);
      drain(20000, $sformatf("extreme set %0d", w));
    end
    check_flags(1'b0, "extreme");
  endtask

  // ---------------------------------------------------------------------------
  // live coefficient writes and reads while frames run

  task automatic test_live();
    int plan;
    int hot[$];
    int used[$];
    int switched;
    coef_word_t word;
    startup();
    configure(32, 8, 1'b1);
    clear_needed();
    for (int i = 0; i < 5; i++) begin
      plan = plan_frame(32, 8, (i == 2) ? PATTERN_RANDOM : PATTERN_SPARSE);
      need_plan(plan, 8);
    end
    load_needed(WORD_MIXED);
    for (int a = 0; a < 512; a++)
      if (needed[a])
        used.push_back(a);
    hot.push_back(0);
    hot.push_back(256);
    for (int i = 0; i < 6; i++)
      hot.push_back(used[$urandom_range(used.size() - 1)]);

    u_source.gap_percent = 15;
    u_source.gap_run_max = 6;
    u_sink.stall_percent = 20;
    u_sink.stall_run_max = 8;
    for (int i = 0; i < 5; i++)
      send_whole(plans.size() - 5 + i);

    background_run = 1'b1;
    background_done = 1'b0;
    background_writes = 0;
    background_reads = 0;
    fork
      begin
        int step;
        step = 0;
        while (background_run) begin
          int addr;
          wait_pix(random_range(8, 50));
          // every sixth step holds the output back across two commands
          if (step % 6 == 5)
            u_sink.force_low = 1'b1;
          if ($urandom_range(9) < 6) begin
            addr = hot[$urandom_range(hot.size() - 1)];
            coef_write(addr, random_word(WORD_SMOOTH), 1'b1);
            background_writes++;
          end else begin
            addr = used[$urandom_range(used.size() - 1)];
            coef_read(addr, word);
            if (word !== u_board.latest_word(addr))
              fail($sformatf("live: read of word %03h gave %h, expected %h", addr, word,
                             u_board.latest_word(addr)));
            background_reads++;
          end
          if (step % 6 == 5) begin
            coef_read(used[$urandom_range(used.size() - 1)], word);
            background_reads++;
            wait_pix(random_range(5, 40));
            u_sink.force_low = 1'b0;
          end
          step++;
        end
        background_done = 1'b1;
      end
    join_none

    drain(100000, "live");
    background_run = 1'b0;
    wait (background_done);
    u_sink.force_low = 1'b0;

    switched = 0;
    foreach (hot[i])
      if (u_board.current[hot[i]] > 0)
        switched++;
    note($sformatf("live: %0d writes, %0d reads, %0d hot words switched during output",
                   background_writes, background_reads, switched));
    if (switched == 0 || background_reads < 5)
      fail("live: no coefficient word switched during output");

    // one more frame with the final words
    send_whole(plans.size() - 3);
    drain(20000, "live after updates");
    check_flags(1'b0, "live");
  endtask

  // ---------------------------------------------------------------------------
  // restarts and marker errors

  task automatic test_restart();
    int a;
    int b;
    int c;
    int base;
    startup();
    configure(16, 8, 1'b1);
    clear_needed();
    u_source.gap_percent = 10;
    u_source.gap_run_max = 3;
    u_sink.stall_percent = 10;
    u_sink.stall_run_max = 4;

    // beats before the first in_sof are dropped without a flag
    a = plan_frame(16, 8, PATTERN_RANDOM);
    need_plan(a, 8);
    load_needed(WORD_MIXED);
    for (int i = 0; i < 20; i++)
      u_source.push(random_pixel(), 1'b0, i == 15, 1'b0);
    send_whole(a);
    drain(20000, "beats before in_sof");
    check_flags(1'b0, "beats before in_sof");

    // restart after five lines and seven pixels, then at a line boundary
    a = plan_frame(16, 8, PATTERN_GRADIENT);
    b = plan_frame(16, 8, PATTERN_RANDOM);
    c = plan_frame(16, 8, PATTERN_CHECKER);
    need_plan(a, 5);
    need_plan(b, 3);
    need_plan(c, 8);
    load_needed(WORD_MIXED);
    send_plan(a, 5 * 16 + 7);
    send_plan(b, 3 * 16);
    send_whole(c);
    drain(40000, "restart mid-frame");
    if (u_board.frames_done != 4)
      fail($sformatf("restart: %0d frames out, expected 4", u_board.frames_done));
    check_flags(1'b0, "restart mid-frame");

    // restart during line 0: no output from that frame
    a = plan_frame(16, 8, PATTERN_RANDOM);
    b = plan_frame(16, 8, PATTERN_LEVELS);
    need_plan(b, 8);
    load_needed(WORD_MIXED);
    send_plan(a, 10);
    send_whole(b);
    drain(20000, "restart in line 0");
    if (u_board.frames_done != 5)
      fail($sformatf("restart in line 0: %0d frames out, expected 5", u_board.frames_done));
    check_flags(1'b0, "restart in line 0");

    // Restart of a frame that has not started its sweeps, with a size change
    // before the next frame. The output is held so that the frame before it
    // keeps sweeping.
    configure(16, 4, 1'b1);
    a = plan_frame(16, 4, PATTERN_RANDOM);
    b = plan_frame(16, 6, PATTERN_ROWS);
    c = plan_frame(24, 5, PATTERN_RANDOM);
    need_plan(a, 4);
    need_plan(b, 2);
    need_plan(c, 5);
    load_needed(WORD_MIXED);
    u_sink.force_low = 1'b1;
    u_source.gap_percent = 0;
    send_whole(a);
    wait_source_empty();
    config_write(REG_HEIGHT, 6);
    wait (sof_holds == 0);
    send_plan(b, 2 * 16);
    wait_source_empty();
    config_write(REG_WIDTH, 24);
    config_write(REG_HEIGHT, 5);
    wait (sof_holds == 0);
    base = u_board.beats_in;
    send_whole(c);
    wait_pix(300);
    if (u_board.beats_in - base > 1)
      fail($sformatf("restart: %0d beats of the next frame taken before the closed frame started its sweeps",
                     u_board.beats_in - base));
    u_sink.force_low = 1'b0;
    drain(40000, "restart before the first sweep");
    if (u_board.frames_done != 8)
      fail($sformatf("restart before the first sweep: %0d frames out, expected 8", u_board.frames_done));
    check_flags(1'b0, "restart before the first sweep");

    // longer than programmed: in_eof missing on the last pixel, extra lines dropped
    configure(16, 4, 1'b1);
    a = plan_frame(16, 6, PATTERN_COLUMNS);
    plans[a].height = 4;
    need_plan(a, 4);
    load_needed(WORD_MIXED);
    for (int i = 0; i < 96; i++)
      u_source.push(plan_pixels[plans[a].base + i], i == 0, (i % 16) == 15, i == 95);
    drain(20000, "longer frame");
    if (u_board.frames_done != 9)
      fail("longer frame: not output");
    check_flags(1'b0, "longer frame");

    // shorter than programmed: in_eof early, closed by the next in_sof
    configure(16, 6, 1'b1);
    a = plan_frame(16, 6, PATTERN_RANDOM);
    b = plan_frame(16, 6, PATTERN_SPARSE);
    need_plan(a, 4);
    need_plan(b, 6);
    load_needed(WORD_MIXED);
    for (int i = 0; i < 64; i++)
      u_source.push(plan_pixels[plans[a].base + i], i == 0, (i % 16) == 15, i == 63);
    send_whole(b);
    drain(20000, "shorter frame");
    if (u_board.frames_done != 11)
      fail("shorter frame: not output");
    check_flags(1'b0, "shorter frame");

    // in_eol on a wrong pixel, and missing at the end of a line
    a = plan_frame(16, 6, PATTERN_LEVELS);
    need_plan(a, 6);
    load_needed(WORD_MIXED);
    send_whole(a);
    u_source.beats[16 + 5].eol = 1'b1;
    u_source.beats[2 * 16 + 15].eol = 1'b0;
    drain(20000, "in_eol errors");
    check_flags(1'b0, "in_eol errors");

    // in_eof in mid-frame
    a = plan_frame(16, 6, PATTERN_RANDOM);
    need_plan(a, 6);
    load_needed(WORD_MIXED);
    send_whole(a);
    u_source.beats[40].eof = 1'b1;
    drain(20000, "in_eof error");
    check_flags(1'b0, "in_eof error");
    if (u_board.frames_done != 13)
      fail($sformatf("restart: %0d frames out, expected 13", u_board.frames_done));

    // Markers count only with in_valid. A beat that waits inside the block
    // keeps its own markers while the idle port shows all three set.
    u_source.gap_percent = 0;
    u_sink.stall_percent = 0;
    u_source.markers_when_idle = 1'b1;
    configure(16, 8, 1'b0);
    a = plan_frame(16, 8, PATTERN_RANDOM);
    b = plan_frame(16, 8, PATTERN_GRADIENT);
    need_plan(a, 8);
    need_plan(b, 8);
    load_needed(WORD_MIXED);

    // an in_sof that waits for ENABLE
    u_source.pause_after = u_source.sent + 1;
    send_whole(a);
    wait_paused("in_sof before ENABLE");
    config_write(REG_CTRL, 1);
    wait_ready("in_sof after ENABLE");
    drain(20000, "in_sof held over an idle port");

    // the first beat of line 6, which waits for a free store while the output is held
    u_sink.force_low = 1'b1;
    u_source.pause_after = u_source.sent + 6 * 16 + 1;
    send_whole(b);
    wait_paused("first beat of a line without a free store");
    u_sink.force_low = 1'b0;
    wait_ready("first beat of a line after a store was freed");
    drain(20000, "first beat of a line held over an idle port");
    u_source.markers_when_idle = 1'b0;
    if (u_board.frames_done != 15)
      fail($sformatf("restart: %0d frames out, expected 15", u_board.frames_done));
    check_flags(1'b0, "markers on an idle port");
  endtask

  // The source has sent its last beat before the pause, and the block holds it.
  task automatic wait_paused(string what);
    int waited;
    waited = 0;
    while (u_source.sent < u_source.pause_after && waited < 20000) begin
      @(posedge pix_clk);
      waited++;
    end
    wait_pix(40);
    if (u_source.sent != u_source.pause_after)
      fail($sformatf("%s: %0d beats sent, expected %0d", what, u_source.sent, u_source.pause_after));
    if (in_ready !== 1'b0)
      fail($sformatf("%s: in_ready is %b while the beat waits", what, in_ready));
  endtask

  // The held beat has moved on, then the source goes on.
  task automatic wait_ready(string what);
    int waited;
    waited = 0;
    while (in_ready !== 1'b1 && waited < 20000) begin
      @(posedge pix_clk);
      waited++;
    end
    if (in_ready !== 1'b1)
      fail($sformatf("%s: in_ready still 0 after %0d cycles", what, waited));
    wait_pix(4);
    u_source.pause_after = -1;
  endtask

  // ---------------------------------------------------------------------------
  // pixel reset

  task automatic poll_pix_reset(logic value, output realtime found_time);
    logic found;
    logic [31:0] data;
    int samples;
    u_ahb.poll(REG_STATUS, 32'h1 << BIT_PIX_RESET, 32'(value) << BIT_PIX_RESET, 40, found,
               found_time, data, samples);
    if (!found)
      found_time = 1.0e12;
  endtask

  function automatic void check_pix_reset_edge(logic value, realtime from, realtime seen, int limit,
                                               string what);
    int edges;
    edges = hclk_edges_between(from, seen);
    if (seen > 1.0e11)
      fail($sformatf("%s: PIX_RESET never became %b", what, value));
    else if (edges > limit)
      fail($sformatf("%s: PIX_RESET became %b after %0d hclk edges, limit %0d", what, value, edges,
                     limit));
    else
      note($sformatf("%s: PIX_RESET %b seen in the read ending on hclk edge %0d", what, value, edges));
  endfunction

  task automatic test_pixreset();
    int plan;
    int next;
    realtime fall_time;
    realtime rise_time;
    realtime seen_time;
    logic [31:0] data;
    startup();
    configure(32, 8, 1'b1);
    clear_needed();
    for (int i = 0; i < 4; i++) begin
      plan = plan_frame(32, 8, pattern_t'($urandom_range(PATTERN_COUNT - 1)));
      need_plan(plan, 8);
    end
    next = plan_frame(48, 6, PATTERN_RANDOM);
    need_plan(next, 6);
    load_needed(WORD_MIXED);

    // reset in mid-traffic, with the status bit timed from the ports
    u_source.gap_percent = 10;
    u_sink.stall_percent = 25;
    u_sink.stall_run_max = 5;
    for (int i = 0; i < 4; i++)
      send_whole(next - 4 + i);
    while (u_board.frames_done < 1 || u_board.out_line < 5)
      @(posedge pix_clk);
    wait_pix(random_range(0, 40));
    fork
      poll_pix_reset(1'b1, seen_time);
      begin
        wait_hclk(1);
        #(period_ns * 0.4);
        fall_time = $realtime;
        pix_rst_n = 1'b0;
        u_source.hold_all = 1'b1;
        u_source.flush();
      end
    join
    check_pix_reset_edge(1'b1, fall_time, seen_time, PIX_RESET_RISE_HCLK, "pixel reset");
    // a configuration write during the reset completes after its value
    // check, and the transfer after the reset carries it
    write_check(REG_WIDTH, 48, 1'b0, "WIDTH during pixel reset");
    if (last_waits != 1)
      fail($sformatf("WIDTH during pixel reset took %0d wait states", last_waits));
    write_check(REG_HEIGHT, 6, 1'b0, "HEIGHT during pixel reset");
    apply_config();
    send_whole(next);
    wait_pix(3);
    u_source.hold_all = 1'b0;
    wait_pix(2);
    #(period_ns * 0.3);

    // an input beat and a coefficient-port write in the first cycle after the reset
    rise_time = $realtime;
    pix_rst_n = 1'b1;
    fork
      begin
        u_ahb.transfer_now(1'b1, REG_COEF_ADDR, 32'h1A5, 3'd2, data, last_error, last_waits);
        if (!last_error)
          shadow_write(REG_COEF_ADDR, 32'h1A5);
        note($sformatf("COEF_ADDR write in the first hclk cycle after the pixel reset: %s, %0d wait states",
                       response_name(last_error), last_waits));
        poll_pix_reset(1'b0, seen_time);
        check_pix_reset_edge(1'b0, rise_time, seen_time, PIX_RESET_FALL_HCLK, "pixel reset release");
        expect_reg(REG_COEF_ADDR, 32'(fab_coef_addr), "COEF_ADDR after the first-cycle write");
      end
    join
    drain(40000, "frame after the pixel reset");
    if (u_board.frames_done < 2)
      fail("pixel reset: the frame after the reset did not come out");
    check_flags(1'b0, "pixel reset");

    // a pulse far shorter than a cycle still raises PIX_RESET
    fork
      poll_pix_reset(1'b1, seen_time);
      begin
        wait_hclk(2);
        #(hclk_ns * 0.3);
        fall_time = $realtime;
        pixel_reset(0.2);
      end
    join
    check_pix_reset_edge(1'b1, fall_time, seen_time, PIX_RESET_RISE_HCLK, "short pixel reset pulse");
    wait_hclk(2);
    pixel_reset(4.0);
    wait_not_busy("after the short pulse");
    check_flags(1'b0, "short pulse");

    // reset in each cycle of a command handshake
    for (int a = 1; a <= 50; a++)
      needed[a] = 1'b1;
    for (int a = 101; a <= 150; a++)
      needed[a] = 1'b1;
    load_needed(WORD_SMOOTH);
    command_under_pixel_reset(1000.0, 50, 1'b0);
    for (int step = 0; step <= 56; step++)
      command_under_pixel_reset((-20.0 + 4.0 * step) * hclk_ns / 10.0, 1 + step % 40, 1'b0);
    command_under_pixel_reset(1000.0, 49, 1'b1);
    for (int step = 0; step <= 56; step++)
      command_under_pixel_reset((-20.0 + 4.0 * step) * hclk_ns / 10.0, 1 + (step + 7) % 40, 1'b1);
    drop_timing("pixel reset");

    // memories kept: one frame with the words as they now stand
    u_sink.stall_percent = 10;
    apply_config();
    send_whole(next);
    drain(40000, "frame after the handshake resets");
    check_flags(1'b0, "handshake resets");
  endtask

  // A command with a pixel reset offset_ns after the end of its data phase
  // (negative: before it), and a coefficient-port read queued behind it. The
  // first call comes long after the handshake has completed. A write command
  // writes a new word to addr. A read command of addr follows a completed
  // read of addr + 100, so COEF_RDATAn show which of the two completed.
  task automatic command_under_pixel_reset(real offset_ns, int addr, bit read_command);
    coef_word_t old_word;
    coef_word_t new_word;
    coef_word_t word;
    coef_word_t other;
    coef_word_t earlier;
    coef_word_t result;
    logic [31:0] data;
    logic [31:0] status;
    logic cmd_error;
    logic wait_error;
    int cmd_waits;
    int wait_waits;
    realtime cmd_end;
    realtime wait_end;
    realtime fall_time;
    realtime rise_time;
    bit in_reset;
    bit too_early;
    bit dropped;
    int other_addr;
    logic settled;
    realtime settled_time;
    int samples;
    string label;
    label = $sformatf("%s under a pixel reset at %0.1f ns", read_command ? "read" : "write", offset_ns);
    other_addr = addr + 100;
    old_word = u_board.latest_word(addr);
    if (read_command) begin
      coef_read(other_addr, earlier);
      new_word = old_word;
      write_reg(REG_COEF_ADDR, addr);
    end else begin
      new_word = random_word(WORD_SMOOTH);
      stage_word(new_word, addr);
      wait_not_busy("before the handshake reset");
      u_board.write_word(addr, new_word);
    end
    @(posedge hclk);
    fork
      begin
        u_ahb.transfer_now(1'b1, REG_COEF_CMD, read_command ? 32'd2 : 32'd1, 3'd2, data, cmd_error,
                           cmd_waits);
        cmd_end = $realtime;
        u_ahb.read(REG_RDATA, data, wait_error, wait_waits);
        wait_end = $realtime;
      end
      begin
        #(2.0 * hclk_ns + 0.1 + offset_ns);
        fall_time = $realtime;
        pix_rst_n = 1'b0;
        #(period_ns * (4.0 + $urandom_range(200) / 100.0));
        rise_time = $realtime;
        pix_rst_n = 1'b1;
      end
    join
    in_reset = (cmd_end > fall_time) && (cmd_end < rise_time);
    // Within one pixel period of the command the pixel side cannot have seen
    // the request through its synchronizer, so no acknowledge can exist.
    too_early = (fall_time > cmd_end) && (fall_time < cmd_end + period_ns);

    // the access behind the command never waits long
    if (wait_error && wait_end > fall_time &&
        hclk_edges_between(fall_time, wait_end) > ERROR_AFTER_RESET_HCLK &&
        hclk_edges_between(cmd_end, wait_end) > ERROR_AFTER_RESET_HCLK)
      fail($sformatf("%s: the waiting access ended %0d hclk edges after the reset", label,
                     hclk_edges_between(fall_time, wait_end)));
    if (wait_waits > BUSY_LIMIT_HCLK)
      fail($sformatf("%s: %0d wait states", label, wait_waits));

    u_ahb.poll(REG_STATUS, 32'h3 << BIT_BUSY, 32'h0, 60, settled, settled_time, status, samples);
    if (!settled)
      fail($sformatf("%s: BUSY or PIX_RESET stuck", label));
    read_reg(REG_STATUS, status);
    dropped = status[FLAG_DROP];
    if (read_command)
      read_result(result);
    coef_read(addr, word);

    if (word !== old_word && word !== new_word)
      fail($sformatf("%s: word %03h holds %h, neither old %h nor new %h", label, addr, word,
                     old_word, new_word));
    if (cmd_error) begin
      if (dropped || word !== old_word || (read_command && result !== earlier))
        fail($sformatf("%s: refused command changed the word, COEF_RDATA or CMD_DROP", label));
    end else if (in_reset || too_early) begin
      if (!dropped || word !== old_word)
        fail($sformatf("%s: command not acknowledged before the reset gave CMD_DROP %b and the %s word",
                       label, dropped, word === old_word ? "old" : "new"));
    end else begin
      if (dropped && !wait_error)
        fail($sformatf("%s: CMD_DROP set but the waiting access got OKAY", label));
      if (!dropped && word !== new_word)
        fail($sformatf("%s: command completed without CMD_DROP but the word is old", label));
    end
    if (read_command && !cmd_error) begin
      if (dropped && result !== earlier)
        fail($sformatf("%s: dropped read changed COEF_RDATA from word %03h to %h", label, other_addr,
                       result));
      if (!dropped && result !== old_word)
        fail($sformatf("%s: completed read left COEF_RDATA at %h, expected word %03h %h", label,
                       result, addr, old_word));
    end
    if (read_command && word !== old_word)
      fail($sformatf("%s: a completed read after the reset gave %h, expected %h", label, word, old_word));
    if (!u_board.settle_word(addr, word))
      fail("bench: settle_word");

    // A replay would write the staging word as it now stands to COEF_ADDR.
    other = u_board.latest_word(other_addr);
    stage_word(new_word ^ 384'hFFFF, other_addr);
    #(600.0);
    coef_expect(other_addr, other, $sformatf("%s: replay check", label));

    if (dropped) begin
      write_reg(REG_STATUS, 32'h1 << FLAG_DROP);
      expect_reg(REG_STATUS, 32'h0, "STATUS after CMD_DROP clear");
    end else if (status[3:0] != 0) begin
      fail($sformatf("%s: STATUS flags %b", label, status[3:0]));
      write_reg(REG_STATUS, 32'hF);
    end
    note($sformatf("%s: command %s, waiting access %s after %0d waits, CMD_DROP %b, %s word", label,
                   response_name(cmd_error), response_name(wait_error), wait_waits, dropped,
                   read_command ? (result === earlier ? "earlier" : "read") :
                   (word === new_word ? "new" : "old")));
  endtask

  // A write command under a pixel reset that falls half a pixel period after
  // its data phase, before any acknowledge can exist. In back-to-back STATUS
  // reads the first that shows PIX_RESET still shows CMD_DROP at 0, the next
  // shows it at 1, and irq (IRQ_EN.CMD_DROP set) rises one edge after that.
  task automatic drop_timing(string what);
    logic found;
    realtime found_time;
    logic [31:0] data;
    int samples;
    int first;
    int edge_index;
    write_reg(REG_IRQ_EN, 32'h1 << FLAG_DROP);
    stage_word(u_board.latest_word(0), 0);
    u_board.write_word(0, u_board.latest_word(0));
    wait_not_busy($sformatf("%s: before the dropped command", what));
    write_reg(REG_COEF_CMD, 32'd1);
    irq_seen.delete();
    irq_times.delete();
    irq_watch = 1'b1;
    fork
      u_ahb.poll(REG_STATUS, 32'h1 << FLAG_DROP, 32'h1 << FLAG_DROP, 16, found, found_time, data,
                 samples);
      begin
        #(period_ns * 0.5);
        pixel_reset(5.0);
      end
    join
    wait_hclk(2);
    irq_watch = 1'b0;

    first = -1;
    foreach (u_ahb.poll_datas[i])
      if (first < 0 && u_ahb.poll_datas[i][BIT_PIX_RESET] === 1'b1)
        first = i;
    edge_index = -1;
    foreach (irq_times[i])
      if (found && irq_times[i] == found_time)
        edge_index = i;
    if (first < 0 && found)
      fail($sformatf("%s: CMD_DROP set in a STATUS read before any that shows PIX_RESET", what));
    else if (!found)
      fail($sformatf("%s: CMD_DROP not seen in %0d back-to-back STATUS reads", what, samples));
    else if (first == 0)
      fail($sformatf("%s: bench: PIX_RESET already 1 in the first STATUS read", what));
    else if (u_ahb.poll_datas[first][FLAG_DROP] !== 1'b0)
      fail($sformatf("%s: CMD_DROP already 1 in the first STATUS read that shows PIX_RESET", what));
    else if (first + 2 != samples || u_ahb.poll_times[first + 1] - u_ahb.poll_times[first] > hclk_ns * 1.01)
      fail($sformatf("%s: CMD_DROP first seen %0d reads after the first that shows PIX_RESET, expected 1",
                     what, samples - 1 - first));
    else if (edge_index < 0 || edge_index + 1 >= irq_seen.size())
      fail($sformatf("%s: bench: no irq sample around the CMD_DROP read", what));
    else if (irq_seen[edge_index] !== 1'b0 || irq_seen[edge_index + 1] !== 1'b1)
      fail($sformatf("%s: irq %b at the edge of the first CMD_DROP read and %b one edge later, expected 0 then 1",
                     what, irq_seen[edge_index], irq_seen[edge_index + 1]));

    u_ahb.poll(REG_STATUS, 32'h3 << BIT_BUSY, 32'h0, 60, found, found_time, data, samples);
    if (!found)
      fail($sformatf("%s: BUSY or PIX_RESET stuck after the dropped command", what));
    // the configuration transfer after the pixel reset may keep BUSY at 1
    read_reg(REG_STATUS, data);
    if (data[3:0] !== 4'h1 << FLAG_DROP)
      fail($sformatf("%s: STATUS flags %b after the dropped command, expected CMD_DROP alone", what,
                     data[3:0]));
    write_reg(REG_STATUS, 32'h1 << FLAG_DROP);
    check_irq(1'b0, $sformatf("%s: CMD_DROP cleared", what));
    write_reg(REG_IRQ_EN, 32'h0);
    apply_config();
  endtask

  // ---------------------------------------------------------------------------
  // fabric reset

  // one transfer whose address phase is on the first hclk edge after hresetn rises
  task automatic first_cycle_transfer(int kind);
    logic [31:0] data;
    if (kind == 0) begin
      u_ahb.transfer_now(1'b0, REG_ID, 32'h0, 3'd2, data, last_error, last_waits);
      if (last_error || data !== id_value)
        fail($sformatf("first transfer after hresetn: ID read gave %h, %s", data,
                       response_name(last_error)));
    end else begin
      u_ahb.transfer_now(1'b1, REG_IRQ_EN, 32'h5, 3'd2, data, last_error, last_waits);
      if (last_error)
        fail("first transfer after hresetn: IRQ_EN write gave ERROR");
      else
        shadow_write(REG_IRQ_EN, 32'h5);
    end
    if (last_waits != 1)
      fail($sformatf("first transfer after hresetn: %0d wait states, expected 1", last_waits));
  endtask

  task automatic check_fabric_reset_values();
    logic [31:0] data;
    wait_not_busy("after hresetn");
    expect_reg(REG_CTRL, 32'h0, "CTRL after hresetn");
    expect_reg(REG_WIDTH, 32'd960, "WIDTH after hresetn");
    expect_reg(REG_HEIGHT, 32'd540, "HEIGHT after hresetn");
    expect_reg(REG_ID, id_value, "ID after hresetn");
    read_reg(REG_STATUS, data);
    if (data[3:0] !== 4'h0 || data[BIT_BUSY] !== 1'b0)
      fail($sformatf("STATUS after hresetn reads %h", data));
    if (coef_addr_known)
      expect_reg(REG_COEF_ADDR, 32'(fab_coef_addr), "COEF_ADDR kept through hresetn");
    for (int n = 0; n < 12; n++)
      if (staging_known[n])
        expect_reg(REG_WDATA + 12'(4 * n), staging[n], "COEF_WDATA kept through hresetn");
    if (read_word_known)
      for (int n = 0; n < 12; n++)
        expect_reg(REG_RDATA + 12'(4 * n), last_read_word[32 * n +: 32], "COEF_RDATA kept through hresetn");
  endtask

  task automatic test_fabreset();
    int plans_first;
    int held;
    longint base;
    coef_word_t word;
    coef_word_t zero_word;
    startup();
    configure(32, 6, 1'b1);
    clear_needed();
    needed[0] = 1'b1;
    plans_first = plans.size();
    for (int i = 0; i < 4; i++) begin
      int plan;
      plan = plan_frame(32, 6, pattern_t'($urandom_range(PATTERN_COUNT - 1)));
      need_plan(plan, 6);
    end
    for (int a = 200; a <= 230; a++)
      needed[a] = 1'b1;
    load_needed(WORD_MIXED);
    coef_read(5, word);
    if (u_board.loaded(5) && word !== u_board.latest_word(5))
      fail("read of word 005 before the fabric reset");
    write_reg(REG_IRQ_EN, 32'hA);

    // reset in mid-traffic: frames in flight finish, the next waits for ENABLE
    u_source.gap_percent = 10;
    u_sink.stall_percent = 20;
    u_sink.stall_run_max = 4;
    for (int i = 0; i < 4; i++)
      send_whole(plans_first + i);
    while (u_board.frames.size() < 3)
      @(posedge pix_clk);
    hold_sof();
    while (u_board.in_count < 50)
      @(posedge pix_clk);
    #(hclk_ns * 0.37);
    fabric_reset(9);
    first_cycle_transfer(0);
    check_fabric_reset_values();
    expect_reg(REG_IRQ_EN, 32'h0, "IRQ_EN after hresetn");
    while (u_board.frames_done < 3)
      @(posedge pix_clk);
    if (u_source.pending() != 6 * 32)
      fail($sformatf("fabric reset: %0d beats left in the source, expected one frame", u_source.pending()));

    // The next in_sof must wait for ENABLE. The size is written first so that
    // a held in_sof meets no change of size.
    config_write(REG_WIDTH, 32);
    config_write(REG_HEIGHT, 6);
    wait (sof_holds == 1);
    apply_config();
    base = u_board.beats_in;
    release_sof();
    expect_quiet(400, "with ENABLE at 0");
    if (u_board.beats_in - base > 1)
      fail($sformatf("fabric reset: %0d beats taken with ENABLE at 0", u_board.beats_in - base));
    config_write(REG_CTRL, 1);
    drain(40000, "frame after ENABLE");
    if (u_board.frames_done != 4)
      fail($sformatf("fabric reset: %0d frames out, expected 4", u_board.frames_done));
    check_flags(1'b0, "fabric reset in mid-traffic");

    // hresetn in each cycle of a command handshake
    zero_word = u_board.latest_word(0);
    for (int offset = 0; offset <= 18; offset++)
      command_under_fabric_reset(offset, 200 + offset, offset % 3);
    coef_expect(0, zero_word, "word 000 after the handshake resets");

    // normal operation afterwards
    configure(32, 6, 1'b1);
    coef_write(231, random_word(WORD_SMOOTH), 1'b1);
    coef_expect(231, u_board.latest_word(231), "write after the handshake resets");
    send_whole(plans_first + 1);
    drain(40000, "frame after the handshake resets");
    check_flags(1'b0, "fabric reset handshakes");
  endtask

  task automatic command_under_fabric_reset(int offset, int addr, int first_kind);
    coef_word_t old_word;
    coef_word_t new_word;
    coef_word_t word;
    coef_word_t neighbour;
    old_word = u_board.latest_word(addr);
    neighbour = u_board.latest_word(addr ^ 1);
    new_word = random_word(WORD_MIXED);
    stage_word(new_word, addr);
    wait_not_busy("before the hresetn handshake");
    u_board.write_word(addr, new_word);
    write_reg(REG_COEF_CMD, 1);
    wait_hclk(offset);
    #(hclk_ns * ($urandom_range(90) + 5) / 100.0);
    fabric_reset(7);
    if (first_kind < 2) begin
      first_cycle_transfer(first_kind);
    end else begin
      logic [31:0] data;
      u_ahb.transfer_now(1'b1, REG_WIDTH, 32'd32, 3'd2, data, last_error, last_waits);
      if (last_error)
        fail("first transfer after hresetn: WIDTH write gave ERROR");
      else
        shadow_write(REG_WIDTH, 32);
      if (last_waits < 1 || last_waits > BUSY_LIMIT_HCLK + 3)
        fail($sformatf("first transfer after hresetn: WIDTH write took %0d wait states", last_waits));
      expect_reg(REG_WIDTH, 32'd32, "WIDTH written in the first cycle after hresetn");
    end
    wait_not_busy("after the hresetn handshake");
    expect_reg(REG_COEF_ADDR, 32'(addr), "COEF_ADDR kept through hresetn");
    for (int n = 0; n < 12; n++)
      expect_reg(REG_WDATA + 12'(4 * n), new_word[32 * n +: 32], "staging word kept through hresetn");
    coef_read(addr, word);
    if (word !== old_word && word !== new_word)
      fail($sformatf("hresetn handshake %0d: word %03h holds %h, neither old %h nor new %h", offset,
                     addr, word, old_word, new_word));
    if (!u_board.settle_word(addr, word))
      fail("bench: settle_word");
    coef_expect(addr ^ 1, neighbour, $sformatf("hresetn handshake %0d: neighbour word", offset));
    note($sformatf("hresetn handshake %0d: %s word", offset, word === new_word ? "new" : "old"));
  endtask

  // ---------------------------------------------------------------------------
  // both resets at their minimum lengths at random points

  task automatic test_minreset();
    int plan;
    int used[$];
    int iterations;
    startup();
    configure(24, 6, 1'b1);
    clear_needed();
    for (int i = 0; i < 6; i++) begin
      plan = plan_frame(24, 6, pattern_t'($urandom_range(PATTERN_COUNT - 1)));
      need_plan(plan, 6);
    end
    load_needed(WORD_MIXED);
    for (int a = 0; a < 512; a++)
      if (needed[a])
        used.push_back(a);
    u_source.gap_percent = 15;
    u_source.gap_run_max = 5;
    u_sink.stall_percent = 20;
    u_sink.stall_run_max = 6;

    iterations = 7;
    for (int i = 0; i < iterations; i++) begin
      int kind;
      int addr;
      int delay;
      bit pix_done;
      bit fab_done;
      coef_word_t new_word;
      coef_word_t word;
      realtime skew;
      kind = (i < 3) ? i : int'($urandom_range(2));
      addr = used[$urandom_range(used.size() - 1)];
      for (int f = 0; f < 3; f++)
        send_whole($urandom_range(plans.size() - 1));
      wait_pix(random_range(30, 400));

      // a command in flight when the reset comes
      new_word = random_word(WORD_MIXED);
      coef_write(addr, new_word, 1'b0);
      delay = random_range(0, 25);
      skew = (real'($urandom_range(100)) - 50.0);
      if (kind != 1)
        hold_sof();
      if (kind != 0)
        hold_sof();
      pix_done = 1'b0;
      fab_done = 1'b0;
      fork
        begin
          if (kind != 1) begin
            wait_hclk(delay);
            #(period_ns * $urandom_range(99) / 100.0);
            u_source.hold_all = 1'b1;
            u_source.flush();
            pixel_reset(4.0);
            drop_possible = 1'b1;
          end
          pix_done = 1'b1;
        end
        begin
          if (kind != 0) begin
            wait_hclk(delay);
            if (kind == 2 && skew > 0)
              #(skew);
            #(hclk_ns * $urandom_range(99) / 100.0);
            fabric_reset(8);
          end
          fab_done = 1'b1;
        end
      join
      note($sformatf("minimum reset %0d: %s, %0d hclk after a write command to %03h", i,
                     kind == 0 ? "pixel" : kind == 1 ? "fabric" : "both", delay, addr));

      // recover: frames in flight finish after a fabric reset alone
      if (kind != 0) begin
        wait_not_busy("after hresetn");
        expect_reg(REG_CTRL, 32'h0, "CTRL after hresetn");
        if (kind == 1)
          drain_started(60000, "frames in flight across hresetn");
        config_write(REG_WIDTH, 24);
        config_write(REG_HEIGHT, 6);
        config_write(REG_CTRL, 1);
        release_sof();
      end
      if (kind != 1) begin
        u_source.flush();
        u_source.hold_all = 1'b0;
        apply_config();
        release_sof();
      end
      wait (sof_holds == 0);
      wait_not_busy("after the minimum reset");
      coef_read(addr, word);
      if (!u_board.settle_word(addr, word))
        fail($sformatf("minimum reset %0d: word %03h holds %h, neither the old nor the new word", i,
                       addr, word));
      send_whole($urandom_range(plans.size() - 1));
      drain(60000, "frames after the minimum reset");
      if (kind == 1)
        drop_possible = 1'b0;
      check_flags(1'b0, "minimum reset");
    end

    coef_write(used[0], random_word(WORD_SMOOTH), 1'b1);
    coef_expect(used[0], u_board.latest_word(used[0]), "write after the minimum resets");
    send_whole(0);
    drain(40000, "last frame");
  endtask

  // ---------------------------------------------------------------------------
  // register map

  // A checked write takes its one wait state before the ERROR response.
  task automatic expect_error_write(logic [11:0] addr, logic [31:0] data, string what);
    int low_edges;
    low_edges = (addr == REG_WIDTH || addr == REG_HEIGHT || addr == REG_COEF_CMD) ? 2 : 1;
    write_check(addr, data, 1'b1, what);
    if (last_waits != low_edges)
      fail($sformatf("%s: ERROR response took %0d cycles with hready low, expected %0d", what,
                     last_waits, low_edges));
  endtask

  task automatic expect_error_access(logic is_write, logic [11:0] addr, logic [2:0] size, string what);
    logic [31:0] data;
    u_ahb.transfer(is_write, addr, 32'hFFFF_FFFF, size, data, last_error, last_waits);
    if (!last_error || last_waits != 1)
      fail($sformatf("%s: %s of 0x%03h size %0d gave %s with %0d cycles of hready low", what,
                     is_write ? "write" : "read", addr, size, response_name(last_error), last_waits));
  endtask

  task automatic expect_idle_okay(logic [1:0] trans, string what);
    u_ahb.transfer_trans(1'b1, REG_IRQ_EN, 32'hF, trans, last_error, last_waits);
    if (last_error || last_waits != 0)
      fail($sformatf("%s transfer did not get a zero-wait OKAY", what));
  endtask

  task automatic snapshot(output logic [31:0] values [8]);
    read_reg(REG_CTRL, values[0]);
    read_reg(REG_WIDTH, values[1]);
    read_reg(REG_HEIGHT, values[2]);
    read_reg(REG_STATUS, values[3]);
    read_reg(REG_IRQ_EN, values[4]);
    read_reg(REG_COEF_ADDR, values[5]);
    read_reg(REG_ID, values[6]);
    read_reg(REG_WDATA, values[7]);
  endtask

  task automatic check_irq(logic value, string what);
    // irq follows a register change one hclk cycle later
    #0.1;
    if (irq !== ~value)
      fail($sformatf("%s: irq changed in the cycle of the register write", what));
    @(posedge hclk);
    @(negedge hclk);
    #0.1;
    if (irq !== value)
      fail($sformatf("%s: irq is %b one cycle after the write, expected %b", what, irq, value));
  endtask

  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] earlier [8];
    logic [31:0] later [8];
    logic found;
    realtime found_time;
    int samples;
    int a;
    int b;
    int c;
    longint sof_count;

    // reset values, and BUSY for the transfer that follows hresetn
    pix_rst_n = 1'b0;
    hresetn = 1'b0;
    wait_hclk(10);
    pix_rst_n = 1'b1;
    wait_hclk(2);
    hresetn <= 1'b1;
    u_ahb.poll(REG_STATUS, 32'h1 << BIT_BUSY, 32'h1 << BIT_BUSY, 8, found, found_time, data, samples);
    if (!found)
      fail("BUSY not seen after hresetn");
    wait_not_busy("after hresetn");
    expect_reg(REG_CTRL, 32'h0, "CTRL reset");
    expect_reg(REG_WIDTH, 32'd960, "WIDTH reset");
    expect_reg(REG_HEIGHT, 32'd540, "HEIGHT reset");
    expect_reg(REG_STATUS, 32'h0, "STATUS reset");
    expect_reg(REG_IRQ_EN, 32'h0, "IRQ_EN reset");
    expect_reg(REG_ID, id_value, "ID");
    expect_reg(REG_COEF_CMD, 32'h0, "COEF_CMD read");
    if (irq !== 1'b0)
      fail("irq high after reset");
    apply_config();

    // read-write bits, unused bits read 0
    write_waits(REG_IRQ_EN, 32'hFFFF_FFFF, 0, "IRQ_EN");
    expect_reg(REG_IRQ_EN, 32'hF, "IRQ_EN unused bits");
    write_reg(REG_IRQ_EN, 32'h0);
    config_expect(REG_CTRL, 32'hFFFF_FFFE, 32'hFFFF_FFFE & ctrl_mask, "CTRL with bit 0 clear");
    config_expect(REG_WIDTH, 32'd16, 32'd16, "WIDTH 16");
    config_expect(REG_WIDTH, 32'd958, 32'd958, "WIDTH 958");
    config_expect(REG_WIDTH, 32'hFFFF_FC00 | 32'd640, 32'd640, "WIDTH with unused bits set");
    config_write(REG_WIDTH, 32'd960);
    config_expect(REG_HEIGHT, 32'd4, 32'd4, "HEIGHT 4");
    config_expect(REG_HEIGHT, 32'd5, 32'd5, "HEIGHT 5");
    config_expect(REG_HEIGHT, 32'd540, 32'd540, "HEIGHT 540");
    write_reg(REG_COEF_ADDR, 32'hFFFF_FFFF);
    expect_reg(REG_COEF_ADDR, 32'h1FF, "COEF_ADDR unused bits");
    for (int n = 0; n < 12; n++)
      write_reg(REG_WDATA + 12'(4 * n), 32'hA5C3_0000 + 32'(n * 32'h1111));
    write_reg(REG_WDATA + 44, 32'hFFFF_FFFF);
    for (int n = 0; n < 11; n++)
      expect_reg(REG_WDATA + 12'(4 * n), 32'hA5C3_0000 + 32'(n * 32'h1111), "COEF_WDATA");
    expect_reg(REG_WDATA + 44, 32'h003F_FFFF, "COEF_WDATA11 bits 31:22");
    wait (sof_holds == 0);

    // transfers that get ERROR and change nothing
    snapshot(earlier);
    expect_error_write(REG_WIDTH, 32'd17, "odd WIDTH");
    expect_error_write(REG_WIDTH, 32'd14, "WIDTH below 16");
    expect_error_write(REG_WIDTH, 32'd962, "WIDTH above 960");
    expect_error_write(REG_WIDTH, 32'd0, "WIDTH 0");
    expect_error_write(REG_WIDTH, 32'd1022, "WIDTH 1022");
    expect_error_write(REG_HEIGHT, 32'd3, "HEIGHT below 4");
    expect_error_write(REG_HEIGHT, 32'd0, "HEIGHT 0");
    expect_error_write(REG_HEIGHT, 32'd541, "HEIGHT above 540");
    expect_error_write(REG_HEIGHT, 32'd1023, "HEIGHT 1023");
    expect_error_write(REG_COEF_CMD, 32'd0, "COEF_CMD 0");
    expect_error_write(REG_COEF_CMD, 32'd3, "COEF_CMD 3");
    expect_error_write(REG_COEF_CMD, 32'd4, "COEF_CMD 4");
    expect_error_write(REG_ID, 32'h0, "write to ID");
    expect_error_write(REG_RDATA, 32'h0, "write to COEF_RDATA0");
    expect_error_write(REG_RDATA + 44, 32'h0, "write to COEF_RDATA11");
    expect_error_access(1'b1, REG_CTRL, 3'd0, "byte write");
    expect_error_access(1'b1, REG_IRQ_EN, 3'd1, "halfword write");
    expect_error_access(1'b0, REG_ID, 3'd0, "byte read");
    expect_error_access(1'b0, REG_ID, 3'd1, "halfword read");
    expect_error_access(1'b0, REG_ID, 3'd3, "doubleword read");
    expect_error_access(1'b1, REG_IRQ_EN | 12'h1, 3'd2, "unaligned write");
    expect_error_access(1'b0, REG_WIDTH | 12'h2, 3'd2, "unaligned read");
    expect_error_access(1'b0, REG_ID | 12'h3, 3'd0, "unaligned byte read");
    expect_error_access(1'b0, 12'h020, 3'd2, "unmapped read");
    expect_error_access(1'b1, 12'h03C, 3'd2, "unmapped write");
    expect_error_access(1'b0, 12'h070, 3'd2, "unmapped read");
    expect_error_access(1'b1, 12'h07C, 3'd2, "unmapped write");
    expect_error_access(1'b0, 12'h0B0, 3'd2, "unmapped read");
    expect_error_access(1'b1, 12'h0FC, 3'd2, "unmapped write");
    expect_error_access(1'b0, 12'h100, 3'd2, "unmapped read");
    expect_error_access(1'b1, 12'h800, 3'd2, "unmapped write");
    expect_error_access(1'b0, 12'hFFC, 3'd2, "unmapped read");
    // IDLE and BUSY transfers: zero-wait OKAY, no effect
    expect_idle_okay(2'b00, "IDLE");
    expect_idle_okay(2'b01, "BUSY");
    snapshot(later);
    foreach (earlier[i])
      if (earlier[i] !== later[i])
        fail($sformatf("register %0d changed from %h to %h by a refused transfer", i, earlier[i], later[i]));

    // wait states with BUSY at 0
    wait_not_busy("before the zero-wait checks");
    // COEF_CMD and WIDTH take the one wait state of their value check
    write_waits(REG_COEF_ADDR, 32'd9, 0, "COEF_ADDR with BUSY at 0");
    write_waits(REG_WDATA + 8, 32'h1234_5678, 0, "COEF_WDATA2 with BUSY at 0");
    write_waits(REG_COEF_CMD, 32'd2, 1, "COEF_CMD with BUSY at 0");
    wait_not_busy("read command");
    write_waits(REG_CTRL, 32'd0, 0, "CTRL with BUSY at 0");
    wait_not_busy("CTRL transfer");
    write_waits(REG_WIDTH, 32'd960, 1, "WIDTH with BUSY at 0");
    wait_not_busy("WIDTH transfer");

    // BUSY: a configuration write while BUSY waits, reads never wait
    write_reg(REG_WIDTH, 32'd32);
    read_reg(REG_STATUS, data);
    if (!data[BIT_BUSY])
      fail("BUSY not set after a WIDTH write");
    // an illegal write gets its ERROR at once, BUSY or not
    expect_error_write(REG_HEIGHT, 32'd2, "illegal HEIGHT while BUSY");
    write_reg(REG_HEIGHT, 32'd4);
    if (last_waits <= 1)
      fail("HEIGHT write while BUSY did not wait");
    read_reg(REG_STATUS, data);
    if (!data[BIT_BUSY])
      fail("BUSY not set after the HEIGHT write");
    wait_not_busy("configuration");
    write_reg(REG_COEF_ADDR, 32'd7);
    write_reg(REG_COEF_CMD, 32'd2);
    read_reg(REG_STATUS, data);
    if (!data[BIT_BUSY])
      fail("BUSY not set after a read command");
    write_reg(REG_COEF_ADDR, 32'd8);
    if (last_waits == 0)
      fail("COEF_ADDR write behind a command did not wait");
    read_reg(REG_STATUS, data);
    if (data[BIT_BUSY])
      fail("BUSY still set after the waiting access");

    // flags: each sticky, each cleared on its own, irq per enable
    configure(16, 4, 1'b1);
    clear_needed();
    a = plan_frame(16, 4, PATTERN_RANDOM);
    b = plan_frame(16, 4, PATTERN_RANDOM);
    need_plan(a, 4);
    need_plan(a, 2);
    need_plan(b, 4);
    load_needed(WORD_MIXED);
    send_whole(a);
    u_source.beats[3].eol = 1'b1;
    drain(20000, "EOL_ERR frame");
    send_whole(b);
    u_source.beats[20].eof = 1'b1;
    drain(20000, "EOF_ERR frame");
    send_plan(a, 40);
    send_whole(b);
    drain(20000, "SOF_ERR frame");
    #(400.0);
    expect_reg(REG_STATUS, 32'h7, "three marker flags");
    if (irq !== 1'b0)
      fail("irq high with IRQ_EN at 0");
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      write_reg(REG_IRQ_EN, 32'h1 << bit_index);
      check_irq(1'b1, $sformatf("IRQ_EN bit %0d", bit_index));
      write_reg(REG_IRQ_EN, 32'h8);
      check_irq(1'b0, "IRQ_EN bit 3 alone");
    end
    write_reg(REG_IRQ_EN, 32'h2);
    check_irq(1'b1, "IRQ_EN bit 1");
    write_reg(REG_STATUS, 32'h0000_0300);
    expect_reg(REG_STATUS, 32'h7, "STATUS after writing the read-only bits");
    write_reg(REG_STATUS, 32'h1);
    expect_reg(REG_STATUS, 32'h6, "STATUS after clearing EOL_ERR");
    if (irq !== 1'b1)
      fail("irq fell with EOF_ERR still set");
    write_reg(REG_STATUS, 32'h2);
    check_irq(1'b0, "EOF_ERR cleared");
    expect_reg(REG_STATUS, 32'h4, "STATUS after clearing EOF_ERR");
    write_reg(REG_STATUS, 32'h4);
    expect_reg(REG_STATUS, 32'h0, "STATUS after clearing SOF_ERR");
    u_board.flags_expected = '0;

    // CMD_DROP and its interrupt: a pixel reset under a command
    write_reg(REG_IRQ_EN, 32'h8);
    stage_word(u_board.latest_word(0), 0);
    u_board.write_word(0, u_board.latest_word(0));
    write_reg(REG_COEF_CMD, 32'd1);
    pix_rst_n = 1'b0;
    #(period_ns * 5);
    pix_rst_n = 1'b1;
    read_check(REG_COEF_ADDR, data, 1'b1, "coefficient-port read behind a command under pixel reset");
    u_ahb.poll(REG_STATUS, 32'h3 << BIT_BUSY, 32'h0, 60, found, found_time, data, samples);
    read_reg(REG_STATUS, data);
    if (data[3:0] !== 4'h8)
      fail($sformatf("STATUS %h after a pixel reset under a command, expected CMD_DROP", data));
    if (irq !== 1'b1)
      fail("irq low with CMD_DROP enabled");
    write_reg(REG_STATUS, 32'h8);
    check_irq(1'b0, "CMD_DROP cleared");
    write_reg(REG_IRQ_EN, 32'h0);
    apply_config();
    drop_timing("register map");

    // configuration between frames: a frame keeps the size it started with
    u_sink.stall_percent = 60;
    u_sink.stall_run_max = 10;
    clear_needed();
    a = plan_frame(16, 4, PATTERN_LEVELS);
    b = plan_frame(24, 5, PATTERN_RANDOM);
    c = plan_frame(32, 4, PATTERN_RANDOM);
    need_plan(a, 4);
    need_plan(b, 5);
    need_plan(c, 4);
    load_needed(WORD_MIXED);
    send_whole(a);
    wait_source_empty();
    config_write(REG_WIDTH, 24);
    config_write(REG_HEIGHT, 5);
    send_whole(b);

    // An in_sof taken before the data phase of a write ends uses the old
    // size, and one taken 200 ns after it uses the new size.
    wait_source_empty();
    wait (sof_holds == 0);
    sof_count = u_board.frames.size();
    send_whole(b);
    while (u_board.frames.size() == sof_count)
      @(posedge pix_clk);
    write_reg(REG_WIDTH, 32);
    write_reg(REG_HEIGHT, 4);
    #(CONFIG_SETTLE_NS);
    apply_config();
    send_whole(c);
    drain(60000, "configuration between frames");
    if (u_board.frames.size() != sof_count + 2)
      fail("configuration between frames: frame count");
    u_sink.stall_percent = 0;
    check_flags(1'b0, "register map");
    note($sformatf("register map: longest BUSY %0d hclk cycles", busy_worst));
  endtask

  // ---------------------------------------------------------------------------
  // fixed-class mode (CTRL.FIXED_CLASS, release 1.3)

  // CTRL write with ENABLE at 1 and the given mode
  task automatic set_mode(bit fixed);
    config_write(REG_CTRL, {fixed, 1'b1});
  endtask

  // wait for the next in_sof to be taken, with up to limit cycles
  task automatic wait_frame_taken(int count_before, int limit, string what);
    int waited;
    waited = 0;
    while (u_board.frames.size() <= count_before && waited < limit) begin
      @(posedge pix_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: in_sof not taken after %0d cycles", what, limit));
  endtask

  task automatic test_fixed();
    int first;
    int plan;
    int trained;
    int count;
    int frames_before;
    int done_before;
    longint fixed_before;
    int input_writes;
    int output_writes;
    bit modes[$];
    longint sof_at;
    longint base;
    coef_word_t word;

    if (release_number < 13) begin
      fail("fixed: FIXED_CLASS needs +release=13");
      return;
    end
    startup();

    // register: reset value, both bits, unused bits
    expect_reg(REG_CTRL, 32'h0, "CTRL after hresetn");
    expect_reg(REG_ID, id_value, "ID");
    config_expect(REG_CTRL, 32'h2, 32'h2, "CTRL with FIXED_CLASS alone");
    config_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h3, "CTRL with every bit set");
    config_expect(REG_CTRL, 32'h1, 32'h1, "CTRL with FIXED_CLASS cleared");
    config_expect(REG_CTRL, 32'hFFFF_FFFC, 32'h0, "CTRL with bits 1:0 clear");
    wait (sof_holds == 0);

    // frames of mixed content, a random word for every class in use and for class 0
    configure(32, 8, 1'b1);
    clear_needed();
    needed[0] = 1'b1;
    needed[256] = 1'b1;
    first = plans.size();
    for (int i = 0; i < 8; i++) begin
      plan = plan_frame(32, 8, (i % 2 == 0) ? PATTERN_RANDOM : pattern_t'($urandom_range(PATTERN_COUNT - 1)));
      need_plan(plan, 8);
    end
    plan = plan_frame(24, 6, PATTERN_CHECKER);
    need_plan(plan, 6);
    need_plan(first, 5);
    load_needed(WORD_MIXED);

    // modes in turn, each written while the frame before is still coming in
    u_source.gap_percent = 10;
    u_source.gap_run_max = 4;
    u_sink.stall_percent = 25;
    u_sink.stall_run_max = 6;
    modes = '{1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0};
    configure(32, 8, 1'b1, modes[0]);
    sof_at = u_source.sent;
    send_whole(first);
    for (int i = 1; i < 8; i++) begin
      while (u_source.sent <= sof_at)
        @(posedge pix_clk);
      if (modes[i] != fab_ctrl[1])
        set_mode(modes[i]);
      sof_at = u_source.sent + u_source.pending();
      send_whole(first + i);
    end

    // size and mode in one change, back to the old size in fixed mode
    while (u_source.sent <= sof_at)
      @(posedge pix_clk);
    configure(24, 6, 1'b1, 1'b1);
    send_whole(first + 8);
    wait_source_empty();
    configure(32, 8, 1'b1, 1'b1);
    drain(60000, "modes in turn");
    check_flags(1'b0, "modes in turn");
    note($sformatf("fixed: %0d fixed-class beats so far, %0d of them on a patch whose class is not 0",
                   u_board.fixed_beats, u_board.fixed_moved));

    // CTRL writes during a frame, on its input side and on its output side alone
    input_writes = 0;
    output_writes = 0;
    for (int k = 0; k < 6; k++) begin
      frames_before = u_board.frames.size();
      send_whole(first + k);
      wait_frame_taken(frames_before, 20000, "mode write in a frame");
      if (k % 2 == 0) begin
        while (u_board.open && u_board.in_count < 3 * 32)
          @(posedge pix_clk);
        if (u_board.open)
          input_writes++;
      end else begin
        while (u_board.open || (u_board.outstanding() && u_board.out_frame < frames_before))
          @(posedge pix_clk);
        wait_pix(random_range(0, 20));
        if (u_board.outstanding() && u_board.out_frame == frames_before)
          output_writes++;
      end
      set_mode(!fab_ctrl[1]);
    end
    drain(60000, "mode writes in a frame");
    if (input_writes < 3 || output_writes < 3)
      fail($sformatf("fixed: %0d writes on the input side and %0d on the output side, expected 3 each",
                     input_writes, output_writes));
    check_flags(1'b0, "mode writes in a frame");

    // A frame closed early in fixed mode by an in_sof in normal mode
    configure(32, 8, 1'b1, 1'b1);
    send_plan(first, 5 * 32 + 7);
    wait_source_empty();
    set_mode(1'b0);
    send_whole(first + 1);
    drain(40000, "fixed frame closed early");
    check_flags(1'b0, "fixed frame closed early");

    // Short frames in turn, each closed by the in_sof of the next. A frame of
    // fewer than three lines is promoted only once it ends, so the next frame
    // starts a few cycles behind the promote, before the first feed reaches E5.
    configure(32, 8, 1'b1, 1'b0);
    for (int k = 0; k < 12; k++) begin
      if (k == 6) begin
        u_sink.stall_percent = 40;
        u_sink.stall_run_max = 12;
      end
      sof_at = u_source.sent + u_source.pending();
      send_plan(first + k % 8, (1 + k % 2) * 32 + random_range(0, 31));
      while (u_source.sent <= sof_at)
        @(posedge pix_clk);
      set_mode(!fab_ctrl[1]);
    end
    send_whole(first);
    drain(60000, "short frames in turn");
    u_sink.stall_percent = 25;
    u_sink.stall_run_max = 6;
    check_flags(1'b0, "short frames in turn");

    // An in_sof held for ENABLE takes the mode that comes with ENABLE
    u_source.gap_percent = 0;
    configure(32, 8, 1'b0, 1'b0);
    frames_before = u_board.frames.size();
    send_whole(first + 2);
    wait_frame_taken(frames_before, 2000, "in_sof held for ENABLE");
    expect_quiet(100, "in_sof held with ENABLE at 0");
    config_write(REG_CTRL, 32'h3);
    drain(40000, "held in_sof, ENABLE with FIXED_CLASS");
    config_expect(REG_CTRL, 32'h2, 32'h2, "CTRL with FIXED_CLASS and ENABLE at 0");
    wait (sof_holds == 0);
    frames_before = u_board.frames.size();
    send_whole(first + 3);
    wait_frame_taken(frames_before, 2000, "in_sof held for ENABLE");
    expect_quiet(100, "in_sof held with ENABLE at 0 and FIXED_CLASS at 1");
    config_write(REG_CTRL, 32'h1);
    drain(40000, "held in_sof, ENABLE without FIXED_CLASS");
    check_flags(1'b0, "in_sof held for ENABLE");

    // coefficient commands during fixed-class frames: both class 0 words and a trained one
    u_source.gap_percent = 10;
    configure(32, 8, 1'b1, 1'b1);
    trained = 0;
    for (int x = 0; x < 32 && trained[7:0] == 0; x++)
      trained = coef_address(plan_pixels, plans[first].base, 32, 7, 3, 0, x);
    base = u_board.beats_out;
    done_before = u_board.frames_done;
    for (int i = 0; i < 3; i++)
      send_whole(first + 4 + i);
    while (u_board.beats_out < base + 40)
      @(posedge pix_clk);
    coef_write(0, random_word(WORD_SMOOTH), 1'b1);
    coef_write(256, random_word(WORD_SMOOTH), 1'b1);
    coef_write(trained, random_word(WORD_SMOOTH), 1'b1);
    coef_read(trained, word);
    if (word !== u_board.latest_word(trained))
      fail($sformatf("fixed: read of word %03h during a fixed frame gave %h, expected %h", trained, word,
                     u_board.latest_word(trained)));
    coef_read(256, word);
    if (word !== u_board.latest_word(256))
      fail($sformatf("fixed: read of word 100 during a fixed frame gave %h, expected %h", word,
                     u_board.latest_word(256)));
    if (u_board.frames_done >= done_before + 3)
      fail("bench: the fixed frames ended before the coefficient commands");
    drain(60000, "coefficient commands in fixed frames");
    if (u_board.current[0] == 0 || u_board.current[256] == 0)
      fail($sformatf("fixed: output never switched to the new class 0 words (versions in use %0d and %0d)",
                     u_board.current[0], u_board.current[256]));
    coef_expect(0, u_board.latest_word(0), "word 000 after the write in a fixed frame");

    // the trained word took effect for a normal frame
    set_mode(1'b0);
    send_whole(first);
    drain(40000, "normal frame after the commands");
    check_flags(1'b0, "coefficient commands in fixed frames");

    // pixel reset in a fixed frame: the transfer after it brings the mode back
    configure(32, 8, 1'b1, 1'b1);
    base = u_board.beats_out;
    send_whole(first + 5);
    send_whole(first + 6);
    while (u_board.beats_out < base + 200)
      @(posedge pix_clk);
    u_source.hold_all = 1'b1;
    u_source.flush();
    pixel_reset(4.0);
    apply_config();
    send_whole(first + 7);
    u_source.hold_all = 1'b0;
    fixed_before = u_board.fixed_beats;
    drain(40000, "frame after the pixel reset");
    if (u_board.fixed_beats - fixed_before != 2 * 32 * 8)
      fail($sformatf("fixed: %0d fixed-class beats after the pixel reset, expected %0d",
                     u_board.fixed_beats - fixed_before, 2 * 32 * 8));
    check_flags(1'b0, "pixel reset in a fixed frame");

    // hresetn in a fixed frame: the frame finishes fixed, CTRL reads 0, the next frame is normal
    count = u_board.frames.size();
    send_whole(first + 2);
    send_whole(first + 3);
    wait_frame_taken(count, 20000, "frame before hresetn");
    hold_sof();
    while (u_board.in_count < 50)
      @(posedge pix_clk);
    #(hclk_ns * 0.37);
    fabric_reset(9);
    first_cycle_transfer(0);
    check_fabric_reset_values();
    drain_started(40000, "fixed frame across hresetn");
    if (u_source.pending() != 32 * 8)
      fail($sformatf("fixed: %0d beats left in the source after hresetn, expected one frame",
                     u_source.pending()));
    config_write(REG_WIDTH, 32);
    config_write(REG_HEIGHT, 8);
    wait (sof_holds == 1);
    apply_config();
    release_sof();
    expect_quiet(200, "after hresetn with ENABLE at 0");
    fixed_before = u_board.fixed_beats;
    config_write(REG_CTRL, 32'h1);
    drain(40000, "frame after hresetn");
    if (u_board.fixed_beats != fixed_before)
      fail("fixed: the frame after hresetn ran in fixed-class mode");
    check_flags(1'b0, "hresetn in a fixed frame");

    note($sformatf("fixed: %0d fixed-class beats of %0d, %0d of them on a patch whose class is not 0",
                   u_board.fixed_beats, u_board.beats_out, u_board.fixed_moved));
    if (u_board.fixed_moved < 2000)
      fail($sformatf("fixed: only %0d fixed-class beats on a patch whose class is not 0",
                     u_board.fixed_moved));
  endtask

  // ---------------------------------------------------------------------------
  // run selection, watchdog, verdict

  initial begin
    #0;
    // Seed this process as well. A simulator with random stability gives each
    // initial block its own generator, which the seeding above leaves alone.
    // Release 1.2 runs keep the unseeded stream of their recorded results.
    if (release_number >= 13)
      void'($urandom(seed));
    for (int n = 0; n < 12; n++)
      staging_known[n] = 1'b0;
    note($sformatf("test %s, seed %0d, pix_clk %0.3f ns, hclk %0.3f ns at phase %0.2f ns, TAPS %0d, release 1.%0d",
                   test_name, seed, period_ns, hclk_ns, hclk_phase_ns, TAPS, release_number - 10));
    if (release_number != 12 && release_number != 13)
      fail($sformatf("unknown release %0d, expected 12 or 13", release_number));
    if (fixed_class > 0 && release_number < 13)
      fail("+fixed_class=1 needs +release=13");
    model_cases();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "extreme": test_extreme();
      "live": test_live();
      "restart": test_restart();
      "pixreset": test_pixreset();
      "fabreset": test_fabreset();
      "minreset": test_minreset();
      "regs": test_regs();
      "fixed": test_fixed();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    real limit_us;
    #0;
    limit_us = (watchdog_us > 0.0) ? watchdog_us : (test_name == "workload") ? 3000.0 : 2000.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, limit_us));
    note($sformatf("at the watchdog: %0d input beats left, %0d taken, %0d beats out, frame %0d of %0d line %0d beat %0d, in_ready %b out_valid %b out_ready %b",
                   u_source.pending(), u_board.beats_in, u_board.beats_out, u_board.out_frame,
                   u_board.frames.size(), u_board.out_line, u_board.out_x, in_ready, out_valid,
                   out_ready));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    wait (errors > error_limit);
    $display("too many errors, run stopped");
    $display("BENCH FAIL");
    $finish;
  end

  task automatic finish_run();
    if (u_source.pending() != 0)
      fail($sformatf("%0d input beats never taken", u_source.pending()));
    if (u_board.outstanding())
      fail("output frames still expected at the end");
    note($sformatf("%0d input beats, %0d output beats, %0d frames, longest BUSY %0d hclk",
                   u_board.beats_in, u_board.beats_out, u_board.frames_done, busy_worst));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
