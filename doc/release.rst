Jimenor-RCE releases
====================

Each release is one commit of this repository, from which ``make signoff`` rebuilds the layout and every view. Release 1.3 is current.

Release 1.3
-----------

Release 1.3 is commit ``ee51356``. It is release 1.2 with one register bit more, ``CTRL[1]`` FIXED_CLASS, made in metal and vias alone on the spare cells of the 1.2 layout. With the bit at 1 every pixel of a frame uses the coefficients of class 0, the class of a flat patch, for both vertical phases, so software can fall back to one fixed filter on content that the trained classes handle badly without reloading 512 words. The base layers, outline, pins and every target of 1.2 are kept, and with the bit at 0 the block behaves as 1.2 at every port.

What changed
~~~~~~~~~~~~

* ``CTRL[1]`` FIXED_CLASS is part of the configuration set that travels with ENABLE, WIDTH and HEIGHT. A frame takes it at its ``in_sof``, exactly as it takes its size, and keeps it until its last output beat, so no output frame mixes the modes (the interface's section on configuration writes during frames). ``ID`` reads 0x52430103: block code 0x5243, major release 1, minor release 3. Releases 1.0 to 1.2 read 0x52430100.
* rtl/ stays the RTL of the 1.2 masks. The change is ``eco/fixed_class_rtl.patch``, which ``make rtl-1.3`` applies to a copy under build/. Seven registers carry the bit from the register block to E5, and the pipeline's coefficient address holds bits 7:0 at 0 while it is 1 (the plan's section on changes in metal).
* ``eco/fixed_class.eco`` wires the change on the 1.2 final database with 49 spare cells in 8 groups: the seven flops, their enable logic, the class gates of the eight address bits, the read-back and ID terms and three hold delays. No cell is added, moved or resized, and no wire of another net changes. The changed masks are Metal2 to Metal5 and Via1 to Via4. Activ, poly, contacts, Metal1, TopVia1 and TopMetal1 are unchanged. Metal5 and Via4 change because the two long nets (1.7 mm and 0.9 mm) did not route below Metal5 beside the held wiring (run r21).
* ``make equiv-1.3`` proves the patched layout equal to the patched RTL, with every compare point decided. The patch's first lines map each RTL register to its spare flop.
* The testbench takes ``+release=13`` and has a new run, ``fixed``, and the 1.3 workload runs its frame in both modes. ``make test`` runs the function checks of 1.2 on rtl/ and of 1.3 on the patched copy.
* ``make check-spares`` lists the spares in use, ``doc/spare_map.csv`` marks them, the scan trace lists the used spare flops apart, and ``make eco-slack`` reports the slack at every net a patch taps.

Used spares
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Use
   * - r5_c9
     - ``reg_fixed`` (``dfrbp_0``, ``mux2_0``), the drive of the crossing (``buf8_0``), the read-back terms (``a21oi_0``, ``inv_0``, ``inv_2``)
   * - r0_c9
     - ``ahb_hrdata[1:0]`` ahead of their output buffers (``mux2_0``, ``inv_0``, ``nand2_0``)
   * - r5_c5
     - ``cfg_fixed`` (``dfrbp_1``, ``mux2_0``), ``queued_fixed`` (``dfrbp_0``, ``nand2_0``, ``o21ai_0``, ``inv_0``, ``inv_1``)
   * - r4_c5
     - ``held_fixed`` (``dfrbp_1``, ``nand2_0``, ``o21ai_0``, ``xor2_0``), ``frame_fixed`` (``dfrbp_0``, ``nor2_0``, ``a21oi_0``, ``inv_1``, ``inv_2``)
   * - r6_c5
     - ``active_fixed`` (``dfrbp_0``, ``mux2_0``), ``fixed_e5`` (``dfrbp_1``, ``nand2_0``, ``o21ai_0``, ``inv_0``, ``inv_1``, ``xor2_0``) and its drive to the gates (``buf8_0``)
   * - r1_c1
     - class gates of address bits 0 to 2 (``mux2_0``, ``inv_0``, ``nor2_0``, ``inv_1``, ``a21oi_0``, ``buf8_0``)
   * - r4_c4
     - class gates of bits 3 and 5 (``mux2_0``, ``buf8_0``, ``inv_1``, ``nor2_0``)
   * - r1_c2
     - class gates of bits 4, 6 and 7 (``mux2_0``, ``inv_1``, ``a21oi_0``, ``inv_2``, ``o21ai_0``)

Sign-off
~~~~~~~~

