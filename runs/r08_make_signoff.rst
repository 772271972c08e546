r08: make signoff on the r07 layout
===================================

``make signoff SIGNOFF_ARGS=--record`` ran at ``4fa8d26`` from a checkout with no change of its own. It rebuilt nothing (the stages of r07 were current), ran the project's own scripts on the final layout and then the whole sign-off run with ``--record``, which rewrote ``runs/signoff.csv``. The whole target took about two hours with 8 jobs, 106 minutes of it in DRC.

Sign-off
--------

The run ended in SIGNOFF PASS: 30 checks passed, and frozen, rebuilt, levels and record (written, not compared) do not apply. ``signoff/pending`` held one row of the project's own, the global-route overflow of r07, which no check of the command judges.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, slow corner, func / shift
     - +0.202 / +1.730 ns
   * - hold, fast corner, func / shift
     - +0.128 / +0.128 ns (slow +0.315, typical +0.215)
   * - recovery / removal of ``hresetn`` at the registers it clears, func
     - recovery +2.344 ns slow (at ``u_ahb_regs.result_pick[8]``), removal +0.579 slow, +0.333 typical, +0.203 fast (at ``u_h_rst_sync.held``)
   * - ``pix_clk`` mean arrival at port registers, skew at them
     - 2.010 ns, 0.175 ns (slow)
   * - die area (goal at most 4,810,000 um2)
     - 4,802,829 um2
   * - cells after synthesis, placed
     - 69,543 (68,561 logic), 84,607
   * - power on the workload, typical corner
     - 167.6 mW, 57.4 mW of it in the SRAMs
   * - static IR drop from the TopMetal1 pins
     - VDD 0.111%, VSS 0.136%
   * - DRC (862 KLayout rules, no density), LVS
     - 0 markers, 0 faults
   * - gate simulation
     - 22 of 22 (11 bench runs on the synthesized and the final netlists, each from three random starts and all ones)
   * - coverage
     - 100% of lines, 99.5% of branches
   * - mutants
     - 29 of 30, 18 of 20 in control logic
   * - faults
     - 5 of 5 caught (R1, R2, an open pipeline clock gate, R7, S1)

The worst path of each class, setup at the slow corner in func, from the slack check's endpoint table:

.. list-table::
   :header-rows: 1

   * - Class
     - Slack (ns)
     - Path
   * - ``pix_clk`` register to register
     - +0.202
     - ``u_mac_b.g_group[1].g_phase[0].partial_q[3]`` to ``u_mac_b.g_result[0].overflow_e10``
   * - ``hclk`` register to register
     - +3.910
     - ``u_coef_cdc.code[1]`` to ``u_ahb_regs.g_word[2].result_q[19]``
   * - crossing ``hclk`` to ``pix_clk`` (8.0 ns bound)
     - +5.093
     - ``u_coef_cdc.code[0]`` to ``u_coef_cdc.cfg_height[0]``
   * - crossing ``pix_clk`` to ``hclk`` (8.0 ns bound)
     - +5.566
     - ``u_pix_in.err_toggle[1]`` to ``u_ahb_regs.u_toggle_sync.meta[1]``
   * - AHB-Lite inputs
     - +1.215
     - ``ahb_hwdata[5]`` to ``u_ahb_regs.g_word[8].stage_q[5]``
   * - AHB-Lite outputs
     - +0.873
     - ``u_ahb_regs.stage_pick[4]`` to ``ahb_hrdata[20]``
   * - pixel inputs
     - +1.247
     - ``out_ready`` to the skid register's clock gate in ``u_pix_out``
   * - pixel outputs
     - +2.850
     - ``u_pix_in.in_ready`` to ``in_ready``
   * - scan ports
     - +1.570
     - ``u_pix_out.skid_valid`` to ``scan_out[14]``
   * - from SRAM pins
     - +0.324
     - ``u_line_bank.g_store[0]`` ``A_DOUT[46]`` to its capture register
   * - to SRAM pins
     - +2.314
     - ``u_stall_ctrl.stall_q`` to ``A_MEN`` of line store 1

``ahb_hrdata`` now leaves from ``hclk`` registers, where r05's worst path ran from ``u_coef_bank...read_q`` to ``ahb_hrdata[8]`` at +0.064 ns.

Stall net and coefficient broadcast
-----------------------------------

``make measure-nets`` timed both on the sign-off run's parasitics, a session a corner, in func:

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
   * - stall net, ``stall_q`` to every clock-gate enable and SRAM enable
     - +2.319 (``A_MEN`` of line store 1)
     - +1.196 (gate of ``u_mac_r.g_group[3]``)
     - +5.785 (``A_MEN`` of line store 1)
     - +0.451 (gate of ``u_mac_r.g_group[3]``)
   * - coefficient broadcast, E7 capture to E8 in the three arrays
     - +3.378 (``u_mac_g.g_input_bank[3].g_tap[0].phase1_q[1]``)
     - +0.695 (``u_mac_r.g_input_bank[6].g_tap[0].phase1_q[0]``)
     - +6.251 (``u_mac_r.g_input_bank[3].g_tap[0].phase1_q[1]``)
     - +0.218 (``u_mac_r.g_input_bank[6].g_tap[1].phase0_q[6]``)

The stall net's worst setup path at the slow corner, in short::

   u_stall_ctrl.stall_q/CLK      2.134  (clock network delay)
   u_stall_ctrl.stall_q/Q        2.511
   six buffers and inverters     5.340
   _082654_, _082656_ (enable)   5.948
   two buffers                   6.595
   line store 1 A_MEN            6.604  arrival
   A_CLK 9.610 - 0.240 uncertainty + 0.039 pessimism - 0.485 setup = 8.923 required, slack 2.319

Sustained workload
------------------

The ``workload`` run (one 960x20 frame, a coefficient write every 64 cycles, bit-exact to the model) gave the same counts on the RTL and in the gate simulation of the synthesized and the final netlists, from all four starts:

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

Every own script passed but one: floorplan and utilization (63.2% at start on the frozen outline, MAC region 49.1%), insertion delay 2.110 ns and skew 0.415 ns, the routed-design gate in both modes (setup +0.170 ns, hold +0.127 ns on the flow's extraction), scan shift through 16 chains, four-state reset and latency (12 edges). The hand-off check failed at the slow corner, where the timing view asked 26 to 35 ps more hold than flat timing at ``ahb_hsel`` and ``ahb_htrans[1]``, beyond its 20 ps. The layout tool had timed two inputs of one gate as switching together in the session that writes the views. With each input timed alone (``9d3adce``) the views were written again from the same layout and ``make check-handoff`` passed: largest difference 7.3 ps at the slow corner and 6.4 ps at the fast one, no AHB-Lite arc from ``pix_clk``, 50 unannotated nets, all without loads. The whole sign-off run was not repeated after that change, which touches only the views.

Not checked
-----------

The kit's density rules (the block has no fill), the inside of the SRAMs, and the global-route overflow, which ``signoff/pending`` lists.
