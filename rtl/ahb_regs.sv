// AHB-Lite slave with the register file, the coefficient staging word and
// the interrupt. Each transfer gets its response state at the address edge,
// and a data phase that must wait (busy, a value check, the internal reset)
// is decided again on every edge until it is let through or fails. A
// transfer acts only in its last data cycle, the one with ahb_hreadyout at
// 1, and a write to the frame configuration starts its transfer there too.
module ahb_regs
  import rce_pkg::*;
(
  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  rst_n,
  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hresp,
  output logic                  irq,
  output logic                  start,
  output logic [1:0]            cmd,
  input  logic                  busy,
  input  logic                  done,
  input  logic                  read_done,
  input  logic                  dropped,
  input  logic                  pix_reset,
  output logic                  reg_enable,
  output logic [GEOM_W-1:0]     reg_width,
  output logic [GEOM_W-1:0]     reg_height,
  output logic [MEM_ADDR_W-1:0] coef_addr,
  output logic [COEF_BITS-1:0]  coef_wdata,
  input  logic [COEF_BITS-1:0]  coef_rdata,
  input  logic [2:0]            err_toggle
);

  localparam int WORDS = COEF_WORD_W / 32;

  // word index of each register within the window
  localparam logic [5:0] INDEX_CTRL = REG_CTRL[7:2];
  localparam logic [5:0] INDEX_WIDTH = REG_WIDTH[7:2];
  localparam logic [5:0] INDEX_HEIGHT = REG_HEIGHT[7:2];
  localparam logic [5:0] INDEX_STATUS = REG_STATUS[7:2];
  localparam logic [5:0] INDEX_IRQ_EN = REG_IRQ_EN[7:2];
  localparam logic [5:0] INDEX_COEF_ADDR = REG_COEF_ADDR[7:2];
  localparam logic [5:0] INDEX_COEF_CMD = REG_COEF_CMD[7:2];
  localparam logic [5:0] INDEX_ID = REG_ID[7:2];
  localparam logic [1:0] GROUP_CONTROL = 2'd0;
  localparam logic [1:0] GROUP_WDATA = REG_COEF_WDATA[7:6];
  localparam logic [1:0] GROUP_RDATA = REG_COEF_RDATA[7:6];

  // register classes by word index
  function automatic logic is_mapped(logic [5:0] index);
    logic [1:0] group;
    group = index[5:4];
    if (group == GROUP_CONTROL) begin
      return index[3] == 1'b0;
    end
    if (group == GROUP_WDATA || group == GROUP_RDATA) begin
      return index[3:0] < 4'(WORDS);
    end
    return 1'b0;
  endfunction

  function automatic logic is_read_only(logic [5:0] index);
    return index == INDEX_ID || index[5:4] == GROUP_RDATA;
  endfunction

  function automatic logic is_coef_port(logic [5:0] index);
    return index == INDEX_COEF_ADDR || index == INDEX_COEF_CMD || index[5:4] == GROUP_WDATA || index[5:4] == GROUP_RDATA;
  endfunction

  function automatic logic is_config(logic [5:0] index);
    return index == INDEX_CTRL || index == INDEX_WIDTH || index == INDEX_HEIGHT;
  endfunction

  function automatic logic is_checked(logic [5:0] index);
    return index == INDEX_WIDTH || index == INDEX_HEIGHT || index == INDEX_COEF_CMD;
  endfunction

  // address phase
  logic       accept;
  logic [5:0] addr_index;
  logic       addr_bad;
  logic       addr_coef;
  logic       addr_guarded;
  logic       first_fault;
  logic       first_hold;
  logic       cfg_go;

  assign accept = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign addr_index = ahb_haddr[7:2];

  assign addr_bad = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | (ahb_haddr[11:8] != 4'd0) | ~is_mapped(addr_index) | (ahb_hwrite & is_read_only(addr_index));
  assign addr_coef = is_coef_port(addr_index);
  assign addr_guarded = addr_coef | (ahb_hwrite & is_config(addr_index));

  // Busy rises only in the cycle after a start, so a guarded transfer also
  // waits on a command or a configuration transfer that starts now.
  assign first_fault = addr_bad | (addr_coef & pix_reset);
  assign first_hold = (ahb_hwrite & is_checked(addr_index)) | (addr_guarded & (busy | start) & ~pix_reset);

  // one-hot register picks
  logic [7:0]       addr_control;
  logic [WORDS-1:0] addr_stage;
  logic [WORDS-1:0] addr_result;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      addr_control[n] = addr_index == 6'(n);
    end
    for (int n = 0; n < WORDS; n++) begin
      addr_stage[n] = addr_index == {GROUP_WDATA, 4'(n)};
      addr_result[n] = addr_index == {GROUP_RDATA, 4'(n)};
    end
  end

  // Bus-phase registers take the address phase in the first cycle after
  // hresetn rises, so they are cleared from the port and not from rst_n.
  // The read data is an AND-OR of registers picked here, one-hot, to keep
  // the path to ahb_hrdata short.
  logic [7:0]       control_pick;
  logic [WORDS-1:0] stage_pick;
  logic [WORDS-1:0] result_pick;
  logic       data_phase;
  logic       data_write;
  logic [5:0] data_index;
  logic       wait_q;
  logic       resp_q;
  logic       act_q;
  logic       waiting;
  logic       wait_fault;
  logic       wait_hold;
  logic       proceed;
  logic       value_bad;

  assign waiting = data_phase & wait_q & ~resp_q;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
      data_write <= 1'b0;
      data_index <= '0;
      control_pick <= '0;
      stage_pick <= '0;
      result_pick <= '0;
      wait_q <= 1'b0;
      resp_q <= 1'b0;
      act_q <= 1'b0;
    end else if (ahb_hready) begin
      data_phase <= accept;
      if (accept) begin
        data_write <= ahb_hwrite;
        data_index <= addr_index;
        control_pick <= addr_control;
        stage_pick <= addr_stage;
        result_pick <= addr_result;
      end
      wait_q <= accept & (first_fault | first_hold);
      resp_q <= accept & first_fault;
      act_q <= accept & ~first_fault & ~first_hold;
    end else if (waiting & wait_fault) begin
      resp_q <= 1'b1;
    end else if (proceed) begin
      wait_q <= 1'b0;
      act_q <= 1'b1;
    end else if (data_phase & resp_q & wait_q) begin
      wait_q <= 1'b0;
    end
  end

  // data phase decode
  logic data_coef;
  logic data_guarded;
  logic select_ctrl;
  logic select_width;
  logic select_height;
  logic select_status;
  logic select_irq_en;
  logic select_coef_addr;
  logic select_coef_cmd;

  assign data_coef = is_coef_port(data_index);
  assign data_guarded = data_coef | (data_write & is_config(data_index));
  assign select_ctrl = control_pick[INDEX_CTRL[2:0]];
  assign select_width = control_pick[INDEX_WIDTH[2:0]];
  assign select_height = control_pick[INDEX_HEIGHT[2:0]];
  assign select_status = control_pick[INDEX_STATUS[2:0]];
  assign select_irq_en = control_pick[INDEX_IRQ_EN[2:0]];
  assign select_coef_addr = control_pick[INDEX_COEF_ADDR[2:0]];
  assign select_coef_cmd = control_pick[INDEX_COEF_CMD[2:0]];

  // value check on the write data
  logic [GEOM_W-1:0] value_geom;
  logic              width_bad;
  logic              height_bad;
  logic              cmd_bad;

  assign value_geom = ahb_hwdata[GEOM_W-1:0];
  assign width_bad = value_geom[0] | (value_geom < GEOM_W'(MIN_WIDTH)) | (value_geom > GEOM_W'(MAX_WIDTH));
  assign height_bad = (value_geom < GEOM_W'(MIN_HEIGHT)) | (value_geom > GEOM_W'(MAX_HEIGHT));
  assign cmd_bad = ahb_hwdata[1:0] != CMD_WRITE && ahb_hwdata[1:0] != CMD_READ;
  assign value_bad = data_write & ((select_width & width_bad) | (select_height & height_bad) | (select_coef_cmd & cmd_bad));

  // waiting data phase, decided again on every edge
  assign wait_fault = (data_coef & pix_reset) | value_bad;
  assign wait_hold = ~rst_n | (data_guarded & (busy | start) & ~pix_reset);
  assign proceed = waiting & ~wait_fault & ~wait_hold;

  // Until rst_n rises the data phase stays in wait states, whatever the
  // response decided at its address edge.
  assign ahb_hreadyout = ~data_phase | (~wait_q & rst_n);
  assign ahb_hresp = resp_q;

  // action strobes
  logic act;
  logic write_act;
  logic cfg_write_act;
  logic cmd_go;
  logic cmd_lost;

  // Every transfer acts in its last data cycle, from registers alone, so
  // the compare on the write data reaches only the response state.
  assign act = data_phase & act_q & rst_n;
  assign write_act = act & data_write;
  assign cfg_write_act = write_act & (select_ctrl | select_width | select_height);
  assign cmd_go = write_act & select_coef_cmd & ~pix_reset;
  assign cmd_lost = write_act & select_coef_cmd & pix_reset;

  // configuration transfer and command start
  logic due_q;
  logic boot_q;
  logic pix_reset_last;
  logic pix_reset_fell;

  assign pix_reset_fell = pix_reset_last & ~pix_reset;

  // A write to CTRL, WIDTH or HEIGHT starts its transfer in the cycle where
  // it acts. The pixel side samples the copies two pixel edges after the
  // request at the earliest, so the new values are settled by then.
  assign cfg_go = (due_q | cfg_write_act) & ~busy & ~pix_reset & ~cmd_go;
  assign start = cmd_go | cfg_go;
  assign cmd = cmd_go ? ahb_hwdata[1:0] : CMD_CONFIG;

  // marker error toggles
  logic [2:0] toggle_sync;
  logic [2:0] toggle_seen;
  logic [2:0] toggle_last;
  logic [2:0] marker_error;

  sync_2ff #(
    .WIDTH (3)
  ) u_toggle_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (err_toggle),
    .q     (toggle_sync)
  );

  // One stage more than the pixel-reset status, so that a toggle cleared by
  // a pixel reset is never compared before pix_reset has risen. These have
  // no reset, so a fabric reset alone never makes a change out of a toggle.
  always_ff @(posedge hclk) begin
    toggle_seen <= toggle_sync;
    toggle_last <= toggle_seen;
  end

  assign marker_error = (toggle_seen ^ toggle_last) & {3{~pix_reset}};

  // control and status registers
  logic [FLAGS-1:0] flags_q;
  logic [FLAGS-1:0] irq_en_q;
  logic [FLAGS-1:0] flag_set;
  logic [FLAGS-1:0] flag_clear;
  logic             cmd_in_flight;

  assign flag_set[FLAG_EOL] = marker_error[FLAG_EOL];
  assign flag_set[FLAG_EOF] = marker_error[FLAG_EOF];
  assign flag_set[FLAG_SOF] = marker_error[FLAG_SOF];
  assign flag_set[FLAG_DROP] = (dropped & cmd_in_flight) | cmd_lost;
  assign flag_clear = (write_act & select_status) ? ahb_hwdata[FLAGS-1:0] : '0;

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      reg_enable <= 1'b0;
      reg_width <= GEOM_W'(MAX_WIDTH);
      reg_height <= GEOM_W'(MAX_HEIGHT);
      irq_en_q <= '0;
      flags_q <= '0;
      irq <= 1'b0;
      due_q <= 1'b0;
      boot_q <= 1'b0;
      pix_reset_last <= 1'b0;
      cmd_in_flight <= 1'b0;
    end else begin
      if (write_act & select_ctrl) begin
        reg_enable <= ahb_hwdata[0];
      end
      if (write_act & select_width) begin
        reg_width <= value_geom;
      end
      if (write_act & select_height) begin
        reg_height <= value_geom;
      end
      if (write_act & select_irq_en) begin
        irq_en_q <= ahb_hwdata[FLAGS-1:0];
      end
      flags_q <= (flags_q & ~flag_clear) | flag_set;
      irq <= |(flags_q & irq_en_q);

      boot_q <= 1'b1;
      pix_reset_last <= pix_reset;
      due_q <= (due_q | cfg_write_act | ~boot_q | pix_reset_fell) & ~cfg_go;

      if (start) begin
        cmd_in_flight <= cmd_go;
      end else if (done | dropped) begin
        cmd_in_flight <= 1'b0;
      end
    end
  end

  // coefficient address and staging word, kept through both resets
  always_ff @(posedge hclk) begin
    if (write_act & select_coef_addr) begin
      coef_addr <= ahb_hwdata[MEM_ADDR_W-1:0];
    end
  end

  logic [31:0] stage_read [WORDS];
  logic [31:0] result_read [WORDS];

  for (genvar n = 0; n < WORDS; n++) begin : g_word
    localparam int LOW = 32 * n;
    localparam int SIZE = (COEF_BITS - LOW < 32) ? COEF_BITS - LOW : 32;

    logic [SIZE-1:0] stage_q;
    logic [SIZE-1:0] result_q;

    always_ff @(posedge hclk) begin
      if (write_act & stage_pick[n]) begin
        stage_q <= ahb_hwdata[SIZE-1:0];
      end
    end

    // The pixel side holds the read word from before its acknowledge until
    // the next command, so it is taken here when the acknowledge is seen and
    // ahb_hrdata leaves from hclk registers only.
    always_ff @(posedge hclk) begin
      if (read_done) begin
        result_q <= coef_rdata[LOW +: SIZE];
      end
    end

    assign coef_wdata[LOW +: SIZE] = stage_q;
    assign stage_read[n] = 32'(stage_q);
    assign result_read[n] = 32'(result_q);
  end

  // read data
  logic [31:0] control_read [8];

  assign control_read[INDEX_CTRL[2:0]] = 32'(reg_enable);
  assign control_read[INDEX_WIDTH[2:0]] = 32'(reg_width);
  assign control_read[INDEX_HEIGHT[2:0]] = 32'(reg_height);
  assign control_read[INDEX_STATUS[2:0]] = 32'({pix_reset, busy, 4'd0, flags_q});
  assign control_read[INDEX_IRQ_EN[2:0]] = 32'(irq_en_q);
  assign control_read[INDEX_COEF_ADDR[2:0]] = 32'(coef_addr);
  assign control_read[INDEX_COEF_CMD[2:0]] = '0;
  assign control_read[INDEX_ID[2:0]] = ID_VALUE;

  always_comb begin
    ahb_hrdata = '0;
    for (int n = 0; n < 8; n++) begin
      ahb_hrdata = ahb_hrdata | (control_read[n] & {32{control_pick[n]}});
    end
    for (int n = 0; n < WORDS; n++) begin
      ahb_hrdata = ahb_hrdata | (stage_read[n] & {32{stage_pick[n]}});
      ahb_hrdata = ahb_hrdata | (result_read[n] & {32{result_pick[n]}});
    end
  end

  // protocol checks
  always_ff @(posedge hclk) begin
    if (rst_n) begin
      assert (!(start && (busy || pix_reset)));
      assert (!(cmd_go && cfg_go));
      assert (!(ahb_hready && data_phase && !ahb_hreadyout));
    end
  end

endmodule
