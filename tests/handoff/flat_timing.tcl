# Flat routed timing of the hand-off netlist at one corner

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macro_master RM_IHPSG13_1P_512x64_c2_bm_bist
set corner $::env(CHECK_CORNER)
set table [open $::env(CHECK_TABLE) w]

# cells, SRAM and netlist
set libraries [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_views/${macro_master}_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_views/${macro_master}_fast_1p32V_m55C.lib]]
foreach library [dict get $libraries $corner] { read_liberty $library }
read_verilog $::env(CHECK_NETLIST)
link_design jimenor_rce

# A cell that no library holds is linked as an empty box, without a
# Liberty cell.
puts $table "instances [llength [get_cells *]]"
foreach cell [get_cells *] {
  set timed [expr {[get_property $cell liberty_cell] eq "NULL" ? "unlinked" : "linked"}]
  puts $table "instance [get_full_name $cell] [get_property $cell ref_name] $timed"
}

# Parasitics. Each driver without them is listed with the number of pins
# that its net loads.
read_spef $::env(CHECK_SPEF)
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
foreach line [split $text "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    puts $table "unannotated $count"
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    puts $table "partial $count"
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins $name]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      # an open output, as on the spare cells
      puts $table "driver [get_full_name $pin] none 0"
      continue
    }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    puts $table "driver [get_full_name $pin] [get_full_name $net] $loads"
  } elseif {[string trim $line] ne ""} {
    puts $table "unread $line"
  }
}

# Measurement constraints: the hand-off SDC without port delays, drivers
# and max-delay bounds. Every arc then counts from an ideal port edge with
# no slew, and a bounded reset is timed against the clock tree, as in the
# view. False paths stay.
set file [open $::env(CHECK_SDC)]
set text [string map {"\\\n" " "} [read $file]]
close $file
set kept [lsearch -all -inline -not -regexp [split $text "\n"] \
  {^\s*(set_input_delay|set_output_delay|set_driving_cell|set_input_transition|set_max_delay|set_min_delay)\s}]
set measure [file rootname $::env(CHECK_TABLE)]_measure.sdc
set file [open $measure w]
puts $file [join $kept "\n"]
close $file
read_sdc $measure

set clocks {pix_clk hclk}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni $clocks} { lappend data_inputs $port }
}

proc ns {seconds} { format %.5f [expr {$seconds * 1e9}] }

# Setup and hold at the inputs, one clock at a time. A check arc is the
# data delay less the clock latency plus the library's check, with the
# derates of the SDC.
foreach clock $clocks {
  set_input_delay 0 -clock $clock $data_inputs
  foreach port $data_inputs {
    foreach edge {rise fall} {
      foreach kind {max min} {
        foreach path_end [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $kind] {
          if {![$path_end is_check]} continue
          set data [$path_end data_arrival_time]
          set latency [$path_end target_clk_delay]
          set check [$path_end margin]
          set value [expr {$kind eq "max" ? $data - $latency + $check : $latency - $data + $check}]
          puts $table "arc [get_name $port] $clock [dict get {max setup min hold} $kind] $edge [ns $value] [get_full_name [$path_end pin]]"
        }
      }
    }
  }
}

# Clock-to-output and clock latency without derates, because the top
# applies its own to the delay arcs of the view.
unset_timing_derate
foreach clock $clocks {
  set_output_delay 0 -clock $clock [all_outputs]
  foreach port [all_outputs] {
    foreach edge {rise fall} {
      foreach kind {max min} {
        foreach path_end [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $kind] {
          if {[$path_end is_unconstrained]} continue
          puts $table "arc [get_name $port] $clock [dict get {max late min early} $kind] $edge [ns [$path_end data_arrival_time]]"
        }
      }
    }
  }

  # latency at the register and SRAM clock pins, from the edge at the port
  if {![regexp -line "^create_clock -name $clock -period (\\S+)(?: -waveform \\{(\\S+) (\\S+)\\})? " $text -> period rise_time fall_time]} {
    error "no create_clock of $clock in $::env(CHECK_SDC)"
  }
  if {$rise_time eq ""} {
    set rise_time 0.0
    set fall_time [expr {$period / 2.0}]
  }
  set edge_times [dict create rise $rise_time fall $fall_time]
  foreach edge {rise fall} {
    set early ""
    set late ""
    set sinks 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      set value [get_property $pin arrival_min_$edge]
      if {$value ne "" && ($early eq "" || $value < $early)} { set early $value }
      set value [get_property $pin arrival_max_$edge]
      if {$value ne "" && ($late eq "" || $value > $late)} { set late $value }
      incr sinks
    }
    set edge_time [dict get $edge_times $edge]
    if {$early eq "" || $late eq ""} {
      puts $table "latency $clock none $edge $sinks"
      continue
    }
    puts $table "latency $clock early $edge [format %.5f [expr {$early - $edge_time}]] $sinks"
    puts $table "latency $clock late $edge [format %.5f [expr {$late - $edge_time}]] $sinks"
  }
}
puts $table "end"
close $table
