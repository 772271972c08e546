# Nets across the gcell edges over capacity, from the global routes' guides

source flow/setup.tcl

# CORNER_ROUTES names the routes: first, before repair, or final, after it
set routes $::env(CORNER_ROUTES)
if {$routes eq "first"} {
  set label "first global routes"
  read_db $results/global_route_first.odb
} elseif {$routes eq "final"} {
  set label "global routes after repair"
  read_db $results/global_route.odb
} else {
  error "CORNER_ROUTES must be first or final, not $routes"
}
set report $reports/route_congestion_$routes.rpt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# Congestion report
# Each entry gives a direction, the tracks over, the nets that the router
# counted and the gcell whose edge toward the east (horizontal) or the north
# (vertical) is meant.
proc read_congestion {path} {
  if {![file exists $path]} { error "no congestion report $path" }
  set entries {}
  set entry {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^violation type: (Horizontal|Vertical) congestion$} $line -> direction]} {
      set entry [dict create direction [string toupper [string index $direction 0]]]
    } elseif {[regexp {^srcs:(.*)$} $line -> sources]} {
      set nets {}
      foreach source $sources {
        if {![regexp {^net:(.+)$} $source -> name]} { error "$path: unparsed source $source" }
        lappend nets [string map {\\ {}} $name]
      }
      dict set entry nets $nets
    } elseif {[regexp {^comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$} $line -> capacity usage short]} {
      dict set entry capacity $capacity
      dict set entry usage $usage
      dict set entry short $short
    } elseif {[regexp {^bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer \S+$} $line -> x0 y0 x1 y1]} {
      dict set entry box [list $x0 $y0 $x1 $y1]
      if {[dict size $entry] != 6} { error "$path: incomplete entry before $line" }
      lappend entries $entry
    } else {
      error "$path: unparsed line $line"
    }
  }
  close $file
  return $entries
}

# Functional ends
# Buffers and inverters that repair added are followed, so that a net is
# named by the pins that it joins in the netlist before layout.
proc is_repeater_name {name} {
  expr {[string match {sg13g2_buf_*} $name] || [string match {sg13g2_inv_*} $name] || [string match {sg13g2_dlygate*} $name]}
}
proc repeater {inst} {
  is_repeater_name [[$inst getMaster] getName]
}
proc net_source {net} {
  for {set depth 0} {$depth < 1000} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms]} { return [list port [[lindex $bterms 0] getName]] }
      return [list none {}]
    }
    set inst [$driver getInst]
    if {![repeater $inst]} { return [list pin $driver] }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [$input getNet] eq $net} { return [list pin $driver] }
    set net [$input getNet]
  }
  error "repeater chain without end at [$net getName]"
}
proc net_sinks {net} {
  set sinks {}
  set front [list $net]
  set seen {}
  while {[llength $front]} {
    set next {}
    foreach n $front {
      if {[dict exists $seen [$n getName]]} continue
      dict set seen [$n getName] 1
      foreach bterm [$n getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend sinks [list port [$bterm getName]] }
      }
      foreach iterm [$n getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
        if {[repeater $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        } else {
          lappend sinks [list pin $iterm]
        }
      }
    }
    set front $next
  }
  return $sinks
}

