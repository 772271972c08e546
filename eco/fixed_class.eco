# FIXED_CLASS (CTRL[1]) on the layout of release 1.2, as the RTL patch
# fixed_class_rtl.patch describes it. Registers and the spare flops that
# carry them:
#   u_ahb_regs.reg_fixed      spare_r5_c9_dfrbp_0
#   u_coef_cdc.cfg_fixed      spare_r5_c5_dfrbp_1
#   u_pix_in.held_fixed       spare_r4_c5_dfrbp_1
#   u_pix_in.frame_fixed      spare_r4_c5_dfrbp_0
#   u_line_ctrl.queued_fixed  spare_r5_c5_dfrbp_0
#   u_line_ctrl.active_fixed  spare_r6_c5_dfrbp_0
#   u_line_ctrl.fixed_e5      spare_r6_c5_dfrbp_1
# A load-enabled register takes a mux2, or a nand2 and an o21ai on its own
# Q_N: o21ai(A1 = en, A2 = Q_N, B1 = nand2(en, new)) is en ? new : Q. Where
# a group has neither left, or a pin of them has no access for the router,
# a nor2, an a21oi and two inverters serve:
# inv(a21oi(A1 = en, A2 = new, B1 = nor2(en, inv(Q)))).

# The long nets need Metal5: kept to Metal2 to Metal4 (top_layer Metal4),
# the route of the patch did not close beside the held wiring.

# Register block, hclk: CTRL[1] from the CTRL write enable of ENABLE and
# ahb_hwdata[1], reset with ENABLE
net eco_reg_fixed_d
net eco_reg_fixed
net eco_reg_fixed_far
connect spare_r5_c9_mux2_0 A0 eco_reg_fixed
connect spare_r5_c9_mux2_0 A1 net8939
connect spare_r5_c9_mux2_0 S net20393
connect spare_r5_c9_mux2_0 X eco_reg_fixed_d
connect spare_r5_c9_dfrbp_0 D eco_reg_fixed_d
connect spare_r5_c9_dfrbp_0 CLK clknet_leaf_27_hclk
connect spare_r5_c9_dfrbp_0 RESET_B net11030
connect spare_r5_c9_dfrbp_0 Q eco_reg_fixed
connect spare_r5_c9_buf8_0 A eco_reg_fixed
connect spare_r5_c9_buf8_0 X eco_reg_fixed_far

# Read-back terms: CTRL[1] and the two low ID bits, which the ID read
# pick sets
net eco_read_bit1_n
net eco_read_bit1
net eco_read_id_n
connect spare_r5_c9_a21oi_0 A1 eco_reg_fixed
connect spare_r5_c9_a21oi_0 A2 u_ahb_regs.control_pick\[0\]
connect spare_r5_c9_a21oi_0 B1 u_ahb_regs.control_pick\[7\]
connect spare_r5_c9_a21oi_0 Y eco_read_bit1_n
connect spare_r5_c9_inv_0 A eco_read_bit1_n
connect spare_r5_c9_inv_0 Y eco_read_bit1
connect spare_r5_c9_inv_2 A u_ahb_regs.control_pick\[7\]
connect spare_r5_c9_inv_2 Y eco_read_id_n

# ahb_hrdata[1:0] ahead of their output buffers
net eco_hrdata_1
net eco_hrdata_0_n
net eco_hrdata_0
connect spare_r0_c9_mux2_0 A0 net25108
connect spare_r0_c9_mux2_0 A1 spare_r0_c9_high
connect spare_r0_c9_mux2_0 S eco_read_bit1
connect spare_r0_c9_mux2_0 X eco_hrdata_1
connect output21007 A eco_hrdata_1
connect spare_r0_c9_inv_0 A net24908
connect spare_r0_c9_inv_0 Y eco_hrdata_0_n
connect spare_r0_c9_nand2_0 A eco_hrdata_0_n
connect spare_r0_c9_nand2_0 B eco_read_id_n
connect spare_r0_c9_nand2_0 Y eco_hrdata_0
connect output20996 A eco_hrdata_0

