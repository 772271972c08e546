# Clock trees of pix_clk and hclk, then repair against the built trees

source flow/setup.tcl
source flow/report.tcl
source $::env(LAYOUT_HOOKS)
read_db $results/place.odb
read_sdc $func_sdc
design_settings
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set block [ord::get_db_block]

# Trees
# Both trees start at their south pins. Leaves drive 8 sinks at most,
# because the IHP fanout limit binds clock nets too, and a leaf cluster
# spans up to 100 um. Only the 8x and 16x buffers are used: with the 4x
# ones the trunk to the far corners of the die took up to 20 levels and
# 3.0 ns. The tree may keep 0.4 ns of skew, which leaves 0.2 ns of the
# 0.6 ns target to routing and to the SRAM clock pins moved below.
set clock_skew_limit 0.4
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -sink_clustering_max_diameter 100 {*}[tool_arguments clock_tree]

set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement

# SRAM clock pins earlier
# The SRAM's clock-to-output of 6.4 to 6.6 ns leaves its capture registers
# about 0.4 ns at the slow corner, so each SRAM clock pin is lifted up the
# tree until it leads the mean register arrival by 0.3 ns, and never beyond
# 0.3 ns before the latest register. Routing spreads the tree by another
# 0.2 to 0.3 ns, which the 0.6 ns skew target over all sinks must hold. A
# buffer that drove the SRAM alone goes, and otherwise the pin joins the
# net above it if that net is below the fanout limit.
set sram_lead 0.3
set sram_skew_budget 0.3
set register_latencies {}
set sram_pins {}
foreach entry [clock_sink_latencies pix_clk slow] {
  lassign $entry name latency
  if {[string match *u_macro/A_CLK $name]} {
    lappend sram_pins $name
  } else {
    lappend register_latencies $latency
  }
}
set latest [tcl::mathfunc::max {*}$register_latencies]
set sram_target [expr {[tcl::mathop::+ {*}$register_latencies] / [llength $register_latencies] - $sram_lead}]

foreach name $sram_pins {
  lassign [split $name /] instance pin
  set iterm [[$block findInst $instance] findITerm $pin]
  set steps 0
  while {[clock_arrival pix_clk slow [get_pins $name]] > $sram_target + 0.05} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    set buffer [$driver getInst]
    set upper [[$buffer findITerm A] getNet]
    set upper_arrival [clock_arrival pix_clk slow [get_pins "[$buffer getName]/A"]]
    if {$latest - $upper_arrival > $sram_skew_budget} break
    if {[llength [$net getITerms]] == 2} {
      $iterm disconnect
      $iterm connect $upper
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    } elseif {[llength [$upper getITerms]] <= 8} {
      $iterm disconnect
      $iterm connect $upper
    } else {
      break
    }
    estimate_parasitics -placement
    incr steps
  }
  puts [format "%s at %.3f ns after %d steps up, target %.3f ns" $name [clock_arrival pix_clk slow [get_pins $name]] $steps $sram_target]
}

# Tree check
# Every clock net, and in particular every net behind a clock gate, must
# drive 8 pins or fewer. A gated net with more loads has no tree.
proc clock_fanout_faults {root} {
  set faults {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$loads > 8} { lappend faults "[$net getName] ($loads loads)" }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      if {[regexp {^sg13g2_(buf_|inv_|slgcp_1$)} [[[$iterm getInst] getMaster] getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $faults
}
set faults {}
foreach port {pix_clk hclk} {
  lappend faults {*}[clock_fanout_faults [[$block findBTerm $port] getNet]]
}
set gates 0
set gated_trees 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  incr gates
  set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    [[$iterm getInst] getMaster] getName
  }]
  if {[llength [lsearch -all -inline -not -glob $loads sg13g2_buf_*]] == 0} { incr gated_trees }
}
if {[llength $faults] || $gated_trees != $gates} {
  error "clock nets over the fanout limit of 8: [llength $faults][expr {[llength $faults] ? ", such as [lrange $faults 0 4]" : ""}]; gated nets with a tree: $gated_trees of $gates"
}
puts "every clock net drives 8 pins or fewer, and each of the $gates gated nets has a tree"

# Repair against the built trees
repair_all
estimate_parasitics -placement

write_db $results/cts.odb
write_def $results/cts.def

# reports
report_cts -out_file $reports/cts_tree.txt
report_clock_latency -corner slow > $reports/cts_latency.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} > $reports/cts_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout cap slew} > $reports/cts_hold_paths.txt
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_stage_figures cts
read_mode_sdc $::env(SHIFT_SDC)
report_mode_figures cts shift
