r06: make signoff, SIGNOFF PASS
===============================

``make signoff`` ran at commit ``7b90ac3``, whose RTL and bench are those of the freeze (``be0a583``), on the r03 layout (flow at ``3cd8db8``, unchanged since). It rebuilt the hand-off views, ran the project's own scripts on the final layout and then the whole sign-off run. Every own script passed, and the sign-off run ended in SIGNOFF PASS, with ``record`` now holding the figures to ``runs/signoff.csv``.

::

   PASS floorplan and scan targets: 0 failed
   PASS pix_clk insertion delay 2.255 ns at most 3.000 ns over 5926 sinks
   PASS pix_clk skew 0.466 ns at most 0.600 ns
   PASS stall net setup at slow: worst slack 1.600 ns
   PASS stall net hold at fast: worst slack 0.411 ns
   PASS coefficient broadcast setup at slow: worst slack 3.781 ns
   PASS coefficient broadcast hold at fast: worst slack 0.175 ns
   PASS routed design: 0 failed
   PASS scan shift on build/scan/final/final.v
   PASS reset from X on build/xprop/final/final.v
   PASS latency 12 edges, bound 15
   PASS  lvs          10 of 10 items passed, 1407 s
   PASS  drc          3 of 3 items passed, 9098 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS jimenor_rce: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make signoff: every step ended without a failure

The figures equal those of r05 (setup +0.064 ns, hold +0.062 ns, 161 to 162 mW, IR drop 0.13%), apart from the bench's own changes: the workload draws 162.3 mW with the idle-port noise, and 16 of 20 control mutants are caught. The run took about 2 h 25 min, because the extra DRC rules shared the machine with a CI run. ``frozen``, ``rebuilt``, ``levels`` and ``faults`` do not apply: the configuration freezes nothing, commits no built view, has no hardened sub-block and lists no project fault. The density rules and the SRAM's inside stay unchecked, as in r05.

Global routing of this layout still ends with overflow, although detailed routing converged to no violation (r03). That is left for the next layout run.
