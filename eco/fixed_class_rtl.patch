diff -ruN a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -29,6 +29,7 @@
   input  logic                  dropped,
   input  logic                  pix_reset,
   output logic                  reg_enable,
+  output logic                  reg_fixed,
   output logic [GEOM_W-1:0]     reg_width,
   output logic [GEOM_W-1:0]     reg_height,
   output logic [MEM_ADDR_W-1:0] coef_addr,
@@ -286,6 +287,7 @@
   always_ff @(posedge hclk or negedge rst_n) begin
     if (!rst_n) begin
       reg_enable <= 1'b0;
+      reg_fixed <= 1'b0;
       reg_width <= GEOM_W'(MAX_WIDTH);
       reg_height <= GEOM_W'(MAX_HEIGHT);
       irq_en_q <= '0;
@@ -298,6 +300,7 @@
     end else begin
       if (write_act & select_ctrl) begin
         reg_enable <= ahb_hwdata[0];
+        reg_fixed <= ahb_hwdata[1];
       end
       if (write_act & select_width) begin
         reg_width <= value_geom;
@@ -363,7 +366,7 @@
   // read data
   logic [31:0] control_read [8];
 
-  assign control_read[INDEX_CTRL[2:0]] = 32'(reg_enable);
+  assign control_read[INDEX_CTRL[2:0]] = 32'({reg_fixed, reg_enable});
   assign control_read[INDEX_WIDTH[2:0]] = 32'(reg_width);
   assign control_read[INDEX_HEIGHT[2:0]] = 32'(reg_height);
   assign control_read[INDEX_STATUS[2:0]] = 32'({pix_reset, busy, 4'd0, flags_q});
diff -ruN a/rtl/coef_bank.sv b/rtl/coef_bank.sv
--- a/rtl/coef_bank.sv
+++ b/rtl/coef_bank.sv
@@ -12,6 +12,7 @@
   input  logic                  stall_q,
   input  logic                  scan_en,
   input  logic [MEM_ADDR_W-1:0] coef_addr_e5,
+  input  logic                  fixed_e5,
   input  logic                  cmd_valid,
   input  logic                  cmd_read,
   output logic                  cmd_done,
@@ -49,12 +50,18 @@
   assign slot_next = cmd_valid | read_slot;
   assign cmd_done = write_slot | reread_slot;
 
+  // Pipeline address: with FIXED_CLASS every center reads class 0 of its
+  // phase.
+  logic [MEM_ADDR_W-1:0] pipe_addr;
+
+  assign pipe_addr = {coef_addr_e5[MEM_ADDR_W-1], coef_addr_e5[MEM_ADDR_W-2:0] & {(MEM_ADDR_W-1){~fixed_e5}}};
+
   // address of the last pipeline read
   logic [MEM_ADDR_W-1:0] shadow;
 
   always_ff @(posedge clk) begin
     if (advance) begin
-      shadow <= coef_addr_e5;
+      shadow <= pipe_addr;
     end
   end
 
@@ -68,7 +75,7 @@
   assign mem_enable = advance | write_slot | read_slot | reread_slot;
   assign mem_write = write_slot;
   assign mem_read = ~write_slot;
-  assign mem_addr = (write_slot | read_slot) ? cmd_addr : (reread_slot ? shadow : coef_addr_e5);
+  assign mem_addr = (write_slot | read_slot) ? cmd_addr : (reread_slot ? shadow : pipe_addr);
   assign word_in = COEF_WORD_W'(cmd_wdata);
 
   for (genvar k = 0; k < MEMS; k++) begin : g_mem
diff -ruN a/rtl/coef_cdc.sv b/rtl/coef_cdc.sv
--- a/rtl/coef_cdc.sv
+++ b/rtl/coef_cdc.sv
@@ -21,12 +21,14 @@
   output logic              dropped,
   output logic              pix_reset,
   input  logic              reg_enable,
+  input  logic              reg_fixed,
   input  logic [GEOM_W-1:0] reg_width,
   input  logic [GEOM_W-1:0] reg_height,
   output logic              cmd_valid,
   output logic              cmd_read,
   input  logic              cmd_done,
   output logic              cfg_enable,
+  output logic              cfg_fixed,
   output logic [GEOM_W-1:0] cfg_width,
   output logic [GEOM_W-1:0] cfg_height
 );
@@ -118,6 +120,7 @@
       pending <= 1'b0;
       ack <= 1'b0;
       cfg_enable <= 1'b0;
+      cfg_fixed <= 1'b0;
       cfg_width <= GEOM_W'(MAX_WIDTH);
       cfg_height <= GEOM_W'(MAX_HEIGHT);
     end else begin
@@ -142,6 +145,7 @@
 
       if (take_config) begin
         cfg_enable <= reg_enable;
+        cfg_fixed <= reg_fixed;
         cfg_width <= reg_width;
         cfg_height <= reg_height;
       end
diff -ruN a/rtl/jimenor_rce.sv b/rtl/jimenor_rce.sv
--- a/rtl/jimenor_rce.sv
+++ b/rtl/jimenor_rce.sv
@@ -56,11 +56,13 @@
 
   // frame configuration in the pixel domain
   logic              cfg_enable;
