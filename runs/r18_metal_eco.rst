r18: metal-only ECO rehearsal on the layout of release 1.2
==========================================================

The rehearsal of r14 named cells that the layout of 1.1 made (``rebuffer10752``, ``rebuffer10552``), and a new layout renames them, so a patch belongs to the layout of one release. ``eco/rehearsal_1_1.eco`` is the patch of r14, renamed, and ``eco/rehearsal_1_2.eco`` makes the same kind of change on the layout of r17 with that layout's names: two inverters of group r1_c1 in series on ``u_pix_in.wr_data[28]`` ahead of its only load (``rebuffer10733``), and the buffer of group r4_c9 on ``u_coef_cdc.u_pix_status_sync.q`` ahead of one of its six loads (``rebuffer10545``). It ran as ``make metal-eco`` at ``37684ab`` on ``build/flow``, the r17 layout, into ``build/metal_eco``, and was judged by ``signoff run signoff/jimenor_rce_eco.toml -j 4 --only logic,timing,routing,decks --out build/so_eco12``. The rehearsal is not released.

Stage
-----

From ``build/metal_eco/metal_eco.rpt``::

   nets rerouted: 7, nets held as special wires: 1630
   pins connected: 8
   router violations: 0
   design rule violations: 0
   antenna violations: 0
   wiring faults: 0
   placement: legal
   cells moved, added or removed: 0
   other nets rewired: 0
   slack through spare_r1_c1_inv_1/Y: setup 3.473 ns at slow, 6.228 ns at fast, hold 1.642 ns at slow, 0.528 ns at fast
   slack through spare_r4_c9_buf8_0/X: setup 7.358 ns at slow, 8.825 ns at fast, hold 1.250 ns at slow, 0.453 ns at fast
   wall time: 13.2 s

The stage took 13.4 s and the GDS merge 12.5 s. The nets grew as expected for a detour to the spare group: ``u_pix_in.wr_data[28]`` from 1.4 to 112.5 um and ``u_coef_cdc.u_pix_status_sync.q`` from 162.6 to 221.4 um. The flow's figures after it equal those before it (setup +0.176 ns, hold +0.124 ns, ``pix_clk`` 2.139 / 0.512 ns).

Masks
-----

``make metal-eco-masks`` compared the two GDS files layer by layer. Six of 34 layers differ, the same six as in r14:

.. list-table::
   :header-rows: 1

   * - Layer
     - XOR area (um2)
   * - Metal2
     - 43.13
   * - Via1
     - 0.14
   * - Via2
     - 1.04
   * - Metal3
     - 47.44
   * - Via3
     - 0.32
   * - Metal4
     - 50.99

Activ, GatPoly, Cont, the implants, NWell and Metal1 are unchanged, as are Via4, Metal5, TopVia1 and TopMetal1.

Sign-off
--------

The ECO configuration (``signoff/jimenor_rce_eco.toml``) includes the locked limits and the shared settings and freezes the start's final DEF::

   PASS  equiv        6 of 6 items passed, 154 s
   PASS  slack        39 of 39 items passed, 245 s
   PASS  frozen       7 of 7 items passed, 375 s
   PASS  routing      6 of 6 items passed, 610 s
   PASS  rtl          7 of 7 items passed, 660 s
   PASS  drc          3 of 3 items passed, 1115 s
   PASS  lvs          10 of 10 items passed, 1502 s
   SIGNOFF PARTIAL jimenor_rce-eco (not signed off): 17 passed; not run: lock, design, bench, coverage, mutants, gatesim, placement, macros, grid, antenna, power, ir, rebuilt, levels, goals, faults, record

Frozen held all seven items (logic, base layers, ports, pins, pin order, outline, clock tree) with 0 cells added, removed, resized or moved and 7 nets rerouted. Setup was +0.173 ns and hold +0.124 ns at sign-off. The run took 25 minutes at 4 jobs, beside the record run r19. The DRC ran the kit's main rules only (``decks.extra_rules`` is false in the ECO configuration), density was not checked, and the antenna, placement, grid, power and IR checks were not in the groups run; the stage's own antenna check found none.
