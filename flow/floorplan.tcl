# Floorplan of the block

source flow/setup.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design jimenor_rce
read_sdc $func_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesized area
# Each flop counts at the area of its scan twin, and each tie cell once for
# every pin that it holds, because the twins are swapped in and the tie
# cells split before placement, and the start utilization is meant to hold
# for the design that placement sees.
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set copies 1
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  } elseif {[string match sg13g2_tie* [$master getName]]} {
    set copies 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set copies [expr {[llength [[$iterm getNet] getITerms]] - 1}]
      }
    }
  }
  set area [expr {$copies * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# The die stays at the outline of the RTL freeze, 62% starting utilization
# of its synthesized area at about 1.6:1, so later netlists fill it a little
# more. The core leaves a 43.2 um lane west of the line-store column,
# because the column's channels open only at their ends and the write data
# of the upper pairs climb there. Margins are whole numbers of sites across
# and rows up, so that cell pins fall on the routing tracks.
set site_width 0.48
set row_height 3.78
set die_width 2756.16
set die_height 1742.58
set margin_west 43.20
set margin_east 20.16
set margin_y 22.68
set core_width [expr {$die_width - $margin_west - $margin_east}]
set core_height [expr {$die_height - 2 * $margin_y}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$utilization > 0.65} {
  error [format "the netlist fills %.1f%% of the frozen outline, more than the 65%% it may start at" [expr {100.0 * $utilization}]]
}
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_west $margin_y [expr {$margin_west + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
puts [format "area: cells %.0f um2 with scan flops, SRAMs %.0f um2, start utilization %.1f%%" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Routing tracks
# Metal1 to Metal5 get tracks in both directions on the cells' pin grid,
# 0.48 um across and 0.42 um up, so that every pin lies on a track.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
design_settings

# SRAMs by name: LSk in the line bank, CMk in the coefficient bank
set line_stores {}
set coef_memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set name [$inst getName]
  if {[regexp {u_line_bank.*g_store\\?\[(\d+)\\?\]} $name -> index]} {
    dict set line_stores $index $inst
  } elseif {[regexp {u_coef_bank.*g_mem\\?\[(\d+)\\?\]} $name -> index]} {
    dict set coef_memories $index $inst
  } else {
    error "SRAM $name belongs to neither bank"
  }
}
if {[dict size $line_stores] != 6 || [dict size $coef_memories] != 6} {
  error "expected six line stores and six coefficient memories, found [dict size $line_stores] and [dict size $coef_memories]"
}

# SRAM columns
# Each pair shares one channel: the lower macro is mirrored (MX) so that
# its pins face up, the upper one keeps R0 with its pins facing down. Pairs
# stand back to back, and both columns touch the north core edge, so the
# height they leave forms one south band.
set master [$db findMaster $macro_master]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]

# A channel opens only at its ends, so all its wires pass its two mouths,
# each 11 global-routing cells of 22 tracks in 80 um. A line-store pair
# takes its write data by the west mouth and sends 120 captured bits out
# of the east one. A coefficient pair sends its 128 read bits and takes
# its 128 write bits by the east mouth, next to the MAC arrays, which
# takes 100 um. The lower pairs also carry through-routes between the
# window and the MAC arrays, and the lowest one's mouth meets the AHB-Lite
# bus from the south edge, so the channels are 120, 110 and 100 um from the
# south. The window between the columns holds the window
# and classifier, whose read multiplexer otherwise spills into the
# channels. The coefficient column starts on a global-routing cell edge
# (15 tracks of 0.48 um), so its pin rows meet whole cells.
set line_channels {80.0 80.0 80.0}
set coef_channels {120.0 110.0 100.0}
set pair_gap 15.0
set window_width 320.0
set gcell 7.2
set core_top [expr {$margin_y + $core_height}]
set line_column_left $margin_west
set coef_column_left [expr {ceil(($margin_west + $macro_width + $window_width) / $gcell) * $gcell}]
if {$coef_column_left + $macro_width > $margin_west + $core_width - 400.0} {
  error "core width [format %.1f $core_width] um leaves no room for the MAC arrays"
}

# pairs of each column from the south, as {left lower_y channel below_another}
set columns {}
foreach {column left channels} [list $line_stores $line_column_left $line_channels $coef_memories $coef_column_left $coef_channels] {
  set column_height [expr {6 * $macro_height + [tcl::mathop::+ {*}$channels] + 2 * $pair_gap}]
  set lower_y [expr {$core_top - $column_height}]
  if {$lower_y < $margin_y + 100.0} {
    error "core height [format %.1f $core_height] um leaves no south band under the SRAM columns"
  }
  for {set pair 0} {$pair < 3} {incr pair} {
    set channel [lindex $channels $pair]
    set upper_y [expr {$lower_y + $macro_height + $channel}]
    set lower [dict get $column [expr {2 * $pair}]]
    set upper [dict get $column [expr {2 * $pair + 1}]]
    $lower setOrient MX
    $lower setLocation [expr {round($left * $dbu)}] [expr {round($lower_y * $dbu)}]
    $lower setPlacementStatus LOCKED
    $upper setOrient R0
    $upper setLocation [expr {round($left * $dbu)}] [expr {round($upper_y * $dbu)}]
    $upper setPlacementStatus LOCKED
    lappend columns [list $left $lower_y $channel [expr {$pair < 2}]]
    set lower_y [expr {$upper_y + $macro_height + $pair_gap}]
  }
}

# Keep-outs
# Rows end 5 um from every SRAM edge, which leaves the router room to reach
# the pins from the channel.
cut_rows -halo_width_x 5 -halo_width_y 5

# The 15 um gaps between pairs face pinless macro edges on both sides and
# can only be reached along the column, so no cell is placed there.
foreach entry $columns {
  lassign $entry left lower_y channel below_another
  if {!$below_another} continue
  set gap_bottom [expr {$lower_y + 2 * $macro_height + $channel}]
  create_blockage -region [list $left $gap_bottom [expr {$left + $macro_width}] [expr {$gap_bottom + $pair_gap}]]
}

# Channels
# Each pair channel opens only at its ends, so a cell of another unit placed
# inside turns it into a through-route and global routing overflows at its
# mouths. A soft blockage keeps global placement out of it, and placement
# puts only the capture registers of its own line stores there.
foreach entry $columns {
  lassign $entry left lower_y channel
  set channel_bottom [expr {$lower_y + $macro_height}]
  create_blockage -soft -region [list $left $channel_bottom [expr {$left + $macro_width}] [expr {$channel_bottom + $channel}]]
}

# Tie cells
# Synthesis gives one tie cell to all the constant SRAM inputs. Each input
# gets its own cell next to its pin instead.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

source flow/pins.tcl

write_db $results/floorplan.odb
write_def $results/floorplan.def
