r19: record run of the release 1.2 layout
=========================================

``make signoff SIGNOFF_ARGS=--record`` ran at ``37684ab`` in a fresh clone with an empty build folder and an empty HOME. It synthesized the RTL, laid out the block (every stage's DEF equal byte for byte to r17), built the hand-off views, ran the project's own scripts on the final layout and then the whole sign-off run with ``--record``, which wrote ``runs/signoff.csv``. The target took 2 hours 23 minutes, and the DRC check with the kit's extra rules ran for 2 hours 7 minutes of it, beside the ECO sign-off run of r18 for its first 25 minutes.

Sign-off
--------

The sign-off run ended in SIGNOFF PASS with 30 checks passed. Frozen, rebuilt and levels do not apply, and record does not apply to a run that writes it::

   PASS  slack        39 of 39 items passed, 1050 s
   PASS  gatesim      22 of 22 items passed, 1170 s
   PASS  ir           2 of 2 items passed, 1270 s
   PASS  mutants      2 of 2 items passed, 1385 s
   PASS  lvs          10 of 10 items passed, 1704 s
   PASS  drc          3 of 3 items passed, 7594 s
   PASS  faults       5 of 5 items passed, 612 s
   SIGNOFF PASS jimenor_rce: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r15 (1.1)
     - r19
   * - setup, slow corner, func / shift
     - +0.327 / +2.182 ns
     - +0.173 / +2.207 ns
   * - worst setup path
     - line store 2, ``A_DOUT[11]`` to its capture register
     - line store 2, ``A_DOUT[47]`` to its capture register
   * - hold, fast corner, func / shift
     - +0.127 ns
     - +0.124 / +0.124 ns
   * - ``hresetn`` recovery, slow / removal, fast
     - +1.082 / +0.145 ns
     - +1.888 / +0.151 ns
   * - mean ``pix_clk`` arrival at port registers, slow, and port skew
     - 2.04 ns, 0.108 ns
     - 2.00 ns, 0.150 ns
   * - cells placed, standard-cell area
     - 86,334, 1,197,014 um2
     - 86,000, 1,198,248 um2
   * - power on the workload, typical corner (estimate)
     - 167.3 mW, 57.4 mW in the SRAMs, 29.4 mW in the clock tree
     - 167.6 mW, 57.6 mW in the SRAMs, 29.1 mW in the clock tree, 0.021 mW leakage
   * - static IR drop from the TopMetal1 pins, VDD / VSS
     - 0.11% / 0.11%
     - 0.13% / 0.16% (1.50 / 1.95 mV)
   * - DRC, LVS
     - 0 over all 862 rules, 0
     - 0 over all 862 rules, 0
   * - gate simulation, coverage, mutants
     - 22 of 22, 100% / 99.5%, 29 of 30 and 18 of 20
     - the same
   * - faults planted
     - 5 of 5
     - 5 of 5

The workload run (960x20, a coefficient write every 64 cycles) gave 38,400 output beats in 39,009 line cycles with 609 write-slot stalls and 657 coefficient writes, and ``sweep_cycles`` 960, as in 1.1. ``make check_floorplan`` gave 63.2% utilization at the start of placement and 64.1% after it, and 50.1% in the MAC arrays, as in 1.1.

Own scripts
-----------

Floorplan, clock (2.139 ns latest register, 0.512 ns skew), routed-design gate, spares, synchronizers, scan shift, four-state reset and latency (12 edges) passed. One failed, so the target ended "a step failed":

* ``make check-handoff`` failed its two SDC items. The hand-off SDC of each mode, written by the layout tool, gave the pixel ports their delays against ``u_mac_b.g_input_bank[0].g_tap[0].phase1_q[5]``, while sta, under the block's own SDC, takes ``u_mac_g.g_input_bank[2].g_tap[0].phase1_q[0]`` as the register nearest the mean clock arrival. The two stand 1.5 ps apart in sta, so 260 slacks of the 130 pixel ports differed by 1.4 to 1.6 ps at the slow corner, against the check's 1 ps::

     FAIL handoff.sdc.func: 878 port slacks at both corners as under the block's own SDC, largest difference 1.6 ps; differ: in_data[0]/slow/max 3.3305 against 3.3290, ...

  In 1.1 the largest difference stayed under 1 ps. The check stays as it is. The views now take the mode SDCs from sta, which reads the hand-off netlist and both corners' SPEF (``85091d2``), and ``make check-handoff`` then passed every item on the r17 layout with a largest difference of 0.0 ps. The layout and the sign-off run do not depend on the fix, so the release run r20 takes it with the recorded figures.
