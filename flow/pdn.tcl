# Power grid

source flow/setup.tcl
read_db $results/floorplan.odb
design_settings

# supply nets
# The SRAM's periphery (VDD!) and array (VDDARRAY!) supplies both go to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails feed vertical TopMetal1 straps, which are also the block's
# supply pins. TopMetal2 belongs to the chip grid. The straps are 2.2 um
# wide and alternate VDD and VSS 37.8 um apart, so their via stacks take
# about 6% of the vertical signal tracks, and six of the 17 in a routing
# cell that holds one. The offset keeps them more than 20 um from the east
# edges of both columns and the west edge of the coefficient column, where
# the wires from the channel mouths turn.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 26.8 -spacing 35.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAM's supply pins run up its Metal4. Metal5 straps cross them and
# reach the TopMetal1 straps above. At a 20 um pitch every macro gets VDD
# straps over both its periphery (the 39 um next to its pins) and its array.
define_pdn_grid -name sram -macro -cells $macro_master -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0 -spacing 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $results/pdn.odb
write_def $results/pdn.def
