# Metal-only ECO on the routed, filled layout

source flow/setup.tcl
source flow/report.tcl
source $::env(LAYOUT_HOOKS)
set started [clock milliseconds]
set start_dir $::env(ECO_START)
set eco_dir $::env(ECO_DIR)
set patch $::env(ECO_PATCH)
file mkdir $eco_dir
foreach name {final.odb final.lyt} {
  if {![file exists $start_dir/$name]} { error "no $start_dir/$name to start from" }
}

# The GDS merge takes the start's KLayout technology, which must name its
# LEFs in full, or the DEF's vias are lost with only a warning.
set file [open $start_dir/final.lyt]
set technology [read $file]
close $file
if {![regexp {<lef-files>/[^<]+</lef-files>} $technology]} {
  error "$start_dir/final.lyt names no LEF in full"
}

read_db $start_dir/final.odb
set ::clock_tree_built 1
read_sdc $func_sdc
design_settings
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Patch
# One edit a line: net NAME, connect INST PIN NET or disconnect INST PIN,
# with the names as the DEF writes them, and top_layer LAYER once to keep
# the new wires at or below LAYER. Anything else stops the stage.
set arguments {net 1 connect 3 disconnect 2 top_layer 1}
set edits {}
set file [open $patch]
set number 0
while {[gets $file line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {![llength $words]} continue
  set command [lindex $words 0]
  if {![dict exists $arguments $command] || [llength $words] != 1 + [dict get $arguments $command]} {
    error "$patch line $number: expected net NAME, connect INST PIN NET, disconnect INST PIN or top_layer LAYER, not '[string trim $line]'"
  }
  if {$command eq "top_layer"} {
    if {[info exists top_layer]} { error "$patch line $number: a second top_layer" }
    set top_layer [lindex $words 1]
    if {[[ord::get_db_tech] findLayer $top_layer] eq "NULL"} { error "$patch line $number: no layer $top_layer" }
    continue
  }
  lappend edits [list $number {*}$words]
}
close $file
if {![llength $edits]} { error "$patch holds no edits" }

# A top layer below Metal5 leaves the grid's straps and their masks alone.
if {[info exists top_layer]} {
  set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
} else {
  set top_layer Metal5
}

# Every cell's master and place, and every net's wiring, signal and supply,
# so that whatever the router moved besides the patched nets is found.
proc layout_state {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  set wiring {}
  foreach net [$::block getNets] {
    set encoding {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set count [$wire count]
      for {set index 0} {$index < $count} {incr index} {
        lappend encoding [$wire getOpcode $index] [$wire getData $index]
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        lappend encoding [$box isVia] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    dict set wiring [$net getName] $encoding
  }
  list $cells $wiring
}
lassign [layout_state] cells_before wiring_before

proc wire_length {net} {
  set wire [$net getWire]
  expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($::dbu)}
}

# Edits
# A pin leaves its old net first, so a spare input's tie net counts as
# changed too. Spares are dont_touch, which odb enforces on connections, so
# the mark is lifted for the edit and put back.
global_route -start_incremental
set changed {}
set connected {}
foreach edit $edits {
  lassign $edit number command first second third
  set where "$patch line $number"
  if {$command eq "net"} {
    if {[$block findNet $first] ne "NULL"} { error "$where: net $first exists already" }
    odb::dbNet_create $block $first
    dict set changed $first 0.0
    continue
  }
  set inst [$block findInst $first]
  if {$inst eq "NULL"} { error "$where: no cell $first" }
  set iterm [$inst findITerm $second]
  if {$iterm eq "NULL"} { error "$where: cell $first ([[$inst getMaster] getName]) has no pin $second" }
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getSigType] in {POWER GROUND}} { error "$where: $first/$second is a supply pin" }
  if {$command eq "connect"} {
    set net [$block findNet $third]
    if {$net eq "NULL"} { error "$where: no net $third" }
    if {[$net getSigType] in {POWER GROUND}} { error "$where: $third is a supply net" }
  }
  set dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    if {![dict exists $changed [$old getName]]} { dict set changed [$old getName] [wire_length $old] }
    $iterm disconnect
  }
  if {$command eq "connect"} {
    $iterm connect $net
    if {![dict exists $changed $third]} { dict set changed $third [wire_length $net] }
    lappend connected "$first/$second ([[$inst getMaster] getName]) to $third"
  } else {
    lappend connected "$first/$second ([[$inst getMaster] getName]) left open"
  }
  $inst setDoNotTouch $dont_touch
}

