`timescale 1ns / 1ps
// Pixel input driver with random gaps
module rce_pixel_source
  import rce_tb_pkg::*;
(
  input  logic        pix_clk,
  output logic        in_valid,
  output logic [29:0] in_data,
  output logic        in_sof,
  output logic        in_eol,
  output logic        in_eof,
  input  logic        in_ready
);

  typedef struct packed {
    logic [29:0] data;
    logic sof;
    logic eol;
    logic eof;
  } source_beat_t;

  source_beat_t beats[$];

  // gap_percent: chance that an idle run starts in a cycle; gap_run_max: its longest length
  int gap_percent = 0;
  int gap_run_max = 1;
  bit hold_sof = 1'b0;
  bit hold_all = 1'b0;
  longint sent = 0;
  int idle_left = 0;

  // An idle port shows noise, or with markers_when_idle every marker set. The
  // noise has its own generator so that it leaves the run's random draws alone.
  bit markers_when_idle = 1'b0;
  logic [31:0] noise = 32'h9E37_79B9;

  // with pause_after at 0 or above, the port goes idle once that many beats are sent
  longint pause_after = -1;

  initial begin
    in_valid = 1'b0;
    in_data = '0;
    in_sof = 1'b0;
    in_eol = 1'b0;
    in_eof = 1'b0;
  end

  always @(posedge pix_clk) begin
    bit idle;

    if (in_valid === 1'b1 && in_ready === 1'b1) begin
      if (beats.size() > 0)
        void'(beats.pop_front());
      sent++;
    end

    idle = random_run(gap_percent, gap_run_max, idle_left);

    if (pause_after >= 0 && sent >= pause_after)
      idle = 1'b1;

    if (beats.size() > 0 && !idle && !hold_all && !(beats[0].sof && hold_sof)) begin
      in_valid <= 1'b1;
      in_data <= beats[0].data;
      in_sof <= beats[0].sof;
      in_eol <= beats[0].eol;
      in_eof <= beats[0].eof;
    end else begin
      noise = noise ^ (noise << 13);
      noise = noise ^ (noise >> 17);
      noise = noise ^ (noise << 5);
      in_valid <= 1'b0;
      in_data <= noise[29:0];
      in_sof <= markers_when_idle | noise[31];
      in_eol <= markers_when_idle | noise[30];
      in_eof <= markers_when_idle | noise[29];
    end
  end

  function automatic void push(logic [29:0] data, logic sof, logic eol, logic eof);
    source_beat_t beat;
    beat.data = data;
    beat.sof = sof;
    beat.eol = eol;
    beat.eof = eof;
    beats.push_back(beat);
  endfunction

  // Drop in_valid at once as well, so that a beat on the port is never taken
  // after the queue behind it has changed.
  function automatic void flush();
    beats.delete();
    in_valid = 1'b0;
  endfunction

  function automatic int pending();
    return beats.size();
  endfunction

endmodule