The release is signed off by the sign-off command: the release run r23, ``make signoff SIGNOFF_ARGS=--release`` at ``ee51356`` in a fresh clone with an empty HOME, ended in SIGNOFF PASS for 1.3 and for the 1.2 layout beside it, and every own script of ``make signoff`` passed on both layouts, ``make check-spares``, ``make check-synchronizers``, ``make check-handoff`` and the scan shift among them. The record run r22 at ``0ab6e7c`` ran the same with all 862 DRC rules. Figures of 1.3 (1.2 in brackets where they differ):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, slow corner, func / shift
     - +0.173 / +2.207 ns
   * - hold, fast corner
     - +0.121 ns (+0.124 ns)
   * - worst new path, setup at slow / hold at fast (``make eco-slack``)
     - +1.076 / +0.133 ns
   * - ``pix_clk`` latest register, skew (``make check_clock``)
     - 2.140 ns, 0.508 ns over 5,932 sinks (2.139, 0.512 ns over 5,926)
   * - equivalence with the patched RTL (``make equiv-1.3``, sign-off ``equiv``)
     - proved, every point decided
   * - frozen against the 1.2 DEF
     - base layers, ports, pins, pin order, outline; clock tree but the seven spare flops
   * - masks changed
     - Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5
   * - power on the workload, typical corner (estimate)
     - 168.6 mW over both modes; 167.7 mW at FIXED_CLASS 0 and 152.6 mW at 1 (167.6 mW)
   * - static IR drop, VDD / VSS
     - 0.14% / 0.16% (0.13% / 0.16%)
   * - DRC, LVS
     - 0 over the main rules in r23 and over all 862 rules in r22, 0
   * - gate simulations, faults
     - 24 of 24 on the synthesized and the ECO netlist, 14 of 14 faults caught
   * - sustained throughput
     - ``sweep_cycles`` 960 with the bit at 0 and at 1

What remains open
~~~~~~~~~~~~~~~~~

Everything that stays open for 1.2 below stays open for 1.3, with the same figures unless this table gives others:

.. list-table::
   :header-rows: 1

   * - Limitation
     - Figure
     - Run
   * - The seven new flops are plain spare flops outside the scan chains, so production test can't shift FIXED_CLASS or its copies, and their logic is tested by function only.
     - 7 flops, 16 chains unchanged
     - r21
   * - Metal5 and Via4 change, although the aim was to leave the grid's layers alone. TopVia1 and TopMetal1 are unchanged.
     - 8 of 34 layers differ
     - r21
   * - ``fixed_e5`` and ``held_fixed`` have no reset, like the registers they follow, and ``fixed_e5`` is unknown after a pixel reset until the first frame's first feed passes E5. No output beat is formed before that.
     - 
     - r21
   * - The testbench holds every configuration write 200 ns ahead of the next ``in_sof``, so the window in which a frame may take either set is not exercised for FIXED_CLASS, as for WIDTH and HEIGHT.
     - 
     - 
   * - The sign-off command's mutant draw hit no changed line, so the changed lines are covered by ten planted faults (``tests/cases/faults_1_3``), each caught by the bench.
     - 10 of 10 caught
     - r22

Release 1.2
-----------

Release 1.2 is commit ``4fd20cf``, replaced by 1.3. It is release 1.1 with every synchronizer's stages placed together beside its receiving logic, which needed a new layout. The RTL, testbench, reference model, locked limits, outline, spare grid and the global router's capacity settings are those of 1.1, so the block's function, ports, pins and timing budgets are the same.

What changed
~~~~~~~~~~~~

