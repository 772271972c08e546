r21: FIXED_CLASS made in metal on the layout of release 1.2
==========================================================

Release 1.3 adds ``CTRL[1]`` FIXED_CLASS on the spare cells of the 1.2 layout (the plan's section on changes in metal). The RTL patch ``eco/fixed_class_rtl.patch`` adds seven registers and the class gate, and the metal patch ``eco/fixed_class.eco`` wires them on the 1.2 final database, which ``make`` rebuilt byte for byte from the 1.2 sources (the flow's stage keys matched and no stage ran). The patch was applied by ``make metal-eco-1.3`` and judged by ``make equiv-1.3``, ``make eco-slack``, the own checks of ``make checks-1.3`` and partial sign-off runs of ``signoff/jimenor_rce_1_3.toml``. The runs were made on this machine between ``67b6ae5`` and ``ffe2e61``, and the record run r22 repeated them from a clean clone.

Tries
-----

The patch reached its final form in fourteen tries of the stage, each about 13 s of routing. Each fault below was found by a check, and the fix went into the next try.

.. list-table::
   :header-rows: 1

   * - Found by
     - Fault
     - Fix
   * - the router (DRT-0073)
     - ``spare_r5_c9_inv_1/Y``, ``spare_r5_c5_dfrbp_1/Q_N``, ``spare_r4_c5_mux2_0/X``, ``spare_r4_c5_inv_0/Y``, ``spare_r4_c5_dfrbp_0/Q_N`` and later ``spare_r4_c4_inv_0/Y`` have no access point beside the held wiring
     - other spares of the same group
   * - the router
     - one Metal2 short between the nand2 and o21ai of ``reg_fixed`` in r5_c9
     - the group's mux2 for ``reg_fixed``
   * - the stage's slack report
     - address bit 2 at -0.055 ns of setup (slow), an a21oi driving 656 um
     - the group's buf8 after the gate
   * - sign-off ``electrical``
     - three enable nets with 7 loads each took two more pins (fanout 9, limit 8)
     - the enables one buffer earlier (``u_pix_in.frame_start``, ``_017026_``, ``_007596_``)
   * - sign-off ``slack``
     - block hold 0.105 ns at the fast corner on ``active_fixed`` to ``fixed_e5``, and 0.116 ns on the loop of ``queued_fixed`` (1.2: 0.124 ns)
     - inverter pairs and an xor2 with one input tied low as delay on three paths
   * - ``make scan-sim``
     - chains 1, 2 and 3 broken after ``u_classifier.coef_addr_e5[1]``, ``[5]`` and ``[3]``: their gates sat ahead of buffers that also feed the next scan flop, so ``fixed_e5`` would stop the chain in shift
     - gates take only functional loads: bit 1 leaves its scan load on the register, and bits 3 and 5 are gated after the shared buffers, in r4_c4

The sign-off command does not trace scan chains, so the last fault passed every sign-off check. One try kept the new wires to Metal2 to Metal4 (``top_layer Metal4`` in the patch). The router's violations went 16, 49, 46, 51 and 57 over the iterations, and the try was stopped. The patch routes up to Metal5.

Stage
-----

From ``build/eco_1_3/metal_eco.rpt``::

   nets rerouted: 114, nets held as special wires: 8336
   pins connected: 165
   router violations: 0
   design rule violations: 0
   antenna violations: 0
   wiring faults: 0
   placement: legal
   cells moved, added or removed: 0
   other nets rewired: 0

The longest new nets are ``eco_fixed_e5_far`` (1,671.9 um, from r6_c5 to the eight gates) and ``eco_reg_fixed_far`` (939.6 um, the crossing to ``cfg_fixed``). ``make check-spares`` counts 49 spares in use in 8 groups, and every check of the groups passes. ``make equiv-1.3`` proved the patched database equal to the patched RTL in 219 s.

Masks
-----

Eight of 34 layers differ (``make metal-eco-masks``):

.. list-table::
   :header-rows: 1

   * - Layer
     - XOR area (um2)
   * - Metal2
     - 485.36
   * - Via1
     - 3.43
   * - Via2
     - 19.51
   * - Metal3
     - 1,004.29
   * - Via3
     - 7.08
   * - Metal4
     - 1,671.43
   * - Via4
     - 5.92
   * - Metal5
     - 1,728.21

Activ, GatPoly, Cont, the implants, NWell, Metal1, TopVia1 and TopMetal1 are unchanged.

Timing
------

On the sign-off parasitics of the final patch (the record run r22's extraction, ``make eco-slack``), the worst path through the patch's nets has 1.076 ns of setup at the slow corner (``ahb_hrdata[1]``) and 0.133 ns of hold at the fast corner (``queued_fixed`` to ``active_fixed``). The block's figures before and after, from the partial sign-off run on the final patch and from ``make checks-1.3``:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (r20)
     - 1.3 (r21)
   * - setup, slow corner
     - +0.173 ns
     - +0.173 ns
   * - hold, fast corner
     - +0.124 ns
     - +0.121 ns
   * - ``pix_clk`` latest register / skew (``make check_clock``)
     - 2.139 / 0.512 ns
     - 2.140 / 0.508 ns
   * - hand-off arcs against flat timing, slow / fast
     - 9.0 / 6.9 ps
     - 9.6 / 7.2 ps

Not run here: the decks, power and IR, the gate simulations and the extra DRC rules, which the record run r22 runs.
