# Placement with scan chains

source flow/setup.tcl
read_db $results/pdn.odb
read_sdc $func_sdc
design_settings

# The layout leaves scan_en and test_mode free, where the functional SDC
# holds them at 0. Shift paths are then timed and get hold repair, and both
# nets are buffered to the fanout limit instead of keeping all their loads.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops
# Every flop becomes its scan twin now, so that placement sees their size
# and the scan enable net. The twin has two more pins, which the database
# refuses to swap, so each flop is rebuilt under its own name.
set scan_en [[$block findBTerm scan_en] getNet]
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $scan_twins [$master getName]]} continue
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins [$master getName]]] $name]
  foreach {pin net} $pins { [$twin findITerm $pin] connect $net }
  [$twin findITerm SCE] connect $scan_en
  lappend scan_flops $twin
}
puts "scan flops: [llength $scan_flops]"

# synchronizer stages, by their wrappers
source flow/synchronizers.tcl
set synchronizers [synchronizer_chains $block $::env(SYNCHRONIZER_LIST)]
puts "synchronizers: [llength $synchronizers] with [llength [concat {*}[lmap entry $synchronizers {concat {*}[lindex $entry 2]}]]] stage flops"

# Capture registers at the SRAM pins
# The SRAM's clock-to-output leaves its capture registers little of the
# period, so each line store's capture registers stand in its channel, in
# the two rows next to its pin edge and each beside its A_DOUT pin. The
# coefficient memories' read and write bits leave and enter by the east
# mouth of their channel, next to the MAC arrays. The capture (E7) and
# read registers of a pair stand in a block east of it, where the
# broadcast starts, and the staging registers of the write word in a block
# beside it, both behind a 100 um lane that keeps the mouth free for the
# routes that turn there. All of these are held while the rest is spread,
# and legalized with it.
proc capture_flops {macro pattern} {
  set flops {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {[[$load getMTerm] getName] ne "D" || ![string match $pattern [$inst getName]]} continue
      set box [$iterm getBBox]
      lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] $inst]
    }
  }
  lsort -integer -index 0 $flops
}
proc snap {value grid origin} {
  expr {$origin + round(double($value - $origin) / $grid) * $grid}
}

set core [$block getCoreArea]
set site [expr {round(0.48 * $dbu)}]
set row [expr {round(3.78 * $dbu)}]
set halo [expr {round(5.0 * $dbu)}]
set held {}
set line_capture 0
set coef_capture 0
set coef_pairs {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $macro_master} continue
  set box [$macro getBBox]
  if {[string match *u_line_bank* [$macro getName]]} {
    # rows next to the pin edge: above a mirrored macro, below an upright one
    set flops [capture_flops $macro *capture*]
    if {[$macro getOrient] eq "MX"} {
      set first [expr {[$core yMin] + int(ceil(double([$box yMax] + $halo - [$core yMin]) / $row)) * $row}]
      set rows [list $first [expr {$first + $row}]]
    } else {
      set last [expr {[$core yMin] + int(floor(double([$box yMin] - $halo - [$core yMin]) / $row)) * $row - $row}]
      set rows [list $last [expr {$last - $row}]]
    }
    set ends [list [$box xMin] [$box xMin]]
    set index 0
    foreach entry $flops {
      lassign $entry pin_x pin_y inst
      set lane [expr {$index % 2}]
      set width [[$inst getMaster] getWidth]
      set x [snap [expr {$pin_x - $width / 2}] $site [$core xMin]]
      set x [expr {max($x, [lindex $ends $lane])}]
      $inst setOrient R0
      $inst setLocation $x [lindex $rows $lane]
      $inst setPlacementStatus FIRM
      lset ends $lane [expr {$x + $width}]
      lappend held $inst
      incr index
      incr line_capture
    }
  } else {
    # the pair's two macros share one block, found by the channel between them
    set pair [expr {[regexp {g_mem\\?\[(\d+)\\?\]} [$macro getName] -> k] ? $k / 2 : -1}]
    dict lappend coef_pairs $pair $macro
  }
}
# Registers in a block of rows centred on a channel, filled column by
# column away from the column of macros: east from x when step is 1, west
# from it when step is -1. Columns stand 2.4 um apart, so that Metal2
# keeps five free tracks between them for the wires that cross the block.
proc place_block {flops x centre step {rows 24}} {
  set y0 [snap [expr {$centre - $rows * $::row / 2}] $::row [$::core yMin]]
  set index 0
  set pitch [column_pitch $flops]
  if {$step < 0} { set x [expr {$x - $pitch}] }
  foreach entry $flops {
    set inst [lindex $entry 2]
    if {$index > 0 && $index % $rows == 0} { set x [expr {$x + $step * $pitch}] }
    $inst setOrient [expr {(($index % $rows) % 2) ? "MX" : "R0"}]
    $inst setLocation $x [expr {$y0 + ($index % $rows) * $::row}]
    $inst setPlacementStatus FIRM
    lappend ::held $inst
    incr index
  }
  return $index
}
proc column_pitch {flops} {
  expr {[tcl::mathfunc::max {*}[lmap entry $flops {[[lindex $entry 2] getMaster] getWidth}]] + 5 * $::site}
}

