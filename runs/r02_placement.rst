r02: first full placement
=========================

The full RTL at ``TAPS`` = 17 was synthesized (68,525 cells), floorplanned, given its grid and placed with scan flops swapped in and 16 chains stitched after a first global placement (``make place``).

Outline and density
-------------------

The outline was set from the synthesized area at 62% starting utilization: a die of 2,756.16 x 1,742.58 um (4.80 mm2, aspect 1.58) and a core of 2,715.84 x 1,697.22 um. Both macro columns stand flush north in mirrored pairs. ``make check_floorplan`` passed every item and gave these densities after placement:

.. list-table::
   :header-rows: 1

   * - Region
     - Density
   * - line-store column
     - 37.0%
   * - window
     - 39.0%
   * - coefficient column
     - 45.8%
   * - south band
     - 38.0%
   * - MAC arrays
     - 40.1% (limit 55%)

The placer laid the three MAC arrays out as bands west to east (B, G, R) rather than north, middle and south, and put ``ahb_regs`` in the coefficient column's channels. No fence was added: timing and density are met, and a fence in the flat netlist would hold only the registers.

Timing
------

With ideal clocks, scan flops and clock gates in, the worst setup slack is +0.149 ns and the total negative slack 0, against the goal of -0.40 ns. Hold at the fast corner is -0.267 ns at the line-store data inputs, left to the clock tree stage.

::

   +0.149  u_coef_bank CM5 A_DOUT[15] -> g_mem[5].g_bank[0].read_q[15]   SRAM clock-to-output 6.80 ns derated
   +0.385  u_mac_b pix_q[3] -> partial_q[21]                              29 cells, one group of three products
   +0.392  u_line_bank LS3 A_DOUT -> capture[45]                          one cell
   +0.460  u_coef_bank read_q[19] -> ahb_hrdata[14]                       crossing bound 8.0 ns less 5.0 ns output delay
   +0.496  u_ahb_regs stage_q[26] -> ahb_hrdata[26]                       11 cells

The worst path shows that each coefficient-memory output drives two registers (the pipeline capture and the read-data register), so the pin is not loaded by one capture register alone. It still meets.

Checks
------

The floorplan check failed as it must on a scratch copy with ``in_valid`` moved to the east edge. The early sign-off run on ``build/flow/place.def`` passed lock, sdc, constrained and exceptions in both modes. The four-state reset simulation on the placed netlist found every ``scan_out`` unknown after reset, because each chain ended on a flop without reset, which the next placement fixes. Clock tree, routing and the full sign-off were not run.
