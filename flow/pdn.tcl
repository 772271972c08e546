# Power grid

source flow/setup.tcl
read_db $results/floorplan.odb
design_settings

# supply nets
# The SRAM's periphery (VDD!) and array (VDDARRAY!) supplies both go to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails feed vertical TopMetal1 straps, which are also the block's
# supply pins. TopMetal2 belongs to the chip grid. The straps are 2.2 um
# wide and alternate VDD and VSS 37.8 um apart, so their via stacks take
# about 6% of the vertical signal tracks, and six of the 17 in a routing
# cell that holds one. The offset keeps the nearest strap outside each
# column more than 20 um from the east edges of both columns and the west
# edge of the coefficient column, where the wires from the channel mouths
# turn.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 26.8 -spacing 35.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAM's supply pins run up its Metal4. Metal5 straps cross them and
# reach the TopMetal1 straps above. At a 20 um pitch every macro gets VDD
# straps over both its periphery (the 39 um next to its pins) and its array.
define_pdn_grid -name sram -macro -cells $macro_master -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0 -spacing 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Coefficient channel mouths
# A strap's via stacks down to the Metal1 rails take about 4 of the 23
# horizontal tracks of a routing cell and 6 of its 17 vertical ones. Every
# coefficient channel sends its 256 bits out by its mouths, and a strap
# stands within 19 um of each mouth, so we leave out the stacks inside a
# channel within 60 um of a mouth and just outside it within 25 um. Those
# rails are fed by the next straps of their supply, at most 227 um apart.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set inner_reach [expr {round(60.0 * $dbu)}]
set outer_reach [expr {round(25.0 * $dbu)}]
set stack_size_limit [expr {round(5.0 * $dbu)}]
set coef_memories {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[regexp {u_coef_bank.*g_mem\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    dict set coef_memories $index $inst
  }
}
if {[dict size $coef_memories] != 6} {
  error "expected six coefficient memories, found [dict size $coef_memories]"
}
set mouth_boxes {}
for {set pair 0} {$pair < 3} {incr pair} {
  set lower [[dict get $coef_memories [expr {2 * $pair}]] getBBox]
  set upper [[dict get $coef_memories [expr {2 * $pair + 1}]] getBBox]
  set bottom [$lower yMax]
  set top [$upper yMin]
  set west [$lower xMin]
  set east [$lower xMax]
  if {$top <= $bottom} { error "coefficient pair $pair has no channel" }
  lappend mouth_boxes \
    [list $west $bottom [expr {$west + $inner_reach}] $top] \
    [list [expr {$east - $inner_reach}] $bottom $east $top] \
    [list [expr {$west - $outer_reach}] [expr {$bottom - $outer_reach}] $west [expr {$top + $outer_reach}]] \
    [list $east [expr {$bottom - $outer_reach}] [expr {$east + $outer_reach}] [expr {$top + $outer_reach}]]
}
proc inside_any {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
  }
  return 0
}
set removed_vias 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getDX] > $stack_size_limit || [$box getDY] > $stack_size_limit} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      # over an SRAM the straps meet the SRAM grid, which keeps its vias
      if {[inside_any $x $y $macro_boxes] || ![inside_any $x $y $mouth_boxes]} continue
      if {[$box isVia]} { incr removed_vias }
      odb::dbSBox_destroy $box
    }
  }
}
if {$removed_vias == 0} { error "no via stack found at the coefficient channel mouths" }
puts "coefficient channel mouths: $removed_vias vias of the strap stacks left out"

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $results/pdn.odb
write_def $results/pdn.def
