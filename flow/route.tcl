# Global and detailed routing

source flow/setup.tcl
source flow/report.tcl
source $::env(LAYOUT_HOOKS)
read_db $results/cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
design_settings
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set db [ord::get_db]
set block [ord::get_db_block]

# SRAM antenna diodes
# The SRAM's LEF gives no antenna figures, so the router can leave a long
# wire on an SRAM input, or on a gate that an SRAM output drives, that the
# layout's own check never sees. Each such pin gets a diode beside it. Nets
# from tie cells are left out, because the tie's own diffusion protects
# them.
set diode [$db findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  set inst [odb::dbInst_create $::block $::diode "antenna_sram_$::diodes"]
  incr ::diodes
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}
proc tied {net} {
  set driver [$net getFirstOutput]
  expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}
}
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $macro_master} continue
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm getIoType] eq "INPUT"} {
      if {[tied $net]} continue
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [$box yMin]
    } elseif {[$iterm getIoType] eq "OUTPUT"} {
      foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT" || [[[$load getInst] getMaster] isBlock]} continue
        set box [[$load getInst] getBBox]
        add_diode $net [$box xMin] [$box yMin]
      }
    }
  }
}
puts "SRAM antenna diodes: $diodes"
global_connect
detailed_placement
check_placement

# Global route
# Metal2 loses most capacity, because cell pins crowd its tracks, and Metal3
# loses half. Against cuts of 0.4, 0.15 and 0.05 this left more overflow
# in the SRAM channels on the global routes, but the detailed route ended
# sooner and 0.4 ns better at the slow corner once extracted.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_iterations 100 -congestion_report_file $reports/route_congestion.rpt -verbose
file copy -force $reports/route_congestion.rpt $reports/route_congestion_first.rpt
write_db $results/global_route_first.odb
write_def $results/global_route_first.def
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_stage_figures global_route
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# repair on the global routes
global_route -start_incremental
repair_all
global_route -end_incremental

# Global routes again, from scratch, so that what the repairs added is
# routed with the rest and the overflow left is measured. The congestion
# report lists every gcell edge over its capacity with the tracks it lacks.
proc route_overflow {report} {
  if {![file exists $report]} { error "global routing wrote no congestion report $report" }
  set edges 0
  set tracks 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {congestion:(\d+)} $line -> short]} {
      incr edges
      incr tracks $short
    }
  }
  close $file
  list $edges $tracks
}
set first_overflow [route_overflow $reports/route_congestion_first.rpt]
file delete -force $reports/route_congestion_final.rpt
# Each net counts alike here, so that congestion alone decides the detours.
# The full route ends once no edge is short of real tracks, and an empty
# incremental session then reroutes the nets around the edges still over
# their derated capacity.
global_route -congestion_iterations 100 -critical_nets_percentage 0 -congestion_report_file $reports/route_congestion_final.rpt -verbose
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
set final_overflow [route_overflow $reports/route_congestion_final.rpt]
puts "figure global_route: overflow [lindex $first_overflow 0] edges short by [lindex $first_overflow 1] tracks on the first routes, [lindex $final_overflow 0] edges short by [lindex $final_overflow 1] tracks after repair"

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_stage_figures global_route_repaired
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} > $reports/global_route_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout cap slew} > $reports/global_route_hold_paths.txt
set setup_slack [worst_slack -max -corner slow]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
write_db $results/global_route.odb
write_def $results/global_route.def

# Detailed routing starts only with no overflow on the global routes, where
# a trial route of a copy says that it will end clean, and with setup
# nearly met. The estimate on global routes
# reads up to 0.3 ns worse than extraction, and one repair round on
# extracted wires takes up about that much.
# An overflow that signoff/pending lists, with its figure and cause, lets
# the stage go on, and a listed one that is gone stops it.
set pending_overflow ""
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] "\n"] {
    regexp {^\s*route\.global_overflow\s+(.*)$} $line -> pending_overflow
  }
  close $file
}
if {[lindex $final_overflow 0] > 0 && $pending_overflow eq ""} {
  error "global routing ends with [lindex $final_overflow 0] gcell edges over capacity, see $reports/route_congestion_final.rpt"
} elseif {[lindex $final_overflow 0] > 0} {
  puts "PENDING global routing ends with [lindex $final_overflow 0] gcell edges over their derated capacity by [lindex $final_overflow 1] tracks: $pending_overflow"
} elseif {$pending_overflow ne ""} {
  error "signoff/pending lists route.global_overflow, but global routing ends without overflow: remove the row"
}
if {![routable $reports/route_trial.rpt]} {
  error "the trial route does not end clean, see $reports/route_trial.rpt"
}
if {$setup_slack < -0.3} {
  error [format "setup misses by %.3f ns at global route, too far for detailed routing" [expr {-$setup_slack}]]
}

# Antennas
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
global_connect
check_placement
puts "antenna violations on global routes: [check_antennas]"

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
write_db $results/route.odb
write_def $results/route.def

# reports on extracted wires
puts "antenna violations after detailed routing: [check_antennas -report_file $reports/route_antennas.txt]"
# The SDC is read again, as sign-off reads it, once the wires are extracted.
extract_corner_parasitics $reports/route_parasitics
read_sdc $func_sdc
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} > $reports/route_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout cap slew} > $reports/route_hold_paths.txt
report_stage_figures route
read_mode_sdc $::env(SHIFT_SDC)
report_mode_figures route shift
