r03: clock tree, routing, ECO and GDS
=====================================

The placed design of r02 went through clock tree synthesis, global and detailed routing, two ECO rounds on extracted wires, fill and the GDS merge (``make cts route eco finish``), at commit ``3cd8db8``. Figures are from the ``figure`` lines of ``build/flow/{cts,route,eco}.log`` and from ``make check_clock check_route``.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS / TNS slow (ns)
     - Hold fast (ns)
     - Insertion / skew (ns)
     - Router DRC
   * - clock tree (placement estimate)
     - +0.146 / 0
     - +0.043
     - 2.127 / 0.423
     -
   * - global route, after repair
     - -0.179 / -0.421
     - +0.075
     - 2.353 / 0.432
     -
   * - detailed route, extracted
     - -0.266 / -1.461
     - +0.011
     - 2.256 / 0.468
     - 0
   * - ECO, two rounds
     - +0.044 / 0
     - +0.061
     - 2.255 / 0.466
     - 0

The shift mode ends at +0.044 ns too. Antenna violations found during routing (237) were repaired to 0. The ECO rounds repair timing on extracted wires and reroute only the touched nets.

Open points
-----------

Global routing never reached zero overflow: 48 edges at the pin rows of the middle macro pair stay short of tracks even without derating. Detailed routing was started on the router's own trial that the design will route, with setup within 0.3 ns, and it converged to 0 violations in every run. This departs from the rule to start detailed routing only with no overflow, and the cause (the alignment of the middle pair's pin rows to the routing grid) is not fixed yet.

The SRAM capture registers are not at the SRAM pins: placement puts some up to 700 um away. A run that moved them into the 80 um channels made detailed routing diverge (9,655 rising to 18,886 violations) and was stopped. The capture paths now rely on ECO buffering and keep about 0.10 ns.

The worst path is ``read_q`` in the coefficient bank to ``ahb_hrdata``, with 3 ns left by the 8 ns crossing bound less the 5 ns output delay.

Key nets
--------

.. list-table::
   :header-rows: 1

   * - Net
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
   * - stall (``stall_q`` to every gate enable and macro enable)
     - 1.600
     - 1.067
     - 5.456
     - 0.411
   * - coefficient broadcast (E7 capture to E8 in the three arrays)
     - 3.781
     - 0.593
     - 6.339
     - 0.175

These come from the flow's own extraction, which lands about 20 ps more pessimistic than the sign-off command's. A partial sign-off run (slack, clocks, electrical, placement, macros, grid, routing, antenna) passed on ``build/flow/final.def`` with +0.064 ns setup in both modes at the slow corner, +0.062 ns hold at the fast corner, clock latency 2.094 ns and skew 0.218 ns. The full sign-off run (DRC, LVS, power, IR, gate simulation, equivalence in the command) was not run.