# The flops that drive a macro's A_DIN pins, as {x y inst} by pin position.
proc staging_flops {macro pattern} {
  set flops {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DIN* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match $pattern [[$driver getInst] getName]]} continue
    set box [$iterm getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$driver getInst]]
  }
  lsort -integer -index 0 $flops
}

set staging 0
set lane [expr {round(100.0 * $dbu)}]
dict for {pair macros} $coef_pairs {
  set capture {}
  set stage {}
  set bottom {}
  set top {}
  foreach macro $macros {
    set box [$macro getBBox]
    lappend bottom [$box yMin]
    lappend top [$box yMax]
    lappend capture {*}[capture_flops $macro *pipe_q*] {*}[capture_flops $macro *read_q*]
    lappend stage {*}[staging_flops $macro *stage_q*]
  }
  set left [tcl::mathfunc::min {*}[lmap macro $macros {[$macro getBBox] xMin}]]
  set right [tcl::mathfunc::max {*}[lmap macro $macros {[$macro getBBox] xMax}]]
  set centre [expr {([tcl::mathfunc::min {*}$top] + [tcl::mathfunc::max {*}$bottom]) / 2}]
  set x [snap [expr {$right + $lane}] $site [$core xMin]]
  set count [place_block [lsort -integer -index 0 $capture] $x $centre 1]
  incr coef_capture $count
  set x [expr {$x + int(ceil($count / 24.0)) * [column_pitch $capture]}]
  incr staging [place_block [lsort -integer -index 0 $stage] $x $centre 1]
}
puts "registers held at the SRAMs: $line_capture capture registers of the line stores, $coef_capture of the coefficient memories, $staging staging registers"

# First placement, for the chains
# Cells spread to half of the free rows at most, which keeps the MAC region
# below the 55% it may start at and leaves room for the clock tree, scan and
# repair.
global_placement -skip_io -density 0.50

# Scan chains
# Chain 15 takes the fabric flops and chains 0 to 14 share the pixel flops.
# The pixel flops are cut into 15 stripes of equal count from west to east.
# Each chain climbs the west half of its stripe and comes back down the east
# half, so that both its ends lie near the south edge. A chain never ends on
# the first flop of a synchronizer (meta in the synchronizer wrappers),
# whose output may be metastable.
set fabric_names {}
foreach cell [all_registers -clock [get_clocks hclk] -cells] {
  dict set fabric_names [[sta::sta_to_db_inst $cell] getName] 1
}
set pixel_flops {}
set fabric_flops {}
foreach inst $scan_flops {
  set box [$inst getBBox]
  set entry [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  if {[dict exists $fabric_names [$inst getName]]} {
    lappend fabric_flops $entry
  } else {
    lappend pixel_flops $entry
  }
}

set chains {}
set pixel_flops [lsort -integer -index 0 $pixel_flops]
set count [llength $pixel_flops]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend chains [lrange $pixel_flops [expr {$chain * $count / 15}] [expr {($chain + 1) * $count / 15 - 1}]]
}
lappend chains [lsort -integer -index 0 $fabric_flops]

