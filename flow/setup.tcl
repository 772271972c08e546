# Settings shared by the layout stages

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macro_master RM_IHPSG13_1P_512x64_c2_bm_bist
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set func_sdc $::env(FUNC_SDC)
file mkdir $results $reports

# Technology, cells and the SRAM
# These are the flow platform's copies of the kit, which sign-off reads too.
# The SRAM's Liberty comes from the kit itself, because the platform's copy
# limits its outputs to a load of 6.4e-14 pF, a slip of units that no net
# can meet. Timing is the same in both.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$macro_master.lef

# slow and fast corners, each with the SRAM's own view
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_views/${macro_master}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_views/${macro_master}_fast_1p32V_m55C.lib

# wire parasitics before extraction
source $platform/setRC.tcl

# Session settings that each stage gives again once its design is loaded.
# Signals stay on Metal2 to Metal5, because TopMetal1 carries the power
# straps and TopMetal2 belongs to the chip grid.
proc design_settings {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

# Three-state drivers, latches and the plain clock gate are never chosen by
# repair. Delay cells stay free for hold repair.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll*}

# scan twin of each flop that synthesis may use
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Repair against the constraints read last: limits, setup, then hold. Hold
# into the SRAMs is repaired to 0.1 ns beyond the SDC's uncertainty, which
# their hold times at the fast corner need, by an uncertainty on their clock
# pins that only this session sees.
# Margins left empty keep the repair's own.
proc repair_all {{setup_margin {}} {hold_margin {}}} {
  set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $::macro_master" *] -filter "lib_pin_name == A_CLK"]
  repair_design
  repair_timing -setup {*}[expr {$setup_margin eq "" ? {} : [list -setup_margin $setup_margin]}]
  set_clock_uncertainty -hold 0.15 $sram_clock_pins
  repair_timing -hold {*}[expr {$hold_margin eq "" ? {} : [list -hold_margin $hold_margin]}]
  unset_clock_uncertainty -hold $sram_clock_pins
  detailed_placement
  check_placement
}
