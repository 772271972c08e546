# Synchronizer wrapper instances of jimenor_rce, from the elaborated RTL

lassign $argv list_file work
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro RM_IHPSG13_1P_512x64_c2_bm_bist
set wrappers {sync_2ff reset_sync}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
read_rtl -top jimenor_rce $sources

# The wrappers alone keep their hierarchy, so that each instance of them
# stands in the written RTL under its full name.
set_keep_hierarchy {*}$wrappers
set elaborated $work/synchronizers.sv
write_elaborated_rtl -keep_hier -names $elaborated

# A parameterized wrapper is written as the module name and a suffix.
set file [open $elaborated]
set count 0
set out [open $list_file w]
puts $out "# instance wrapper, from $elaborated"
foreach line [split [read $file] \n] {
  if {![regexp {^\s+(\w+)\s+\\?(\S+)\s+\($} $line -> module instance]} continue
  foreach wrapper $wrappers {
    if {$module eq $wrapper || [string match ${wrapper}__* $module]} {
      puts $out "$instance $wrapper"
      incr count
    }
  }
}
close $file
close $out
if {$count == 0} { error "no synchronizer wrapper found in $elaborated" }
puts "synchronizers: $count"
