r23: release run of 1.3 and 1.2
===============================

``make signoff SIGNOFF_ARGS=--release`` ran at ``ee51356`` in a fresh clone with an empty build folder and an empty HOME. It rebuilt the 1.2 layout and the 1.3 patch (both final DEFs equal byte for byte to r22's), built the hand-off views of both, ran every own script on both layouts, and then the release runs of both side by side. The target took 65 minutes 30 seconds and ended "every step ended without a failure"::

   SIGNOFF PASS jimenor_rce: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS jimenor_rce-1.3: 32 passed; not applicable: rebuilt, levels

The record check held both runs to the rows that r22 wrote, and every figure of both reports equals r22's (1.3: setup +0.173 ns, hold +0.121 ns, power 168.6 mW on the two-mode workload, ``sweep_cycles`` 960 with the bit at 0 and at 1). The faults of 1.3 caught 14 of 14 and those of 1.2 5 of 5. A release run of over 10,000 cells leaves out the kit's extra DRC rules, which r22 ran on the same two layouts (0 markers over all 862). The own scripts gave the figures of r22: ``pix_clk`` 2.140 ns and 0.508 ns skew on 1.3 (2.139 and 0.512 ns on 1.2), hand-off arcs within 9.6 and 7.2 ps of flat timing on 1.3 (9.0 and 6.9 ps on 1.2), 49 spares in use in 8 groups, all 16 scan chains shifting.

Not run: the kit's density rules (no fill) and its extra DRC rules (in r22).
