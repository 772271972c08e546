`timescale 1ns / 1ps
// Error count and report lines shared by the testbench modules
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

endpackage
