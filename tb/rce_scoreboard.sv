`timescale 1ns / 1ps
// Scoreboard of the pixel ports. Input beats are parsed into frames as they
// are taken, by the same counting and marker rules as the block. Each output
// beat is computed from those frames by the reference model when it arrives,
// against every coefficient word that its address may hold at that point, and
// the cycles of each output line are counted for the sweep figure.
module rce_scoreboard
  import rce_model::*;
  import rce_tb_pkg::*;
(
  input logic        pix_clk,
  input logic        pix_rst_n,
  input logic        in_valid,
  input logic [29:0] in_data,
  input logic        in_sof,
  input logic        in_eol,
  input logic        in_eof,
  input logic        in_ready,
  input logic        out_valid,
  input logic [59:0] out_data,
  input logic        out_sof,
  input logic        out_eol,
  input logic        out_eof,
  input logic        out_ready
);

  // A landed write may still meet beats whose word was read before it, up to
  // the pipeline depth and the output buffer.
  localparam int SWITCH_LAG = 24;
  // cycles after a coefficient command within which its stall can appear
  localparam int STALL_WINDOW = 40;

  localparam int FLAG_EOL = 0;
  localparam int FLAG_EOF = 1;
  localparam int FLAG_SOF = 2;

  typedef struct {
    int base;
    int width;
    int height;
    int lines;
    bit closed;
    bit enabled;
    bit fixed;
  } frame_t;

  typedef struct {
    longint issued;
    int credit;
    bit read;
  } command_t;

  pixel_t pixels[$];
  frame_t frames[$];
  int out_frame = 0;
  int out_line = 0;
  int out_x = 0;
  bit open = 1'b0;
  int in_count = 0;
  int taken_while_disabled = 0;

  // pixel-side configuration that an in_sof taken now uses
  int cfg_width = 960;
  int cfg_height = 540;
  bit cfg_enable = 1'b0;
  bit cfg_fixed = 1'b0;

  // coefficient words: every version written, the one in use, and the landing
  coef_word_t versions [512][$];
  int current [512];
  int landed_version [512];
  longint landed_beat [512];

  longint cycle = 0;
  longint beats_in = 0;
  longint beats_out = 0;
  int frames_done = 0;
  int mismatches = 0;

  // fixed-class beats, and those of them whose own class is not 0
  longint fixed_beats = 0;
  longint fixed_moved = 0;

  // marker flags that must be set, that may be set, and when they were caused
  logic [2:0] flags_expected = '0;
  logic [2:0] flags_possible = '0;
  longint flag_cycle [3];

  // line timing
  bit strict_lines = 1'b1;
  bit line_open = 1'b0;
  longint line_first = 0;
  int line_ready_low = 0;
  int line_charged = 0;
  int line_read_charged = 0;
  int line_bubbles = 0;
  int worst_line = 0;
  int lines_measured = 0;
  longint commands_charged = 0;
  command_t commands[$];

  // totals over the measured lines, and the span of all output beats
  longint line_cycles = 0;
  longint ready_low_cycles = 0;
  longint write_stall_cycles = 0;
  longint read_stall_cycles = 0;
  longint first_beat_cycle = -1;
  longint last_beat_cycle = 0;

  bit beat_first;
  bit beat_last;
  int beat_width;

  int edges_after_release = 2;
  bit reset_acted = 1'b0;

  initial begin
    for (int a = 0; a < 512; a++) begin
      current[a] = 0;
      landed_version[a] = -1;
      landed_beat[a] = 0;
    end
    for (int i = 0; i < 3; i++)
      flag_cycle[i] = 0;
  end

  // coefficient versions
  function automatic void write_word(int addr, coef_word_t word);
    if (versions[addr].size() == 0 || versions[addr][versions[addr].size() - 1] !== word)
      versions[addr].push_back(word);
  endfunction

  function automatic void word_landed(int addr);
    landed_version[addr] = versions[addr].size() - 1;
    landed_beat[addr] = beats_out;
  endfunction

  // The word read back after a reset settles which version is stored.
  function automatic bit settle_word(int addr, coef_word_t word);
    for (int j = current[addr]; j < versions[addr].size(); j++)
      if (versions[addr][j] === word) begin
        while (versions[addr].size() > j + 1)
          void'(versions[addr].pop_back());
        landed_version[addr] = j;
        landed_beat[addr] = beats_out;
        return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic coef_word_t latest_word(int addr);
    return versions[addr][versions[addr].size() - 1];
  endfunction

  function automatic bit loaded(int addr);
    return versions[addr].size() > 0;
  endfunction

  // An in_sof taken while ENABLE is 0 waits, and takes the size and mode that come with ENABLE = 1.
  function automatic void set_enable(bit value);
    int index;
    cfg_enable = value;
    index = frames.size() - 1;
    if (value && open && !frames[index].enabled) begin
      frames[index].width = cfg_width;
      frames[index].height = cfg_height;
      frames[index].fixed = cfg_fixed;
      frames[index].enabled = 1'b1;
    end
  endfunction

  // line timing from here on, for a run that measures more than one frame
  function automatic void restart_timing();
    worst_line = 0;
    lines_measured = 0;
    commands_charged = 0;
    line_cycles = 0;
    ready_low_cycles = 0;
    write_stall_cycles = 0;
    read_stall_cycles = 0;
    first_beat_cycle = -1;
    last_beat_cycle = 0;
  endfunction

  function automatic void note_command(int stall_cycles);
    command_t command;
    command.issued = cycle;
    command.credit = stall_cycles;
    command.read = (stall_cycles == 2);
    commands.push_back(command);
  endfunction

  function automatic void raise_flag(int index);
    flags_expected[index] = 1'b1;
    flag_cycle[index] = cycle;
  endfunction

  // skip frames closed before their first complete line
  function automatic void skip_discarded();
    while (out_frame < frames.size() && frames[out_frame].closed && frames[out_frame].lines == 0)
      out_frame++;
  endfunction

  function automatic bit outstanding();
    skip_discarded();
    return out_frame < frames.size();
  endfunction

  function automatic void take_input(logic [29:0] data, logic sof, logic eol, logic eof);
    frame_t frame;
    int index;
    int width;
    int height;
    beats_in++;
    if (sof) begin
      if (open) begin
        raise_flag(FLAG_SOF);
        frames[frames.size() - 1].closed = 1'b1;
      end
      frame.base = pixels.size();
      frame.width = cfg_width;
      frame.height = cfg_height;
      frame.lines = 0;
      frame.closed = 1'b0;
      frame.enabled = cfg_enable;
      frame.fixed = cfg_fixed;
      frames.push_back(frame);
      open = 1'b1;
      in_count = 0;
      taken_while_disabled = 0;
    end
    if (!open)
      return;

    index = frames.size() - 1;
    if (!frames[index].enabled && !cfg_enable) begin
      taken_while_disabled++;
      if (taken_while_disabled > 1)
        fail("a beat after in_sof was taken while ENABLE is 0");
    end
    pixels.push_back(data);
    width = frames[index].width;
    height = frames[index].height;
    if (eol !== ((in_count % width) == width - 1))
      raise_flag(FLAG_EOL);
    if (eof !== (in_count == width * height - 1))
      raise_flag(FLAG_EOF);
    in_count++;
    if (in_count % width == 0)
      frames[index].lines = in_count / width;
    if (in_count == width * height) begin
      frames[index].closed = 1'b1;
      open = 1'b0;
    end
  endfunction

  function automatic void take_output(pair_t data, logic sof, logic eol, logic eof);
    frame_t frame;
    int y;
    int v;
    int last;
    int need;
    int matched;
    int newest_match;
    int landed_match;
    bit due;
    coef_addr_t addr;
    pair_t model_pair;
    logic [2:0] markers;
    string mode;

    beats_out++;
    beat_first = 1'b0;
    beat_last = 1'b0;
    skip_discarded();
    if (out_frame >= frames.size()) begin
      fail($sformatf("output beat %h with no frame to come", data));
      return;
    end
    frame = frames[out_frame];
    beat_width = frame.width;
    beat_first = (out_x == 0);
    beat_last = (out_x == frame.width - 1);
    y = out_line >> 1;
    v = out_line & 1;
    last = frame.closed ? frame.lines - 1 : frame.height - 1;
    need = (y + 2 < last) ? y + 2 : last;
    if (!frame.closed && frame.lines <= need)
      fail($sformatf("frame %0d line %0d came out before input line %0d was complete",
                     out_frame, out_line, need));

    addr = coef_address(pixels, frame.base, frame.width, last, y, v, out_x, frame.fixed);
    if (frame.fixed) begin
      fixed_beats++;
      if (coef_address(pixels, frame.base, frame.width, last, y, v, out_x) != addr)
        fixed_moved++;
    end
    if (versions[addr].size() == 0) begin
      fail($sformatf("bench: coefficient word %03h used before it was loaded", addr));
    end else begin
      // A beat that several versions explain moves the version in use only
      // once the newest landed version is due.
      matched = -1;
      newest_match = -1;
      landed_match = -1;
      for (int j = current[addr]; j < versions[addr].size(); j++) begin
        model_pair = center_pair(pixels, frame.base, frame.width, last, y, out_x, versions[addr][j]);
        if (data === model_pair) begin
          if (matched < 0)
            matched = j;
          if (landed_match < 0 && j >= landed_version[addr])
            landed_match = j;
          newest_match = j;
        end
      end
      due = landed_version[addr] > current[addr] && beats_out > landed_beat[addr] + SWITCH_LAG;
      if (matched < 0) begin
        mismatches++;
        model_pair = center_pair(pixels, frame.base, frame.width, last, y, out_x, versions[addr][current[addr]]);
        for (int j = 0; j < current[addr]; j++)
          if (data === center_pair(pixels, frame.base, frame.width, last, y, out_x, versions[addr][j]))
            fail($sformatf("word %03h went back to an older version at frame %0d line %0d beat %0d",
                           addr, frames_done, out_line, out_x));
        mode = "";
        if (frame.fixed)
          mode = " (fixed class)";
        fail($sformatf("frame %0d line %0d beat %0d word %03h%s: out_data %h, model %h",
                       frames_done, out_line, out_x, addr, mode, data, model_pair));
      end else if (due && newest_match < landed_version[addr]) begin
        fail($sformatf("word %03h still old %0d beats after its write landed", addr,
                       beats_out - landed_beat[addr]));
        current[addr] = matched;
      end else if (due) begin
        current[addr] = landed_match;
      end else begin
        current[addr] = matched;
      end
    end

    markers[2] = (out_line == 0) && (out_x == 0);
    markers[1] = (out_x == frame.width - 1);
    markers[0] = (out_line == 2 * frame.height - 1) && markers[1];
    if ({sof, eol, eof} !== markers)
      fail($sformatf("frame %0d line %0d beat %0d: markers sof/eol/eof %b%b%b, expected %b",
                     frames_done, out_line, out_x, sof, eol, eof, markers));

    out_x++;
    if (out_x == frame.width) begin
      out_x = 0;
      out_line++;
      if (out_line == 2 * frame.height) begin
        out_line = 0;
        out_frame++;
        frames_done++;
      end
    end
  endfunction

  // 0 for no command, 1 for a write, 2 for a read
  function automatic int charge_command();
    for (int i = 0; i < commands.size(); i++)
      if (commands[i].credit > 0 && cycle >= commands[i].issued &&
          cycle <= commands[i].issued + STALL_WINDOW) begin
        commands[i].credit--;
        return commands[i].read ? 2 : 1;
      end
    return 0;
  endfunction

  function automatic void close_line();
    longint span;
    int figure;
    span = cycle - line_first + 1;
    figure = int'(span) - line_ready_low - line_charged;
    lines_measured++;
    commands_charged += line_charged;
    line_cycles += span;
    ready_low_cycles += line_ready_low;
    write_stall_cycles += line_charged - line_read_charged;
    read_stall_cycles += line_read_charged;
    if (figure > worst_line)
      worst_line = figure;
    if (strict_lines && line_bubbles > 0)
      fail($sformatf("output line %0d of frame %0d: %0d idle cycles with out_ready high (span %0d, ready low %0d, command stalls %0d)",
                     out_line == 0 ? 0 : out_line - 1, frames_done, line_bubbles, span,
                     line_ready_low, line_charged));
  endfunction

  always @(posedge pix_clk) begin
    bit transfer;
    cycle++;
    transfer = (out_valid === 1'b1) && (out_ready === 1'b1);

    // in_ready and out_valid stay low in reset and two edges after it
    if (!reset_acted) begin
    end else if (pix_rst_n !== 1'b1) begin
      if (in_ready !== 1'b0 || out_valid !== 1'b0)
        fail($sformatf("in_ready %b out_valid %b while pix_rst_n is low", in_ready, out_valid));
    end else if (edges_after_release < 2) begin
      if (in_ready !== 1'b0 || out_valid !== 1'b0)
        fail($sformatf("in_ready %b out_valid %b at edge %0d after pix_rst_n rose", in_ready,
                       out_valid, edges_after_release + 1));
      edges_after_release++;
    end else if (in_ready === 1'bx || out_valid === 1'bx || out_ready === 1'bx) begin
      fail("unknown in_ready or out_valid out of reset");
    end

    if (line_open && !transfer) begin
      int kind;
      kind = (out_ready === 1'b1) ? charge_command() : 0;
      if (out_ready !== 1'b1)
        line_ready_low++;
      else if (kind == 0)
        line_bubbles++;
      else
        line_charged++;
      if (kind == 2)
        line_read_charged++;
    end

    if (in_valid === 1'b1 && in_ready === 1'b1)
      take_input(in_data, in_sof, in_eol, in_eof);

    if (transfer) begin
      take_output(out_data, out_sof, out_eol, out_eof);
      if (first_beat_cycle < 0)
        first_beat_cycle = cycle;
      last_beat_cycle = cycle;
      if (beat_first) begin
        line_open = 1'b1;
        line_first = cycle;
        line_ready_low = 0;
        line_charged = 0;
        line_read_charged = 0;
        line_bubbles = 0;
      end
      if (beat_last && line_open) begin
        line_open = 1'b0;
        close_line();
      end
    end

    while (commands.size() > 0 && cycle > commands[0].issued + STALL_WINDOW)
      void'(commands.pop_front());
  end

  always @(posedge pix_rst_n)
    edges_after_release = 0;

  // A pixel reset ends every frame in flight. Flags caused just before it may be lost.
  always @(negedge pix_rst_n) begin
    skip_discarded();
    out_frame = frames.size();
    out_line = 0;
    out_x = 0;
    open = 1'b0;
    in_count = 0;
    line_open = 1'b0;
    commands.delete();
    for (int i = 0; i < 3; i++)
      if (flags_expected[i] && flag_cycle[i] >= cycle - 6) begin
        flags_expected[i] = 1'b0;
        flags_possible[i] = 1'b1;
      end
    #1;
    reset_acted = 1'b1;
    if (pix_rst_n === 1'b0 && (in_ready !== 1'b0 || out_valid !== 1'b0))
      fail("in_ready or out_valid still high 1 ns after pix_rst_n fell");
  end

endmodule
