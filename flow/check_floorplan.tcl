# Floorplan and scan targets, held against the placed design

source flow/setup.tcl
read_db $results/place.odb
read_sdc $func_sdc
design_settings

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

proc microns {value} { expr {double($value) / $::dbu} }

set die [$block getDieArea]
set core [$block getCoreArea]
set die_left [$die xMin]
set die_right [$die xMax]
set die_bottom [$die yMin]
set die_top [$die yMax]
set core_width [microns [expr {[$core xMax] - [$core xMin]}]]
set core_height [microns [expr {[$core yMax] - [$core yMin]}]]
set tolerance [expr {round(0.01 * $dbu)}]

# utilization at the start of placement
# The floorplan's netlist, with each flop at the area of its scan twin, over
# the core, SRAMs included.
set area 0.0
set section 0
set def [open $results/floorplan.def]
while {[gets $def line] >= 0} {
  if {[string match "COMPONENTS *" $line]} { set section 1; continue }
  if {[string match "END COMPONENTS*" $line]} break
  if {$section && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
    if {[dict exists $scan_twins $name]} { set name [dict get $scan_twins $name] }
    set master [$db findMaster $name]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
close $def
set start [expr {100.0 * $area / ($core_width * $core_height)}]
# The outline was set at the RTL freeze for 62%, and 1 point either way
# passes. The outline is kept since, and a later netlist may fill half a
# point more: the hclk copy of the coefficient read word after the freeze
# adds 0.5 points, and the west lane takes 0.5 points of core.
result [expr {$start >= 61.0 && $start <= 63.5}] [format "utilization at start %.1f%% (62%% at the freeze outline, 61 to 63.5%% on it)" $start]

set placed 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed [expr {$placed + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {![$master isBlock]} { incr cells }
}
puts [format "INFO utilization after placement %.1f%%, %d standard cells" [expr {100.0 * $placed / ($core_width * $core_height)}] $cells]

# outline
set die_width [microns [expr {$die_right - $die_left}]]
set die_height [microns [expr {$die_top - $die_bottom}]]
result [expr {$die_width * $die_height <= 7.0e6}] \
  [format "outline %.1f x %.1f um, %.3f mm2 (at most 7)" $die_width $die_height [expr {$die_width * $die_height / 1e6}]]
result [expr {abs($die_width / $die_height - 1.6) <= 0.1}] [format "aspect ratio %.2f (about 1.6)" [expr {$die_width / $die_height}]]

# SRAM columns
set line_column {}
set coef_column {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set box [$inst getBBox]
  set entry [list [$box yMin] [$inst getOrient] [$box xMin] [$box xMax] [$box yMax] [$inst getName]]
  if {[string match *u_line_bank* [$inst getName]]} {
    lappend line_column $entry
  } elseif {[string match *u_coef_bank* [$inst getName]]} {
    lappend coef_column $entry
  }
}
foreach {label column expected} [list "line-store column" $line_column {80.0 80.0 80.0} "coefficient column" $coef_column {120.0 110.0 100.0}] {
  set column [lsort -integer -index 0 $column]
  result [expr {[llength $column] == 6}] "$label holds [llength $column] SRAMs (6)"
  if {[llength $column] != 6} continue

  # Pairs from the south: the lower macro mirrored so its pins face up, the
  # upper one unmirrored with its pins facing down into the same channel.
  set orients [lmap entry $column { lindex $entry 1 }]
  result [expr {$orients eq {MX R0 MX R0 MX R0}}] "$label orientations from the south: $orients (MX R0 MX R0 MX R0)"

  set lefts [lsort -unique [lmap entry $column { lindex $entry 2 }]]
  result [expr {[llength $lefts] == 1}] "$label macros share one west edge"

  set top [tcl::mathfunc::max {*}[lmap entry $column { lindex $entry 4 }]]
  result [expr {abs($top - [$core yMax]) <= $tolerance}] \
    [format "$label flush with the north core edge (%.2f um below it)" [microns [expr {[$core yMax] - $top}]]]
  set channels {}
  set gaps {}
  for {set index 1} {$index < 6} {incr index} {
    set space [microns [expr {[lindex $column $index 0] - [lindex $column [expr {$index - 1}] 4]}]]
    if {$index % 2} { lappend channels [format %.1f $space] } else { lappend gaps [format %.1f $space] }
  }
  set off [tcl::mathfunc::max {*}[lmap channel $channels target $expected { expr {abs($channel - $target)} }]]
  result [expr {$off <= 2.0}] "$label pin channels $channels um from the south ($expected)"
  result [expr {[tcl::mathfunc::min {*}$gaps] >= 12.0 && [tcl::mathfunc::max {*}$gaps] <= 18.0}] \
    "$label gaps between pairs $gaps um (about 15)"
}
set line_column [lsort -integer -index 0 $line_column]
set coef_column [lsort -integer -index 0 $coef_column]
set line_left [lindex $line_column 0 2]
set line_right [lindex $line_column 0 3]
set coef_left [lindex $coef_column 0 2]
set coef_right [lindex $coef_column 0 3]
set column_bottom [lindex $line_column 0 0]
result [expr {abs($line_left - [$core xMin]) <= $tolerance}] "line-store column against the west core edge"
result [expr {$line_right < $coef_left}] "coefficient column east of the line-store column"

# keep-outs
# No standard cell within 5 um of an SRAM, nor in the gaps between pairs.
set halo [expr {round(5.0 * $dbu) - $tolerance}]
set keepouts {}
foreach column [list $line_column $coef_column] {
  foreach entry $column {
    lassign $entry bottom orient left right top
    lappend keepouts [list [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] [expr {$top + $halo}]]
  }
  for {set index 2} {$index < 6} {incr index 2} {
    lappend keepouts [list [lindex $column 0 2] [lindex $column [expr {$index - 1}] 4] [lindex $column 0 3] [lindex $column $index 0]]
  }
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout left bottom right top
    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
      lappend intruders [$inst getName]
      break
    }
  }
}
result [expr {[llength $intruders] == 0}] "no cell in the SRAM keep-outs ([llength $intruders] found[expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}])"

# pin sides
proc pin_place {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { return {} }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set side ""
  if {[$box xMin] <= $::die_left} { set side west }
  if {[$box xMax] >= $::die_right} { set side east }
  if {[$box yMin] <= $::die_bottom} { set side south }
  if {[$box yMax] >= $::die_top} { set side north }
  list $side [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $layer
}

set misplaced {}
set pin_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lassign [pin_place $name] side x y layer
  dict set pin_layers $layer 1
  set ok 1
  switch -regexp -- $name {
    {^in_} {
      set ok [expr {$side eq "west" && $y <= $column_bottom}]
    }
    {^out_} {
      set ok [expr {$side eq "east"}]
    }
    {^(ahb_|hclk$|hresetn$|irq$)} {
      set ok [expr {$side eq "south" && $x >= $coef_left && $x <= $coef_right}]
    }
    {^(scan_|test_mode$)} {
      set ok [expr {$side eq "south"}]
    }
    {^(pix_clk|pix_rst_n)$} {
      set ok [expr {$side eq "south" && abs($x - ($die_left + $die_right) / 2.0) <= 0.02 * ($die_right - $die_left)}]
    }
    default {
      set ok 0
    }
  }
  if {!$ok} { lappend misplaced "$name ($side)" }
}
result [expr {[llength $misplaced] == 0}] "pin sides: pixel input west by the south band, pixel output east, AHB-Lite south under the coefficient column, scan south, pixel clock and reset south centre ([llength $misplaced] misplaced[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}])"

# routing layers
# Signals between Metal2 and Metal5, TopMetal1 for power alone, and nothing
# on TopMetal2.
set tech [$db getTech]
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set clock_highest [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]
result [expr {$lowest eq "Metal2" && $highest eq "Metal5" && $clock_highest eq "Metal5"}] \
  "routing layers: signals $lowest to $highest, clocks up to $clock_highest (Metal2 to Metal5)"
set signal_pin_layers [lsort [dict keys $pin_layers]]
result [expr {[llength [lsearch -all -inline -regexp $signal_pin_layers {^(Metal1|TopMetal1|TopMetal2)$}]] == 0}] \
  "signal pins on $signal_pin_layers"

set high_signal 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getName] in {TopMetal1 TopMetal2}} { incr high_signal; break }
  }
}
result [expr {$high_signal == 0}] "no signal wire on TopMetal1 or TopMetal2 ($high_signal nets)"