# Pixel copy of the configuration, taken with the other bits of the word
net eco_cfg_fixed_d
net eco_cfg_fixed
connect spare_r5_c5_mux2_0 A0 eco_cfg_fixed
connect spare_r5_c5_mux2_0 A1 eco_reg_fixed_far
connect spare_r5_c5_mux2_0 S net13924
connect spare_r5_c5_mux2_0 X eco_cfg_fixed_d
connect spare_r5_c5_dfrbp_1 D eco_cfg_fixed_d
connect spare_r5_c5_dfrbp_1 CLK clknet_leaf_84_pix_clk
connect spare_r5_c5_dfrbp_1 RESET_B net17592
connect spare_r5_c5_dfrbp_1 Q eco_cfg_fixed

# Input side: the set held for the next in_sof beat, whose hold loop runs
# through an xor2 with one input tied low for hold, and the open frame's
net eco_held_fixed_load_n
net eco_held_fixed_d
net eco_held_fixed
net eco_held_fixed_n
net eco_held_fixed_n_late
connect spare_r4_c5_nand2_0 A _017026_
connect spare_r4_c5_nand2_0 B eco_cfg_fixed
connect spare_r4_c5_nand2_0 Y eco_held_fixed_load_n
connect spare_r4_c5_o21ai_0 A1 _017026_
connect spare_r4_c5_o21ai_0 A2 eco_held_fixed_n_late
connect spare_r4_c5_o21ai_0 B1 eco_held_fixed_load_n
connect spare_r4_c5_o21ai_0 Y eco_held_fixed_d
connect spare_r4_c5_dfrbp_1 D eco_held_fixed_d
connect spare_r4_c5_dfrbp_1 CLK clknet_leaf_45_pix_clk
connect spare_r4_c5_dfrbp_1 RESET_B spare_r4_c5_high
connect spare_r4_c5_dfrbp_1 Q eco_held_fixed
connect spare_r4_c5_dfrbp_1 Q_N eco_held_fixed_n
connect spare_r4_c5_xor2_0 A eco_held_fixed_n
connect spare_r4_c5_xor2_0 B spare_r4_c5_low_0
connect spare_r4_c5_xor2_0 X eco_held_fixed_n_late

net eco_frame_fixed_n
net eco_frame_fixed_hold
net eco_frame_fixed_d_n
net eco_frame_fixed_d
net eco_frame_fixed
connect spare_r4_c5_inv_1 A eco_frame_fixed
connect spare_r4_c5_inv_1 Y eco_frame_fixed_n
connect spare_r4_c5_nor2_0 A _007596_
connect spare_r4_c5_nor2_0 B eco_frame_fixed_n
connect spare_r4_c5_nor2_0 Y eco_frame_fixed_hold
connect spare_r4_c5_a21oi_0 A1 _007596_
connect spare_r4_c5_a21oi_0 A2 eco_held_fixed
connect spare_r4_c5_a21oi_0 B1 eco_frame_fixed_hold
connect spare_r4_c5_a21oi_0 Y eco_frame_fixed_d_n
connect spare_r4_c5_inv_2 A eco_frame_fixed_d_n
connect spare_r4_c5_inv_2 Y eco_frame_fixed_d
connect spare_r4_c5_dfrbp_0 D eco_frame_fixed_d
connect spare_r4_c5_dfrbp_0 CLK clknet_leaf_48_pix_clk
connect spare_r4_c5_dfrbp_0 RESET_B net17593
connect spare_r4_c5_dfrbp_0 Q eco_frame_fixed

# Line control: queued and active frame records. The hold loop of the
# queued copy gets an inverter pair for hold.
net eco_queued_fixed_load_n
net eco_queued_fixed_d
net eco_queued_fixed
net eco_queued_fixed_n
net eco_queued_fixed_late
net eco_queued_fixed_late_n
connect spare_r5_c5_inv_0 A eco_queued_fixed_n
connect spare_r5_c5_inv_0 Y eco_queued_fixed_late
connect spare_r5_c5_inv_1 A eco_queued_fixed_late
connect spare_r5_c5_inv_1 Y eco_queued_fixed_late_n
connect spare_r5_c5_nand2_0 A u_pix_in.frame_start
connect spare_r5_c5_nand2_0 B eco_frame_fixed
connect spare_r5_c5_nand2_0 Y eco_queued_fixed_load_n
connect spare_r5_c5_o21ai_0 A1 u_pix_in.frame_start
connect spare_r5_c5_o21ai_0 A2 eco_queued_fixed_late_n
connect spare_r5_c5_o21ai_0 B1 eco_queued_fixed_load_n
connect spare_r5_c5_o21ai_0 Y eco_queued_fixed_d
connect spare_r5_c5_dfrbp_0 D eco_queued_fixed_d
connect spare_r5_c5_dfrbp_0 CLK clknet_leaf_85_pix_clk
connect spare_r5_c5_dfrbp_0 RESET_B net17594
connect spare_r5_c5_dfrbp_0 Q eco_queued_fixed
connect spare_r5_c5_dfrbp_0 Q_N eco_queued_fixed_n