# Routes
# The changed nets lose their wires, so that they are routed whole from
# their new pins. Nothing is placed, and the fill stays.
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# Held wiring
# The router moves wires of other nets to make way for the new ones (one
# net beside a spare group in the rehearsal). So every net whose wire comes
# within ECO_HOLD_MARGIN um (default 30) of a changed net's pins is taken
# out of its reach: the wire is set aside, its shapes stand in as special
# wires, and the net is marked special, which the router does not route.
# The original wire goes back after the route.
set margin 30
if {[info exists ::env(ECO_HOLD_MARGIN)]} { set margin $::env(ECO_HOLD_MARGIN) }
set margin [expr {round($margin * $dbu)}]
set windows {}
foreach name [dict keys $changed] {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set box [$wire getBBox]
  set near 0
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
      set near 1
      break
    }
  }
  if {!$near} continue
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire $swire]
}
puts "held wiring: [llength $held] nets near the changed ones"

detailed_route -output_drc $eco_dir/route_drc.rpt -droute_end_iter 64 -top_routing_layer $top_layer -verbose 1
set router_violations [detailed_route_num_drvs]
foreach entry $held {
  lassign $entry net wire swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}

# Held layout
lassign [layout_state] cells_after wiring_after
set moved {}
dict for {name cell} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $cell} { lappend moved $name }
}
foreach name [dict keys $cells_after] {
  if {![dict exists $cells_before $name]} { lappend moved $name }
}
set rewired {}
dict for {name encoding} $wiring_before {
  if {[dict exists $changed $name]} continue
  if {![dict exists $wiring_after $name] || [dict get $wiring_after $name] ne $encoding} { lappend rewired $name }
}
foreach name [dict keys $wiring_after] {
  if {![dict exists $wiring_before $name] && ![dict exists $changed $name]} { lappend rewired $name }
}

# Checks
set antennas [check_antennas -report_file $eco_dir/antennas.txt]
set faults [wiring_faults]
drt::check_drc -output_file $eco_dir/drc.rpt
set file [open $eco_dir/drc.rpt]
set drc [regexp -all -line {^\s*violation type:} [read $file]]
close $file
set placement [expr {[catch {check_placement} message] ? "failed, $message" : "legal"}]

# Report
set report [open $eco_dir/metal_eco.rpt w]
puts $report "patch $patch on $start_dir/final.odb"
puts $report "nets rerouted: [dict size $changed], nets held as special wires: [llength $held]"
dict for {name before} $changed {
  puts $report [format "  %s: wire %.1f um before, %.1f um after" $name $before [wire_length [$block findNet $name]]]
}
puts $report "pins connected: [llength $connected]"
foreach entry $connected { puts $report "  $entry" }
puts $report "router violations: $router_violations"
puts $report "design rule violations: $drc"
puts $report "antenna violations: $antennas"
puts $report "wiring faults: $faults"
puts $report "placement: $placement"
puts $report "cells moved, added or removed: [llength $moved] [lrange $moved 0 19]"
puts $report "other nets rewired: [llength $rewired] [lrange $rewired 0 19]"
close $report
if {[llength $moved] || [llength $rewired]} {
  error "the route moved [llength $moved] cells and the wiring of [llength $rewired] nets outside the patch, see $eco_dir/metal_eco.rpt"
}
if {$router_violations || $drc || $antennas || $faults || $placement ne "legal"} {
  error "the patched layout has $router_violations router, $drc rule and $antennas antenna violations, $faults wiring faults and placement $placement, see $eco_dir/metal_eco.rpt"
}

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v
file copy -force $start_dir/final.lyt $eco_dir/final.lyt

# timing of the patched paths on extracted wires
extract_corner_parasitics $eco_dir/parasitics
read_sdc $func_sdc
set report [open $eco_dir/metal_eco.rpt a]
foreach entry $connected {
  set pin [get_pins -quiet [lindex [split $entry] 0]]
  if {$pin eq "" || [get_property $pin direction] ne "output"} continue
  set figures {}
  foreach {kind corner} {max slow max fast min slow min fast} {
    set paths [find_timing_paths -through $pin -path_delay $kind -corner $corner -group_path_count 1 -sort_by_slack]
    if {[llength $paths]} {
      lappend figures [format %.3f [get_property [lindex $paths 0] slack]]
    } else {
      lappend figures none
    }
  }
  puts $report "slack through [get_full_name $pin]: setup [lindex $figures 0] ns at slow, [lindex $figures 1] ns at fast, hold [lindex $figures 2] ns at slow, [lindex $figures 3] ns at fast"
}
close $report
report_stage_figures metal_eco
set report [open $eco_dir/metal_eco.rpt a]
puts $report [format "wall time: %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
close $report
