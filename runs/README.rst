Runs
====

Each run that decided something has a record beside this file. ``signoff.csv`` holds the main figures of the last recorded layout, written by the sign-off command with ``--record``; its ``record`` check holds later runs to them within 2%. Figures are at the slow corner (1.08 V, 125 C) in ``func`` for setup and at the fast corner (1.32 V, -40 C) for hold, with 5% derates and the specification's uncertainty, unless the record says otherwise. Slacks before the clock tree use ideal clocks and estimated wires, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Std-cell area (um2)
   * - `r01 <r01_taps.rst>`_ TAPS 9, 13, 17
     - ``32d04e0``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 39,257 / 54,433 / 68,525
     - 
   * - `r02 <r02_placement.rst>`_
     - ``32d04e0``
     - placement
     - +0.149
     - 0
     - -0.267
     - not run
     - not run
     - 76,275
     - 900,830
   * - `r03 <r03_route.rst>`_
     - ``3cd8db8``
     - detailed route, ECO, GDS
     - +0.044
     - 0
     - +0.061
     - global route 10,822 over derated capacity (see record)
     - 0
     - 79,446
     - 1,109,036
   * - `r04 <r04_bench.rst>`_
     - ``4de654e``
     - testbench on RTL, all ten runs pass
     -
     -
     -
     -
     -
     -
     -
   * - `r05 <r05_signoff.rst>`_ whole sign-off run
     - ``d385401``
     - sign-off of the r03 layout, every check passed but ``record``
     - +0.064
     - 0
     - +0.062
     - layout of r03
     - 0 (DRC deck)
     - 81,140
     - 1,118,256
   * - `r06 <r06_make_signoff.rst>`_ make signoff
     - ``7b90ac3``
     - own scripts and whole sign-off run, SIGNOFF PASS
     - +0.064
     - 0
     - +0.062
     - layout of r03
     - 0 (DRC deck)
     - 81,140
     - 1,118,256
   * - `r07 <r07_closure.rst>`_ floorplan at the frozen outline
     - ``035486e``
     - detailed route, ECO, GDS, hand-off views
     - +0.170
     - 0
     - +0.127
     - 24 tracks on 22 edges over derated capacity after repair, none short of real tracks (7,074 before)
     - 0
     - 82,982
     - 1,164,259
   * - `r08 <r08_make_signoff.rst>`_ make signoff
     - ``4fa8d26``
     - own scripts and whole sign-off run on the r07 layout, SIGNOFF PASS; the hand-off check failed and passed again after ``9d3adce``
     - +0.202
     - 0
     - +0.128
     - layout of r07
     - 0 (DRC deck)
     - 84,607
     - 1,173,104
   * - `r09 <r09_mouths.rst>`_ strap via stacks left out at the coefficient channel mouths
     - ``75ddf57``
     - detailed route, ECO, GDS, ten sign-off checks of layout and timing
     - +0.172
     - 0
     - +0.127
     - 6 tracks on 6 edges over derated capacity after repair, none short of real tracks
     - 0
     - 83,088
     - 1,164,881
   * - `r10 <r10_release.rst>`_ make signoff, release run
     - ``3b2244d``
     - own scripts and ``signoff run --release`` on the r09 layout from a fresh clone, SIGNOFF PASS
     - +0.189
     - 0
     - +0.126
     - layout of r09
     - 0 (DRC deck, main rules)
     - 84,714
     - 1,173,732
   * - `r09 <r09_mouths.rst>`_ later try: channels 125/110/105 um, lowest line-store channel 85 um, taken back
     - ``ba09e96`` with the change uncommitted
     - global route
     - +0.169
     - 0
     - -0.025 before the last repair
     - 13 tracks on 11 edges after repair
     - not run
     - 
     - 
   * - `r09 <r09_mouths.rst>`_ later try: hard blockage outside each coefficient east mouth, taken back
     - ``ba09e96`` with the change uncommitted
     - global route
     - +0.218
     - 0
     - +0.040 before the last repair
     - 8 tracks on 6 edges after repair
     - not run
     - 
     - 
   * - `r11 <r11_corners.rst>`_ try 1: coefficient registers in halves by macro, line-store capture registers in four rows, taken back
     - ``f586d95`` with the change uncommitted
     - global route
     - +0.000
     - 0
     - -0.031 before the last repair
     - 17 tracks on 16 edges after repair
     - not run
     - 82,904
     - 1,165,269
   * - `r11 <r11_corners.rst>`_ try 2: as try 1, line-store capture registers held in place, taken back
     - ``f586d95`` with the change uncommitted
     - global route
     - +0.158
     - 0
     - -0.011 before the last repair
     - 21 tracks on 19 edges after repair
     - not run
     - 82,399
     - 1,160,788
   * - `r12 <r12_window_region.rst>`_ try 3: coefficient halves as in try 1, window's first columns, lumas and classifier in a region between the columns during global placement, taken back
     - ``44e9207`` with the change uncommitted
     - global route
     - +0.029
     - 0
     - -0.054 before the last repair
     - 121 tracks on 93 edges after repair
     - not run
     - 81,549
     - 1,152,797
   * - `r13 <r13_spares.rst>`_ spare cells in free sites at the end of placement, the release 1.1 layout
     - ``2fc27a6``
     - detailed route, ECO, GDS
     - +0.276
     - 0
     - +0.127
     - 8 tracks on 8 edges after repair
     - 0
     - 86,334
     - 1,197,014
   * - `r14 <r14_metal_eco.rst>`_ metal-only ECO rehearsal on r13, frozen, logic, timing, routing and deck checks
     - ``4582720``
     - ECO, GDS, partial sign-off
     - +0.327
     - 0
     - +0.127
     - not run
     - 0
     - 86,334
     - 1,197,014
   * - `r15 <r15_record.rst>`_ ``make signoff SIGNOFF_ARGS=--record``, SIGNOFF PASS, two own scripts failed on the spares
     - ``bcf28e2``
     - whole sign-off
     - +0.327
     - 0
     - +0.127
     - 8 tracks on 8 edges after repair
     - 0
     - 86,334
     - 1,197,014
   * - `r16 <r16_release.rst>`_ release run of 1.1
     - ``f2278f5``
     - whole sign-off, release
     - +0.327
     - 0
     - +0.127
     - 8 tracks on 8 edges after repair
     - 0
     - 86,334
     - 1,197,014
   * - `r17 <r17_synchronizers.rst>`_ synchronizer stages stacked beside their receiving logic, candidate for 1.2
     - ``658eea4``
     - GDS, own checks
     - +0.176
     - 0
     - +0.124
     - 11 tracks on 11 edges after repair
     - 0
     - 86,000
     - 1,198,248
   * - `r18 <r18_metal_eco.rst>`_ metal-only ECO rehearsal on r17, frozen, logic, timing, routing and deck checks
     - ``37684ab``
     - ECO, GDS, partial sign-off
     - +0.173
     - 0
     - +0.124
     - not run
     - 0
     - 86,000
     - 1,198,248
   * - `r19 <r19_record.rst>`_ ``make signoff SIGNOFF_ARGS=--record``, SIGNOFF PASS, the hand-off SDC check failed
     - ``37684ab``
     - whole sign-off
     - +0.173
     - 0
     - +0.124
     - 11 tracks on 11 edges after repair
     - 0
     - 86,000
     - 1,198,248
   * - `r20 <r20_release.rst>`_ release run of 1.2
     - ``4fd20cf``
     - whole sign-off, release
     - +0.173
     - 0
     - +0.124
     - 11 tracks on 11 edges after repair
     - 0
     - 86,000
     - 1,198,248
   * - `r21 <r21_fixed_class.rst>`_ FIXED_CLASS in metal, release 1.3
     - ``67b6ae5`` to ``ffe2e61``
     - metal patch, partial sign-off
     - +0.173
     - 0
     - +0.121
     - 1.2's layout kept
     - 0
     - 86,000
     - 1,198,248
   * - `r22 <r22_record.rst>`_ record run of 1.3 and 1.2
     - ``0ab6e7c``
     - whole sign-off of both, record
     - +0.173
     - 0
     - +0.121 (1.2: +0.124)
     - 1.2's layout kept
     - 0
     - 86,000
     - 1,198,248
   * - `r23 <r23_release.rst>`_ release run of 1.3 and 1.2
     - ``ee51356``
     - whole sign-off of both, release
     - +0.173
     - 0
     - +0.121 (1.2: +0.124)
     - 1.2's layout kept
     - 0
     - 86,000
     - 1,198,248