net eco_active_fixed_d
net eco_active_fixed
connect spare_r6_c5_mux2_0 A0 eco_active_fixed
connect spare_r6_c5_mux2_0 A1 eco_queued_fixed
connect spare_r6_c5_mux2_0 S net14442
connect spare_r6_c5_mux2_0 X eco_active_fixed_d
connect spare_r6_c5_dfrbp_0 D eco_active_fixed_d
connect spare_r6_c5_dfrbp_0 CLK clknet_leaf_3__000895_
connect spare_r6_c5_dfrbp_0 RESET_B net17637
connect spare_r6_c5_dfrbp_0 Q eco_active_fixed

# E5 copy, loaded with the sof mark at E4, and its drive to the classifier
# address registers in the south-west
# The two flops sit on leaves of different gates, so the path between them
# gets an inverter pair for hold, and the hold loop an xor2 with one input
# tied low.
net eco_active_fixed_late_n
net eco_active_fixed_late
net eco_fixed_e5_load_n
net eco_fixed_e5_d
net eco_fixed_e5
net eco_fixed_e5_n
net eco_fixed_e5_far
net eco_fixed_e5_n_late
connect spare_r6_c5_inv_0 A eco_active_fixed
connect spare_r6_c5_inv_0 Y eco_active_fixed_late_n
connect spare_r6_c5_inv_1 A eco_active_fixed_late_n
connect spare_r6_c5_inv_1 Y eco_active_fixed_late
connect spare_r6_c5_nand2_0 A u_line_ctrl.marks_e4\[1\]
connect spare_r6_c5_nand2_0 B eco_active_fixed_late
connect spare_r6_c5_nand2_0 Y eco_fixed_e5_load_n
connect spare_r6_c5_o21ai_0 A1 u_line_ctrl.marks_e4\[1\]
connect spare_r6_c5_o21ai_0 A2 eco_fixed_e5_n_late
connect spare_r6_c5_o21ai_0 B1 eco_fixed_e5_load_n
connect spare_r6_c5_o21ai_0 Y eco_fixed_e5_d
connect spare_r6_c5_dfrbp_1 D eco_fixed_e5_d
connect spare_r6_c5_dfrbp_1 CLK clknet_leaf_6__000891_
connect spare_r6_c5_dfrbp_1 RESET_B spare_r6_c5_high
connect spare_r6_c5_dfrbp_1 Q eco_fixed_e5
connect spare_r6_c5_dfrbp_1 Q_N eco_fixed_e5_n
connect spare_r6_c5_xor2_0 A eco_fixed_e5_n
connect spare_r6_c5_xor2_0 B spare_r6_c5_low_0
connect spare_r6_c5_xor2_0 X eco_fixed_e5_n_late
connect spare_r6_c5_buf8_0 A eco_fixed_e5
connect spare_r6_c5_buf8_0 X eco_fixed_e5_far

# Class gate: address bits 7:0 are held at 0 while fixed_e5 is 1. The gate
# of each bit takes the bit's functional loads, and its scan path stays
# ungated, because fixed_e5 is no scan flop and would stop the chain. A
# gate is a mux2 with A1 low, or an inverter on the bit ahead of a nor2, an
# a21oi with A2 high or an o21ai with B1 high.
net eco_addr_0
connect spare_r1_c1_mux2_0 A0 u_classifier.coef_addr_e5\[0\]
connect spare_r1_c1_mux2_0 A1 spare_r1_c1_low_0
connect spare_r1_c1_mux2_0 S eco_fixed_e5_far
connect spare_r1_c1_mux2_0 X eco_addr_0
connect rebuffer18227 A eco_addr_0

