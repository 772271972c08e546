r22: record run of releases 1.3 and 1.2
=======================================

``make signoff SIGNOFF_ARGS=--record`` ran at ``0ab6e7c`` in a fresh clone with an empty build folder and an empty HOME. It synthesized the RTL, laid out the 1.2 block (its final DEF equal byte for byte to r17 and to this machine's build), wrote the 1.3 RTL, applied the metal patch (its final DEF equal byte for byte to r21's), built the hand-off views of both, ran the project's own scripts on both layouts, and then the sign-off runs of 1.2 and 1.3 side by side with ``--record``, which wrote the rows of both into ``runs/signoff.csv``. The target took 2 hours 51 minutes. The kit's extra DRC rules ran for 1 hour 58 minutes (1.2) and 2 hours 9 minutes (1.3) of it, and the 14 planted faults of 1.3 ran after them. It ended "every step ended without a failure".

Sign-off
--------

Both runs ended in SIGNOFF PASS::

   SIGNOFF PASS jimenor_rce: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS jimenor_rce-1.3: 31 passed; not applicable: rebuilt, levels, record

The 1.2 run gave every figure of r19 and r20. The 1.3 run judged the patched RTL (design, bench, coverage, mutants, faults), the ECO netlist (gatesim, equiv against the patched RTL's synthesis, rtl, structure, crossings), the base layers against the 1.2 DEF (frozen) and the whole layout (placement to DRC with all 862 rules, LVS, timing, power and IR):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (r22, as r19 and r20)
     - 1.3 (r22)
   * - setup, slow corner, func / shift
     - +0.173 / +2.207 ns
     - +0.173 / +2.207 ns
   * - hold, fast corner, func / shift
     - +0.124 / +0.124 ns
     - +0.121 / +0.121 ns
   * - ``hresetn`` recovery, slow / removal, fast
     - +1.888 / +0.151 ns
     - +1.875 / +0.151 ns
   * - mean ``pix_clk`` arrival at port registers, slow, and port skew
     - 2.00 ns, 0.150 ns
     - 2.01 ns, 0.150 ns
   * - registers, crossing endpoints
     - 6,772, 927
     - 6,779, 930
   * - standard cells without fill, area
     - 86,000, 1,198,248 um2
     - 86,000, 1,198,248 um2
   * - power on the workload, typical corner (estimate)
     - 167.6 mW
     - 168.6 mW on the two-mode workload, 59.0 mW in the SRAMs, 29.2 mW in the clock tree
   * - static IR drop, VDD / VSS
     - 0.13% / 0.16%
     - 0.14% / 0.16% (1.68 / 1.95 mV)
   * - DRC, LVS
     - 0 over all 862 rules, 0
     - 0 over all 862 rules, 0
   * - gate simulation
     - 22 of 22
     - 24 of 24 (the 12 runs on both netlists, from three random starts and all ones)
   * - coverage, mutants
     - 100% / 99.5%, 29 of 30 and 18 of 20
     - 100% / 99.5%, 29 of 30 and 18 of 20, no drawn mutant in a changed line
   * - faults planted
     - 5 of 5
     - 14 of 14, the ten of the change among them
   * - ``bench_sweep_cycles``
     - 960
     - 960, with the bit at 0 and at 1

Single-mode workloads on this machine (``signoff run signoff/jimenor_rce_1_3.toml --only power -D power_run="+test=workload +release=13 +fixed_class=N"``) gave 167.7 mW with the bit at 0 and 152.6 mW at 1, where every center reads one word of each phase.

Own scripts
-----------

Every own script passed on both layouts. On 1.3: ``pix_clk`` 2.140 ns latest register and 0.508 ns skew over 5,932 sinks (1.2: 2.139 and 0.512 ns over 5,926), the routed-design gate, 49 spares in use in 8 groups with every group check passing, the synchronizers as in 1.2 (4.0 um, +7.043 ns), the hand-off views (9.6 and 7.2 ps against flat timing, 1.2: 9.0 and 6.9 ps), scan shift through all 16 chains with the 7 used spare flops listed apart, reset from X and latency (12 edges). ``make measure-nets`` and ``make eco-slack`` on the 1.3 parasitics of this run gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (r20)
     - 1.3 (r22)
   * - stall net, slow setup / hold
     - +1.915 / +1.142 ns
     - +1.870 / +1.179 ns
   * - stall net, fast setup / hold
     - +5.568 / +0.403 ns
     - +5.542 / +0.404 ns
   * - coefficient broadcast, slow setup / hold
     - +3.644 / +0.617 ns
     - +3.623 / +0.620 ns
   * - coefficient broadcast, fast setup / hold
     - +6.372 / +0.180 ns
     - +6.364 / +0.180 ns
   * - worst path through the patch's nets, slow setup / fast hold
     - 
     - +1.076 ns (``ahb_hrdata[1]``) / +0.133 ns

Not run: the kit's density rules, as in 1.2 (no fill).
