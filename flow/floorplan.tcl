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
# The core is sized for 62% utilization, SRAMs included, at about 1.6:1.
# The margins are whole numbers of sites across and rows up, so that cell
# pins fall on the routing tracks.
set utilization 0.62
set aspect 1.6
set site_width 0.48
set row_height 3.78
set margin_x 20.16
set margin_y 22.68
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
if {$die_width * $die_height > 7.0e6} {
  error "outline [format %.0f $die_width] x [format %.0f $die_height] um exceeds the 7 mm2 held by the chip"
}
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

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
set channel 80.0
set pair_gap 20.0
set window_width 210.0
set pair_height [expr {2 * $macro_height + $channel}]
set column_height [expr {3 * $pair_height + 2 * $pair_gap}]
set core_top [expr {$margin_y + $core_height}]
set column_bottom [expr {$core_top - $column_height}]
set line_column_left $margin_x
set coef_column_left [expr {ceil(($margin_x + $macro_width + $window_width) / $site_width) * $site_width}]
if {$column_bottom < $margin_y + 100.0} {
  error "core height [format %.1f $core_height] um leaves no south band under the SRAM columns"
}
if {$coef_column_left + $macro_width > $margin_x + $core_width - 400.0} {
  error "core width [format %.1f $core_width] um leaves no room for the MAC arrays"
}

foreach {column left} [list $line_stores $line_column_left $coef_memories $coef_column_left] {
  for {set pair 0} {$pair < 3} {incr pair} {
    set lower_y [expr {$column_bottom + $pair * ($pair_height + $pair_gap)}]
    set upper_y [expr {$lower_y + $macro_height + $channel}]
    set lower [dict get $column [expr {2 * $pair}]]
    set upper [dict get $column [expr {2 * $pair + 1}]]
    $lower setOrient MX
    $lower setLocation [expr {round($left * $dbu)}] [expr {round($lower_y * $dbu)}]
    $lower setPlacementStatus LOCKED
    $upper setOrient R0
    $upper setLocation [expr {round($left * $dbu)}] [expr {round($upper_y * $dbu)}]
    $upper setPlacementStatus LOCKED
  }
}

# Keep-outs
# Rows end 5 um from every SRAM edge, which leaves the router room to reach
# the pins from the channel.
cut_rows -halo_width_x 5 -halo_width_y 5

# The 20 um gaps between pairs face pinless macro edges on both sides and
# can only be reached along the column, so no cell is placed there.
foreach left [list $line_column_left $coef_column_left] {
  for {set pair 0} {$pair < 2} {incr pair} {
    set gap_bottom [expr {$column_bottom + $pair * ($pair_height + $pair_gap) + $pair_height}]
    create_blockage -region [list $left $gap_bottom [expr {$left + $macro_width}] [expr {$gap_bottom + $pair_gap}]]
  }
}

# Tie cells
# Synthesis gives one tie cell to all the constant SRAM inputs. Each input
# gets its own cell next to its pin instead.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

source flow/pins.tcl

write_db $results/floorplan.odb
write_def $results/floorplan.def
