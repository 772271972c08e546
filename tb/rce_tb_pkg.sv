`timescale 1ns / 1ps
// Error count, report lines and the shared state of the macro pin monitors
package rce_tb_pkg;

  int errors = 0;
  int error_limit = 25;

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE  at %0.3f ns: %s", $realtime, message);
  endfunction

  // One step of a random on-off pattern: a run starts with percent chance and
  // lasts 1 to run_max cycles, with left counting the cycles still to come.
  function automatic bit random_run(int percent, int run_max, ref int left);
    if (left > 0) begin
      left--;
      return 1'b1;
    end
    if (percent > 0 && $urandom_range(99) < percent) begin
      left = $urandom_range(run_max, 1) - 1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // macro pins
  localparam int MACROS = 12;
  localparam int COEF_MEMORIES = 6;

  int macro_count = 0;

  // The pins are judged only out of reset. The bench sets pins_quiet at each
  // edge of pix_rst_n and counts it down on the pix_clk edges after the
  // release, because the registers at the pins see the reset three edges late.
  bit pins_quiet = 1'b1;
  int pins_quiet_edges = 0;

  // Out_ready held at 1 with no read command: the only stall is the write slot.
  bit pins_exact = 1'b0;

  // writers of one sample, and the memories that wrote together first
  realtime group_time = -1.0;
  logic [MACROS-1:0] group = '0;
  bit group_open = 1'b0;
  logic [MACROS-1:0] coef_mask = '0;
  bit roles_known = 1'b0;

  // width of the frame that the input is filling, from the scoreboard
  int fill_width = 960;

  longint write_slots = 0;
  longint line_writes = 0;
  longint line_reads = 0;
  longint sweeps_seen = 0;

  function automatic int join_macro();
    macro_count++;
    return macro_count - 1;
  endfunction

  function automatic bit is_line_store(int id);
    return roles_known && !coef_mask[id];
  endfunction

  function automatic bit is_coef_memory(int id);
    return roles_known && coef_mask[id];
  endfunction

  function automatic void note_write(int id);
    if (!group_open) begin
      group_time = $realtime;
      group = '0;
      group_open = 1'b1;
    end
    group[id] = 1'b1;
  endfunction

  // The word of a coefficient write goes into all six memories on one edge,
  // and an input pair into the one line store that is filling, so the first
  // edge with exactly six writers names the coefficient memories.
  function automatic void close_group();
    logic [MACROS-1:0] coef_part;
    logic [MACROS-1:0] line_part;
    group_open = 1'b0;
    if (!roles_known && $countones(group) == COEF_MEMORIES) begin
      coef_mask = group;
      roles_known = 1'b1;
    end
    if (!roles_known)
      return;
    coef_part = group & coef_mask;
    line_part = group & ~coef_mask;
    if (coef_part != 0) begin
      write_slots++;
      if (coef_part != coef_mask)
        fail($sformatf("coefficient memories written apart: %b of %b", coef_part, coef_mask));
    end
    if (line_part != 0) begin
      line_writes++;
      if ($countones(line_part) > 1)
        fail($sformatf("line stores %b written on one edge", line_part));
    end
  endfunction

  // writers of an earlier sample
  function automatic void settle_pins();
    if (group_open && group_time != $realtime)
      close_group();
  endfunction

endpackage
