# Rehearsal of the metal-only ECO, which keeps function

# South band, pix_clk: two inverters of group r1_c1 in series on
# u_pix_in.wr_data[28] ahead of its only load. The net has 4.420 ns of setup
# at slow and 6.590 ns at fast, 1.150 ns of hold at slow and 0.359 ns at fast.
net eco_wr_data_28_n
net eco_wr_data_28
connect spare_r1_c1_inv_0 A u_pix_in.wr_data\[28\]
connect spare_r1_c1_inv_0 Y eco_wr_data_28_n
connect spare_r1_c1_inv_1 A eco_wr_data_28_n
connect spare_r1_c1_inv_1 Y eco_wr_data_28
connect rebuffer10752 A eco_wr_data_28

# MAC region, hclk: the buffer of group r4_c9 on the output of the pixel
# status synchronizer, ahead of its only load. The net has 2.093 ns of setup
# at slow and 3.778 ns at fast, 1.344 ns of hold at slow and 0.466 ns at fast.
net eco_pix_status
connect spare_r4_c9_buf8_0 A u_coef_cdc.u_pix_status_sync.q
connect spare_r4_c9_buf8_0 X eco_pix_status
connect rebuffer10552 A eco_pix_status
