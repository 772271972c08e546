// Reference model of the resolution creation engine, bit-exact at the output port
package rce_model;

  // Only the tap count comes from the design package. The tap order, the word
  // layout and the arithmetic are written here from the plan, so that a slip
  // in the design package shows up as a mismatch.
  localparam int TAPS = rce_pkg::TAPS;
  localparam int TAP_FIELDS = 17;
  localparam int FIELD_W = 11;
  localparam int PHASE_BITS = TAP_FIELDS * FIELD_W;
  localparam int SUM_W = 21 + $clog2(TAPS);

  typedef logic [29:0] pixel_t;
  typedef logic [59:0] pair_t;
  typedef logic [383:0] coef_word_t;
  typedef logic [8:0] coef_addr_t;

  typedef struct packed {
    pair_t data;
    logic sof;
    logic eol;
    logic eof;
    coef_addr_t addr;
  } beat_t;

  // tap offsets, nearest first
  localparam int TAP_DY [TAP_FIELDS] = '{0, -1, 0, 0, 1, -1, -1, 1, 1, 0, 0, -2, 2, -2, -2, 2, 2};
  localparam int TAP_DX [TAP_FIELDS] = '{0, 0, -1, 1, 0, -1, 1, -1, 1, -2, 2, 0, 0, -1, 1, -1, 1};

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic logic [9:0] luma(pixel_t pixel);
    logic [11:0] total;
    total = {2'b00, pixel[29:20]} + {1'b0, pixel[19:10], 1'b0} + {2'b00, pixel[9:0]};
    return total[11:2];
  endfunction

  // Pixels of a frame sit in raster order from base; rows past last and
  // columns outside 0..width-1 take the nearest border pixel.
  function automatic pixel_t pixel_at(ref pixel_t pixels[$], input int base, input int width,
                                      input int last, input int row, input int column);
    return pixels[base + clamp(row, 0, last) * width + clamp(column, 0, width - 1)];
  endfunction

  // class from nine lumas, bit 8 top-left to bit 0 bottom-right
  function automatic logic [7:0] class_of(logic [9:0] lumas [9]);
    /*verilator no_inline_task*/
    logic [9:0] low;
    logic [9:0] high;
    logic [9:0] threshold;
    logic [8:0] code;
    low = lumas[0];
    high = lumas[0];
    for (int i = 1; i < 9; i++) begin
      if (lumas[i] < low)
        low = lumas[i];
      if (lumas[i] > high)
        high = lumas[i];
    end
    threshold = low + ((high - low) >> 1);
    for (int i = 0; i < 9; i++)
      code[8 - i] = (lumas[i] >= threshold);
    if (code[8])
      code = ~code;
    return code[7:0];
  endfunction

  function automatic logic [7:0] center_class(ref pixel_t pixels[$], input int base, input int width,
                                              input int last, input int y, input int x);
    /*verilator no_inline_task*/
    logic [9:0] lumas [9];
    for (int dy = -1; dy <= 1; dy++)
      for (int dx = -1; dx <= 1; dx++)
        lumas[3 * (dy + 1) + dx + 1] = luma(pixel_at(pixels, base, width, last, y + dy, x + dx));
    return class_of(lumas);
  endfunction

  // A frame in fixed-class mode reads class 0 (a flat patch) of the phase everywhere.
  function automatic coef_addr_t coef_address(ref pixel_t pixels[$], input int base, input int width,
                                              input int last, input int y, input int phase_v,
                                              input int x, input bit fixed = 1'b0);
    /*verilator no_inline_task*/
    if (fixed)
      return {phase_v[0], 8'd0};
    return {phase_v[0], center_class(pixels, base, width, last, y, x)};
  endfunction

  function automatic logic signed [10:0] coefficient(coef_word_t word, int phase_h, int tap);
    return word[PHASE_BITS * phase_h + FIELD_W * tap +: FIELD_W];
  endfunction

  // Sum of products in SUM_W bits, which hold every sum exactly
  function automatic longint tap_sum(coef_word_t word, int phase_h, logic [9:0] values [TAP_FIELDS]);
    /*verilator no_inline_task*/
    logic signed [SUM_W-1:0] total;
    logic signed [SUM_W-1:0] weight;
    logic signed [SUM_W-1:0] sample;
    total = '0;
    for (int t = 0; t < TAPS; t++) begin
      weight = coefficient(word, phase_h, t);
      sample = {1'b0, values[t]};
      total += weight * sample;
    end
    return longint'(total);
  endfunction

  function automatic logic [9:0] round_clip(longint total);
    longint shifted;
    shifted = (total + 256) >>> 9;
    if (shifted < 0)
      return 10'd0;
    if (shifted > 1023)
      return 10'd1023;
    return shifted[9:0];
  endfunction

  // both output pixels of one center, even pixel in bits 29:0
  function automatic pair_t center_pair(ref pixel_t pixels[$], input int base, input int width,
                                        input int last, input int y, input int x,
                                        input coef_word_t word);
    /*verilator no_inline_task*/
    pixel_t taps [TAP_FIELDS];
    logic [9:0] values [TAP_FIELDS];
    pair_t pair;
    for (int t = 0; t < TAP_FIELDS; t++)
      taps[t] = pixel_at(pixels, base, width, last, y + TAP_DY[t], x + TAP_DX[t]);
    for (int h = 0; h < 2; h++)
      for (int color = 0; color < 3; color++) begin
        for (int t = 0; t < TAP_FIELDS; t++)
          values[t] = taps[t][10 * color +: 10];
        pair[30 * h + 10 * color +: 10] = round_clip(tap_sum(word, h, values));
      end
    return pair;
  endfunction

  // One output beat: line is the output line (2y + v), x the input column
  function automatic beat_t frame_beat(ref pixel_t pixels[$], input int base, input int width,
                                       input int height, input int complete_lines,
                                       input int line, input int x, input coef_word_t word,
                                       input bit fixed = 1'b0);
    /*verilator no_inline_task*/
    beat_t beat;
    int last;
    last = complete_lines - 1;
    beat.addr = coef_address(pixels, base, width, last, line >> 1, line & 1, x, fixed);
    beat.data = center_pair(pixels, base, width, last, line >> 1, x, word);
    beat.sof = (line == 0) && (x == 0);
    beat.eol = (x == width - 1);
    beat.eof = (line == 2 * height - 1) && (x == width - 1);
    return beat;
  endfunction

  // Output of a whole frame. A frame closed early has complete_lines below
  // height, still gives 2 x height lines, and none at all without a complete line.
  function automatic void frame_beats(ref pixel_t pixels[$], input int base, input int width,
                                      input int height, input int complete_lines,
                                      ref coef_word_t words [512], ref beat_t beats[$],
                                      input bit fixed = 1'b0);
    /*verilator no_inline_task*/
    int last;
    coef_addr_t addr;
    if (complete_lines < 1)
      return;
    last = complete_lines - 1;
    for (int line = 0; line < 2 * height; line++)
      for (int x = 0; x < width; x++) begin
        addr = coef_address(pixels, base, width, last, line >> 1, line & 1, x, fixed);
        beats.push_back(frame_beat(pixels, base, width, height, complete_lines, line, x, words[addr],
                                   fixed));
      end
  endfunction

  // word with one value in every tap of both phases
  function automatic coef_word_t uniform_word(logic signed [10:0] value);
    coef_word_t word;
    word = '0;
    for (int h = 0; h < 2; h++)
      for (int t = 0; t < TAP_FIELDS; t++)
        word[PHASE_BITS * h + FIELD_W * t +: FIELD_W] = value;
    return word;
  endfunction

  function automatic coef_word_t set_tap(coef_word_t word, int phase_h, int tap, logic signed [10:0] value);
    word[PHASE_BITS * phase_h + FIELD_W * tap +: FIELD_W] = value;
    return word;
  endfunction

endpackage
