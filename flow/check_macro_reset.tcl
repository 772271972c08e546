# No asynchronously reset register may reach a coefficient-memory input.
# The reset ports are traced through the clear arcs of every register, so a
# path from a reset port to a macro input pin means that a pixel reset can
# move that pin between clock edges.
# env: CHECK_NETLIST, the synthesized or final netlist

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro RM_IHPSG13_1P_512x64_c2_bm_bist

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
read_verilog $::env(CHECK_NETLIST)
link_design jimenor_rce
set sta_preset_clear_arcs_enabled 1

# arrivals on the reset ports, so that the search starts there
create_clock -name pix_clk -period 8.0 [get_ports pix_clk]
create_clock -name hclk -period 10.0 [get_ports hclk]
set_input_delay 0.0 -clock pix_clk [get_ports {pix_rst_n hresetn}]
set_case_analysis 0 [get_ports {scan_en test_mode}]

set group coef_bank
if {[info exists ::env(MACRO_GROUP)]} {
  set group $::env(MACRO_GROUP)
}
set macros [get_cells -hierarchical -filter "ref_name == $macro"]
set targets {}
foreach cell $macros {
  if {[string match "*$group*" [get_full_name $cell]]} {
    foreach name {A_MEN A_WEN A_REN A_ADDR* A_DIN* A_BM* A_BIST*} {
      foreach pin [get_pins -quiet [get_full_name $cell]/$name] {
        lappend targets $pin
      }
    }
  }
}
if {[llength $targets] == 0} {
  puts "FAIL no coefficient-memory pins found"
  exit 1
}
puts "INFO [llength $targets] coefficient-memory input pins"

set failures 0
foreach port {pix_rst_n hresetn} {
  set paths [find_timing_paths -from [get_ports $port] -to $targets -unconstrained -group_path_count 1000 -endpoint_path_count 1]
  foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    puts "FAIL $port reaches $pin through an asynchronous clear"
    incr failures
  }
}

if {$failures > 0} {
  puts "FAIL $failures coefficient-memory pins can move during a reset"
  exit 1
}
puts "PASS no reset port reaches a coefficient-memory input"
exit 0
