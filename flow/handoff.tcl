# Hand-off views of the final layout, one corner a session
# With both corners loaded, a timing view takes the slow corner's
# clock-to-output at the fast corner too, which hides hold at the top.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macro_master RM_IHPSG13_1P_512x64_c2_bm_bist
set results $::env(RESULTS_DIR)
set handoff $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set work $handoff/work
file mkdir $handoff $work
source flow/report.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$macro_master.lef
define_corners $corner
switch -- $corner {
  slow {
    read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner slow $sram_views/${macro_master}_slow_1p08V_125C.lib
  }
  fast {
    read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty -corner fast $sram_views/${macro_master}_fast_1p32V_m55C.lib
  }
  default {
    error "no hand-off corner $corner"
  }
}
read_db $results/final.odb

# SPEF of this corner
extract_corner_parasitics $work [list $corner]
file copy -force $work/$corner.spef $handoff/jimenor_rce_$corner.spef

# Constraints for the timing view
# The functional SDC without its set_driving_cell lines, which name cells
# of the library that is loaded and would count a driver into every arc of
# the view.
set file [open $::env(FUNC_SDC)]
set lines [split [read $file] "\n"]
close $file
set file [open $work/jimenor_rce_views.sdc w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $file
set ::clock_tree_built 1
read_sdc $work/jimenor_rce_views.sdc

write_timing_model -corner $corner -library_name jimenor_rce_$corner $handoff/jimenor_rce_$corner.lib

# Views that do not depend on the corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/jimenor_rce.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $handoff/jimenor_rce.v
  foreach mode {func shift} {
    file copy -force constraints/jimenor_rce_$mode.sdc $handoff/jimenor_rce_$mode.sdc
  }
}