+  logic              cfg_fixed;
   logic [GEOM_W-1:0] cfg_width;
   logic [GEOM_W-1:0] cfg_height;
 
   // pix_in and line_ctrl
   logic                   frame_start;
+  logic                   frame_fixed;
   logic [GEOM_W-1:0]      frame_width;
   logic [GEOM_W-1:0]      frame_height;
   logic                   line_done;
@@ -84,6 +86,7 @@
   logic [STORE_SEL_W-1:0] row_store_e1 [ROWS];
   logic                   half_e1;
   logic                   phase_e4;
+  logic                   fixed_e5;
   logic                   tok_valid_e10;
   logic                   tok_sof_e10;
   logic                   tok_eol_e10;
@@ -112,6 +115,7 @@
   logic [COEF_BITS-1:0]   coef_wdata;
   logic [MEM_ADDR_W-1:0]  coef_cmd_addr;
   logic                   reg_enable;
+  logic                   reg_fixed;
   logic [GEOM_W-1:0]      reg_width;
   logic [GEOM_W-1:0]      reg_height;
   logic                   p_cmd_valid;
@@ -155,6 +159,7 @@
     .in_eof       (in_eof),
     .in_ready     (in_ready),
     .cfg_enable   (cfg_enable),
+    .cfg_fixed    (cfg_fixed),
     .cfg_width    (cfg_width),
     .cfg_height   (cfg_height),
     .fill_store   (fill_store),
@@ -163,6 +168,7 @@
     .frame_start  (frame_start),
     .frame_width  (frame_width),
     .frame_height (frame_height),
+    .frame_fixed  (frame_fixed),
     .line_done    (line_done),
     .frame_end    (frame_end),
     .frame_drop   (frame_drop),
@@ -182,6 +188,7 @@
     .frame_start   (frame_start),
     .frame_width   (frame_width),
     .frame_height  (frame_height),
+    .frame_fixed   (frame_fixed),
     .line_done     (line_done),
     .frame_end     (frame_end),
     .frame_drop    (frame_drop),
@@ -193,6 +200,7 @@
     .row_store_e1  (row_store_e1),
     .half_e1       (half_e1),
     .phase_e4      (phase_e4),
+    .fixed_e5      (fixed_e5),
     .tok_valid_e10 (tok_valid_e10),
     .tok_sof_e10   (tok_sof_e10),
     .tok_eol_e10   (tok_eol_e10),
@@ -239,6 +247,7 @@
     .stall_q       (stall_q),
     .scan_en       (scan_en),
     .coef_addr_e5  (coef_addr_e5),
+    .fixed_e5      (fixed_e5),
     .cmd_valid     (p_cmd_valid),
     .cmd_read      (p_cmd_read),
     .cmd_done      (p_cmd_done),
@@ -335,6 +344,7 @@
     .dropped       (h_dropped),
     .pix_reset     (h_pix_reset),
     .reg_enable    (reg_enable),
+    .reg_fixed     (reg_fixed),
     .reg_width     (reg_width),
     .reg_height    (reg_height),
     .coef_addr     (coef_cmd_addr),
@@ -358,12 +368,14 @@
     .dropped      (h_dropped),
     .pix_reset    (h_pix_reset),
     .reg_enable   (reg_enable),
+    .reg_fixed    (reg_fixed),
     .reg_width    (reg_width),
     .reg_height   (reg_height),
     .cmd_valid    (p_cmd_valid),
     .cmd_read     (p_cmd_read),
     .cmd_done     (p_cmd_done),
     .cfg_enable   (cfg_enable),
+    .cfg_fixed    (cfg_fixed),
     .cfg_width    (cfg_width),
     .cfg_height   (cfg_height)
   );
diff -ruN a/rtl/line_ctrl.sv b/rtl/line_ctrl.sv
--- a/rtl/line_ctrl.sv
+++ b/rtl/line_ctrl.sv
@@ -15,6 +15,7 @@
   input  logic                   frame_start,
   input  logic [GEOM_W-1:0]      frame_width,
   input  logic [GEOM_W-1:0]      frame_height,
+  input  logic                   frame_fixed,
   input  logic                   line_done,
   input  logic                   frame_end,
   input  logic                   frame_drop,
@@ -26,6 +27,7 @@
   output logic [STORE_SEL_W-1:0] row_store_e1 [ROWS],
   output logic                   half_e1,
   output logic                   phase_e4,
+  output logic                   fixed_e5,
   output logic                   tok_valid_e10,
   output logic                   tok_sof_e10,
   output logic                   tok_eol_e10,
@@ -47,6 +49,7 @@
   logic                   queued_valid;
   logic [GEOM_W-1:0]      queued_width;
   logic [GEOM_W-1:0]      queued_height;
+  logic                   queued_fixed;
   logic [COUNT_W-1:0]     queued_lines;
   logic                   queued_ended;
   logic [STORE_SEL_W-1:0] queued_base;
