# Slack at the nets of a metal patch, on given parasitics, one corner a
# session: the existing nets it taps on the start layout, or every net it
# names on the patched layout, with the worst setup and hold path of each

source flow/setup.tcl
source flow/report.tcl
set corner $::env(ECO_SLACK_CORNER)
set spef $::env(ECO_SLACK_SPEF)
set patch $::env(ECO_PATCH)
set out $::env(ECO_SLACK_REPORT)
if {![file exists $spef]} { error "no SPEF $spef" }

read_db $::env(CHECK_DB)
read_spef -corner $corner $spef
set ::clock_tree_built 1
read_sdc $::env(CHECK_FUNC_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# nets of the patch: those it creates and those it taps
set created {}
set named {}
set file [open $patch]
while {[gets $file line] >= 0} {
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  switch -- [lindex $words 0] {
    net { lappend created [lindex $words 1] }
    connect { lappend named [string map {\\ ""} [lindex $words 3]] }
  }
}
close $file
set nets {}
foreach name $named {
  if {$name ni $nets && [string match spare_* $name] == 0} { lappend nets $name }
}

# Every net is judged at its driver, so a path through any of its loads
# counts.
set file [open $out w]
set missing 0
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {$name ni $created} { incr missing; puts "FAIL no net $name" }
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  }
  if {$driver eq ""} { incr missing; puts "FAIL $name has no driver"; continue }
  set pin [get_pins $driver]
  set figures {}
  foreach kind {max min} {
    set found [find_timing_paths -through $pin -path_delay $kind -corner $corner -group_path_count 1 -sort_by_slack]
    if {![llength $found]} {
      lappend figures none none
      continue
    }
    set path [lindex $found 0]
    lappend figures [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
  set loads [expr {[llength [$net getITerms]] - 1}]
  lassign $figures setup setup_end hold hold_end
  puts [format "net %s at %s: setup %s ns (%s), hold %s ns (%s), driver %s, %d loads, wire %.1f um" \
    $name $corner $setup $setup_end $hold $hold_end $driver $loads $length]
  puts $file [format "%s %s %s %s %s %d %.1f" $name $corner $setup $hold $driver $loads $length]
  foreach kind {max min} {
    with_output_to_variable text { report_checks -through $pin -path_delay $kind -corner $corner -fields {fanout cap slew} -digits 3 }
    puts $file $text
  }
}
close $file
exit [expr {$missing ? 1 : 0}]
