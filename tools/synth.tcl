# Synthesis of jimenor_rce at the slow corner

lassign $argv netlist reports sdc
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro RM_IHPSG13_1P_512x64_c2_bm_bist

set_thread_count 8

# Libraries, the macro last
# The flow platform's copies of the kit, as in layout. The SRAM's Liberty is
# the kit's own, whose output load limit is given in the right unit.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef $platform/lef/$macro.lef

# Scan flops are swapped in after the floorplan, so synthesis must not use
# them as multiplexers. Delay cells are left for hold repair.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate*}

# Registers keep their names, polarity and count, so that sign-off and the
# equivalence check can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top jimenor_rce $sources
read_sdc -read_dir /opt/signoff $sdc

# A clock gate whose enable is tied on would be removed otherwise.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -stages $reports/stages

report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
write_netlist $netlist
