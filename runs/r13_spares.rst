r13: spare cells in the layout, the candidate for release 1.1
=============================================================

Release 1.0 had no spare cells, so any change of function after the base masks meant a new mask set. This run puts 92 groups of 16 spare cells into the layout (the plan's section on spare cells gives the mix, grid and keep-outs) and is the candidate for release 1.1. The RTL, constraints, outline, limits and the global router's capacity settings are those of 1.0. The layout was built by ``make finish`` at ``2fc27a6`` from the floorplan and power grid of r09, and a fresh clone of ``bcf28e2`` rebuilt every stage's DEF byte for byte (r15).

Where the groups go in
----------------------

Five ways of inserting the same groups were laid out to global routing. Each one after the first was a fix for what the one before it showed, and the last is kept.

.. list-table::
   :header-rows: 1

   * - Insertion
     - What it showed
     - Overflow after repair
   * - a. after global placement, before repair, two rows of cells at the group's point, legalized with the rest
     - The legalizer moved the 12 groups in the line-store channels 150 to 565 um east, out of the channels' soft blockages, and piled them beside the east mouths. The farthest register was then 302.8 um from a group. The repair after them differed throughout (12,619 cells moved and 1,342 resized against r09's placement).
     - 6 tracks on 6 edges, 3 of them not r09's
   * - b. as a, with every cell held in its row's orientation
     - The channel groups stayed, but the repair still differed throughout.
     - 12 on 10
   * - c. after the repair, at the point of the grid cell with the least placed cell area, legalized
     - 428 placed cells moved. The groups stood up to 160 um off their nodes, and the farthest register was 240.9 um from a group.
     - 6 on 6, 2 of them not r09's
   * - d. after the repair, at the group's point, legalized
     - A node's point, which keeps every register within 200 um.
     - 8 on 8
   * - e. after the repair, each cell in the free sites nearest its group's point (kept)
     - No placed cell moved. The clock tree stage still came out different, with 10,978 cells moved and 2,171 resized against r09 at its end.
     - 8 on 8
   * - r09, release 1.0, no spares
     - 
     - 6 on 6

Insertion e changes nothing that placement decided, and the clock tree stage alone turns the new cells in free sites into a different tree and a different repair. The overflow then falls on the same channel corners as in r09, one track over on each edge, and which edges of a corner go over changes from build to build between 6 and 10. None of the five changed that. The fix for it is more room at the corners, which the capacity settings and outline of 1.0 rule out.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - r09 (1.0)
     - r13
   * - cells after placement
     - 79,956
     - 81,428 (1,472 spares)
   * - utilization at the start of placement / after placement
     - 63.2% / 63.6%
     - 63.2% / 64.1%
   * - global-route overflow, first routes
     - 7 tracks on 7 edges
     - 10 on 9
   * - global-route overflow after repair
     - 6 on 6
     - 8 on 8
   * - setup, slow corner, ``func``, flow's extraction
     - +0.172 ns
     - +0.276 ns
   * - hold, fast corner
     - +0.127 ns
     - +0.127 ns
   * - ``pix_clk`` latest register / skew (``make check_clock``)
     - 2.090 / 0.391 ns
     - 2.153 / 0.466 ns
   * - router DRC, antennas
     - 0, 0
     - 0, 0
   * - spare area (``make check-spares``)
     - 
     - 22,034 um2, 1.84% of 1,197,014 um2 of standard cells
   * - farthest register from a spare group
     - 
     - 186.5 um (``u_line_bank.g_store[0].capture[50]``)

The edges after repair, from ``route_congestion_final.rpt`` (x and y of the gcell's lower left corner in um, usage over capacity):

.. list-table::
   :header-rows: 1

   * - Edge
     - Place
     - In r09
   * - horizontal 1929.6, 511.2 (23/22) and 1929.6, 518.4 (20/19)
     - top rows of the lowest coefficient channel's east mouth
     - yes
   * - vertical 1936.8, 511.2 and 1936.8, 518.4 (18/17)
     - just outside that mouth
     - yes
   * - vertical 1944.0, 518.4 (18/17)
     - one gcell further east
     - no
   * - horizontal 1929.6, 1425.6 (19/18)
     - bottom rows of the top coefficient channel's mouth
     - two gcells above r09's
   * - vertical 828.0, 568.8 (18/17)
     - north-east corner of the lowest line-store channel
     - three gcells west of r09's
   * - vertical 828.0, 295.2 (18/17)
     - south-east corner of the line-store column
     - no (try 1 of r11 had edges there)

.. image:: congestion_r13.png
   :width: 600
   :alt: global routes after repair, 8 edges one track over at the lowest and top coefficient mouths and at the line-store column's east edge

The bar for the candidate of 1.1, no more overflow than r09 and no edge that r09 does not list, is missed: 8 edges against 6, 4 of them not r09's. The route stage lets the layout go on, since ``signoff/pending`` lists the overflow item, and its row now gives this figure. Every edge has free real tracks, and detailed routing ended with 0 violations.

Checks
------

``make check-spares`` on the final database::

   INFO spare area 22034 um2, 1.84% of 1197014 um2 of standard cells without fill
   INFO farthest spare cell from its group's centre 51.9 um (spare_r1_c11_dfrbp_1)
   INFO spares in use: 0
   PASS spare groups: 92 of 92, 16 cells each
   PASS spare cells within 60 um of their group's centre (farthest 51.9 um)
   PASS every one of 6772 registers within 200 um of a spare group (farthest 186.5 um, u_line_bank.g_store\[0\].capture\[50\]$_DFF_P_)

``make check-spares-selftest`` removes group ``r6_c10`` from a copy of the database, and the check fails on it::

   FAIL spare groups: 91 of 92 found, 17 faults: {spare_r6_c10_dfrbp_0 missing} ...
   PASS check-spares-selftest: check-spares failed on the missing group r6_c10

A ``signoff run --only`` of the structure, equivalence, RTL, crossing, slack, electrical, constraint, clock, placement, routing and antenna checks on this layout passed all 11 before the record run, so the spares need no entry in the sign-off configuration. The record run r15 then found two of the project's own scripts failing on the spares, which were mended before the release (see r15).
