# Gate on the routed design: constraints, placement, supplies, wiring and
# slack in both modes. An item that fails passes only where signoff/pending
# lists its key, and a row of ours that nothing fails is an error too.

source flow/setup.tcl
source flow/report.tcl
source $::env(LAYOUT_HOOKS)
read_db $::env(CHECK_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# pending rows of this check, by key
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(check_route\.\S+)\s+(.*)$} $line -> key reason]} { dict set pending $key $reason }
  }
  close $file
}
set used_rows {}
set failures 0

proc result {key ok text} {
  if {$ok} {
    puts "PASS $text"
    return
  }
  foreach {row reason} $::pending {
    if {[string match $row $key]} {
      dict set ::used_rows $row 1
      puts "PENDING $text ($key: $reason)"
      return
    }
  }
  puts "FAIL $text ($key)"
  incr ::failures
}

proc first_few {items} {
  expr {[llength $items] ? ", such as [join [lrange $items 0 2] {, }]" : ""}
}

# Placement
set placement_ok [expr {![catch {check_placement -report_file_name $::env(CHECK_REPORTS)/check_route_placement.txt} message]}]
result check_route.placement $placement_ok "placement is legal[expr {$placement_ok ? "" : ": $message"}]"

# SRAMs
# Each one inside the core, on the manufacturing grid, fixed, and clear of
# every other.
set grid [expr {round([[$db getTech] getManufacturingGrid])}]
if {$grid <= 0} { set grid 1 }
set core [$block getCoreArea]
set macros {}
set macro_faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "[$inst getName] outside the core"
  }
  if {$x % $grid || $y % $grid} { lappend macro_faults "[$inst getName] off the grid" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend macro_faults "[$inst getName] not fixed" }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend macro_faults "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
result check_route.macros [expr {[llength $macros] == 12 && ![llength $macro_faults]}] \
  "[llength $macros] SRAMs placed legally ([llength $macro_faults] faults[first_few $macro_faults])"

# Supplies
# Every supply pin on a net of its own kind, and each grid in one piece.
set supply_faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} { lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
result check_route.supply_pins [expr {![llength $supply_faults]}] \
  "every supply pin on its net ([llength $supply_faults] unconnected[first_few $supply_faults])"
foreach net {VDD VSS} {
  set grid_ok [expr {![catch {check_power_grid -net $net} message]}]
  result check_route.grid_$net $grid_ok "$net grid connected[expr {$grid_ok ? "" : ": $message"}]"
}

# Wiring
# Every signal net with a driver and a load has wires, the wires reach
# every pin, and the router's own check finds no violation.
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
result check_route.unrouted [expr {![llength $unrouted]}] "every net routed ([llength $unrouted] unrouted[first_few $unrouted])"
set opens [wiring_faults]
result check_route.opens [expr {$opens == 0}] "no open or broken wiring ($opens faults)"
drt::check_drc -output_file $::env(CHECK_REPORTS)/check_route_drc.rpt
set markers 0
set file [open $::env(CHECK_REPORTS)/check_route_drc.rpt]
while {[gets $file line] >= 0} {
  if {[string match "violation type:*" $line]} { incr markers }
}
close $file
result check_route.drc [expr {$markers == 0}] "no router DRC violation ($markers)"
set antennas [check_antennas]
result check_route.antennas [expr {$antennas == 0}] "no antenna violation ($antennas nets)"

# Constraints and slack
# The routed wires are extracted once for both corners. Each mode's SDC is
# then read as sign-off reads it. A query that finds nothing while the SDC
# itself is read is a constraint that matches nothing.
extract_corner_parasitics $::env(CHECK_PARASITICS)
set ::clock_tree_built 1

set queries {get_ports get_pins get_cells get_nets get_clocks}
foreach query $queries {
  rename ::$query ::${query}_unwatched
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::QUERY_unwatched {*}$args]
    if {![dict exists [info frame -1] proc]} {
      if {![llength $found]} {
        lappend ::unmatched "QUERY $args"
      } elseif {"-of_objects" ni $args && ![string match -* [lindex $args end]]} {
        foreach pattern [lindex $args end] {
          if {![llength [::QUERY_unwatched -quiet {*}[lrange $args 0 end-1] $pattern]]} { lappend ::unmatched "QUERY $pattern" }
        }
      }
    }
    return $found
  }]
}

foreach {mode sdc} [list func $::env(CHECK_FUNC_SDC) shift $::env(CHECK_SHIFT_SDC)] {
  set ::unmatched {}
  read_mode_sdc $sdc
  result check_route.sdc.$mode [expr {![llength $::unmatched]}] \
    "$mode constraints match the design ([llength $::unmatched] queries find nothing[first_few $::unmatched])"

  # The layout tool also lists an input port that drives nothing, which
  # ends no path, and a pin that only a set_max_delay bounds, which sign-off
  # counts as constrained. Both are passed over.
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
  set endpoints {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning* $name]} continue
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"} continue
    set pin [expr {[llength $port] ? $port : [get_pins -quiet $name]}]
    if {[llength $pin] && [llength [find_timing_paths -to $pin -path_delay max]]} continue
    lappend endpoints $name
  }
  result check_route.unconstrained.$mode [expr {![llength $endpoints]}] \
    "$mode has no unconstrained endpoint ([llength $endpoints][first_few $endpoints])"

  foreach corner {slow fast} {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    result check_route.setup.$mode.$corner [expr {$setup >= 0}] [format "%s setup at %s: worst slack %.3f ns, total %.3f ns" \
      $mode $corner $setup [total_negative_slack -max -corner $corner]]
    result check_route.hold.$mode.$corner [expr {$hold >= 0}] [format "%s hold at %s: worst slack %.3f ns" $mode $corner $hold]
    report_checks -path_delay max -corner $corner -group_path_count 3 -fields {fanout cap slew} > $::env(CHECK_REPORTS)/check_route_${mode}_${corner}_setup.txt
    report_checks -path_delay min -corner $corner -group_path_count 3 -fields {fanout cap slew} > $::env(CHECK_REPORTS)/check_route_${mode}_${corner}_hold.txt
  }
  if {$mode ne "func"} continue

  # stall net and coefficient broadcast
  foreach {name paths} {stall "stall net" broadcast "coefficient broadcast"} {
    lassign [${name}_paths] from to
    foreach corner {slow fast} {
      foreach {kind check} {max setup min hold} {
        set slack [worst_path_slack $from $to $kind $corner]
        result check_route.$name.$check.$corner [expr {$slack ne "none" && $slack >= 0}] \
          "$paths $check at $corner: worst slack $slack ns"
      }
    }
  }
}

foreach query $queries {
  rename ::$query {}
  rename ::${query}_unwatched ::$query
}

# stale rows
foreach row [dict keys $pending] {
  if {![dict exists $used_rows $row]} {
    puts "FAIL signoff/pending lists $row, which no longer fails: remove the row"
    incr failures
  }
}

puts "[expr {$failures ? "FAIL" : "PASS"}] routed design: $failures failed"
exit [expr {$failures ? 1 : 0}]
