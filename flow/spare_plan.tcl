# Spare cell groups: their grid, keep-outs and cells

# Cells of a group, as name and master. Each tie cell drives 8 inputs at
# most, the fanout limit of the library.
set spare_cells {
  dfrbp_0 sg13g2_dfrbp_1 dfrbp_1 sg13g2_dfrbp_1 mux2_0 sg13g2_mux2_1
  nand2_0 sg13g2_nand2_1 nor2_0 sg13g2_nor2_1 inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1 inv_2 sg13g2_inv_1
  a21oi_0 sg13g2_a21oi_1 o21ai_0 sg13g2_o21ai_1 xor2_0 sg13g2_xor2_1 buf8_0 sg13g2_buf_8
  tielo_0 sg13g2_tielo tielo_1 sg13g2_tielo tielo_2 sg13g2_tielo tiehi_0 sg13g2_tiehi
}

# grid pitch and the footprint kept clear for a group, in um
set spare_pitch_x 210.0
set spare_footprint {38.0 8.0}

# Channel corners whose edges ran over their derated capacity in release
# 1.0, as the corner maps name them (x0 y0 x1 y1, um). A group keeps 20 um
# away from each.
set spare_corner_windows {
  {1860 440 2040 580}
  {1860 1390 2040 1500}
  {760 500 940 640}
}

proc spare_box_grow {box margin} {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

# the gaps of 30 um or more between the macros of a column, bottom up
proc spare_channels {macros} {
  set channels {}
  set macros [lsort -real -index 1 $macros]
  for {set index 1} {$index < [llength $macros]} {incr index} {
    set below [lindex $macros [expr {$index - 1}] 3]
    set above [lindex $macros $index 1]
    if {$above - $below >= 30.0} { lappend channels [list $below $above] }
  }
  return $channels
}

# Keep-outs of the groups, as boxes in um. Line stores keep 20 um, which
# holds their capture rows, and their channels keep both mouths free. The
# coefficient column keeps 10 um and the 100 um lane east of it, in which
# the mouths' wires turn, and each of its channels keeps its register
# blocks.
proc spare_keepouts {line coef} {
  set keepouts {}
  foreach box $line { lappend keepouts [spare_box_grow $box 20.0] }
  set line_west [tcl::mathfunc::min {*}[lmap box $line {lindex $box 0}]]
  set line_east [tcl::mathfunc::max {*}[lmap box $line {lindex $box 2}]]
  foreach channel [spare_channels $line] {
    lassign $channel bottom top
    lappend keepouts [list [expr {$line_west - 20.0}] $bottom [expr {$line_west + 40.0}] $top]
    lappend keepouts [list [expr {$line_east - 120.0}] $bottom [expr {$line_east + 20.0}] $top]
  }

  set coef_box [list [tcl::mathfunc::min {*}[lmap box $coef {lindex $box 0}]] [tcl::mathfunc::min {*}[lmap box $coef {lindex $box 1}]] \
    [tcl::mathfunc::max {*}[lmap box $coef {lindex $box 2}]] [tcl::mathfunc::max {*}[lmap box $coef {lindex $box 3}]]]
  lappend keepouts [spare_box_grow $coef_box 10.0]
  set coef_east [lindex $coef_box 2]
  lappend keepouts [list $coef_east [expr {[lindex $coef_box 1] - 10.0}] [expr {$coef_east + 100.0}] [expr {[lindex $coef_box 3] + 10.0}]]
  foreach channel [spare_channels $coef] {
    lassign $channel bottom top
    lappend keepouts [list $coef_east [expr {$bottom - 10.0}] [expr {$coef_east + 430.0}] [expr {$top + 10.0}]]
  }

  foreach window $::spare_corner_windows { lappend keepouts [spare_box_grow $window 20.0] }
  return $keepouts
}

proc spare_box_free {x0 y0 x1 y1 core keepouts} {
  lassign $core core_x0 core_y0 core_x1 core_y1
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} { return 0 }
  foreach keepout $keepouts {
    lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
    if {$x0 < $keep_x1 && $x1 > $keep_x0 && $y0 < $keep_y1 && $y1 > $keep_y0} { return 0 }
  }
  return 1
}

proc spare_site_free {x y core keepouts} {
  lassign $::spare_footprint width height
  spare_box_free [expr {$x - $width / 2}] [expr {$y - $height / 2}] [expr {$x + $width / 2}] [expr {$y + $height / 2}] $core $keepouts
}

# the SRAMs of each column as boxes in um
proc spare_macros {block} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set line {}
  set coef {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::macro_master} continue
    set box [$inst getBBox]
    set entry [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    if {[string match *u_line_bank* [$inst getName]]} { lappend line $entry } else { lappend coef $entry }
  }
  if {[llength $line] != 6 || [llength $coef] != 6} { error "spare plan: found [llength $line] line stores and [llength $coef] coefficient memories, not six of each" }
  list $line $coef
}

proc spare_keepouts_of {block} {
  spare_keepouts {*}[spare_macros $block]
}

# Group sites, as {group x y node_x node_y} with the footprint's centre
# and its grid node in um. Rows of the grid pass through the centres of
# the line-store channels, three rows to a pair, so that the capture
# registers there have groups in their own channel. A node in a keep-out
# moves to the nearest free point of its grid cell, and a cell without one
# gets no group.
proc spare_sites {block} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set area [$block getCoreArea]
  set core [list [expr {[$area xMin] / $dbu}] [expr {[$area yMin] / $dbu}] [expr {[$area xMax] / $dbu}] [expr {[$area yMax] / $dbu}]]
  lassign [spare_macros $block] line coef
  set keepouts [spare_keepouts $line $coef]

  set centres [lmap channel [spare_channels $line] { expr {([lindex $channel 0] + [lindex $channel 1]) / 2} }]
  set pitch_y [expr {([lindex $centres 1] - [lindex $centres 0]) / 3.0}]
  set pitch_x $::spare_pitch_x
  lassign $core core_x0 core_y0 core_x1 core_y1
  set first_y [expr {[lindex $centres 0] - floor(([lindex $centres 0] - $core_y0) / $pitch_y) * $pitch_y}]
  set first_x [expr {$core_x0 + 60.0}]

  # offsets within a grid cell, nearest first
  set offsets {}
  set steps_x [expr {int(($pitch_x / 2 - 20) / 6.0)}]
  set steps_y [expr {int(($pitch_y / 2 - 5) / 3.78)}]
  for {set i -$steps_x} {$i <= $steps_x} {incr i} {
    for {set j -$steps_y} {$j <= $steps_y} {incr j} {
      lappend offsets [list [expr {abs($i) * 6.0 + abs($j) * 3.78}] [expr {$i * 6.0}] [expr {$j * 3.78}]]
    }
  }
  set offsets [lsort -real -index 0 [lsort -real -index 2 [lsort -real -index 1 $offsets]]]

  set sites {}
  set row 0
  for {set y $first_y} {$y <= $core_y1} {set y [expr {$y + $pitch_y}]} {
    set column 0
    for {set x $first_x} {$x <= $core_x1} {set x [expr {$x + $pitch_x}]} {
      foreach offset $offsets {
        lassign $offset distance dx dy
        if {[spare_site_free [expr {$x + $dx}] [expr {$y + $dy}] $core $keepouts]} {
          lappend sites [list r${row}_c${column} [expr {$x + $dx}] [expr {$y + $dy}] $x $y]
          break
        }
      }
      incr column
    }
    incr row
  }
  return $sites
}