@@ -56,6 +59,7 @@
   logic                   active_valid;
   logic [GEOM_W-2:0]      active_words;
   logic [GEOM_W-1:0]      active_height;
+  logic                   active_fixed;
   logic [GEOM_W-1:0]      active_last_feed;
   logic [GEOM_W-1:0]      active_lines;
   logic                   active_ended;
@@ -115,6 +119,7 @@
       queued_valid <= 1'b0;
       queued_width <= '0;
       queued_height <= '0;
+      queued_fixed <= 1'b0;
       queued_lines <= '0;
       queued_ended <= 1'b0;
       queued_base <= '0;
@@ -122,6 +127,7 @@
       queued_valid <= 1'b1;
       queued_width <= frame_width;
       queued_height <= frame_height;
+      queued_fixed <= frame_fixed;
       queued_lines <= '0;
       queued_ended <= 1'b0;
       queued_base <= fill_store;
@@ -173,11 +179,13 @@
       active_valid <= 1'b0;
       active_words <= '0;
       active_height <= '0;
+      active_fixed <= 1'b0;
       active_last_feed <= '0;
     end else if (promote) begin
       active_valid <= 1'b1;
       active_words <= queued_width[GEOM_W-1:1];
       active_height <= queued_height;
+      active_fixed <= queued_fixed;
       active_last_feed <= queued_width + GEOM_W'(3);
     end else if (last_feed & ~more) begin
       active_valid <= 1'b0;
@@ -479,6 +487,17 @@
     end
   end
 
+  // FIXED_CLASS of the frame whose centers pass E5. It takes the active
+  // frame's bit with the frame's first feed (the sof mark at E4), which comes
+  // after the promote and before the next one, and holds it until the next
+  // frame's first feed. It has no reset, like the address that it gates, and
+  // it runs on the middle gate, whose enable is the back gate's.
+  always_ff @(posedge middle_clk) begin
+    if (marks_e4[1]) begin
+      fixed_e5 <= active_fixed;
+    end
+  end
+
   assign tok_valid_e10 = marks_back[BACK_STAGES-1][0];
   assign tok_sof_e10 = marks_back[BACK_STAGES-1][1];
   assign tok_eol_e10 = marks_back[BACK_STAGES-1][2];
diff -ruN a/rtl/pix_in.sv b/rtl/pix_in.sv
--- a/rtl/pix_in.sv
+++ b/rtl/pix_in.sv
@@ -16,6 +16,7 @@
   input  logic                   in_eof,
   output logic                   in_ready,
   input  logic                   cfg_enable,
+  input  logic                   cfg_fixed,
   input  logic [GEOM_W-1:0]      cfg_width,
   input  logic [GEOM_W-1:0]      cfg_height,
   input  logic [STORE_SEL_W-1:0] fill_store,
@@ -24,6 +25,7 @@
   output logic                   frame_start,
   output logic [GEOM_W-1:0]      frame_width,
   output logic [GEOM_W-1:0]      frame_height,
+  output logic                   frame_fixed,
   output logic                   line_done,
   output logic                   frame_end,
   output logic                   frame_drop,
@@ -59,12 +61,14 @@
   // transferred. A set with ENABLE at 0 is followed until ENABLE is 1, and
   // the frame then takes the size that came with it.
   logic              held_enable;
+  logic              held_fixed;
   logic [GEOM_W-1:0] held_width;
   logic [GEOM_W-1:0] held_height;
 
   always_ff @(posedge clk) begin
     if (in_ready | (beat_valid & beat_sof & ~held_enable)) begin
       held_enable <= cfg_enable;
+      held_fixed <= cfg_fixed;
       held_width <= cfg_width;
       held_height <= cfg_height;
     end
@@ -171,10 +175,12 @@
       line <= '0;
       frame_width <= '0;
       frame_height <= '0;
+      frame_fixed <= 1'b0;
     end else if (open_frame) begin
       line <= '0;
       frame_width <= held_width;
       frame_height <= held_height;
+      frame_fixed <= held_fixed;
     end else if (next_pixel & line_last) begin
       line <= line + GEOM_W'(1);
     end
diff -ruN a/rtl/rce_pkg.sv b/rtl/rce_pkg.sv
--- a/rtl/rce_pkg.sv
+++ b/rtl/rce_pkg.sv
@@ -48,7 +48,9 @@
   parameter logic [11:0] REG_ID = 12'h01C;
   parameter logic [11:0] REG_COEF_WDATA = 12'h040;
   parameter logic [11:0] REG_COEF_RDATA = 12'h080;
-  parameter logic [31:0] ID_VALUE = 32'h5243_0100;
+  // [31:16] block code 0x5243, [15:8] major release 1, [7:0] minor release:
+  // 0 for 1.0 to 1.2, which share one function, and 3 for 1.3 (FIXED_CLASS)
+  parameter logic [31:0] ID_VALUE = 32'h5243_0103;
 
   // command codes on the coefficient port and across the handshake
   parameter logic [1:0] CMD_WRITE = 2'd1;
