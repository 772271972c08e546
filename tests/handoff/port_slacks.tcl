# Worst setup and hold slack at every port, both corners, under one SDC

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macro_master RM_IHPSG13_1P_512x64_c2_bm_bist
set views $::env(CHECK_VIEWS)
set table [open $::env(CHECK_TABLE) w]

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_views/${macro_master}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_views/${macro_master}_fast_1p32V_m55C.lib
read_verilog $views/jimenor_rce.v
link_design jimenor_rce
read_spef -corner slow $views/jimenor_rce_slow.spef
read_spef -corner fast $views/jimenor_rce_fast.spef

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
puts $table "helper [expr {[llength [info commands at_mean_arrival]] ? "loaded" : "absent"}]"
write_sdc -digits 6 [file rootname $::env(CHECK_TABLE)].sdc

foreach port [get_ports *] {
  set name [get_name $port]
  set direction [get_property $port direction]
  foreach corner {slow fast} {
    foreach kind {max min} {
      if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $kind -scenes $corner]
      } else {
        set paths [find_timing_paths -to $port -path_delay $kind -scenes $corner]
      }
      set slack none
      if {[llength $paths]} { set slack [format %.4f [get_property [lindex $paths 0] slack]] }
      puts $table "slack $name $corner $kind $slack"
    }
  }
}
puts $table end
close $table