set bin [expr {round(20.0 * $dbu)}]
set orders {}
foreach stripe $chains {
  set half [expr {[llength $stripe] / 2}]
  set west [lrange $stripe 0 [expr {$half - 1}]]
  set east [lrange $stripe $half end]
  set order {}
  foreach {part up} [list $west 1 $east 0] {
    set rows {}
    foreach entry $part {
      dict lappend rows [expr {[lindex $entry 1] / $bin}] $entry
    }
    set keys [lsort -integer [dict keys $rows]]
    if {!$up} { set keys [lreverse $keys] }
    set forward 1
    foreach key $keys {
      set row [lsort -integer -index 0 [dict get $rows $key]]
      if {!$forward} { set row [lreverse $row] }
      foreach entry $row { lappend order [lindex $entry 2] }
      set forward [expr {!$forward}]
    }
  }
  lappend orders $order
}

# The later stages of a synchronizer follow its first stage in the chain,
# so that the net between two stages carries the next stage alone.
proc chain_position {orders inst} {
  for {set chain 0} {$chain < [llength $orders]} {incr chain} {
    set at [lsearch -exact [lindex $orders $chain] $inst]
    if {$at >= 0} { return [list $chain $at] }
  }
  error "[$inst getName] is in no scan chain"
}
foreach entry $synchronizers {
  foreach stages [lindex $entry 2] {
    foreach stage [lrange $stages 1 end] {
      lassign [chain_position $orders $stage] chain at
      lset orders $chain [lreplace [lindex $orders $chain] $at $at]
    }
    lassign [chain_position $orders [lindex $stages 0]] chain at
    lset orders $chain [linsert [lindex $orders $chain] [expr {$at + 1}] {*}[lrange $stages 1 end]]
  }
}

# Chain ends
# Each chain ends on a flop whose asynchronous reset is wired, so that
# scan_out is known once reset is released. Only the control units have
# such flops, so a chain whose stripe holds none takes the nearest one from
# another chain of its clock.
proc wired_reset {inst} {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return 0 }
  set net [$iterm getNet]
  if {[llength [$net getBTerms]]} { return 1 }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [expr {![string match sg13g2_tie* [[[$other getInst] getMaster] getName]]}]
    }
  }
  return 0
}
proc chain_end {inst} {
  expr {[wired_reset $inst] && ![string match *meta* [$inst getName]]}
}

# A later stage of a synchronizer stays behind the stage before it, so it
# is never taken to end another chain.
set later_stages {}
foreach entry $synchronizers {
  foreach stages [lindex $entry 2] {
    foreach stage [lrange $stages 1 end] { dict set later_stages [$stage getName] 1 }
  }
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Chains whose last flop will do keep it. The others are served nearest
# pair first, which keeps the longest detour short.
set ends {}
set open_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  set last [lindex $orders $chain end]
  if {[chain_end $last]} {
    dict set ends [$last getName] 1
  } else {
    lappend open_chains $chain
  }
}
set pairs {}
foreach chain $open_chains {
  lassign [centre [lindex $orders $chain end]] last_x last_y
  for {set other 0} {$other < 16} {incr other} {
    if {($other == 15) != ($chain == 15)} continue
    foreach inst [lindex $orders $other] {
      if {[dict exists $ends [$inst getName]] || [dict exists $later_stages [$inst getName]] || ![chain_end $inst]} continue
      lassign [centre $inst] x y
      lappend pairs [list [expr {abs($x - $last_x) + abs($y - $last_y)}] $chain $inst]
    }
  }
}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair distance chain inst
  if {$chain ni $open_chains || [dict exists $ends [$inst getName]]} continue
  for {set donor 0} {$donor < 16} {incr donor} {
    set at [lsearch -exact [lindex $orders $donor] $inst]
    if {$at >= 0} break
  }
  lset orders $donor [lreplace [lindex $orders $donor] $at $at]
  lset orders $chain [concat [lindex $orders $chain] [list $inst]]
  dict set ends [$inst getName] 1
  set open_chains [lsearch -all -inline -not -exact $open_chains $chain]
  puts [format "scan chain %d ends on %s, %.0f um from its last flop" $chain [$inst getName] [expr {$distance / $dbu}]]
}
if {[llength $open_chains]} { error "no flop with a wired reset is left to end scan chains $open_chains" }

