# Stand-alone SDC of one mode, with the port delays of the routed block
# The sign-off timer writes it, from the hand-off netlist and both corners'
# SPEF, so that each port delay takes the register that the sign-off timer
# finds nearest the mean clock arrival. The layout tool's timer chose a
# register 1.5 ps away in sta for the pixel ports (run r19).

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macro_master RM_IHPSG13_1P_512x64_c2_bm_bist
set handoff $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set work $handoff/work/$mode
file mkdir $work

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_views/${macro_master}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_views/${macro_master}_fast_1p32V_m55C.lib
read_verilog $handoff/jimenor_rce.v
link_design jimenor_rce
read_spef -corner slow $handoff/jimenor_rce_slow.spef
read_spef -corner fast $handoff/jimenor_rce_fast.spef

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -digits 6 $work/jimenor_rce_$mode.sdc

# The writer names the slow library in every set_driving_cell. It is
# dropped, so that a session of either corner finds the cell in its own.
set file [open $work/jimenor_rce_$mode.sdc]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
if {[regexp -line {^set_driving_cell .*-library} $text]} {
  error "a set_driving_cell in $work/jimenor_rce_$mode.sdc still names its library"
}
set file [open $handoff/jimenor_rce_$mode.sdc w]
puts -nonewline $file "# Jimenor-RCE $mode mode, with the port delays of the routed block against their reference pins\n$text"
close $file
