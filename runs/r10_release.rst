r10: release run of 1.0
=======================

``make signoff SIGNOFF_ARGS=--release`` ran at ``3b2244d`` in a fresh clone with an empty build folder and an empty HOME, 8 jobs. It synthesized the RTL, laid out the block (the same DEF as r09, byte for byte), built the hand-off views, ran the project's own scripts on the final layout and then ``signoff run signoff/jimenor_rce.toml --release``. The whole target took 42 minutes 35 seconds. ``make measure-nets`` ran afterwards on the run's parasitics.

Sign-off
--------

The release run ended in SIGNOFF PASS: 31 checks passed, and frozen, rebuilt and levels do not apply. ``record`` compared all 16 figures with ``runs/signoff.csv`` as r09 left it. ``signoff/pending`` held one row of the project's own, the global-route overflow of r09, which no check of the command judges.

::

   PASS  drc          3 of 3 items passed, 1685 s
   PASS  lvs          10 of 10 items passed, 1691 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS jimenor_rce: 31 passed; not applicable: frozen, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, func, slow corner
     - +0.189 ns, ``u_mac_b.g_group[1].g_phase[1].partial_q[5]`` to ``u_mac_b.g_result[1].overflow_e10``
   * - setup, shift, slow corner
     - +1.982 ns at an output (``hresetn`` to ``ahb_hreadyout``), +3.746 ns at registers
   * - output setup, func, slow corner
     - +0.937 ns, ``u_ahb_regs.result_pick[7]`` to ``ahb_hrdata[14]``
   * - hold, fast corner, func and shift
     - +0.126 ns, ``in_data[23]`` to ``u_pix_in.beat_data[23]`` (slow +0.351, typical +0.220)
   * - recovery / removal of ``hresetn``, func
     - recovery +1.158 ns slow (at ``u_ahb_regs.result_pick[8]``), removal +0.395 slow, +0.225 typical, +0.137 fast (at ``u_h_rst_sync.held``)
   * - mean clock arrival at port registers, slow / typical / fast
     - ``pix_clk`` 2.00 / 1.298 / 0.892 ns, ``hclk`` 1.091 / 0.713 / 0.496 ns
   * - skew at port registers, slow
     - ``pix_clk`` 0.095 ns, ``hclk`` 0.022 ns (at most 0.5)
   * - die area (goal at most 4,810,000 um2)
     - 4,802,829 um2
   * - cells after synthesis, placed
     - 69,543 (68,561 logic), 84,714
   * - power on the workload, typical corner
     - 167.8 mW, of which 57.4 mW in the SRAMs and 29.0 mW in the clock tree
   * - static IR drop from the TopMetal1 pins
     - VDD 0.123%, VSS 0.129%
   * - DRC (main rules, no density), LVS
     - 0 markers, 0 faults
   * - gate simulation
     - 22 of 22
   * - coverage
     - 100% of lines, 99.5% of branches
   * - mutants
     - 29 of 30, 18 of 20 in control logic
   * - faults
     - 5 of 5 caught

The run's notes say what it left out: the kit's extra DRC rules (a release of over 10,000 cells runs the main ones only), density, the inside of the SRAMs, glitch power, and 822 of 23,824 compare points of the RTL check, which rest on 20,000 random cycles instead of a proof.

Stall net and coefficient broadcast
-----------------------------------

``make measure-nets`` timed both on the release run's parasitics, one session per corner, in func:

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
   * - stall net, ``stall_q`` to every clock-gate enable and SRAM enable
     - +1.362 (``A_MEN`` of coefficient memory 4)
     - +1.158 (gate of ``u_coef_bank.g_mem[2].g_bank[0].u_gate_pipe``)
     - +5.571 (``A_MEN`` of coefficient memory 4)
     - +0.411 (the same gate)
   * - coefficient broadcast, E7 capture to E8 in the three arrays
     - +3.895 (``u_mac_r.g_input_bank[3].g_tap[0].phase1_q[1]``)
     - +0.679 (``u_mac_g.g_input_bank[2].g_tap[1].phase0_q[5]``)
     - +6.433 (``u_mac_r.g_input_bank[3].g_tap[0].phase1_q[1]``)
     - +0.202 (``u_mac_r.g_input_bank[6].g_tap[1].phase0_q[6]``, scan input)

The stall net's worst setup path at the slow corner, in short::

   u_stall_ctrl.stall_q/CLK          2.129  (clock network delay)
   u_stall_ctrl.stall_q/Q            2.470
   two inverters                     2.871
   rebuffer20683 (buf_1, 0.200 pF)   3.870  slew 1.261
   _092015_ (a21oi, enable)          4.805
   four inverters                    7.631
   coefficient memory 4 A_MEN        7.637  arrival
   A_CLK 9.685 - 0.240 uncertainty + 0.045 pessimism - 0.491 setup = 8.999 required, slack 1.362

The path has 0.95 ns less slack than in r08, because the buffer that repair left on it drives 0.2 pF with a 1.26 ns slew. It stays within the slew limit, which the ``electrical`` check holds.

The broadcast's worst hold path at the fast corner::

   u_coef_bank.g_mem[4].g_bank[0].pipe_q[12]/CLK   0.829
   u_coef_bank.g_mem[4].g_bank[0].pipe_q[12]/Q     1.058
   u_mac_r.g_input_bank[6].g_tap[1].phase0_q[6]/SCD 1.069  arrival
   CLK 0.960 + 0.050 uncertainty - 0.020 pessimism - 0.123 hold = 0.867 required, slack 0.202

Sustained workload
------------------

The ``workload`` run (one 960x20 frame, a coefficient write every 64 cycles, bit-exact to the model) gave the same counts on the RTL and in the gate simulation of the synthesized and the final netlists, from three random starts and from all ones:

.. list-table::
   :header-rows: 1

   * - Count
     - Value
   * - ``pix_clk`` cycles from the first to the last output beat
     - 39,168
   * - cycles inside output lines
     - 39,009
   * - output beats
     - 38,400
   * - stall cycles: output not ready / write slot / read slot
     - 0 / 609 / 0
   * - coefficient writes issued, landed
     - 657, 657
   * - ``sweep_cycles``
     - 960

39,009 cycles less 609 write slots leave 38,400 cycles for 38,400 beats, so the block sends two pixels in every cycle between stalls.

Own scripts
-----------

Every own script passed: floorplan and utilization (63.2% at start, MAC region 49.3%), insertion delay 2.090 ns and skew 0.391 ns, the routed-design gate in both modes (setup +0.172 ns, hold +0.127 ns on the flow's extraction), the hand-off views (largest difference from flat timing 7.0 ps at the slow corner and 6.0 ps at the fast one, no AHB-Lite arc from ``pix_clk``, 50 unannotated drivers, all on nets without a load), scan shift through 16 chains, four-state reset and latency (12 edges). The route stage printed the pending overflow, 6 tracks on 6 edges.

Extra DRC rules
---------------

The release run leaves out the kit's extra DRC rules. ``signoff run --only drc -j 4`` ran them beside it on the build of ``75ddf57`` in the working checkout, whose DEF is the release run's byte for byte, and passed: 862 KLayout rules, 0 markers, in 123 minutes. Only the GDS time stamps differ between the two builds.

Not checked
-----------

The kit's density rules (the block has no fill), the inside of the SRAMs, and the global-route overflow, which ``signoff/pending`` lists.
