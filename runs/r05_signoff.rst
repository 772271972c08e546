r05: first whole sign-off run
=============================

The routed layout of r03 (``build/flow/final.def`` and ``final.gds``, flow at ``3cd8db8``) went through the whole sign-off command, ``signoff run signoff/jimenor_rce.toml -j 8``, with the sources of ``d385401``. Every check that applies passed, in both modes at the slow, typical and fast corners. The one failure was ``record``, because ``runs/signoff.csv`` did not exist yet. The run took 107 minutes, of which the kit's extra DRC rules, run flat on one core each, took about 100.

::

   PASS  gatesim      20 of 20 items passed, 1058 s
   PASS  rtl          7 of 7 items passed, 817 s
   PASS  power        4 of 4 items passed, 951 s
   PASS  slack        39 of 39 items passed, 958 s
   PASS  lvs          10 of 10 items passed, 1065 s
   PASS  ir           2 of 2 items passed, 1108 s
   PASS  mutants      2 of 2 items passed, 1240 s
   PASS  drc          3 of 3 items passed, 6395 s
           note: density was not checked
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL jimenor_rce (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

A second run, ``--record --only bench,size,placement,routing,power,slack,constrained,exceptions,goals,record``, wrote the figures to ``runs/signoff.csv`` on the same layout with the bench of ``be0a583``. Its power is 162.3 mW against 161.0 mW, because the pixel source now drives noise on an idle port.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner, ``func`` / ``shift``
     - +0.064 / +0.064 ns (``read_q`` to ``ahb_hrdata[8]``)
   * - hold slack, fast corner
     - +0.062 ns (``scan_in[14]`` to a MAC flop's scan input)
   * - ``pix_clk`` latency and skew, slow corner
     - 2.094 ns, 0.218 ns
   * - port skew, ``pix_clk`` / ``hclk``
     - 0.111 / 0.041 ns (limit 0.5)
   * - clock slew, typical
     - 37.8 ps (limit 150)
   * - power, workload run at 8 ns, typical corner
     - 161.0 mW: internal 120.1, switching 40.9, leakage 0.02; clock 27.6, registers 44.9, logic 31.9, SRAMs 56.6
   * - static IR drop, fed at the 36 TopMetal1 pins of each rail
     - VDD 0.097% (1.17 mV), VSS 0.126% (1.51 mV), limit 3%
   * - DRC, main and extra rules
     - 0 markers
   * - LVS
     - 515,225 instances, 80,325 nets and 227 ports compared, 0 faults
   * - placed cells, cell area, utilization
     - 81,140, 1,118,256 um2, 63.3% of the core with the SRAMs
   * - wire length, vias
     - 5.55 m, 595,875
   * - mutants
     - 29 of 30 over all modules, 15 of 20 in control logic
   * - coverage
     - 100% of 575 lines, 99.5% of 205 branches

The gate simulations ran every bench run on the synthesized and the final netlist, from three random starts and from all ones. The ``rtl`` check rests 822 of 22,702 compare points (partial sums in ``u_mac_b``) on 20,000 random cycles rather than on a proof. The equivalence check of the project's own flow (``make equiv``) proves those points on the final database.

Not checked
-----------

The kit's density rules were not run, because the block has no metal fill; fill is left to the chip. The SRAM is a black box in DRC and LVS, as the kit's own macro. The crossings ``read_q`` to ``ahb_hrdata`` and ``hresetn`` to the address-phase registers are listed with a reason and not verified by the command. The IR figure is static, with ideal supplies at the pins; no dynamic drop was run. The branch left uncovered is the ``test_mode`` arm of ``reset_sync``, which no functional run reaches. The five mutants that survive change nothing at the ports (``doc/design_review.rst``, Surviving mutants).
