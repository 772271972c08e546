# Cells by place in a saved layout: the cells, their area and its share of
# each window that CENSUS_WINDOWS names, the line stores' capture registers
# that stand east of the line-store column, out of their channels, and where
# the registers of the window (by row and column pair), the lumas, the
# classifier, the line-store control and the MAC arrays stand.
# CENSUS_DB names the database, CENSUS_WINDOWS the windows as
# NAME:x0,y0,x1,y1 in um. A cell counts in a window by its centre. SRAMs and
# fill cells are left out.

source flow/setup.tcl

set path $::env(CENSUS_DB)
if {![file exists $path]} { error "no database $path" }
read_db $path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set windows {}
foreach word $::env(CENSUS_WINDOWS) {
  if {![regexp {^([A-Za-z0-9_]+):(-?[0-9.]+),(-?[0-9.]+),(-?[0-9.]+),(-?[0-9.]+)$} $word -> name x0 y0 x1 y1]
      || $x1 <= $x0 || $y1 <= $y0} {
    error "unparsed census window $word, not NAME:x0,y0,x1,y1 with x0 < x1 and y0 < y1"
  }
  lappend windows [list $name $x0 $y0 $x1 $y1]
}
if {![llength $windows]} { error "CENSUS_WINDOWS names no window" }

# the east edge of the line-store column
set line_right {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isBlock] && [string match *u_line_bank* [$inst getName]]} {
    set right [[$inst getBBox] xMax]
    if {$line_right eq "" || $right > $line_right} { set line_right $right }
  }
}
if {$line_right eq ""} { error "no line-store SRAM in $path" }

set counts [lrepeat [llength $windows] 0]
set areas [lrepeat [llength $windows] 0.0]
set capture 0
set capture_out 0
set groups {}
proc register_group {name} {
  if {[regexp {^u_window\.g_row\\?\[(\d)\\?\]\.g_used\.g_bank\\?\[(\d)\\?\]\.} $name -> row bank]} {
    return "window row $row column pair $bank"
  }
  foreach {pattern group} {u_window.g_luma* "window lumas" u_classifier.* classifier u_line_ctrl.* "line-store control"
                            u_pix_in.* "pixel input" u_mac_r.* "MAC array R" u_mac_g.* "MAC array G" u_mac_b.* "MAC array B"} {
    if {[string match $pattern $name]} { return $group }
  }
  return ""
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set index 0
  foreach window $windows {
    lassign $window name x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      lset counts $index [expr {[lindex $counts $index] + 1}]
      lset areas $index [expr {[lindex $areas $index] + $area}]
    }
    incr index
  }
  if {[regexp {^sg13g2_s?dfrbp} [$master getName]]} {
    set group [register_group [$inst getName]]
    if {$group ne ""} {
      dict lappend groups $group [list $x $y]
    }
  }
  if {[string match {u_line_bank.g_store*capture*_DFF*} [$inst getName]] && [string match sg13g2_sdf* [$master getName]]} {
    incr capture
    if {[lindex [$inst getLocation] 0] > $line_right} { incr capture_out }
  }
}

set index 0
foreach window $windows {
  lassign $window name x0 y0 x1 y1
  puts [format "census %s (%s, %s to %s, %s um): %d cells, %.0f um2, %.2f of the window" $name $x0 $y0 $x1 $y1 \
    [lindex $counts $index] [lindex $areas $index] [expr {[lindex $areas $index] / (($x1 - $x0) * ($y1 - $y0))}]]
  incr index
}
proc median {values} {
  set values [lsort -real $values]
  lindex $values [expr {[llength $values] / 2}]
}
if {![dict size $groups]} { error "no register of the window, classifier, line-store control or MAC arrays in $path" }
foreach group [lsort -dictionary [dict keys $groups]] {
  set places [dict get $groups $group]
  set xs [lsort -real [lmap place $places {lindex $place 0}]]
  set ys [lsort -real [lmap place $places {lindex $place 1}]]
  puts [format "census registers of %s: %d, x %.0f to %.0f um (median %.0f), y %.0f to %.0f um (median %.0f)" $group [llength $places] \
    [lindex $xs 0] [lindex $xs end] [median $xs] [lindex $ys 0] [lindex $ys end] [median $ys]]
}
if {$capture == 0} { error "no capture register of the line stores in $path" }
puts "census line-store capture registers: $capture_out of $capture east of the line-store column"
