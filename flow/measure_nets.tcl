# Stall net and coefficient broadcast on the sign-off parasitics, one corner
# a session, with the worst path of each kind

source flow/setup.tcl
source flow/report.tcl
set corner $::env(MEASURE_CORNER)
set spef $::env(MEASURE_SPEF)
set out $::env(MEASURE_REPORT)
if {![file exists $spef]} { error "no SPEF $spef" }

read_db $::env(CHECK_DB)
read_spef -corner $corner $spef
set ::clock_tree_built 1
read_sdc $::env(CHECK_FUNC_SDC)

set file [open $out w]
set failures 0
foreach {label paths} [list "stall net" [stall_paths] "coefficient broadcast" [broadcast_paths]] {
  lassign $paths from to
  foreach kind {max min} check {setup hold} {
    set found [find_timing_paths -from $from -to $to -path_delay $kind -corner $corner -group_path_count 1 -sort_by_slack]
    if {![llength $found]} {
      puts "FAIL $label $check at $corner: no path"
      incr failures
      continue
    }
    set path [lindex $found 0]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts [format "%s %s %s at %s: worst slack %.3f ns at %s" [expr {$slack >= 0 ? "PASS" : "FAIL"}] $label $check $corner $slack $endpoint]
    if {$slack < 0} { incr failures }
    puts $file "$label, $check at $corner"
    with_output_to_variable text { report_checks -from $from -to $to -path_delay $kind -corner $corner -fields {fanout cap slew} -digits 3 }
    puts $file $text
  }
}
close $file
exit [expr {$failures ? 1 : 0}]