set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { dict set supply_layers [[$box getTechLayer] getName] 1 }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { dict set supply_pin_layers [[$box getTechLayer] getName] 1 }
    }
  }
}
result [expr {![dict exists $supply_layers TopMetal2] && [dict exists $supply_layers TopMetal1]}] \
  "supply straps on [lsort [dict keys $supply_layers]] (TopMetal1, no TopMetal2)"
result [expr {[info exists supply_pin_layers] && [lsort [dict keys $supply_pin_layers]] eq "TopMetal1"}] \
  "supply pins on [expr {[info exists supply_pin_layers] ? [lsort [dict keys $supply_pin_layers]] : "nothing"}] (TopMetal1)"

# scan chains
# Each scan_in[k] leads through SCD and Q to scan_out[k]. Every scan flop is
# in exactly one chain, chain 15 holds the fabric flops and no chain ends on
# the first flop of a synchronizer.
set fabric {}
foreach cell [all_registers -clock [get_clocks hclk] -cells] {
  dict set fabric [[sta::sta_to_db_inst $cell] getName] 1
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} { dict set scan_flops [$inst getName] 0 }
}
# Repair may have put buffers or inverter pairs on the way, so nets are
# followed through them.
proc buffered_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend loads $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
        set output [[$iterm getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

set chain_faults {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set sink [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  set last ""
  set reached 0
  while {$net ne "NULL"} {
    set next ""
    foreach load [buffered_loads $net] {
      if {$load eq $sink} { set reached 1 }
      if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SCD"} { set next [$load getInst] }
    }
    if {$next eq ""} break
    set name [$next getName]
    if {[dict get $scan_flops $name]} { lappend chain_faults "$name twice"; break }
    dict set scan_flops $name 1
    if {($chain == 15) != [dict exists $fabric $name]} { lappend chain_faults "$name in chain $chain" }
    incr length
    set last $name
    set reached 0
    set net [[$next findITerm Q] getNet]
  }
  if {$length == 0 || !$reached} { lappend chain_faults "chain $chain does not reach scan_out\[$chain\]" }
  if {[string match *meta* $last]} { lappend chain_faults "chain $chain ends on $last" }
  puts "INFO scan chain $chain: $length flops"
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained} { lappend chain_faults "$unchained scan flops in no chain" }
result [expr {[llength $chain_faults] == 0}] "16 scan chains ([llength $chain_faults] faults[expr {[llength $chain_faults] ? ": [lrange $chain_faults 0 4]" : ""}])"

# density of each floorplan region
# Cell area over the row area left for cells. The MAC region has to start
# at 55% or less, because the clock tree, scan and repair add 15 to 20 points.
set regions [list \
  "line-store column" $line_left $column_bottom $line_right [$core yMax] \
  "window" $line_right $column_bottom $coef_left [$core yMax] \
  "coefficient column" $coef_left $column_bottom $coef_right [$core yMax] \
  "south band" [$core xMin] [$core yMin] $coef_right $column_bottom \
  "MAC arrays" $coef_right [$core yMin] [$core xMax] [$core yMax]]
proc overlap {a_left a_bottom a_right a_top b_left b_bottom b_right b_top} {
  set width [expr {min($a_right, $b_right) - max($a_left, $b_left)}]
  set height [expr {min($a_top, $b_top) - max($a_bottom, $b_bottom)}]
  expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}
}
set blockages [lmap blockage [$block getBlockages] { set box [$blockage getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
foreach {label left bottom right top} $regions {
  set room 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set room [expr {$room + [overlap [$box xMin] [$box yMin] [$box xMax] [$box yMax] $left $bottom $right $top]}]
    foreach blockage $blockages {
      lassign $blockage b_left b_bottom b_right b_top
      set room [expr {$room - [overlap [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [expr {max($left, $b_left)}] [expr {max($bottom, $b_bottom)}] [expr {min($right, $b_right)}] [expr {min($top, $b_top)}]]}]
    }
  }
  set used 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      set used [expr {$used + double([$box dx]) * [$box dy]}]
    }
  }
  set density [expr {$room > 0 ? 100.0 * $used / $room : 0.0}]
  set text [format "%s density %.1f%% (%.0f um2 of cells in %.0f um2 of rows)" $label $density [expr {$used / $dbu / $dbu}] [expr {$room / $dbu / $dbu}]]
  if {$label eq "MAC arrays"} {
    result [expr {$density <= 55.0}] "$text, at most 55%"
  } else {
    puts "INFO $text"
  }
}

puts "[expr {$failures ? "FAIL" : "PASS"}] floorplan and scan targets: $failures failed"
exit [expr {$failures ? 1 : 0}]
