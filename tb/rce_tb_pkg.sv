`timescale 1ns / 1ps
// Error count, report lines and the random patterns shared by the testbench modules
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

endpackage