* The two stages of each of the eight synchronizers stand in consecutive rows, 3.8 to 4.0 um apart, beside the logic that the last stage drives, with no cell and no other load on the net between them (the plan's section on synchronizers). In 1.1 two of them stood 1,221.7 and 512.9 um apart, and eight of the ten first stages drove another load besides their second stage. Synthesis lists the wrapper instances, placement stacks and holds the stages, the nets between them are dont_touch and the scan chains take them in order. ``make check-synchronizers`` measures them in ``make signoff`` and CI, and its selftest fails on a copy with one stage moved (run r17).
* The hand-off SDC of each mode is written by sta, the sign-off timer. The layout tool's timer chose a ``pix_clk`` reference register 1.5 ps away from sta's, and ``make check-handoff`` failed on it in the record run r19.
* The shift constraints and the reset crossings' reasons say that with ``test_mode`` at 1 both resets pass the synchronizers' test-mode multiplexers straight to the clear pins.
* The README picture is drawn by ``make block-picture`` with cells shaded by unit.
* ECO patches name the release whose layout they were written for, and ``eco/rehearsal_1_2.eco`` was rehearsed on the new layout with the frozen checks passing (run r18).
* The layout is new (run r17). Global routing after repair ends with 11 edges one track over, against 8 in 1.1.

Sign-off
~~~~~~~~

The release is signed off by the sign-off command: the release run r20, ``make signoff SIGNOFF_ARGS=--release`` at ``4fd20cf`` in a fresh clone with an empty HOME, ended in SIGNOFF PASS, and every own script of ``make signoff`` passed, ``make check-synchronizers``, ``make check-spares`` and ``make check-handoff`` among them. Its figures equal those of the record run r19 on the same layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, slow corner, func / shift
     - +0.173 / +2.207 ns
   * - hold, fast corner
     - +0.124 ns
   * - synchronizer stages (``make check-synchronizers``)
     - 10 pairs 3.8 to 4.0 um apart, one row, no cell or other load between, stage-to-stage setup at least +7.043 ns
   * - die area, standard cells without fill (``make cell-classes``)
     - 4,802,829 um2, 86,000: 69,176 synthesized logic and registers, 972 reset ties of registers without reset, 1,804 clock tree buffers, 10,728 timing and electrical repair cells, 221 port buffers, 1,627 antenna diodes and 1,472 spares; the kit's rows need no tap cells, and 408,199 fill cells and the 12 SRAMs come on top
   * - power on the workload, typical corner (estimate)
     - 167.6 mW
   * - static IR drop, VDD / VSS
     - 0.13% / 0.16%
   * - DRC, LVS
     - 0 over the main rules in r20 and over all 862 rules in r19, 0
   * - sustained throughput
     - ``sweep_cycles`` 960 on RTL and both netlists

Beside that verdict the flow's own bar of zero global-route overflow before detailed routing is missed (first limitation below), as in 1.1 and 1.0. The sign-off command does not judge it, and it stays open in ``signoff/pending`` with its figure. Because that target of the project is missed after three tries, the release goes out from the best routed layout with the item open.

What remains open
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Limitation
     - Figure
     - Run
   * - Global routing after repair ends over its derated capacity at the channel corners that overflowed in 1.0 and 1.1 and in the register block east of the lowest coefficient mouth, one track on each edge, where the project's own bar asks for none. Every edge has free real tracks, and detailed routing ends with no violation. The item stays open in ``signoff/pending``. Any change before the clock tree reshuffles which edges of these corners go over, and the new scan order moved the whole placement. No fourth try at the cause was made.
     - 11 tracks on 11 edges (1.1: 8 on 8, 1.0: 6 on 6); the tries of r11 and r12 16, 19 and 93 edges
     - r17, r13, r09
   * - A spare flop is held in reset with D, clock and reset on its tie, so using one moves three pins, and its clock joins a tree branch that was not balanced for it.
     - 184 flops in 92 groups
     - r14
   * - Three mutants survive, as in 1.0 and 1.1.
     - 29 of 30 and 18 of 20 caught (limits 85% and 70%)
     - r19
   * - The block carries no metal fill, so the kit's density rules were not run on it, and no margin for fill coupling was measured.
     - +0.173 ns of setup and +0.124 ns of hold are left for it and for the chip's variation
     - r19
   * - Utilization at the start of placement lies above the 62% of the frozen outline, as in 1.0.
     - 63.2% at the start, 64.1% after placement
     - r19
   * - Power comes from a workload simulation without cell delays at the typical corner. It is an estimate.
     - 167.6 mW, of which 57.6 mW in the SRAMs and 29.1 mW in the clock tree
     - r19
   * - A release run checks the kit's main DRC rules only. The record run r19 ran all 862 on the same layout.
     - 0 markers
     - r19

Rebuilding releases 1.2, 1.1 and 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.2 layout is the base of 1.3, so ``make finish handoff`` at the 1.3 commit rebuilds it, with its views, in ``build/flow`` and ``build/handoff``, byte for byte as in r20, and ``make signoff`` signs it off beside 1.3. ``git checkout 4fd20cf`` in a fresh clone gives release 1.2 as it was signed off. All three stay buildable from their commits: ``git checkout 4fd20cf`` (1.2), ``git checkout f2278f5`` (1.1) or ``git checkout 3b2244d`` (1.0) in a fresh clone, then ``make signoff`` (or ``make finish handoff`` for the layout and views alone). At the layout tool's pinned thread count they rebuild the layouts of r13 and r09 byte for byte. Release 1.2 differs from 1.1 by the synchronizer placement and the layout, the hand-off SDC writer, and comments of the shift constraints.

Release 1.1
-----------

Release 1.1 is commit ``f2278f5`` and is replaced by 1.2. It is release 1.0 with spare cells in the layout and a scripted way to use them with metal alone. The RTL, constraints, locked limits, testbench, reference model, outline and the global router's capacity settings are those of 1.0, so the block's function, ports, pins, timing budgets and views are the same, and only the layout differs.

What changed
~~~~~~~~~~~~

* 92 groups of 16 spare cells (1,472 cells, 22,034 um2, 1.84% of the standard-cell area) stand on a grid of 210 x 159.2 um, every register within 200 um of one (the plan's section on spare cells). They go in at the end of placement into free sites, so that no placed cell moves for them, and are held there. ``make check-spares`` checks them in ``make signoff`` and in CI, and ``doc/spare_map.csv`` lists them.
* ``make metal-eco`` applies a patch of spare connections under ``eco/`` to the routed layout and reroutes only the changed nets, with every cell and the wiring of every other net held. It was rehearsed on this layout with a change that keeps function (run r14): 7 nets rerouted, six masks changed (Metal2 to Metal4 and Via1 to Via3), and the frozen, logic, timing, routing, DRC and LVS checks of the sign-off command passed on the result.
* The scan trace leaves out spare flops whose clock stays on their tie, and the hand-off check counts the spares' open outputs.
* The layout is new, since the spares change the clock tree stage and everything after it (run r13).

Sign-off
~~~~~~~~

The release is signed off by the sign-off command: the release run r16, ``make signoff SIGNOFF_ARGS=--release`` at ``f2278f5`` in a fresh clone with an empty HOME, ended in SIGNOFF PASS, and every own script of ``make signoff`` passed, ``make check-handoff`` and ``make check-spares`` among them. Its figures equal those of the record run r15 on the same layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, slow corner, func / shift
     - +0.327 / +2.182 ns
   * - hold, fast corner
     - +0.127 ns
   * - die area, cells placed
     - 4,802,829 um2, 86,334
   * - power on the workload, typical corner (estimate)
     - 167.3 mW, of which 0.28 uW is the spares' leakage
   * - static IR drop, VDD / VSS
     - 0.11% / 0.11%
   * - DRC, LVS
     - 0 over the main rules in r16 and over all 862 rules in r15, 0
   * - sustained throughput
     - ``sweep_cycles`` 960 on RTL and both netlists

Beside that verdict the flow's own bar of zero global-route overflow before detailed routing is missed (first limitation below), as in 1.0. The sign-off command does not judge it, and it stays open in ``signoff/pending`` with its figure. Because that target of the project is missed after three tries, the release goes out from the best routed layout with the item open.

What remains open
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Limitation
     - Figure
     - Run
   * - Global routing after repair ends over its derated capacity at the channel corners that overflowed in 1.0, one track on each edge, where the project's own bar asks for none. Every edge has free real tracks, and detailed routing ends with no violation. The item stays open in ``signoff/pending``. The spares move no placed cell, but the clock tree stage after them differs, and between 6 and 10 edges of the same corners go over from one such change to the next. The three tries at the cause after 1.0 (r11, r12) were taken back.
     - 8 tracks on 8 edges (1.0: 6 on 6); the tries 16, 19 and 93 edges
     - r13, r09, r11, r12
   * - Two synchronizers have their stages far apart, so the wire between them takes resolution time from the second stage. The crossing check judges their structure only.
     - ``u_coef_cdc.u_pix_status_sync`` 1,222 um, ``u_coef_cdc.u_request_sync`` 513 um, as in 1.0
     - r14
   * - A spare flop is held in reset with D, clock and reset on its tie, so using one moves three pins, and its clock joins a tree branch that was not balanced for it.
     - 184 flops in 92 groups
     - r14
   * - Three mutants survive, as in 1.0.
     - 29 of 30 and 18 of 20 caught (limits 85% and 70%)
     - r15
   * - The block carries no metal fill, so the kit's density rules were not run on it, and no margin for fill coupling was measured.
     - +0.327 ns of setup and +0.127 ns of hold are left for it and for the chip's variation
     - r15
   * - Utilization at the start of placement lies above the 62% of the frozen outline, as in 1.0.
     - 63.2% at the start, 64.1% after placement with the spares (63.6% in 1.0)
     - r13
   * - Power comes from a workload simulation without cell delays at the typical corner. It is an estimate.
     - 167.3 mW, of which 57.4 mW in the SRAMs and 29.4 mW in the clock tree
     - r15
   * - A release run checks the kit's main DRC rules only. The record run r15 ran all 862 on the same layout.
     - 0 markers
     - r15

Rebuilding release 1.0
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 stays buildable from its commit: ``git checkout 3b2244d`` in a fresh clone, then ``make signoff`` (or ``make finish handoff`` for the layout and views alone). At the layout tool's pinned thread count it rebuilds the layout of r09 and r10 byte for byte. Release 1.1 differs from it by the spare cells and the layout alone.

Release 1.0
-----------

Release 1.0 is the first hand-off of ``jimenor_rce`` to chip integration: the class-adaptive 2x2 resolution creation engine at ``TAPS`` = 17, laid out in IHP SG13G2 at 125 MHz on the 2,756.16 x 1,742.58 um outline with twelve 512x64 SRAMs. The release commit is ``3b2244d``.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL, in the order that ``design.json`` gives
     - ``rtl/``
   * - constraints for ``func`` and ``shift``
     - ``constraints/``
   * - synthesis and layout scripts, and the team's tool settings
     - ``flow/``, ``tools/``
   * - testbench, reference model and test inputs
     - ``tb/``, ``model/``, ``tests/``
   * - sign-off configuration, the locked limits and the open items
     - ``signoff/``
   * - specification, interface, design review and integration notes
     - ``doc/``
   * - run records, layout pictures and the recorded sign-off figures
     - ``runs/``

The views are not committed. ``make signoff`` (or ``make finish handoff``) rebuilds them from the release commit into ``build/handoff/``: the GDS, the LEF abstract, the routed netlist, SPEF and Liberty timing views at the slow and fast corners, and the stand-alone SDC of each mode. The flow repeats the layout exactly at its pinned thread count, so every checkout of the release commit gives the same views. The integration notes say what each view holds and how ``make check-handoff`` checks it.

Sign-off
~~~~~~~~

The release run r10, ``make signoff SIGNOFF_ARGS=--release`` at ``3b2244d`` in a fresh clone, ended in SIGNOFF PASS with 31 checks passed (frozen, rebuilt and levels do not apply). It rebuilt the layout of r09 byte for byte, and every own script on it passed. Its main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, slow corner, func / shift
     - +0.189 / +1.982 ns
   * - hold, fast corner
     - +0.126 ns
   * - die area, cells placed
     - 4,802,829 um2, 84,714
   * - power on the workload, typical corner (estimate)
     - 167.8 mW
   * - static IR drop, VDD / VSS
     - 0.123% / 0.129%
   * - DRC (main rules), LVS
     - 0, 0
   * - sustained throughput
     - ``sweep_cycles`` 960 on RTL and both netlists

Beside that verdict the project keeps one bar of its own that the sign-off command does not judge, zero global-route overflow before detailed routing, and it is not met (first limitation below). Release 1.0 goes out from the best routed layout with that item open in ``signoff/pending``.

Known limitations
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Limitation
     - Figure
     - Run
   * - Global routing after repair ends over its derated capacity, at three channel corners. Every edge has free real tracks, and detailed routing ends with no violation. The item is open in ``signoff/pending``. The nets on each edge are listed in r11. The three tries at their cause that the plan for a release 1.1 allowed (r11, r12) each moved the crowding to another corner and left more overflow, so no release 1.1 was cut.
     - 6 tracks on 6 gcell edges, one track each; the tries 16, 19 and 93 edges
     - r09, r11, r12
   * - Three mutants survive: two reads in ``line_ctrl`` that change nothing at the ports, and ``pix_mem_rst_n`` stuck inactive. No check that the specification supports catches the third, and a check at the line stores' pins, which caught the first two, is refused by the sign-off design check because it reaches inside the design.
     - 29 of 30 and 18 of 20 caught (limits 85% and 70%)
     - r10
   * - The block carries no metal fill, so the kit's density rules were not run on it and must be met at chip level. The timing views and SPEF hold no fill coupling, and no margin for it was measured.
     - none measured; +0.189 ns of setup and +0.126 ns of hold are left for it and for the chip's variation
     - r10
   * - Utilization at the start of placement lies above the 62% at which the outline was frozen, because the ``hclk`` copy of the coefficient read word came after the freeze and the west routing lane was added.
     - 63.2%
     - r10
   * - Power comes from a workload simulation without cell delays at the typical corner, so glitch power is left out. It is an estimate for the chip's supply planning.
     - 167.8 mW, of which 57.4 mW in the SRAMs
     - r10
   * - A release run checks the kit's main DRC rules only, since the block has over 10,000 cells. The extra rules ran in a separate DRC run of the sign-off command on the same DEF, outside the release run.
     - 0 markers over 862 rules
     - r10
