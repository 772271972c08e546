r14: rehearsal of the metal-only ECO on the release 1.1 candidate
=================================================================

The rehearsal proves the spares and the ECO stage on the layout of r13 with a change that keeps function: two spare inverters in series on a net in the south band, and a spare buffer on a net in the MAC region. It ran as ``make metal-eco`` (``eco/rehearsal.eco``) at ``4582720`` on ``build/flow``, the r13 layout, which the record run r15 rebuilt byte for byte, and was judged by ``signoff run signoff/jimenor_rce_eco.toml --only logic,timing,routing,decks --out build/so_eco``. The rehearsal is not released.

The change
----------

.. list-table::
   :header-rows: 1

   * - Net
     - Clock
     - Slack before, setup slow / fast, hold slow / fast (ns)
     - Change
   * - ``u_pix_in.wr_data[28]``, south band
     - ``pix_clk``
     - 4.420 / 6.590, 1.150 / 0.359
     - ``spare_r1_c1_inv_0`` and ``inv_1`` in series ahead of its only load, ``rebuffer10752/A``
   * - ``u_coef_cdc.u_pix_status_sync.q``, MAC region
     - ``hclk``
     - 2.093 / 3.778, 1.344 / 0.466
     - ``spare_r4_c9_buf8_0`` ahead of its only load, ``rebuffer10552/A``

The south band holds only five ``hclk`` flops, all of them synchronizer stages, so the south net is a ``pix_clk`` one. Through the new cells the paths keep 4.142 / 6.498 ns of setup and 1.383 / 0.436 ns of hold (south) and 1.889 / 3.699 and 1.523 / 0.536 ns (MAC), on the stage's own extraction.

What the stage did
------------------

The stage removed the wires of the 7 nets that the patch touched, the two spare tie nets among them, and routed them again. It held the wiring of the 1,021 nets that come within 30 um of their pins as special wires during that route, and put it back after. From ``metal_eco.rpt``::

   nets rerouted: 7, nets held as special wires: 1021
     u_pix_in.wr_data\[28\]: wire 12.8 um before, 72.9 um after
     eco_wr_data_28: wire 0.0 um before, 98.8 um after
     u_coef_cdc.u_pix_status_sync.q: wire 11.5 um before, 33.5 um after
   router violations: 0
   design rule violations: 0
   antenna violations: 0
   wiring faults: 0
   placement: legal
   cells moved, added or removed: 0
   other nets rewired: 0
   wall time: 13.9 s

The stage took 18.8 s under make and the GDS merge 17.4 s. Holding the wiring nearby is needed: a trial patch of 62 spare inverters on an earlier copy of the candidate, routed without it, moved one untouched net (``_001821_``). With it, the same trial held 32,069 nets, rerouted 124 and moved none. On this candidate the rehearsal also came out clean without the hold. The stage's own check was seen to fail on a scratch copy of it that removes one untouched net's wire and moves a filler ("the route moved 1 cells and the wiring of 1 nets outside the patch", nothing written), and a mistyped edit, an unknown cell and an unknown net each stop it at their line of the patch.

Masks
-----

``make metal-eco-masks`` compared the two GDS files layer by layer (about 4 minutes). Six of 34 layers differ:

.. list-table::
   :header-rows: 1

   * - Layer
     - XOR area (um2)
   * - Metal2
     - 31.29
   * - Via1
     - 0.33
   * - Via2
     - 0.55
   * - Metal3
     - 19.68
   * - Via3
     - 0.14
   * - Metal4
     - 15.24

Activ, GatPoly, Cont, the implants, NWell and Metal1 are unchanged, as are Via4, Metal5, TopVia1 and TopMetal1. The change needs six masks.

Sign-off
--------

The ECO configuration includes the locked limits of ``jimenor_rce`` and the settings that every layout of the level shares, and freezes the start's final DEF::

   PASS  equiv        6 of 6 items passed, 169 s
   PASS  slack        39 of 39 items passed, 275 s
   PASS  frozen       7 of 7 items passed, 391 s
   PASS  routing      6 of 6 items passed, 659 s
   PASS  rtl          7 of 7 items passed, 698 s
   PASS  drc          3 of 3 items passed, 1206 s
   PASS  lvs          10 of 10 items passed, 1572 s
   SIGNOFF PARTIAL jimenor_rce-eco (not signed off): 17 passed; not run: lock, design, bench, coverage, mutants, gatesim, placement, macros, grid, antenna, power, ir, rebuilt, levels, goals, faults, record

Frozen held all seven items (logic, base layers, ports, pins, pin order, outline, clock tree) with 0 cells added, removed, resized or moved and 7 nets rerouted. Setup was +0.327 ns and hold +0.127 ns, as on the candidate. The run took 26 minutes at 4 jobs. The DRC ran the kit's main rules only (``decks.extra_rules`` is false in the ECO configuration), density was not checked, and the antenna, placement, grid, power and IR checks were not in the groups run; the stage's own antenna check found none.

What the rehearsal showed about the spares
------------------------------------------

No pin was out of reach and no tie blocked a connection. The flops were not used. These points are written into the integration notes:

* A spare flop is held in reset with D, clock and reset on one tie net, so taking it into use moves three pins, and its clock joins a branch of the tree that was not balanced for it.
* A spare input that leaves its tie reroutes the whole tie net, up to eight pins, and some cells (``mux2_0``, ``o21ai_0``) span two tie nets.
* Gates and ties are dont_touch, which the database also enforces on connections, so the stage lifts the mark for each edit and puts it back.

While the nets were chosen, the layout showed two synchronizers whose stages stand far apart, in release 1.0 as well: ``u_coef_cdc.u_pix_status_sync`` 1,222 um (Manhattan) from its first stage to its second and ``u_coef_cdc.u_request_sync`` 513 um. The crossing check passes them, since only the structure is judged, but the wire between the stages takes resolution time from the synchronizer. This is listed as a limitation of the release.
