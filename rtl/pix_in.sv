// Input side of the engine. Each beat is taken into one input register, and
// we count pixels and lines against the size that the frame took at its
// in_sof, pair the pixels into store words and report lines and frame ends to
// line_ctrl. Only an in_sof beat or the first beat of a line can wait in the
// register, so in_ready falls after such a beat is taken and rises when the
// beat has moved on.
module pix_in
  import rce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_valid,
  input  logic [PIX_W-1:0]       in_data,
  input  logic                   in_sof,
  input  logic                   in_eol,
  input  logic                   in_eof,
  output logic                   in_ready,
  input  logic                   cfg_enable,
  input  logic [GEOM_W-1:0]      cfg_width,
  input  logic [GEOM_W-1:0]      cfg_height,
  input  logic [STORE_SEL_W-1:0] fill_store,
  input  logic                   fill_free,
  input  logic                   slot_free,
  output logic                   frame_start,
  output logic [GEOM_W-1:0]      frame_width,
  output logic [GEOM_W-1:0]      frame_height,
  output logic                   line_done,
  output logic                   frame_end,
  output logic                   frame_drop,
  output logic                   wr_en,
  output logic [STORE_SEL_W-1:0] wr_store,
  output logic [MEM_ADDR_W-1:0]  wr_addr,
  output logic [PAIR_W-1:0]      wr_data,
  output logic [2:0]             err_toggle
);

  // input register
  logic             take;
  logic             beat_valid;
  logic [PIX_W-1:0] beat_data;
  logic             beat_sof;
  logic             beat_eol;
  logic             beat_eof;

  assign take = in_valid & in_ready;

  // While in_ready is 1 the register is empty or being emptied, so it loads
  // without in_valid, which arrives late from the port.
  always_ff @(posedge clk) begin
    if (in_ready) begin
      beat_data <= in_data;
      beat_sof <= in_sof;
      beat_eol <= in_eol;
      beat_eof <= in_eof;
    end
  end

  // An in_sof beat takes the configuration of the cycle in which it is
  // transferred. A set with ENABLE at 0 is followed until ENABLE is 1, and
  // the frame then takes the size that came with it.
  logic              held_enable;
  logic [GEOM_W-1:0] held_width;
  logic [GEOM_W-1:0] held_height;

  always_ff @(posedge clk) begin
    if (in_ready | (beat_valid & beat_sof & ~held_enable)) begin
      held_enable <= cfg_enable;
      held_width <= cfg_width;
      held_height <= cfg_height;
    end
  end

  // frame position
  logic              frame_open;
  logic [GEOM_W-1:0] column;
  logic [GEOM_W-1:0] line;
  logic              line_last;
  logic              frame_last;

  assign line_last = column == frame_width - GEOM_W'(1);
  assign frame_last = line == frame_height - GEOM_W'(1);

  // The store flags from line_ctrl are one cycle behind our own events, so
  // a frame or a line never starts in the cycle after an event.
  logic settled;

  assign settled = ~(frame_start | line_done | frame_end | frame_drop);

  // what the beat in the register does
  logic restart;
  logic open_frame;
  logic next_pixel;
  logic drop;
  logic pixel;
  logic consume;

  assign restart = beat_valid & beat_sof & frame_open;
  assign open_frame = beat_valid & beat_sof & ~frame_open & held_enable & slot_free & fill_free & settled;
  assign next_pixel = beat_valid & ~beat_sof & frame_open & ((column != '0) | (fill_free & settled));
  assign drop = beat_valid & ~beat_sof & ~frame_open;
  assign pixel = open_frame | next_pixel;
  assign consume = pixel | drop;

  // marker checks, on the pixels of a frame only
  logic eol_expected;
  logic eof_expected;
  logic eol_error;
  logic eof_error;

  assign eol_expected = next_pixel & line_last;
  assign eof_expected = next_pixel & line_last & frame_last;
  assign eol_error = pixel & (beat_eol != eol_expected);
  assign eof_error = pixel & (beat_eof != eof_expected);

  // next position
  logic              open_next;
  logic [GEOM_W-1:0] column_next;
  logic              beat_valid_next;
  logic              beat_sof_next;
  logic              beat_waits;

  always_comb begin
    open_next = frame_open;
    column_next = column;
    if (open_frame) begin
      open_next = 1'b1;
      column_next = GEOM_W'(1);
    end else if (restart) begin
      open_next = 1'b0;
      column_next = '0;
    end else if (next_pixel) begin
      if (line_last) begin
        column_next = '0;
        open_next = ~frame_last;
      end else begin
        column_next = column + GEOM_W'(1);
      end
    end
  end

  // A beat that may have to wait drops in_ready until it has moved on. Every
  // other beat leaves the register on the next edge. A first beat of a line
  // that is taken into an empty register goes on at once when its store is
  // free, because only our own line_done can take the store away.
  logic line_first_next;
  logic line_first_free;

  assign line_first_next = next_pixel ? (line_last & ~frame_last) : (frame_open & ~restart & (column == '0));
  assign line_first_free = ~beat_valid & ~in_sof & frame_open & (column == '0) & fill_free & ~line_done;
  assign beat_valid_next = take | (beat_valid & ~consume);
  assign beat_sof_next = in_ready ? in_sof : beat_sof;
  assign beat_waits = beat_valid_next & (beat_sof_next | line_first_next) & ~(in_ready & line_first_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      in_ready <= 1'b0;
      frame_open <= 1'b0;
      column <= '0;
    end else begin
      beat_valid <= beat_valid_next;
      in_ready <= ~beat_waits;
      frame_open <= open_next;
      column <= column_next;
    end
  end

  // line count and frame size
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= '0;
      frame_width <= '0;
      frame_height <= '0;
    end else if (open_frame) begin
      line <= '0;
      frame_width <= held_width;
      frame_height <= held_height;
    end else if (next_pixel & line_last) begin
      line <= line + GEOM_W'(1);
    end
  end

  // events for line_ctrl
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      line_done <= 1'b0;
      frame_end <= 1'b0;
      frame_drop <= 1'b0;
    end else begin
      frame_start <= open_frame;
      line_done <= next_pixel & line_last;
      frame_end <= (next_pixel & line_last & frame_last) | (restart & (line != '0));
      frame_drop <= restart & (line == '0);
    end
  end

  // marker error toggles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_toggle <= '0;
    end else begin
      err_toggle[FLAG_EOL] <= err_toggle[FLAG_EOL] ^ eol_error;
      err_toggle[FLAG_EOF] <= err_toggle[FLAG_EOF] ^ eof_error;
      err_toggle[FLAG_SOF] <= err_toggle[FLAG_SOF] ^ restart;
    end
  end

  // pairing
  logic [PIX_W-1:0] even_pixel;

  always_ff @(posedge clk) begin
    if (pixel) begin
      even_pixel <= beat_data;
    end
  end

  // The write enable has no reset of its own. It follows the reset state on
  // the next edge, so that it only ever changes on a clock edge, as a macro
  // enable must. The word and address need no enable, because they are only
  // used with the write enable that is loaded on the same edge.
  always_ff @(posedge clk) begin
    wr_en <= next_pixel & column[0];
    wr_store <= fill_store;
    wr_addr <= column[GEOM_W-1:1];
    wr_data <= {beat_data, even_pixel};
  end

  // a beat is only taken when the register is free or leaving
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(take && beat_valid && !consume));

endmodule
