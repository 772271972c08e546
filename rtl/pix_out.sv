// Output port register and its skid register. A beat from the MAC arrays
// goes into the port register when that is empty or being taken, and into the
// skid register otherwise. The skid register fills only when out_ready was low
// while a beat arrived, and full_next stalls the pipeline for exactly the
// cycles in which both registers hold a beat.
module pix_out
  import rce_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              stall_q,
  input  logic              scan_en,
  input  logic              tok_valid_e10,
  input  logic              tok_sof_e10,
  input  logic              tok_eol_e10,
  input  logic              tok_eof_e10,
  input  logic [COMP_W-1:0] res_r_e11 [2],
  input  logic [COMP_W-1:0] res_g_e11 [2],
  input  logic [COMP_W-1:0] res_b_e11 [2],
  output logic              out_valid,
  output logic [PAIR_W-1:0] out_data,
  output logic              out_sof,
  output logic              out_eol,
  output logic              out_eof,
  input  logic              out_ready,
  output logic              full_next
);

  localparam int BEAT_W = PAIR_W + 3;

  logic advance;

  assign advance = ~stall_q;

  // E11 token, beside the results
  logic valid_e11;
  logic sof_e11;
  logic eol_e11;
  logic eof_e11;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e11 <= 1'b0;
      sof_e11 <= 1'b0;
      eol_e11 <= 1'b0;
      eof_e11 <= 1'b0;
    end else if (advance) begin
      valid_e11 <= tok_valid_e10;
      sof_e11 <= tok_sof_e10;
      eol_e11 <= tok_eol_e10;
      eof_e11 <= tok_eof_e10;
    end
  end

  // incoming beat, markers in the top bits
  logic              arriving;
  logic [BEAT_W-1:0] beat;

  assign arriving = advance & valid_e11;
  assign beat = {eof_e11, eol_e11, sof_e11,
                 res_r_e11[1], res_g_e11[1], res_b_e11[1],
                 res_r_e11[0], res_g_e11[0], res_b_e11[0]};

  // buffer control
  logic skid_valid;
  logic port_load;
  logic skid_load;
  logic port_next;
  logic skid_next;

  assign port_load = skid_valid ? out_ready : (arriving & (~out_valid | out_ready));
  assign skid_load = ~skid_valid & out_valid & ~out_ready & arriving;
  assign port_next = skid_valid | (out_valid & ~out_ready) | arriving;
  assign skid_next = ~out_ready & (skid_valid | (out_valid & arriving));
  assign full_next = skid_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= port_next;
      skid_valid <= skid_next;
    end
  end

  // skid register
  logic              skid_clk;
  logic [BEAT_W-1:0] skid_beat;

  clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= beat;
  end

  // port register
  logic              port_clk;
  logic [BEAT_W-1:0] port_beat;

  assign port_beat = skid_valid ? skid_beat : beat;

  clock_gate u_gate_port (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  // The markers are reset so that the port shows no unknown control value.
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_sof <= 1'b0;
      out_eol <= 1'b0;
      out_eof <= 1'b0;
    end else begin
      {out_eof, out_eol, out_sof} <= port_beat[BEAT_W-1:PAIR_W];
    end
  end

  always_ff @(posedge port_clk) begin
    out_data <= port_beat[PAIR_W-1:0];
  end

  // the pipeline is held whenever the skid register is full
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(skid_valid && arriving));

endmodule