set chain 0
foreach order $orders {
  set source [$block findBTerm "scan_in\[$chain\]"]
  set previous [$source getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $source connect $previous
  }
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $q connect $previous
    }
  }

  # The scan output leaves its tie cell for the last flop of the chain.
  set sink [$block findBTerm "scan_out\[$chain\]"]
  set tied [$sink getNet]
  $sink disconnect
  $sink connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
  }
  puts "scan chain $chain: [llength $order] flops"
  incr chain
}

# pins near their logic, then the full placement
# The full placement spreads to 45%, which the MAC region has room for and
# which thins the cells beside the coefficient column, where the wires of
# the channel mouths and of the AHB-Lite bus meet.
source flow/pins.tcl
global_placement -timing_driven -routability_driven -density 0.45

# The capture registers are legalized with the rest from here on.
foreach inst $held { $inst setPlacementStatus PLACED }

# Synchronizers
# The stages of each synchronizer are stacked in consecutive rows, one
# column a bit, at the centre of the cells that its last stage drives, and
# held there, so that no later legalization moves them. The nets between
# stages are dont_touch, so that repair never buffers them. The long wire
# is then on the first stage's input, which the crossing's 8.0 ns bound
# covers. One whose last stage drives another synchronizer's first stage,
# through a gate or not, is placed after that one, and such a gate goes
# beside the stack.
# The scan chain code above uses row for a list, so the pitch has a name of its own.
set row_pitch [expr {round(3.78 * $dbu)}]
set row_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set obstacles {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] isBlock]} {
    set box [$macro getBBox]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The row orientation if a cell of this width fits at x in the row at y
# and overlaps no obstacle, else empty.
proc sync_fits {x y width} {
  if {![dict exists $::row_segments $y]} { return "" }
  foreach box $::obstacles {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $::row_pitch > $y0} { return "" }
  }
  foreach segment [dict get $::row_segments $y] {
    lassign $segment x0 x1 orient
    if {$x >= $x0 && $x + $width <= $x1 && ($x - $x0) % $::site == 0} { return $orient }
  }
  return ""
}

# Lower-left corner nearest to x y for columns by rows cells of this
# width, as {x y orients}, searched in windows that grow to 600 um.
proc sync_spot {x y width columns rows} {
  set x [snap [expr {$x - $columns * $width / 2}] $::site [$::core xMin]]
  set y [snap [expr {$y - $rows * $::row_pitch / 2}] $::row_pitch [$::core yMin]]
  foreach reach {10 40 200 600} {
    set row_steps [expr {int($reach * $::dbu / $::row_pitch)}]
    set site_steps [expr {int($reach * $::dbu / $::site)}]
    set candidates {}
    for {set dy -$row_steps} {$dy <= $row_steps} {incr dy} {
      for {set dx -$site_steps} {$dx <= $site_steps} {incr dx} {
        lappend candidates [list [expr {abs($dx) * $::site + abs($dy) * $::row_pitch}] $dx $dy]
      }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate cost dx dy
      set spot_x [expr {$x + $dx * $::site}]
      set spot_y [expr {$y + $dy * $::row_pitch}]
      set orients {}
      for {set stage 0} {$stage < $rows} {incr stage} {
        set orient [sync_fits $spot_x [expr {$spot_y + $stage * $::row_pitch}] [expr {$columns * $width}]]
        if {$orient eq ""} break
        lappend orients $orient
      }
      if {[llength $orients] == $rows} { return [list $spot_x $spot_y $orients] }
    }
  }
  error "no free rows for a synchronizer near [expr {$x / $::dbu}] [expr {$y / $::dbu}] um"
}

