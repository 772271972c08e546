r12: third try at the last overflow, the window's first columns in a region between the columns
===================================================================================================

Run r11 listed the nets on each gcell edge that global routing leaves over its derated capacity in release 1.0 (r09: 6 tracks on 6 edges after repair), and made two tries at their cause. This run is the third and last try that the plan for release 1.1 allows. It acted on a cause that the first two did not touch, the place of the window's first columns and of the classifier, and it left far more overflow. It was taken back, so the layout of release 1.0 stays as it is and no release 1.1 is cut.

The try ran from ``44e9207`` with the change to ``flow/place.tcl`` uncommitted, from the floorplan and power grid of r09, through ``make finish`` to global routing, detailed routing and GDS. It was judged at global route, as r11's tries were. Capacity settings are those of release 1.0.

The cause it acted on
---------------------

In r11 the overflow at the north-east corner of the lowest line-store mouth carried 8 to 12 window nets on each edge, from the store read multiplexer beside the mouths to the first-column registers of window rows 1 and 3, which stood in the south band under the line-store column. ``make census`` on the r09 placement (``CENSUS_DB=build/flow/place.odb``) shows where they stood. The luma registers, taken from rows 1 to 3, and the classifier, which the lumas feed, had settled in the south-west of the south band (medians x 222, y 134 um and x 209, y 119 um), and rows 1 and 3 of the window had followed them (their first three column pairs at x 282 to 658 um, y 25 to 285 um). The first column pairs of rows 0, 2 and 4 stood between the columns, beside the mouths. The plan puts the window and the classifier between the two columns.

The change
----------

The coefficient registers stood in halves by macro, as in tries 1 and 2. Global placement then held these cells in a region between the columns (x 832.7 to 1147.0 um, y 301.9 to 1719.9 um, beside the line-store column and above the south band):

- columns 0 to 5 of every window row (``g_bank[0]`` to ``g_bank[2]``), from the registers behind the multiplexer to the first tap column, and their clock gates,
- the luma registers and the classifier's registers,
- the logic in front of all of these, back to the first register, SRAM, port or tie cell: 4,617 cells and 101,888 um2 in all.

The region held only through the two global placements and was removed before repair, so repair and legalization stayed free. The later window columns, which hold the taps, were left free to stand towards the MAC arrays.

A first placement with a region of the registers alone showed that the global placer keeps every cell that is not a member out of a region, with either of the two region types tried (inclusive and suggested): the read multiplexer, whose cells carry no unit name after synthesis, ended outside the region. That is why the logic in front of the registers joined it. Placement timing was then as in r09 (worst slack -0.936 ns, at ``ahb_hreadyout`` as in r09, where it was -1.228 ns).

Result
------

The region did what it was meant to. After placement the first three column pairs of rows 1 and 3 stood at x 841 to 1109 um, y 308 to 1045 um, and the classifier's registers at x 881 to 1138 um, all between the columns, and the north-east corner of the lowest line-store mouth had no edge over capacity. But overflow after repair rose to 121 tracks on 93 edges (first routes 120 on 95), 73 of them beside the east mouth of the lowest coefficient pair.

.. image:: congestion_try3.png
   :width: 600
   :alt: try 3, overflow after repair beside the lowest coefficient pair's east mouth and at the south-east corner of the line-store column

The region emptied the space between the columns of everything else during global placement. ``make census`` on the global-route databases (cells counted by their centres, SRAMs and fill left out):

.. list-table::
   :header-rows: 1

   * - Window (um)
     - r09
     - Try 1
     - Try 2
     - Try 3
   * - between the columns (832, 302 to 1147, 1720)
     - 13,235 cells, 0.46
     - 13,716, 0.47
     - 12,839, 0.43
     - 5,029, 0.27
   * - south band under the line-store column (43, 22 to 827, 301)
     - 5,677, 0.46
     - 5,607, 0.47
     - 5,672, 0.46
     - 6,980, 0.47
   * - south band under the coefficient column (1152, 22 to 1936, 211)
     - 5,710, 0.47
     - 5,959, 0.48
     - 5,970, 0.48
     - 6,432, 0.51
   * - beside the lowest coefficient mouth (1936, 300 to 2400, 700)
     - 6,017, 0.53
     - 5,793, 0.53
     - 5,907, 0.53
     - 6,788, 0.57
   * - line-store capture registers east of their column
     - 219 of 360
     - 172 of 360
     - 0 of 360
     - 174 of 360

