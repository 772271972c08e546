r16: release run of 1.1
=======================

``make signoff SIGNOFF_ARGS=--release`` ran at ``f2278f5`` in a fresh clone with an empty build folder and an empty HOME, 8 jobs. It synthesized the RTL, laid out the block with its spare cells (the final DEF equal byte for byte to r13 and r15), built the hand-off views, ran the project's own scripts on the final layout and then ``signoff run signoff/jimenor_rce.toml --release``. The whole target took 44 minutes 38 seconds and ended "make signoff: every step ended without a failure".

Sign-off
--------

The release run ended in SIGNOFF PASS: 31 checks passed, and frozen, rebuilt and levels do not apply. ``record`` compared all 16 figures with ``runs/signoff.csv`` as r15 wrote it. ``signoff/pending`` held one row of the project's own, the global-route overflow of r13, which no check of the command judges.

::

   PASS  gatesim      22 of 22 items passed, 1349 s
   PASS  lvs          10 of 10 items passed, 1590 s
   PASS  drc          3 of 3 items passed, 1664 s
   PASS  faults       5 of 5 items passed, 604 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS jimenor_rce: 31 passed; not applicable: frozen, rebuilt, levels

Every figure of its report equals r15's but the simulation's run time, so the tables of r15 hold for this run: setup +0.327 ns (func) and +2.182 ns (shift) at the slow corner, hold +0.127 ns at the fast corner, 86,334 cells placed, 167.3 mW on the workload at the typical corner (an estimate), static drop 0.11% on each rail, 0 DRC markers on the main rules and LVS clean, 22 of 22 gate simulations, 100% of lines and 99.5% of branches, 29 of 30 and 18 of 20 mutants, 5 of 5 faults.

The project's own scripts on the final layout::

   PASS floorplan and scan targets: 0 failed
   PASS pix_clk insertion delay 2.153 ns at most 3.000 ns over 5926 sinks
   PASS pix_clk skew 0.466 ns at most 0.600 ns
   PASS routed design: 0 failed
   PASS spare groups: 92 of 92, 16 cells each
   PASS every one of 6772 registers within 200 um of a spare group (farthest 186.5 um, ...)
   check-handoff: every check passed
   PASS scan shift on build/scan/final/final.v
   PASS reset from X on build/xprop/final/final.v
   PASS latency 12 edges, bound 15

The hand-off views agreed with flat routed timing within 8.0 ps at the slow corner and 6.3 ps at the fast one. Every view of this run equals r15's but the GDS, whose time stamps differ.

The run's notes say what it left out: the kit's extra DRC rules (a release of over 10,000 cells runs the main ones only; r15 ran all 862 on the same layout), density, the inside of the SRAMs, glitch power, and 822 of 23,824 compare points of the RTL check, which rest on 20,000 random cycles instead of a proof.