set sync_flops [concat {*}[lmap entry $synchronizers {concat {*}[lindex $entry 2]}]]
set placed_flops {}
set waiting $synchronizers
while {[llength $waiting]} {
  set later {}
  foreach entry $waiting {
    lassign $entry instance wrapper chains
    set receivers {}
    foreach chain $chains {
      lappend receivers {*}[synchronizer_receivers [lindex $chain end] $chain]
    }
    if {[llength [lmap inst $receivers { expr {$inst in $sync_flops && $inst ni $placed_flops ? $inst : [continue]} }]]} {
      lappend later $entry
      continue
    }
    if {![llength $receivers]} { error "synchronizer $instance drives no cell" }
    set sum_x 0
    set sum_y 0
    foreach inst $receivers {
      set box [$inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set width [tcl::mathfunc::max {*}[lmap inst [concat {*}$chains] {[$inst getMaster] getWidth}]]
    set rows [tcl::mathfunc::max {*}[lmap chain $chains {llength $chain}]]
    lassign [sync_spot [expr {$sum_x / [llength $receivers]}] [expr {$sum_y / [llength $receivers]}] $width [llength $chains] $rows] x y orients
    set column 0
    foreach chain $chains {
      set stage 0
      foreach inst $chain {
        $inst setOrient [lindex $orients $stage]
        $inst setLocation [expr {$x + $column * $width}] [expr {$y + $stage * $row_pitch}]
        $inst setPlacementStatus FIRM
        if {$stage > 0} { [[[lindex $chain [expr {$stage - 1}]] findITerm Q] getNet] setDoNotTouch 1 }
        lappend placed_flops $inst
        incr stage
      }
      incr column
    }
    lappend obstacles [list $x $y [expr {$x + [llength $chains] * $width}] [expr {$y + $rows * $row_pitch}]]

    # gates on the last stages' outputs go beside the stack and are legalized with the rest
    foreach chain $chains {
      foreach gate [synchronizer_gates [lindex $chain end]] {
        $gate setLocation [expr {$x + [llength $chains] * $width}] $y
      }
    }
    puts [format "synchronizer %s: %d x %d stages at %.1f %.1f um, beside %d receiving cells" $instance [llength $chains] $rows \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $receivers]]
  }
  if {[llength $later] == [llength $waiting]} { error "synchronizers that drive each other: [lmap entry $later {lindex $entry 0}]" }
  set waiting $later
}

# repair
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# Spare cells
# Groups go in once the logic is placed and repaired, and each of their
# cells takes free sites near its group's grid node, so that no placed
# cell moves for them. They are held there. Every input is tied within
# the group, the NAND2's high and the rest low, and outputs stay open.
# Gates and ties are dont_touch. The flops are left free for the tree
# builder, which stops on a dont_touch flop, and their clock pins are tied
# low, so no clock reaches them and no chain takes them.
source flow/spare_plan.tcl

# row segments and the cells in them, by row, in dbu
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set spare_core [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set spare_keepouts [spare_keepouts_of $block]

# The free spot nearest to x y (um) for a cell of this width, within reach
# um across and rows up or down, as {x row_y orient} in dbu.
proc spare_spot {x y width reach rows} {
  set row_height [expr {round(3.78 * $::dbu)}]
  set target_x [expr {round($x * $::dbu)}]
  set target_y [expr {round($y * $::dbu)}]
  set first [expr {[$::core yMin] + int(floor(double($target_y - [$::core yMin]) / $row_height)) * $row_height}]
  set best {}
  for {set step -$rows} {$step <= $rows} {incr step} {
    set row_y [expr {$first + $step * $row_height}]
    if {![dict exists $::segments $row_y]} continue
    set cells [lsort -integer -index 0 [expr {[dict exists $::taken $row_y] ? [dict get $::taken $row_y] : {}}]]
    foreach segment [dict get $::segments $row_y] {
      lassign $segment segment_x0 segment_x1 orient
      set gap_x0 $segment_x0
      foreach interval [concat $cells [list [list $segment_x1 $segment_x1]]] {
        lassign $interval cell_x0 cell_x1
        set low [expr {max($gap_x0, $target_x - round($reach * $::dbu))}]
        set high [expr {min($cell_x0, $segment_x1, $target_x + round($reach * $::dbu)) - $width}]
        set gap_x0 [expr {max($gap_x0, $cell_x1)}]
        if {$high < $low} continue
        set spot_x [expr {min(max($target_x - $width / 2, $low), $high)}]
        set spot_x [expr {$segment_x0 + int(ceil(double($spot_x - $segment_x0) / $::site)) * $::site}]
        if {$spot_x > $high} { set spot_x [expr {$spot_x - $::site}] }
        if {$spot_x < $low} continue
        set box_x0 [expr {$spot_x / double($::dbu)}]
        set box_y0 [expr {$row_y / double($::dbu)}]
        if {![spare_box_free $box_x0 $box_y0 [expr {$box_x0 + $width / double($::dbu)}] [expr {$box_y0 + 3.78}] $::spare_core $::spare_keepouts]} continue
        set distance [expr {abs($spot_x + $width / 2 - $target_x) + abs($row_y + $row_height / 2 - $target_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $spot_x $row_y $orient] }
      }
    }
  }
  lrange $best 1 end
}

set spare_count 0
set spare_sites [spare_sites $block]
foreach spare_site $spare_sites {
  lassign $spare_site group x y
  set members {}
  set inputs {low {} high {}}
  # widest first
  set cells [lsort -integer -decreasing -index 2 [lmap {name master} $spare_cells { list $name $master [[$db findMaster $master] getWidth] }]]
  foreach entry $cells {
    lassign $entry name master width
    # where the logic is dense, the reach doubles
    set spot [spare_spot $x $y $width 60 8]
    if {$spot eq ""} { set spot [spare_spot $x $y $width 120 16] }
    if {$spot eq ""} { error "spare plan: no free sites within 120 um of $x $y um" }
    lassign $spot spot_x spot_y orient
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_$name]
    $inst setOrient $orient
    $inst setLocation $spot_x $spot_y
    $inst setPlacementStatus FIRM
    dict lappend taken $spot_y [list $spot_x [expr {$spot_x + $width}]]
    incr spare_count
    dict set members $name $inst
    if {[string match tie* $name]} continue
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
      dict lappend inputs [expr {[string match nand2* $name] ? "high" : "low"}] [$inst findITerm [$mterm getName]]
    }
  }

  # each tie drives eight inputs at most
  set index 0
  foreach iterm [dict get $inputs low] {
    set tie [dict get $members tielo_[expr {$index / 8}]]
    set net [$block findNet spare_${group}_low_[expr {$index / 8}]]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block spare_${group}_low_[expr {$index / 8}]]
      [$tie findITerm L_LO] connect $net
    }
    $iterm connect $net
    incr index
  }
  set net [odb::dbNet_create $block spare_${group}_high]
  [[dict get $members tiehi_0] findITerm L_HI] connect $net
  foreach iterm [dict get $inputs high] { $iterm connect $net }
  dict for {name inst} $members {
    if {![string match dfrbp* $name]} { $inst setDoNotTouch 1 }
  }
}
puts "spare cells: $spare_count in [llength $spare_sites] groups"

detailed_placement
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# reports
estimate_parasitics -placement
report_design_area
puts [format "slow corner setup: worst slack %.3f ns, total negative slack %.3f ns" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
puts [format "fast corner hold: worst slack %.3f ns" [worst_slack -min -corner fast]]
report_checks -path_delay max -group_path_count 20 -format end > $reports/place_setup_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew input_pins} > $reports/place_setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

write_db $results/place.odb
write_def $results/place.def
