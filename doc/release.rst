Jimenor-RCE release 1.0
=======================

Release 1.0 is the first hand-off of ``jimenor_rce`` to chip integration: the class-adaptive 2x2 resolution creation engine at ``TAPS`` = 17, laid out in IHP SG13G2 at 125 MHz on the 2,756.16 x 1,742.58 um outline with twelve 512x64 SRAMs. The release commit is ``3b2244d``.

Contents
--------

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
--------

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

The project keeps one bar of its own that the sign-off command does not judge, zero global-route overflow before detailed routing, and it is not met (first limitation below). For that reason the block is not signed off, and release 1.0 goes out from the best routed layout with the item open in ``signoff/pending``.

Known limitations
-----------------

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