About 8,200 cells and 86,000 um2 that stood between the columns in r09 went elsewhere, 2,800 of them into the other three windows of the table. Among them was the line-store control, whose registers stood at x 902 to 1116 um, y 769 to 1109 um after r09's placement and at x 52 to 417 um, y 25 to 225 um after this one's, in the south-west corner of the south band beside the pixel input.

``make corner-maps`` with ``CORNER_WINDOWS="coefficient_lowest_east:1900,380,2320,620 line_south_east:740,200,960,340"`` lists the nets on each edge:

- Beside the lowest coefficient mouth (71 edges in the window). The top two rows of the mouth carry 21 write-data nets of memory 1 each (usage 23 and 25 against 19 and 22), as in r09, although its staging registers stood in the upper half of the block. East of the mouth, the vertical edges inside the register blocks (capacity 11) carry the read registers' outputs to the coefficient broadcast north of the blocks, the scan enable, MAC partial sums from the south band, and AHB-Lite wires from the south edge. By group over the window, a net counted once on each edge that it crosses: 162 write data of memory 1, 121 coefficient-bank to MAC logic, 96 ``u_ahb_regs`` logic, 66 from ports, 61 clock.
- South-east corner of the line-store column (7 edges at x 821 to 828 um, y 245 to 302 um). Write data of the upper line stores (1, 3 and 5), from the pixel input's registers, and their address wires, from the line-store control's drivers at x 408 to 474 um, y 238 to 246 um, run east along the band and turn north up the column's east edge; MAC R logic joins them. Try 1 left 12 edges at the same corner.
- Nine more edges about 260 um east of the middle coefficient pair (x 2200 um, y 900 um), and four single edges: two at the south-east corner of the coefficient column (x 1937 and 1958 um, y 202 um), one at the north-east corner of the middle line-store mouth (x 886 um, y 1051 um) and one east of the top coefficient pair (x 2246 um, y 1426 um).

From ``corner_nets_final.txt`` (one vertical edge inside the register blocks, net lines left out):

::

   edge vertical (2145.6000, 496.8000) - (2152.8000, 504.0000): capacity 11, usage 13
     counted nets 13, of which 13 have a guide across the gcell's north side
     group clock tree                                             1
     group logic, port to u_ahb_regs to u_coef_bank               1
     group logic, port to u_coef_bank to u_ahb_regs               1
     group logic, port to u_mac_g to u_ahb_regs to u_coef_bank to u_pix_out to u_mac_r to u_window to u_mac_b to u_coef_cdc 1
     group logic, u_coef_bank to top                              8
     group logic, u_mac_r to top                                  1

.. image:: corner_try3_coefficient_lowest_east.png
   :width: 600
   :alt: try 3, write data along the top rows of the lowest coefficient mouth and logic crossing the register blocks east of it

.. image:: corner_try3_line_south_east.png
   :width: 600
   :alt: try 3, write data and address wires of the upper line stores turning north at the south-east corner of the line-store column

.. list-table::
   :header-rows: 1

   * - Figure
     - r09 (``75ddf57``)
     - Try 3
   * - overflow, first global routes
     - 7 tracks on 7 edges
     - 120 tracks on 95 edges
   * - overflow after repair
     - 6 tracks on 6 edges
     - 121 tracks on 93 edges
   * - setup, slow, after repair at global route
     - +0.154 ns
     - +0.029 ns
   * - hold, fast, after repair at global route
     - -0.078 ns
     - -0.054 ns
   * - ``pix_clk`` insertion delay, skew at global route after repair
     - 2.252, 0.460 ns
     - 2.029, 0.534 ns
   * - cells, standard-cell area after repair at global route
     - 
     - 81,549, 1,152,797 um2

Hold at global route is the figure before the route stage's last repair, as in r09 and r11. The try missed the plan's bar on overflow and on setup (0.10 ns), so it was taken back.

What the three tries show
-------------------------

Each try eased the corner that it aimed at and moved the crowding elsewhere. Try 1 (coefficient halves) cleared four of the five coefficient edges and added 12 at the line-store column's south-east corner. Try 2 kept the line-store capture registers in their channels and crowded the channels' east ends. Try 3 took the window's first columns and the classifier out of the south band and, by keeping everything else out of the space between the columns, crowded the south band and the lowest coefficient mouth, where memory 1's write data again filled the top rows although the staging registers stood in the upper half of the block. At this outline and utilization the channel mouths and the corners of the two columns run within one track of their derated capacity, and the global placer's spread of about 8,000 cells decides which of them goes over. r09 remains the best layout.

Not run
-------

Sign-off, extraction at sign-off and the own scripts on the try's layout. The flow did route it in detail; those figures were not read, since the try was judged at global route.