# names and places
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(u_[a-z_]+)} $name -> unit]} { return $unit }
  return top
}
proc sram_of {inst} {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {u_coef_bank\.g_mem\[(\d+)\]} $name -> index]} {
    return [list coefficient $index [expr {$index % 2 ? "upper" : "lower"}]]
  }
  if {[regexp {u_line_bank\.g_store\[(\d+)\]} $name -> index]} {
    return [list line $index [expr {$index % 2 ? "upper" : "lower"}]]
  }
  return {}
}
proc pin_role {pin} {
  if {[string match A_DIN* $pin]} { return "write data" }
  if {[string match A_DOUT* $pin]} { return "read data" }
  if {[string match A_CLK $pin]} { return "clock" }
  return "address and controls"
}
proc end_text {end} {
  lassign $end kind object
  if {$kind eq "port"} { return "port $object" }
  if {$kind eq "none"} { return "undriven" }
  set inst [$object getInst]
  lassign [$inst getLocation] x y
  format "%s/%s (%.0f, %.0f)" [string map {\\ {}} [$inst getName]] [[$object getMTerm] getName] \
    [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

# The group of a net: an SRAM pin that it joins names it, then the clock,
# then the units of its ends.
proc net_group {net source sinks} {
  if {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]} {
    return "clock tree"
  }
  foreach end [concat [list $source] $sinks] {
    lassign $end kind object
    if {$kind ne "pin" || ![[[$object getInst] getMaster] isBlock]} continue
    set sram [sram_of [$object getInst]]
    if {$sram eq ""} continue
    lassign $sram bank index level
    set role [pin_role [[$object getMTerm] getName]]
    return "$role, $bank memory $index ($level)"
  }
  set units {}
  foreach end [concat [list $source] $sinks] {
    lassign $end kind object
    if {$kind eq "port"} {
      set unit "port"
    } elseif {$kind eq "pin"} {
      set unit [unit_of [[$object getInst] getName]]
    } else {
      continue
    }
    if {$unit ni $units} { lappend units $unit }
  }
  return "logic, [join $units { to }]"
}

# Guides and power shapes in a gcell
proc layer_direction {layer} {
  string index [$layer getDirection] 0
}
proc net_layers {net box} {
  lassign $box x0 y0 x1 y1
  set layers {}
  foreach guide [$net getGuides] {
    set rect [$guide getBox]
    if {[$rect xMax] <= $x0 || [$rect xMin] >= $x1 || [$rect yMax] <= $y0 || [$rect yMin] >= $y1} continue
    set layer [$guide getLayer]
    set text "[$layer getName][layer_direction $layer]"
    if {$text ni $layers} { lappend layers $text }
  }
  lsort $layers
}

# Whether a net's guides cross the gcell's east or north side, on a layer of
# that direction
proc crosses {net box direction} {
  lassign $box x0 y0 x1 y1
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if {[layer_direction $layer] ne $direction} continue
    set rect [$guide getBox]
    if {$direction eq "H"} {
      if {[$rect yMax] > $y0 && [$rect yMin] < $y1 && [$rect xMin] < $x1 && [$rect xMax] > $x1} { return 1 }
    } else {
      if {[$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMin] < $y1 && [$rect yMax] > $y1} { return 1 }
    }
  }
  return 0
}

proc power_shapes {box} {
  lassign $box x0 y0 x1 y1
  set counts {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape xMax] <= $x0 || [$shape xMin] >= $x1 || [$shape yMax] <= $y0 || [$shape yMin] >= $y1} continue
        if {[$shape isVia]} {
          set name "via [[$shape getBlockVia] getName]"
          if {[$shape getBlockVia] eq "NULL"} { set name "via [[$shape getTechVia] getName]" }
        } else {
          set name "[[$shape getTechLayer] getName] wire"
        }
        dict incr counts "[$net getName] $name"
      }
    }
  }
  return $counts
}

# Nets crossing each edge
set guide_nets {}
set out [open $reports/corner_nets_$routes.txt w]
puts $out "== $label"
foreach entry [read_congestion $report] {
  set box {}
  foreach value [dict get $entry box] { lappend box [expr {round($value * $dbu)}] }
  set direction [dict get $entry direction]
  puts $out ""
  puts $out [format "edge %s (%s, %s) - (%s, %s): capacity %d, usage %d" \
    [expr {$direction eq "H" ? "horizontal" : "vertical"}] {*}[dict get $entry box] [dict get $entry capacity] [dict get $entry usage]]

  set crossing 0
  set groups {}
  set rows {}
  foreach name [dict get $entry nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "$report: net $name not in the database" }
    set source [net_source $net]
    set sinks [net_sinks $net]
    set group [net_group $net $source $sinks]
    dict incr groups $group
    set across [crosses $net $box $direction]
    incr crossing $across
    set sink_text [lmap sink [lrange $sinks 0 1] {end_text $sink}]
    if {[llength $sinks] > 2} { lappend sink_text "and [expr {[llength $sinks] - 2}] more" }
    lappend rows [format "  %-44s %-48s %-30s %s -> %s" $name $group [join [net_layers $net $box] ,] [end_text $source] [join $sink_text {, }]]
    dict set guide_nets $name $group
  }
  puts $out "  counted nets [llength [dict get $entry nets]], of which [expr {$crossing}] have a guide across the gcell's [expr {$direction eq "H" ? "east" : "north"}] side"
  foreach group [lsort [dict keys $groups]] {
    puts $out [format "  group %-54s %d" $group [dict get $groups $group]]
  }
  dict for {shape count} [power_shapes $box] {
    puts $out "  power $shape: $count"
  }
  foreach row $rows { puts $out $row }
}
close $out

# Guides of those nets near the edges, for the corner pictures
set out [open $reports/corner_guides_$routes.txt w]
dict for {name group} $guide_nets {
  set net [$block findNet $name]
  foreach guide [$net getGuides] {
    set rect [$guide getBox]
    puts $out [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f" $name $group [[$guide getLayer] getName] \
      [expr {double([$rect xMin]) / $dbu}] [expr {double([$rect yMin]) / $dbu}] \
      [expr {double([$rect xMax]) / $dbu}] [expr {double([$rect yMax]) / $dbu}]]
  }
}
close $out
puts "corner nets: [dict size $guide_nets] nets on the $label, see $reports/corner_nets_$routes.txt"
