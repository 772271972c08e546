# Repair rounds on the routed design, on extracted wires

source flow/setup.tcl
source flow/report.tcl
read_db $results/route.odb
design_settings

# The port budgets count from a register near the mean clock arrival, which
# the SDC picks as it is read. It is read again once the wires are
# extracted, so that the repair sees the register that sign-off will pick.
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::func_sdc
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
}
read_constraints

set block [ord::get_db_block]

# Each net as its pins, their cells' masters and places, so that the nets
# that an edit touched can be found afterwards.
proc net_signatures {} {
  set signatures {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Sign-off is to see 0.1 ns of setup and 0.05 ns of hold. Its own
# extraction has read within 25 ps of this session's, either way, so a
# round runs while less than 0.125 and 0.075 ns are left, and aims at 0.15
# and 0.08 ns. The slack is read with scan and test mode off, as in func,
# because with test_mode free hresetn reaches ahb_hreadyout through the
# reset bypass, a path that no mode has.
proc slack_missed {} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  set missed [expr {min([worst_slack -max -corner slow], [worst_slack -max -corner fast]) < 0.125 || \
    min([worst_slack -min -corner slow], [worst_slack -min -corner fast]) < 0.075}]
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  return $missed
}

# One round of repair. The router keeps the old wires of a net unless they
# are gone, so every net whose pins changed or moved loses its wires before
# the incremental routes.
proc repair_round {round} {
  remove_fillers
  extract_corner_parasitics $::reports/eco_parasitics
  read_constraints
  if {![slack_missed]} { return 0 }
  set before [net_signatures]

  global_route -start_incremental
  repair_all 0.15 0.08

  set touched 0
  dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$::block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  puts "eco round $round: wires of $touched nets removed"
  global_route -end_incremental
  detailed_route -output_drc $::reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
  return 1
}

# Two rounds at most: the second takes what the first one's routes moved.
for {set round 1} {$round <= 2} {incr round} {
  if {![repair_round $round]} break
}

# A rerouted net can break an antenna rule again.
if {[check_antennas]} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_placement
  global_connect
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
global_connect
write_db $results/eco.odb
write_def $results/eco.def

# reports on extracted wires
puts "antenna violations after the repair rounds: [check_antennas -report_file $reports/eco_antennas.txt]"
extract_corner_parasitics $reports/eco_parasitics
read_sdc $func_sdc
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} > $reports/eco_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout cap slew} > $reports/eco_hold_paths.txt
report_stage_figures eco
read_mode_sdc $::env(SHIFT_SDC)
report_mode_figures eco shift
