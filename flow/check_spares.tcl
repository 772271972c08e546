# Spare cell groups against their plan, and the registers' distance to them

source flow/setup.tcl
source flow/spare_plan.tcl
source flow/spare_use.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set distance_limit 200.0
set drift_limit 60.0
set report $::env(CHECK_REPORTS)/spares.txt
file mkdir [file dirname $report]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# groups
set cells_by_master {}
set faults {}
set groups {}
set used {}
set worst_drift 0.0
set worst_drift_group ""
set spare_area 0
set file [open $report w]
puts $file "group node_x_um node_y_um centre_x_um centre_y_um cells in_use"
foreach site [spare_sites $block] {
  lassign $site group planned_x planned_y node_x node_y
  set found 0
  set centres {}
  set sum_x 0.0
  set sum_y 0.0
  set in_use_here 0
  foreach {name master} $spare_cells {
    set inst [$block findInst spare_${group}_$name]
    if {$inst eq "NULL"} {
      lappend faults "spare_${group}_$name missing"
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend faults "spare_${group}_$name is [[$inst getMaster] getName], not $master"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} { lappend faults "spare_${group}_$name is [$inst getPlacementStatus], not held" }
    lassign [centre $inst] x y
    lappend centres [list spare_${group}_$name $x $y]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    dict incr cells_by_master [[$inst getMaster] getName]
    set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    if {[in_use $inst $group]} {
      incr in_use_here
      lappend used spare_${group}_$name
    }
    incr found
  }
  if {$found == 0} {
    lappend faults "group $group missing"
    continue
  }
  set centre_x [expr {$sum_x / $found}]
  set centre_y [expr {$sum_y / $found}]
  if {abs($centre_x - $planned_x) + abs($centre_y - $planned_y) > 25.0} {
    lappend faults [format "group %s at %.1f %.1f um, planned at %.1f %.1f um" $group $centre_x $centre_y $planned_x $planned_y]
  }
  foreach entry $centres {
    lassign $entry name x y
    set drift [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$drift > $worst_drift} {
      set worst_drift $drift
      set worst_drift_group $name
    }
  }
  lappend groups [list $group $centre_x $centre_y]
  puts $file [format "%s %.1f %.1f %.1f %.1f %d %d" $group $node_x $node_y $centre_x $centre_y $found $in_use_here]
}
close $file
set planned [llength [spare_sites $block]]
set per_group [expr {[llength $spare_cells] / 2}]

# registers: every flop but the spares, by its clock and Q pins
set farthest 0.0
set farthest_register ""
set registers 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {![string match *fill* [$master getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL"} continue
  if {[string match spare_* [$inst getName]]} continue
  incr registers
  lassign [centre $inst] x y
  set nearest 1e9
  foreach entry $groups {
    lassign $entry group group_x group_y
    set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
    if {$distance < $nearest} { set nearest $distance }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_register [$inst getName]
  }
}

set units [expr {$dbu * $dbu}]
foreach master [lsort [dict keys $cells_by_master]] {
  puts "INFO $master: [dict get $cells_by_master $master]"
}
puts [format "INFO spare area %.0f um2, %.2f%% of %.0f um2 of standard cells without fill" \
  [expr {$spare_area / $units}] [expr {100.0 * $spare_area / $cell_area}] [expr {$cell_area / $units}]]
puts [format "INFO farthest spare cell from its group's centre %.1f um (%s)" $worst_drift $worst_drift_group]
puts "INFO spares in use: [llength $used] in [llength [lsort -unique [lmap name $used { regsub {^spare_(r[0-9]+_c[0-9]+)_.*} $name {\1} }]]] groups"
foreach name $used { puts "INFO spare in use: $name" }

set failures 0
if {[llength $faults] == 0 && [llength $groups] == $planned} {
  puts "PASS spare groups: $planned of $planned, $per_group cells each"
} else {
  puts "FAIL spare groups: [llength $groups] of $planned found, [llength $faults] faults: [lrange $faults 0 9]"
  incr failures
}
if {$worst_drift <= $drift_limit} {
  puts [format "PASS spare cells within %.0f um of their group's centre (farthest %.1f um)" $drift_limit $worst_drift]
} else {
  puts [format "FAIL %s is %.1f um from its group's centre, more than %.0f um" $worst_drift_group $worst_drift $drift_limit]
  incr failures
}
if {$registers > 0 && [llength $groups] > 0 && $farthest <= $distance_limit} {
  puts [format "PASS every one of %d registers within %.0f um of a spare group (farthest %.1f um, %s)" $registers $distance_limit $farthest $farthest_register]
} else {
  puts [format "FAIL %s is %.1f um from the nearest spare group, more than %.0f um (%d registers, %d groups)" \
    $farthest_register $farthest $distance_limit $registers [llength $groups]]
  incr failures
}
exit [expr {$failures ? 1 : 0}]
