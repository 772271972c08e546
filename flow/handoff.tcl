# Hand-off views of the final layout, one part a session
# A timing view is written with its corner alone. With both corners loaded,
# the fast view takes the slow corner's clock-to-output, which hides hold
# at the top.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macro_master RM_IHPSG13_1P_512x64_c2_bm_bist
set results $::env(RESULTS_DIR)
set handoff $::env(HANDOFF_DIR)
set part $::env(HANDOFF_PART)
set work $handoff/work/$part
file mkdir $handoff $work
source flow/report.tcl
source $::env(VIEW_HOOKS)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$macro_master.lef

# corners of the part
set corner_libraries [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_views/${macro_master}_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_views/${macro_master}_fast_1p32V_m55C.lib]]
switch -- $part {
  slow - fast { set corners [list $part] }
  layout { set corners {} }
  default { error "no hand-off part $part" }
}
if {[llength $corners]} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach library [dict get $corner_libraries $corner] { read_liberty -corner $corner $library }
  }
}
read_db $results/final.odb

switch -- $part {
  slow - fast {
    # SPEF of this corner
    extract_corner_parasitics $work [list $part]
    file copy -force $work/$part.spef $handoff/jimenor_rce_$part.spef

    # The functional SDC without its set_driving_cell lines, which name
    # cells of the loaded library and would count a driver into every arc
    # of the view.
    set file [open $::env(FUNC_SDC)]
    set lines [split [read $file] "\n"]
    close $file
    set file [open $work/jimenor_rce_views.sdc w]
    puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
    close $file
    set ::clock_tree_built 1
    read_sdc $work/jimenor_rce_views.sdc

    timing_view_settings
    write_timing_model -corner $part -library_name jimenor_rce_$part $handoff/jimenor_rce_$part.lib
  }
  layout {
    write_abstract_lef -bloat_occupied_layers $handoff/jimenor_rce.lef
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $handoff/jimenor_rce.v
  }
}