net eco_addr_1_n
net eco_addr_1
connect spare_r1_c1_inv_0 A u_classifier.coef_addr_e5\[1\]
connect spare_r1_c1_inv_0 Y eco_addr_1_n
connect spare_r1_c1_nor2_0 A eco_addr_1_n
connect spare_r1_c1_nor2_0 B eco_fixed_e5_far
connect spare_r1_c1_nor2_0 Y eco_addr_1
connect rebuffer18228 A eco_addr_1

# Bit 2 runs 650 um to its next buffer with 2.4 ns of setup slack at slow,
# more than an a21oi can drive, so the group's buf8 drives it.
net eco_addr_2_n
net eco_addr_2_gated
net eco_addr_2
connect spare_r1_c1_inv_1 A u_classifier.coef_addr_e5\[2\]
connect spare_r1_c1_inv_1 Y eco_addr_2_n
connect spare_r1_c1_a21oi_0 A1 eco_addr_2_n
connect spare_r1_c1_a21oi_0 A2 spare_r1_c1_high
connect spare_r1_c1_a21oi_0 B1 eco_fixed_e5_far
connect spare_r1_c1_a21oi_0 Y eco_addr_2_gated
connect spare_r1_c1_buf8_0 A eco_addr_2_gated
connect spare_r1_c1_buf8_0 X eco_addr_2
connect rebuffer19294 A eco_addr_2

# Bits 3 and 5 reach their scan loads through the buffers that also carry
# their functional loads, so their gates sit after those buffers, in r4_c4,
# and the scan loads stay ahead of the gates. Bit 3 then drives two loads
# 840 um apart, through the group's buf8.
net eco_addr_3_gated
net eco_addr_3
connect spare_r4_c4_mux2_0 A0 net22740
connect spare_r4_c4_mux2_0 A1 spare_r4_c4_low_0
connect spare_r4_c4_mux2_0 S eco_fixed_e5_far
connect spare_r4_c4_mux2_0 X eco_addr_3_gated
connect spare_r4_c4_buf8_0 A eco_addr_3_gated
connect spare_r4_c4_buf8_0 X eco_addr_3
connect _080627_ B eco_addr_3
connect _080754_ A2 eco_addr_3

net eco_addr_4
connect spare_r1_c2_mux2_0 A0 u_classifier.coef_addr_e5\[4\]
connect spare_r1_c2_mux2_0 A1 spare_r1_c2_low_0
connect spare_r1_c2_mux2_0 S eco_fixed_e5_far
connect spare_r1_c2_mux2_0 X eco_addr_4
connect rebuffer19296 A eco_addr_4

net eco_addr_5_n
net eco_addr_5
connect spare_r4_c4_inv_1 A net21675
connect spare_r4_c4_inv_1 Y eco_addr_5_n
connect spare_r4_c4_nor2_0 A eco_addr_5_n
connect spare_r4_c4_nor2_0 B eco_fixed_e5_far
connect spare_r4_c4_nor2_0 Y eco_addr_5
connect rebuffer22753 A eco_addr_5

net eco_addr_6_n
net eco_addr_6
connect spare_r1_c2_inv_1 A u_classifier.coef_addr_e5\[6\]
connect spare_r1_c2_inv_1 Y eco_addr_6_n
connect spare_r1_c2_a21oi_0 A1 eco_addr_6_n
connect spare_r1_c2_a21oi_0 A2 spare_r1_c2_high
connect spare_r1_c2_a21oi_0 B1 eco_fixed_e5_far
connect spare_r1_c2_a21oi_0 Y eco_addr_6
connect rebuffer18232 A eco_addr_6

net eco_addr_7_n
net eco_addr_7
connect spare_r1_c2_inv_2 A u_classifier.coef_addr_e5\[7\]
connect spare_r1_c2_inv_2 Y eco_addr_7_n
connect spare_r1_c2_o21ai_0 A1 eco_addr_7_n
connect spare_r1_c2_o21ai_0 A2 eco_fixed_e5_far
connect spare_r1_c2_o21ai_0 B1 spare_r1_c2_high
connect spare_r1_c2_o21ai_0 Y eco_addr_7
connect rebuffer18233 A eco_addr_7
