// Stall register of the sweep pipeline
module stall_ctrl (
  input  logic clk,
  input  logic mem_rst_n,
  input  logic obuf_full_next,
  input  logic coef_slot_next,
  output logic stall_q
);

  // The stall drives macro enables, so it takes the memory reset
  // synchronously and only ever changes on a clock edge.
  always_ff @(posedge clk) begin
    if (!mem_rst_n) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= obuf_full_next | coef_slot_next;
    end
  end

endmodule
