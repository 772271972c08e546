# Synchronizer stages: distance, cells between and setup slack

source flow/setup.tcl
source flow/report.tcl
source flow/synchronizers.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set row_height 3.78
set distance_limit 25.0
set report $::env(CHECK_REPORTS)/synchronizers.txt
file mkdir [file dirname $report]

# A routed database is timed on its extracted wires with the built trees,
# a placed one on wire estimates with ideal clocks.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} { set ::clock_tree_built 1 }
read_sdc $::env(CHECK_FUNC_SDC)
if {$routed} {
  extract_corner_parasitics $::env(CHECK_PARASITICS) slow
} else {
  estimate_parasitics -placement
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

set synchronizers [synchronizer_chains $block $::env(SYNCHRONIZER_LIST)]
set faults {}
set pairs 0
set worst_distance 0.0
set worst_slack ""
set file [open $report w]
puts $file "# [expr {$routed ? "routed, extracted" : "placed, estimated"}] parasitics, setup slack at the slow corner"
puts $file "synchronizer wrapper from_stage to_stage distance_um rows_apart cells_between other_loads setup_slack_ns receivers receiver_distance_um"
foreach entry $synchronizers {
  lassign $entry instance wrapper chains
  foreach chain $chains {
    set receivers [synchronizer_receivers [lindex $chain end] $chain]
    set receiver_distance -
    if {[llength $receivers]} {
      set sum_x 0.0
      set sum_y 0.0
      foreach inst $receivers {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      lassign [centre [lindex $chain end]] x y
      set receiver_distance [format %.1f [expr {abs($x - $sum_x / [llength $receivers]) + abs($y - $sum_y / [llength $receivers])}]]
    }
    for {set stage 1} {$stage < [llength $chain]} {incr stage} {
      set from [lindex $chain [expr {$stage - 1}]]
      set to [lindex $chain $stage]
      lassign [centre $from] from_x from_y
      lassign [centre $to] to_x to_y
      set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
      set rows [expr {round(abs($to_y - $from_y) / $row_height)}]
      lassign [stage_source $to] source between
      if {$source ne $from} { lappend faults "[$to getName] is not driven by [$from getName]" }

      # every pin on the stage's output net but the next stage's own
      set net [[$from findITerm Q] getNet]
      set other 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $to} { incr other }
      }
      set slack [worst_path_slack [get_pins [$from getName]/CLK] [get_pins [$to getName]/D] max slow]
      if {$slack eq "none"} {
        lappend faults "no timed path from [$from getName] to [$to getName]"
      } elseif {$worst_slack eq "" || $slack < $worst_slack} {
        set worst_slack $slack
      }
      if {$distance > $distance_limit} { lappend faults [format "%s to %s: %.1f um" [$from getName] [$to getName] $distance] }
      if {$rows > 1} { lappend faults "[$from getName] to [$to getName]: $rows rows apart" }
      if {[llength $between]} { lappend faults "[$from getName] to [$to getName]: [llength $between] cells between" }
      if {$other} { lappend faults "[$from getName] to [$to getName]: $other other loads" }
      if {$slack ne "none" && $slack < 0} { lappend faults "[$from getName] to [$to getName]: setup slack $slack ns" }
      if {$distance > $worst_distance} { set worst_distance $distance }
      puts $file [format "%s %s %s %s %.1f %d %d %d %s %d %s" $instance $wrapper [$from getName] [$to getName] \
        $distance $rows [llength $between] $other $slack [llength $receivers] $receiver_distance]
      incr pairs
    }
  }
}
close $file

puts "INFO [llength $synchronizers] synchronizers, $pairs stage pairs, table in $report"
if {$pairs > 0 && [llength $faults] == 0} {
  puts [format "PASS every synchronizer stage within %.0f um and one row of the stage before, with no cell or other load between (farthest %.1f um, worst setup slack %s ns)" \
    $distance_limit $worst_distance $worst_slack]
  exit 0
}
puts "FAIL synchronizer stages: [llength $faults] faults in $pairs stage pairs: [lrange $faults 0 9]"
exit 1
