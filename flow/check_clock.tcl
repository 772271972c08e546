# pix_clk insertion delay and skew on the routed design at the slow corner

source flow/setup.tcl
source flow/report.tcl
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_FUNC_SDC)

set insertion_limit 3.0
set skew_limit 0.6
if {[info exists ::env(CLOCK_INSERTION_LIMIT)]} { set insertion_limit $::env(CLOCK_INSERTION_LIMIT) }
if {[info exists ::env(CLOCK_SKEW_LIMIT)]} { set skew_limit $::env(CLOCK_SKEW_LIMIT) }

# parasitics of the routed wires, with the slow corner's capacitance
extract_corner_parasitics $::env(CHECK_PARASITICS)

# Every register clock pin of pix_clk must be timed, all twelve SRAMs among them.
set latencies [clock_sink_latencies pix_clk slow]
set sinks [llength [all_registers -clock [get_clocks pix_clk] -clock_pins]]
set sram_latencies [lmap entry $latencies { if {[string match *u_macro/A_CLK [lindex $entry 0]]} { lindex $entry 1 } else continue }]
if {[llength $latencies] == 0 || [llength $latencies] != $sinks || [llength $sram_latencies] != 12} {
  puts "FAIL pix_clk arrives at [llength $latencies] of $sinks sinks and at [llength $sram_latencies] of 12 SRAMs"
  exit 1
}

set sorted [lsort -real -index 1 $latencies]
lassign [lindex $sorted 0] earliest_pin earliest
lassign [lindex $sorted end] latest_pin latest
set skew [expr {$latest - $earliest}]
puts [format "INFO earliest %.3f ns at %s" $earliest $earliest_pin]
puts [format "INFO latest %.3f ns at %s" $latest $latest_pin]
puts [format "INFO SRAM clock pins %.3f to %.3f ns" [tcl::mathfunc::min {*}$sram_latencies] [tcl::mathfunc::max {*}$sram_latencies]]

set failures 0
if {$latest <= $insertion_limit} {
  puts [format "PASS pix_clk insertion delay %.3f ns at most %.3f ns over %d sinks" $latest $insertion_limit [llength $latencies]]
} else {
  puts [format "FAIL pix_clk insertion delay %.3f ns above %.3f ns" $latest $insertion_limit]
  incr failures
}
if {$skew <= $skew_limit} {
  puts [format "PASS pix_clk skew %.3f ns at most %.3f ns" $skew $skew_limit]
} else {
  puts [format "FAIL pix_clk skew %.3f ns above %.3f ns" $skew $skew_limit]
  incr failures
}
exit [expr {$failures ? 1 : 0}]
