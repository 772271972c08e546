// Store allocation and sweep sequencing. Stores are filled and freed in
// rotation, so we only count the stores in use. A frame waits in the queued
// record until the frame before has finished its sweeps and enough of its own
// lines are in, then it becomes the active frame, whose sweeps issue one feed
// per advancing cycle. Each feed carries a token down a shift register that
// hands the row map, the phase and the output markers to the datapath.
module line_ctrl
  import rce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   mem_rst_n,
  input  logic                   stall_q,
  input  logic                   scan_en,
  input  logic                   frame_start,
  input  logic [GEOM_W-1:0]      frame_width,
  input  logic [GEOM_W-1:0]      frame_height,
  input  logic                   line_done,
  input  logic                   frame_end,
  input  logic                   frame_drop,
  output logic [STORE_SEL_W-1:0] fill_store,
  output logic                   fill_free,
  output logic                   slot_free,
  output logic [STORES-1:0]      rd_en,
  output logic [MEM_ADDR_W-1:0]  rd_addr,
  output logic [STORE_SEL_W-1:0] row_store_e1 [ROWS],
  output logic                   half_e1,
  output logic                   phase_e4,
  output logic                   tok_valid_e10,
  output logic                   tok_sof_e10,
  output logic                   tok_eol_e10,
  output logic                   tok_eof_e10
);

  localparam int COUNT_W = 3;
  localparam int FIRST_SWEEP_LINES = 3;

  function automatic logic [STORE_SEL_W-1:0] next_store(input logic [STORE_SEL_W-1:0] store);
    return (store == STORE_SEL_W'(STORES - 1)) ? '0 : store + STORE_SEL_W'(1);
  endfunction

  logic advance;

  assign advance = ~stall_q;

  // queued frame, filling and not yet swept
  logic                   queued_valid;
  logic [GEOM_W-1:0]      queued_width;
  logic [GEOM_W-1:0]      queued_height;
  logic [COUNT_W-1:0]     queued_lines;
  logic                   queued_ended;
  logic [STORE_SEL_W-1:0] queued_base;
  logic                   queued_ready;

  // active frame, being swept and possibly still filling
  logic                   active_valid;
  logic [GEOM_W-2:0]      active_words;
  logic [GEOM_W-1:0]      active_height;
  logic [GEOM_W-1:0]      active_last_feed;
  logic [GEOM_W-1:0]      active_lines;
  logic                   active_ended;
  logic [COUNT_W-1:0]     active_held;

  // sweep sequencer
  logic                   feeding;
  logic [GEOM_W-1:0]      feed;
  logic                   last_feed;
  logic [GEOM_W-1:0]      line;
  logic                   phase;
  logic [STORE_SEL_W-1:0] row_store [ROWS];
  logic                   final_sweep;
  logic                   next_ready;
  logic                   row_ready;

  // store rotation
  logic [COUNT_W-1:0]     stores_held;
  logic [COUNT_W-1:0]     released;

  // input events go to the queued frame when there is one
  logic to_queued;
  logic to_active;

  assign to_queued = queued_valid;
  assign to_active = ~queued_valid;

  // A queued frame holds at most one line per store.
  logic [COUNT_W-1:0] queued_lines_now;
  logic               queued_ended_now;

  assign queued_lines_now = queued_lines + COUNT_W'(line_done);
  assign queued_ended_now = queued_ended | frame_end;

  // Sweep decisions are taken on advancing edges only. The registers that
  // change only then sit behind clock gates, so the late stall reaches them
  // through the gate enables alone.
  logic decide;
  logic more;
  logic start_next;
  logic promote;
  logic release_one;
  logic promote_now;
  logic sweep_end;

  assign decide = last_feed | ~feeding;
  assign more = active_valid & ~final_sweep;
  assign start_next = decide & more & next_ready;
  assign promote = decide & ~more & queued_ready;
  assign release_one = phase & (row_store[0] != row_store[1]);
  assign promote_now = advance & promote;
  assign sweep_end = advance & last_feed;

  // queued record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued_valid <= 1'b0;
      queued_width <= '0;
      queued_height <= '0;
      queued_lines <= '0;
      queued_ended <= 1'b0;
      queued_base <= '0;
    end else if (frame_start) begin
      queued_valid <= 1'b1;
      queued_width <= frame_width;
      queued_height <= frame_height;
      queued_lines <= '0;
      queued_ended <= 1'b0;
      queued_base <= fill_store;
    end else begin
      if (promote_now | (frame_drop & to_queued)) begin
        queued_valid <= 1'b0;
      end
      if (to_queued) begin
        queued_lines <= queued_lines_now;
        queued_ended <= queued_ended_now;
      end
    end
  end

  // The flags for the next cycle's decisions come from this cycle's state.
  // They lag by one cycle, which only ever delays a sweep, because a sweep
  // runs for at least 20 cycles before its next decision. A sweep that needs
  // line H - 1 waits for the frame end, which comes with that line.
  logic [GEOM_W:0] need_line;

  assign need_line = (GEOM_W + 1)'(line) + (GEOM_W + 1)'(3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued_ready <= 1'b0;
      final_sweep <= 1'b0;
      next_ready <= 1'b0;
      row_ready <= 1'b0;
    end else begin
      queued_ready <= queued_valid & ~promote_now & ~frame_drop & (queued_ended_now | (queued_lines_now >= COUNT_W'(FIRST_SWEEP_LINES)));
      final_sweep <= phase & (line == active_height - GEOM_W'(1));
      row_ready <= (GEOM_W + 1)'(active_lines) > need_line;
      next_ready <= ~phase | active_ended | ((GEOM_W + 1)'(active_lines) > need_line);
    end
  end

  // active frame size
  logic frame_clk;

  clock_gate u_gate_frame (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
      active_words <= '0;
      active_height <= '0;
      active_last_feed <= '0;
    end else if (promote) begin
      active_valid <= 1'b1;
      active_words <= queued_width[GEOM_W-1:1];
      active_height <= queued_height;
      active_last_feed <= queued_width + GEOM_W'(3);
    end else if (last_feed & ~more) begin
      active_valid <= 1'b0;
    end
  end

  // active frame lines and stores, which also follow the input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_lines <= '0;
      active_ended <= 1'b0;
      active_held <= '0;
    end else if (promote_now) begin
      active_lines <= GEOM_W'(queued_lines_now);
      active_ended <= queued_ended_now;
      active_held <= queued_lines_now;
    end else begin
      if (sweep_end & ~more) begin
        active_held <= '0;
      end else if (sweep_end & release_one) begin
        active_held <= active_held - COUNT_W'(1) + COUNT_W'(line_done & to_active);
      end else begin
        active_held <= active_held + COUNT_W'(line_done & to_active);
      end
      if (to_active) begin
        active_lines <= active_lines + GEOM_W'(line_done);
        active_ended <= active_ended | frame_end;
      end
    end
  end

  // sequencer
  logic sweep_clk;

  clock_gate u_gate_sweep (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (sweep_clk)
  );

  // The last feed is flagged one edge ahead, so the decision after it
  // starts from a register.
  logic [GEOM_W-1:0] feed_next;

  assign feed_next = feed + GEOM_W'(1);

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      feeding <= 1'b0;
      feed <= '0;
      last_feed <= 1'b0;
      line <= '0;
      phase <= 1'b0;
    end else if (promote) begin
      feeding <= 1'b1;
      feed <= '0;
      last_feed <= 1'b0;
      line <= '0;
      phase <= 1'b0;
    end else if (start_next) begin
      feeding <= 1'b1;
      feed <= '0;
      last_feed <= 1'b0;
      line <= line + GEOM_W'(phase);
      phase <= ~phase;
    end else if (decide) begin
      feeding <= 1'b0;
      last_feed <= 1'b0;
    end else begin
      feed <= feed_next;
      last_feed <= feed_next == active_last_feed;
    end
  end

  // Rows 0 to 3 move up when a line's second sweep ends, and row 4 moves on
  // when the next sweep starts, because only then is it known whether that
  // line is in or the frame has ended.
  logic [STORE_SEL_W-1:0] row_start [ROWS];
  logic [STORE_SEL_W-1:0] base_second;
  logic [STORE_SEL_W-1:0] base_third;

  assign base_second = next_store(queued_base);
  assign base_third = next_store(base_second);
  assign row_start[0] = queued_base;
  assign row_start[1] = queued_base;
  assign row_start[2] = queued_base;
  assign row_start[3] = (queued_lines_now > COUNT_W'(1)) ? base_second : queued_base;
  assign row_start[4] = (queued_lines_now > COUNT_W'(2)) ? base_third : row_start[3];

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < ROWS; r++) begin
        row_store[r] <= '0;
      end
    end else if (promote) begin
      for (int r = 0; r < ROWS; r++) begin
        row_store[r] <= row_start[r];
      end
    end else begin
      if (last_feed & more & phase) begin
        for (int r = 0; r < ROWS - 1; r++) begin
          row_store[r] <= row_store[r+1];
        end
      end
      if (start_next & phase & row_ready) begin
        row_store[ROWS-1] <= next_store(row_store[ROWS-1]);
      end
    end
  end

  // feed of this cycle
  logic                   feed_read;
  logic                   feed_half;
  logic                   feed_valid;
  logic                   feed_sof;
  logic                   feed_eof;
  logic [COUNT_W-1:0]     feed_free;
  logic [STORES-1:0]      feed_stores;
  logic [MEM_ADDR_W-1:0]  feed_addr;
  logic [GEOM_W-2:0]      feed_word;

  assign feed_word = feed[GEOM_W-1:1];
  assign feed_read = feeding & ((feed == '0) | ((feed >= GEOM_W'(4)) & ~feed[0] & (feed_word <= active_words)));
  assign feed_half = feeding & (feed >= GEOM_W'(3)) & (feed[0] | (feed_word > active_words));
  assign feed_valid = feeding & (feed >= GEOM_W'(4));
  assign feed_sof = feeding & (feed == GEOM_W'(4)) & (line == '0) & ~phase;
  assign feed_eof = last_feed & final_sweep;
  assign feed_addr = (feed == '0) ? '0 : feed_word - MEM_ADDR_W'(1);

  always_comb begin
    feed_free = '0;
    if (last_feed & ~more) begin
      feed_free = active_held;
    end else if (last_feed & release_one) begin
      feed_free = COUNT_W'(1);
    end
  end

  always_comb begin
    feed_stores = '0;
    for (int r = 0; r < ROWS; r++) begin
      feed_stores[row_store[r]] = 1'b1;
    end
  end

  // Read enable and address drive the macro pins, so they take the memory
  // reset synchronously.
  always_ff @(posedge clk) begin
    if (!mem_rst_n) begin
      rd_en <= '0;
      rd_addr <= '0;
    end else if (advance) begin
      rd_en <= feed_read ? feed_stores : '0;
      if (feed_read) begin
        rd_addr <= feed_addr;
      end
    end
  end

  // token stages E-1 (suffix _m1) and E0
  logic                   front_clk;
  logic [STORE_SEL_W-1:0] row_store_m1 [ROWS];
  logic                   half_m1;
  logic                   phase_m1;
  logic                   valid_m1;
  logic                   sof_m1;
  logic                   eol_m1;
  logic                   eof_m1;
  logic [COUNT_W-1:0]     free_m1;
  logic [STORE_SEL_W-1:0] row_store_e0 [ROWS];
  logic                   half_e0;
  logic                   phase_e0;
  logic                   valid_e0;
  logic                   sof_e0;
  logic                   eol_e0;
  logic                   eof_e0;
  logic [COUNT_W-1:0]     free_e0;

  clock_gate u_gate_front (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (front_clk)
  );

  always_ff @(posedge front_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < ROWS; r++) begin
        row_store_m1[r] <= '0;
        row_store_e0[r] <= '0;
      end
      half_m1 <= 1'b0;
      phase_m1 <= 1'b0;
      valid_m1 <= 1'b0;
      sof_m1 <= 1'b0;
      eol_m1 <= 1'b0;
      eof_m1 <= 1'b0;
      free_m1 <= '0;
      half_e0 <= 1'b0;
      phase_e0 <= 1'b0;
      valid_e0 <= 1'b0;
      sof_e0 <= 1'b0;
      eol_e0 <= 1'b0;
      eof_e0 <= 1'b0;
      free_e0 <= '0;
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        row_store_m1[r] <= row_store[r];
        row_store_e0[r] <= row_store_m1[r];
      end
      half_m1 <= feed_half;
      phase_m1 <= phase;
      valid_m1 <= feed_valid;
      sof_m1 <= feed_sof;
      eol_m1 <= last_feed;
      eof_m1 <= feed_eof;
      free_m1 <= feed_free;
      half_e0 <= half_m1;
      phase_e0 <= phase_m1;
      valid_e0 <= valid_m1;
      sof_e0 <= sof_m1;
      eol_e0 <= eol_m1;
      eof_e0 <= eof_m1;
      free_e0 <= free_m1;
    end
  end

  // token stages E1 to E4
  logic       middle_clk;
  logic [3:0] marks_e1;
  logic       phase_e1;
  logic [3:0] marks_e2;
  logic       phase_e2;
  logic [3:0] marks_e3;
  logic       phase_e3;
  logic [3:0] marks_e4;

  clock_gate u_gate_middle (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (middle_clk)
  );

  always_ff @(posedge middle_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < ROWS; r++) begin
        row_store_e1[r] <= '0;
      end
      half_e1 <= 1'b0;
      phase_e1 <= 1'b0;
      marks_e1 <= '0;
      phase_e2 <= 1'b0;
      marks_e2 <= '0;
      phase_e3 <= 1'b0;
      marks_e3 <= '0;
      phase_e4 <= 1'b0;
      marks_e4 <= '0;
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        row_store_e1[r] <= row_store_e0[r];
      end
      half_e1 <= half_e0;
      phase_e1 <= phase_e0;
      marks_e1 <= {eof_e0, eol_e0, sof_e0, valid_e0};
      phase_e2 <= phase_e1;
      marks_e2 <= marks_e1;
      phase_e3 <= phase_e2;
      marks_e3 <= marks_e2;
      phase_e4 <= phase_e3;
      marks_e4 <= marks_e3;
    end
  end

  // token stages E5 to E10
  localparam int BACK_STAGES = 6;

  logic       back_clk;
  logic [3:0] marks_back [BACK_STAGES];

  clock_gate u_gate_back (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (back_clk)
  );

  always_ff @(posedge back_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < BACK_STAGES; s++) begin
        marks_back[s] <= '0;
      end
    end else begin
      marks_back[0] <= marks_e4;
      for (int s = 1; s < BACK_STAGES; s++) begin
        marks_back[s] <= marks_back[s-1];
      end
    end
  end

  assign tok_valid_e10 = marks_back[BACK_STAGES-1][0];
  assign tok_sof_e10 = marks_back[BACK_STAGES-1][1];
  assign tok_eol_e10 = marks_back[BACK_STAGES-1][2];
  assign tok_eof_e10 = marks_back[BACK_STAGES-1][3];

  // A store is given back once the last feed that reads it has passed the
  // capture register at E1, so a write that follows can no longer reach the
  // window, however long the pipeline is stalled.
  assign released = advance ? free_e0 : '0;

  logic [COUNT_W-1:0] held_next;
  logic [COUNT_W-1:0] fill_next;

  assign held_next = stores_held + COUNT_W'(line_done) - released;
  assign fill_next = line_done ? next_store(fill_store) : fill_store;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stores_held <= '0;
      fill_store <= '0;
      fill_free <= 1'b0;
      slot_free <= 1'b0;
    end else begin
      stores_held <= held_next;
      fill_store <= fill_next;
      fill_free <= held_next < COUNT_W'(STORES);
      slot_free <= ~(frame_start | (queued_valid & ~promote_now & ~(frame_drop & to_queued)));
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(frame_start && queued_valid));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(frame_start && (line_done || frame_end || frame_drop)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !frame_drop || (queued_valid && queued_lines == '0));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !line_done || stores_held < COUNT_W'(STORES));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(line_done && to_active) || (active_valid && !active_ended));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) released <= stores_held);

endmodule
