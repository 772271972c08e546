# Jimenor-RCE scan shift mode

# pixel clock
create_clock -name pix_clk -period 40.0 [get_ports pix_clk]
set_clock_uncertainty -setup 0.24 [get_clocks pix_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pix_clk]

# fabric clock
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.24 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift mode holds scan on, so scan flops load SCD, every clock gate is open
# and the resets come straight from the ports.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# clock and reset drivers
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {pix_clk hclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {pix_rst_n hresetn}]

# pixel input, from the scaler
set pixel_inputs [get_ports {in_valid in_data[*] in_sof in_eol in_eof}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $pixel_inputs
set_load 0.010 [get_ports in_ready]

# pixel output, to the timing controller
set pixel_outputs [get_ports {out_valid out_data[*] out_sof out_eol out_eof}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports out_ready]
set_load 0.050 $pixel_outputs

# AHB-Lite slave and interrupt
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $fabric_inputs
set_load 0.030 $fabric_outputs

# scan ports
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $scan_inputs
set_load 0.030 $scan_outputs

# Port delays count from the mean clock arrival at the registers once the
# tree is built, and from the ideal clock before it.
source /opt/signoff/sdc.tcl
set pixel_clock [at_mean_arrival pix_clk]
set fabric_clock [at_mean_arrival hclk]

# pixel input budget
set_input_delay {*}$pixel_clock -max 3.2 $pixel_inputs
set_input_delay {*}$pixel_clock -min 0.0 $pixel_inputs
set_output_delay {*}$pixel_clock -max 3.2 [get_ports in_ready]
set_output_delay {*}$pixel_clock -min 0.0 [get_ports in_ready]

# pixel output budget
set_output_delay {*}$pixel_clock -max 3.6 $pixel_outputs
set_output_delay {*}$pixel_clock -min 0.0 $pixel_outputs
set_input_delay {*}$pixel_clock -max 3.6 [get_ports out_ready]
set_input_delay {*}$pixel_clock -min 0.0 [get_ports out_ready]

# AHB-Lite budget
set_input_delay {*}$fabric_clock -max 5.0 $fabric_inputs
set_input_delay {*}$fabric_clock -min 0.0 $fabric_inputs
set_output_delay {*}$fabric_clock -max 5.0 $fabric_outputs
set_output_delay {*}$fabric_clock -min 0.0 $fabric_outputs

# The specification gives scan ports no budget. We give them half a
# functional pixel period in both modes. Chain 15 holds the fabric
# registers, the others the pixel registers.
set pixel_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set pixel_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$pixel_clock -max 4.0 $pixel_scan_inputs
set_input_delay {*}$pixel_clock -min 0.0 $pixel_scan_inputs
set_output_delay {*}$pixel_clock -max 4.0 $pixel_scan_outputs
set_output_delay {*}$pixel_clock -min 0.0 $pixel_scan_outputs
set_input_delay {*}$fabric_clock -max 4.0 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_clock -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_clock -max 4.0 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_clock -min 0.0 [get_ports {scan_out[15]}]

# Pixel to fabric: every signal goes through a two-flop synchronizer in hclk
# or is held stable until one has changed, so only the path delay is bounded,
# to one pixel period.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks pix_clk] -to [get_clocks hclk]
# Pixel to fabric: synchronized or held, so there is no hold relation.
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks hclk]

# Fabric to pixel: the command request is synchronized in pix_clk, and the
# staging word, address and command are held while it is in flight, so only
# the path delay is bounded, to one pixel period.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks hclk] -to [get_clocks pix_clk]
# Fabric to pixel: synchronized or held, so there is no hold relation.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks pix_clk]

# With test_mode at 1, u_pix_rst_sync and u_coef_cdc.u_pix_status pass
# pix_rst_n through their test-mode multiplexers, so it clears every pixel
# register and the pixel-reset status straight from the port, and the
# synchronizers' own flops shift like any other. The tester drives it apart
# from the clocks, so only its delay to the clear pins is bounded.
set_max_delay -ignore_clock_latency 8.0 -from [get_ports pix_rst_n]
# pix_rst_n: driven apart from the clocks, so there is no removal relation at the port.
set_false_path -hold -from [get_ports pix_rst_n]

# With test_mode at 1, u_h_rst_sync passes hresetn through its test-mode
# multiplexer, so it clears every fabric register straight from the port,
# as it clears the address-phase registers in every mode. The tester drives
# it apart from the clocks, so only its delay to the clear pins is bounded.
set_max_delay -ignore_clock_latency 8.0 -from [get_ports hresetn]
# hresetn: driven apart from the clocks, so there is no removal relation at the port.
set_false_path -hold -from [get_ports hresetn]
