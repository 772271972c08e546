r15: record run of the release 1.1 layout
=========================================

``make signoff SIGNOFF_ARGS=--record`` ran at ``bcf28e2`` in a fresh clone with an empty build folder and an empty HOME. It synthesized the RTL, laid out the block with its spare cells (every stage's DEF equal byte for byte to r13), built the hand-off views, ran the project's own scripts on the final layout and then the whole sign-off run with ``--record``, which wrote ``runs/signoff.csv``. The target took 2 hours 9 minutes, and the DRC check with the kit's extra rules ran for 1 hour 53 minutes of it.

Sign-off
--------

The sign-off run ended in SIGNOFF PASS with 30 checks passed. Frozen, rebuilt and levels do not apply, and record, which compares with ``runs/signoff.csv``, does not apply to a run that writes it::

   PASS  slack        39 of 39 items passed, 1286 s
   PASS  gatesim      22 of 22 items passed, 1432 s
   PASS  lvs          10 of 10 items passed, 1452 s
   PASS  ir           2 of 2 items passed, 1484 s
   PASS  mutants      2 of 2 items passed, 1594 s
   PASS  drc          3 of 3 items passed, 6785 s
   PASS  faults       5 of 5 items passed, 625 s
   SIGNOFF PASS jimenor_rce: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (1.0)
     - r15
   * - setup, slow corner, func / shift
     - +0.189 / +1.982 ns
     - +0.327 / +2.182 ns
   * - hold, fast corner
     - +0.126 ns
     - +0.127 ns
   * - mean ``pix_clk`` arrival at port registers, slow, and port skew
     - 2.00 ns, 0.095 ns
     - 2.04 ns, 0.108 ns
   * - cells placed, standard-cell area
     - 84,714, 1,173,730 um2
     - 86,334, 1,197,014 um2
   * - power on the workload, typical corner (estimate)
     - 167.8 mW, 57.4 mW in the SRAMs, 29.0 mW in the clock tree
     - 167.3 mW, 57.4 mW in the SRAMs, 29.4 mW in the clock tree, 0.020 mW leakage
   * - static IR drop from the TopMetal1 pins, VDD / VSS
     - 0.123% / 0.129%
     - 0.11% / 0.11% (1.30 / 1.28 mV)
   * - DRC, LVS
     - 0 (main rules), 0
     - 0 over all 862 rules, 0
   * - gate simulation, coverage, mutants
     - 22 of 22, 100% / 99.5%, 29 of 30 and 18 of 20
     - the same
   * - faults planted
     - 5 of 5
     - 5 of 5

The workload run (960x20, a coefficient write every 64 cycles) gave 38,400 output beats in 39,009 line cycles with 609 write-slot stalls and 657 coefficient writes, and ``sweep_cycles`` 960, as in 1.0. The spares' leakage, from the typical Liberty's cell leakage of their 16 cells, is 3.08 nW a group and 0.28 uW for all 92 (an estimate that ignores the state of their inputs).

``make measure-nets`` on this run's parasitics:

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
   * - stall net
     - +1.834 (``A_MEN`` of line store 5)
     - +1.660 (gate of ``u_coef_bank.g_mem[2].g_bank[0].u_gate_pipe``)
     - +5.619
     - +0.571
   * - coefficient broadcast
     - +3.877 (``u_mac_r.g_input_bank[3].g_tap[0].phase1_q[1]``)
     - +0.569
     - +6.394
     - +0.179 (``u_mac_g.g_input_bank[7].g_tap[1].phase1_q[0]``)

Own scripts
-----------

Floorplan, clock (2.153 ns latest register, 0.466 ns skew), routed-design gate, spares, four-state reset and latency (12 edges) passed. Two failed on the spares, so the target itself ended "a step failed":

* The scan trace counted the 184 spare flops as flops on no chain (``FAIL 184 flops on no chain, for example spare_r0_c0_dfrbp_0``). The plan leaves them out of the chains, so the trace now leaves out a spare flop whose clock stays on its group's tie, and still fails on one whose clock was taken into use (seen on a copy with one spare clock on ``pix_clk``). The scan shift then passed on all 16 chains.
* The hand-off check's flat timing in sta stopped on the first spare output, which drives no net, while it listed the drivers without parasitics. It now counts such outputs (1,288 at each corner) and goes on, and ``check-handoff`` passed on this run's views.

Both fixes are in ``0b537f4``. The layout and the sign-off run do not depend on them, so the release run r16 took them with the recorded figures.
