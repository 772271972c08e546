r20: release run of 1.2
=======================

``make signoff SIGNOFF_ARGS=--release`` ran at ``4fd20cf`` in a fresh clone with an empty build folder and an empty HOME, 8 jobs. It synthesized the RTL, laid out the block (the final DEF equal byte for byte to r17 and r19), built the hand-off views, ran the project's own scripts on the final layout and then ``signoff run signoff/jimenor_rce.toml --release``. The whole target took 47 minutes 16 seconds and ended "make signoff: every step ended without a failure".

Sign-off
--------

The release run ended in SIGNOFF PASS: 31 checks passed, and frozen, rebuilt and levels do not apply. ``record`` compared all 16 figures with ``runs/signoff.csv`` as r19 wrote it. ``signoff/pending`` held one row of the project's own, the global-route overflow of r17, which no check of the command judges.

::

   PASS  lvs          10 of 10 items passed, 1293 s
   PASS  gatesim      22 of 22 items passed, 1378 s
   PASS  mutants      2 of 2 items passed, 1496 s
   PASS  drc          3 of 3 items passed, 1671 s
   PASS  faults       5 of 5 items passed, 654 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS jimenor_rce: 31 passed; not applicable: frozen, rebuilt, levels

Every figure of its report equals r19's but the simulation's run time, so the tables of r19 hold for this run: setup +0.173 ns (func) and +2.207 ns (shift) at the slow corner, hold +0.124 ns at the fast corner, 86,000 cells placed, 167.6 mW on the workload at the typical corner (an estimate), static drop 0.13% on VDD and 0.16% on VSS, 0 DRC markers on the main rules and LVS clean, 22 of 22 gate simulations, 100% of lines and 99.5% of branches, 29 of 30 and 18 of 20 mutants, 5 of 5 faults.

The project's own scripts on the final layout::

   PASS floorplan and scan targets: 0 failed
   PASS pix_clk insertion delay 2.139 ns at most 3.000 ns over 5926 sinks
   PASS pix_clk skew 0.512 ns at most 0.600 ns
   PASS routed design: 0 failed
   PASS spare groups: 92 of 92, 16 cells each
   PASS every one of 6772 registers within 200 um of a spare group (farthest 189.4 um, ...)
   PASS every synchronizer stage within 25 um and one row of the stage before, with no cell or other load between (farthest 4.0 um, worst setup slack 7.043 ns)
   PASS handoff.sdc.func: 878 port slacks at both corners as under the block's own SDC, largest difference 0.0 ps
   PASS handoff.sdc.shift: 876 port slacks at both corners as under the block's own SDC, largest difference 0.0 ps
   PASS scan shift on build/scan/final/final.v
   PASS reset from X on build/xprop/final/final.v
   PASS latency 12 edges, bound 15

The hand-off views agreed with flat routed timing within 9.0 ps at the slow corner and 6.9 ps at the fast one. The LEF, netlist, Liberty and SPEF views equal r19's. The mode SDCs differ from r19's, because sta writes them since ``85091d2``.

``make measure-nets`` on this run's parasitics:

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
   * - stall net
     - +1.915 (``A_MEN`` of line store 3)
     - +1.142 (gate of ``u_mac_r.g_group[3].u_gate``)
     - +5.568
     - +0.403
   * - coefficient broadcast
     - +3.644 (``u_mac_g.g_input_bank[3].g_tap[0].phase1_q[1]``)
     - +0.617
     - +6.372
     - +0.180 (``u_mac_r.g_input_bank[4].g_tap[1].phase0_q[6]``)

``make spare-map`` on this run's final database wrote ``doc/spare_map.csv``.

The run's notes say what it left out: the kit's extra DRC rules (a release of over 10,000 cells runs the main ones only; r19 ran all 862 on the same layout), density, the inside of the SRAMs, glitch power, and 822 of 23,824 compare points of the RTL check, which rest on 20,000 random cycles instead of a proof.
