# Rehearsal of the metal-only ECO on the layout of release 1.2, which keeps function

# South band, pix_clk: two inverters of group r1_c1 in series on
# u_pix_in.wr_data[28] ahead of its only load. The net has 3.851 ns of setup
# at slow and 6.353 ns at fast, 1.260 ns of hold at slow and 0.401 ns at fast.
net eco_wr_data_28_n
net eco_wr_data_28
connect spare_r1_c1_inv_0 A u_pix_in.wr_data\[28\]
connect spare_r1_c1_inv_0 Y eco_wr_data_28_n
connect spare_r1_c1_inv_1 A eco_wr_data_28_n
connect spare_r1_c1_inv_1 Y eco_wr_data_28
connect rebuffer10733 A eco_wr_data_28

# East of the coefficient column, hclk: the buffer of group r4_c9 on the
# output of the pixel status synchronizer, ahead of one of its six loads.
# The path has 7.585 ns of setup at slow and 8.912 ns at fast, 1.043 ns of
# hold at slow and 0.374 ns at fast.
net eco_pix_status
connect spare_r4_c9_buf8_0 A u_coef_cdc.u_pix_status_sync.q
connect spare_r4_c9_buf8_0 X eco_pix_status
connect rebuffer10545 A eco_pix_status
