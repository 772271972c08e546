`timescale 1ns / 1ps
// Output ready pattern and the hold check under back-pressure
module rce_pixel_sink
  import rce_tb_pkg::*;
(
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        out_valid,
  input  logic [59:0] out_data,
  input  logic        out_sof,
  input  logic        out_eol,
  input  logic        out_eof,
  output logic        out_ready
);

  // stall_percent: chance that a low run starts in a cycle; stall_run_max: its longest length
  int stall_percent = 0;
  int stall_run_max = 1;
  bit force_low = 1'b0;
  int low_left = 0;

  logic held;
  logic [62:0] held_value;
  bit reset_seen = 1'b0;
  int hold_errors = 0;

  initial begin
    out_ready = 1'b0;
    held = 1'b0;
  end

  always @(negedge pix_rst_n)
    reset_seen = 1'b1;

  always @(posedge pix_clk) begin
    bit low;

    // out_valid, out_data and the markers hold while the beat waits
    if (held && !reset_seen && pix_rst_n === 1'b1) begin
      if (out_valid !== 1'b1 || {out_data, out_sof, out_eol, out_eof} !== held_value) begin
        hold_errors++;
        fail($sformatf("output changed under back-pressure: valid %b data %h markers %b%b%b, held %h",
                       out_valid, out_data, out_sof, out_eol, out_eof, held_value));
      end
    end
    held = (pix_rst_n === 1'b1) && (out_valid === 1'b1) && (out_ready === 1'b0);
    held_value = {out_data, out_sof, out_eol, out_eof};
    reset_seen = 1'b0;

    low = random_run(stall_percent, stall_run_max, low_left);
    out_ready <= !(low || force_low);
  end

endmodule
