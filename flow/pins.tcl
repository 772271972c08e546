# Pins by interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]

# column extents
set column_bottom $core_top
set coef_left $core_right
set coef_right $core_left
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set column_bottom [expr {min($column_bottom, double([$box yMin]) / $dbu)}]
  if {[string match *u_coef_bank* [$inst getName]]} {
    set coef_left [expr {min($coef_left, double([$box xMin]) / $dbu)}]
    set coef_right [expr {max($coef_right, double([$box xMax]) / $dbu)}]
  }
}

# ports by interface
set pixel_input {}
set pixel_output {}
set fabric {}
set test {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -regexp -- $name {
    {^in_} { lappend pixel_input $name }
    {^out_} { lappend pixel_output $name }
    {^(ahb_|hclk$|hresetn$|irq$)} { lappend fabric $name }
    {^(scan_|test_mode$)} { lappend test $name }
  }
}

# The scaler abuts the west edge, beside the south band where pix_in sits.
set_io_pin_constraint -pin_names $pixel_input -region left:$core_bottom-$column_bottom

# The timing controller sits across a channel to the east, and pix_out
# takes the middle of that edge, where the three MAC arrays meet it.
set_io_pin_constraint -pin_names $pixel_output \
  -region right:[expr {$core_bottom + 0.25 * ($core_top - $core_bottom)}]-[expr {$core_bottom + 0.75 * ($core_top - $core_bottom)}]

# AHB-Lite enters under the coefficient column, next to ahb_regs and coef_cdc.
set_io_pin_constraint -pin_names $fabric -region bottom:$coef_left-$coef_right

# Scan chains are stitched by location and start and end along the south edge.
set_io_pin_constraint -pin_names $test -region bottom:$core_left-$core_right

# The pixel clock and reset enter at the south centre, the root of a tree
# whose insertion delay is capped.
set centre [expr {round($die_width / 2 / 0.48) * 0.48}]
place_pin -pin_name pix_clk -layer Metal4 -location [list $centre 0] -pin_size {0.4 2.0} -force_to_die_boundary
place_pin -pin_name pix_rst_n -layer Metal4 -location [list [expr {$centre - 4.8}] 0] -pin_size {0.4 2.0} -force_to_die_boundary

place_pins -hor_layers Metal3 -ver_layers Metal4
