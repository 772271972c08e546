r04: testbench in Verilator
===========================

The first runs of the top-level testbench in Verilator failed every register write with a wait state, while the same runs passed in the four-state simulator. A trace showed that the bench read ``ahb_hreadyout`` after the design had already updated it on the same edge, so a transfer taken by the slave looked refused, and that a drive made right at an edge could reach the design on that edge. The order of processes on one edge differs between the two simulators.

The bench now drives every input 0.1 ns after the edge and reads every output as it was sampled on the falling edge before, with resets passed straight through. After that change (commit ``d5f2a0f``), ``make test`` gives:

::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   OPEN  bench        12 of 14 items passed, 138 s
   figures: bench_sweep_cycles=960

Two runs still failed then. The live run hung because Verilator copies automatic variables into a ``join_none`` process, so its stop flag never reached the background loop; the flags are now module-level. The pixreset run expected CMD_DROP after a command whose acknowledge had already reached the fabric side; the interface document now says that such a command is complete, and the run requires CMD_DROP only where no acknowledge can exist yet.

After these fixes ``make test`` gives::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        14 of 14 items passed, 140 s
   figures: bench_sweep_cycles=960

All ten runs pass in Verilator (1.9 s of runs after a 2.5 minute build) and in the four-state simulator (3.2 s). Faults planted in a copy of the bench (a flipped data bit, a flipped marker, data changed under back-pressure, out_valid during reset, a line gap, a wrong in_eol, a flipped read-data bit, a wrong hresp, out_ready stuck low) and three wrong models each gave BENCH FAIL. Coverage, mutants and gate-level runs were not run.
