`timescale 1ns / 1ps
// Pin monitor bound to every SRAM macro, with the read schedule of the line stores
module rce_macro_monitor
  import rce_tb_pkg::*;
(
  input logic       A_CLK,
  input logic       A_MEN,
  input logic       A_WEN,
  input logic       A_REN,
  input logic [8:0] A_ADDR
);

  // narrowest frame, in store words
  localparam int MIN_WORDS = 8;

  int id;
  string name;
  longint samples = 0;
  int last_word = -1;
  longint last_sample = 0;
  longint last_slots = 0;
  int fill_word = -1;
  int fill_words = 0;

  initial begin
    id = join_macro();
    name = $sformatf("%m");
    for (int i = name.len() - 1; i > 0; i--)
      if (name[i] == ".") begin
        name = name.substr(0, i - 1);
        break;
      end
  end

  // Feed 0 reads word 0, feeds 1 to 3 read nothing, and from feed 4 on every
  // second feed reads the next word, so a store is read at least four cycles
  // after word 0 and two after any other word. Stalls only add cycles, and
  // with pins_exact the write slots are the only stalls.
  function automatic void check_read(int word);
    longint gap;
    longint slots;
    int need;
    gap = samples - last_sample;
    slots = write_slots - last_slots;
    if (word == 0 && (last_word < 0 || last_word >= MIN_WORDS - 1)) begin
      sweeps_seen++;
    end else if (last_word < 0) begin
      fail($sformatf("line store %s: a sweep began with word %0d", name, word));
    end else if (word != last_word + 1) begin
      fail($sformatf("line store %s: word %0d read after word %0d", name, word, last_word));
    end else begin
      need = (last_word == 0) ? 4 : 2;
      if (gap < need)
        fail($sformatf("line store %s: word %0d read %0d cycles after word %0d, at least %0d",
                       name, word, gap, last_word, need));
      else if (pins_exact && gap != need + slots)
        fail($sformatf("line store %s: word %0d read %0d cycles after word %0d with %0d write slots between, expected %0d",
                       name, word, gap, last_word, slots, need + slots));
    end
    line_reads++;
    last_word = word;
    last_sample = samples;
    last_slots = write_slots;
  endfunction

  // A line fills its store from word 0 up, and no sweep reads a store that
  // is filling.
  function automatic void check_write(int word);
    if (word == 0) begin
      fill_words = fill_width / 2;
    end else if (fill_word < 0 || word != fill_word + 1) begin
      fail($sformatf("line store %s: word %0d written after word %0d", name, word, fill_word));
    end
    fill_word = (word == fill_words - 1) ? -1 : word;
  endfunction

  // Pins are sampled half a cycle before the edge that takes them.
  always @(negedge A_CLK) begin
    samples++;
    settle_pins();
    if (pins_quiet) begin
      last_word = -1;
      fill_word = -1;
    end else if (A_MEN === 1'b1 && A_WEN === 1'b1) begin
      note_write(id);
      if (is_line_store(id))
        check_write(int'(A_ADDR));
    end else if (is_line_store(id) && A_MEN === 1'b1 && A_REN === 1'b1) begin
      if (fill_word >= 0)
        fail($sformatf("line store %s: read while it fills, after word %0d of %0d", name, fill_word,
                       fill_words));
      check_read(int'(A_ADDR));
    end
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist rce_macro_monitor u_pin_monitor (
  .A_CLK  (A_CLK),
  .A_MEN  (A_MEN),
  .A_WEN  (A_WEN),
  .A_REN  (A_REN),
  .A_ADDR (A_ADDR)
);
