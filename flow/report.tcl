# Figures printed by the layout stages and their checks

# Rising clock arrival at a pin at one corner, midway between the early and
# the late arrival so that the derates cancel; empty where the clock does
# not arrive.
proc clock_arrival {clock corner pin} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
  expr {($early + $late) / 2.0}
}

# Clock arrival at every flop and SRAM clock pin of a clock, as {pin
# latency} pairs. Clock gates pass the clock on and are not counted.
proc clock_sink_latencies {clock corner} {
  set found {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set latency [clock_arrival $clock $corner $pin]
    if {$latency ne ""} { lappend found [list [get_full_name $pin] $latency] }
  }
  return $found
}

# insertion delay, skew and sink count of a clock at one corner
proc clock_tree_figures {clock corner} {
  set latencies [lmap entry [clock_sink_latencies $clock $corner] { lindex $entry 1 }]
  if {![llength $latencies]} { return {} }
  set latest [tcl::mathfunc::max {*}$latencies]
  set earliest [tcl::mathfunc::min {*}$latencies]
  list $latest [expr {$latest - $earliest}] [llength $latencies]
}

# worst slack of the paths between two sets of pins or cells
proc worst_path_slack {from to kind corner} {
  set paths [find_timing_paths -from $from -to $to -path_delay $kind -corner $corner -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return "none" }
  format %.3f [get_property [lindex $paths 0] slack]
}

# The stall register and every pin that it enables: the clock gates' GATE
# and the SRAMs' enables.
proc stall_paths {} {
  set gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
  set macros [get_cells -filter "ref_name == $::macro_master" *]
  list [get_cells {u_stall_ctrl.stall_q*}] \
    [concat [get_pins -of_objects $gates -filter "lib_pin_name == GATE"] \
      [get_pins -of_objects $macros -filter "lib_pin_name =~ A_?EN"]]
}

# The coefficient broadcast, from the capture registers at the coefficient
# memories (E7) to the coefficient registers of the three MAC arrays (E8).
proc broadcast_paths {} {
  list [get_cells {u_coef_bank.*pipe_q*}] [get_cells {u_mac_*phase0_q* u_mac_*phase1_q*}]
}

# Worst slack from each SRAM's A_DOUT pins to the registers they feed, as
# {macro setup_slow setup_fast hold_slow hold_fast}.
proc sram_read_figures {} {
  set found {}
  foreach macro [get_cells -filter "ref_name == $::macro_master" *] {
    set outputs [get_pins -of_objects $macro -filter "lib_pin_name =~ A_DOUT*"]
    set entry [list [get_full_name $macro]]
    foreach {kind corner} {max slow max fast min slow min fast} {
      lappend entry [worst_path_slack $outputs [all_registers -data_pins] $kind $corner]
    }
    lappend found $entry
  }
  lsort -index 0 $found
}

proc cell_figures {} {
  set cells 0
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match sg13g2_fill_* [$master getName]]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  list $cells $area
}

# Another mode's SDC read into the same session leaves the port delays of
# the last one on ports that it does not name, such as hresetn, which has
# an input delay in func only. They go first, clock by clock.
proc read_mode_sdc {sdc} {
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    unset_input_delay -clock $name [all_inputs]
    unset_output_delay -clock $name [all_outputs]
  }
  read_sdc $sdc
}

# The stage's figures in the mode of the SDC last read
proc report_mode_figures {stage mode} {
  puts [format "figure %s %s: setup at slow WNS %.3f ns TNS %.3f ns, hold at fast %.3f ns, hold at slow %.3f ns" \
    $stage $mode [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
}

proc report_stage_figures {stage} {
  report_mode_figures $stage func
  lassign [stall_paths] from to
  foreach corner {slow fast} {
    puts "figure $stage func: stall net at $corner setup [worst_path_slack $from $to max $corner] ns, hold [worst_path_slack $from $to min $corner] ns"
  }
  lassign [broadcast_paths] from to
  foreach corner {slow fast} {
    puts "figure $stage func: coefficient broadcast at $corner setup [worst_path_slack $from $to max $corner] ns, hold [worst_path_slack $from $to min $corner] ns"
  }
  set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name == $::macro_master" *] -filter "direction == input"]
  set paths [find_timing_paths -to $sram_inputs -path_delay min -corner fast -group_path_count 1 -sort_by_slack]
  if {[llength $paths]} {
    puts [format "figure %s func: hold into the SRAMs at fast %.3f ns" $stage [get_property [lindex $paths 0] slack]]
  }
  foreach entry [sram_read_figures] {
    lassign $entry macro setup_slow setup_fast hold_slow hold_fast
    puts "figure $stage func: read path of $macro setup at slow $setup_slow ns, at fast $setup_fast ns, hold at slow $hold_slow ns, at fast $hold_fast ns"
  }
  foreach clock {pix_clk hclk} {
    lassign [clock_tree_figures $clock slow] insertion skew sinks
    if {$insertion ne ""} {
      puts [format "figure %s: %s at slow insertion delay %.3f ns, skew %.3f ns over %d sinks" $stage $clock $insertion $skew $sinks]
    }
  }
  lassign [cell_figures] cells area
  puts [format "figure %s: %d cells, %.0f um2 without fill and diodes" $stage $cells $area]
}

# Parasitics of the routed wires at each corner, also written as SPEF. The
# kit's extraction rules are nominal, so capacitance is scaled by 1.12 at the
# slow corner and 0.88 at the fast one, the spread of its other rule sets.
# The platform's wire estimates give a via 2 ohms, where the technology LEF
# gives about 20, so the LEF's values are put back first. With 2 ohms setup
# read 75 ps better than sign-off.
proc extract_corner_parasitics {folder {corners {slow fast}}} {
  file mkdir $folder
  set file [open $::platform/lef/sg13g2_tech.lef]
  set layer ""
  set cut 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\w+)\s*$} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
  }
  close $file
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
  write_spef $folder/nominal.spef
  set file [open $folder/nominal.spef]
  set text [read $file]
  close $file
  if {[string first "*C_UNIT 1 PF" $text] < 0} { error "no capacitance unit of 1 PF in $folder/nominal.spef" }
  foreach corner $corners {
    set file [open $folder/$corner.spef w]
    puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT [dict get {slow 1.12 fast 0.88} $corner] PF"] $text]
    close $file
    read_spef -corner $corner $folder/$corner.spef
  }
  file delete $folder/nominal.spef
}
