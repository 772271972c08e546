r04: testbench in Verilator
===========================

The first runs of the top-level testbench in Verilator failed every register write with a wait state, while the same runs passed in the four-state simulator. A trace showed that the bench read ``ahb_hreadyout`` after the design had already updated it on the same edge, so a transfer taken by the slave looked refused, and that a drive made right at an edge could reach the design on that edge. The order of processes on one edge differs between the two simulators.

The bench now drives every input 0.1 ns after the edge and reads every output as it was sampled on the falling edge before, with resets passed straight through. After that change (commit ``d5f2a0f``), ``make test`` gives:

::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   OPEN  bench        12 of 14 items passed, 138 s
   figures: bench_sweep_cycles=960

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - workload
     - pass, FIGURE sweep_cycles 960
   * - random (seeds 1, 2), extreme, restart, fabreset, minreset, regs
     - pass
   * - live
     - fails at its watchdog (2,000 us) before its first note; cause not found
   * - pixreset
     - fails where a pixel reset falls after the acknowledge has reached the fabric side: the run expects CMD_DROP, the design completes the command

Both failures stand in ``signoff/pending``. The interface document now says that an acknowledged command is complete, so the pixreset run is the one to change. Coverage and mutants were not run, because the mutant check needs every run to pass.
