r11: the last overflow, edge by edge, and two tries at its cause
================================================================

Release 1.0 ends global routing after repair 6 tracks over the derated capacity on 6 gcell edges (r09), and the first global routes 7 on 7. This run lists, for each of those 13 edges, the nets that the router's guides take across it, and draws the three channel corners where they lie. Two tries then acted on what the lists show. Both left more overflow and were taken back, so the layout of release 1.0 stays as it is.

The lists and pictures come from ``make corner-maps`` (``flow/corner_nets.tcl`` on the guides of the global-route databases, ``flow/corner_map.py`` for the pictures). For the first routes the route stage now also saves ``global_route_first.odb`` and its DEF, which changes nothing else. The route stage of r09 was run again with that change from the committed placement of ``75ddf57`` and gave the same figures (7 tracks on 7 edges, then 6 on 6). Global routing capacity settings are those of release 1.0 throughout.

How the nets are grouped
------------------------

Each net is followed through the buffers and inverters that repair added to the pins that it joins in the netlist. A net that reaches an SRAM's ``A_DIN``, ``A_DOUT`` or another of its pins is write data, read data or address and controls of that memory. A clock net is clock tree, and any other net is logic, named by the units of its ends. The router counts more tracks used on an edge than it names nets for (on the vertical edges of the coefficient corner 18 against 14), and the lists show only the named nets. None of the 13 gcells holds a power via stack since r09. Each holds the two Metal1 rails, and the top row of the coefficient mouth has 19 horizontal tracks instead of 22 because the gcell reaches 2.4 um under the macro's edge.

The corners
-----------

Coefficient pair 0, north-east corner of the east mouth (four edges after repair, three on the first routes). The lower macro (memory 0) is mirrored and has its pins on its top edge at y 403.2 um, and the upper macro (memory 1) has them on its bottom edge at y 523.2 um. The two horizontal edges are the top two rows of the channel's last gcell column (x 1929.6 to 1936.8 um). In the top row 18 of the 20 nets are write data of memory 1, and in the row below 8 of 19, on Metal5 and Metal3. Their staging registers (``u_ahb_regs.g_word[2]`` and ``[3]``) stand 310 to 410 um east of the mouth, at y 427 to 507 um, so most of them start below the rows that their wires end on and climb to the top rows on the way. The staging and capture blocks fill each column of 24 rows by pin position, so the registers of the two macros alternate row by row, and the upper macro's wires leave from every row of the block. The two vertical edges just outside the mouth (x 1936.8 to 1944.0 um) carry 7 and 8 address and control nets of memory 1 (``A_ADDR[0]`` to ``[7]``, ``A_MEN``) on Metal2 and Metal4. Their drivers stand at y 733 to 756 um, beside the next pair, and their wires come down along the column's east edge and turn into the channel at this corner. Two clock-tree nets and two or three MAC nets pass along the same edge.

From ``corner_nets_final.txt`` (the top row of the mouth, with one of its 20 net lines, and the vertical edge beside it):

::

   edge horizontal (1929.6000, 518.4000) - (1936.8000, 525.6000): capacity 19, usage 20
     counted nets 20, of which 20 have a guide across the gcell's east side
     group read data, coefficient memory 1 (upper)                1
     group write data, coefficient memory 0 (lower)               1
     group write data, coefficient memory 1 (upper)               18
     net18038   write data, coefficient memory 1 (upper)   Metal5H   u_ahb_regs.g_word[3].stage_q[10]$_DFFE_PP_/Q (2316, 469) -> ...
   edge vertical (1936.8000, 518.4000) - (1944.0000, 525.6000): capacity 17, usage 18
     counted nets 14, of which 14 have a guide across the gcell's north side
     group address and controls, coefficient memory 1 (upper)     7
     group clock tree                                             2
     group logic, top                                             1
     group logic, u_coef_bank to u_mac_b to u_mac_g to u_mac_r    1
     group logic, u_mac_r to top                                  1
     group write data, coefficient memory 1 (upper)               2

.. image:: corner_r09_coefficient_lowest_ne.png
   :width: 600
   :alt: write data along the top rows of the lowest coefficient channel, address wires coming down the column's east edge and turning into the mouth

Coefficient pair 2, south-east corner of the east mouth (one horizontal edge after repair, none on the first routes). Its bottom row (y 1440.0 to 1447.2 um) holds 14 read and 7 write nets, 15 of them of the lower macro (memory 4), whose pins lie on that side. It is the same crowding as in pair 0, seen from the lower macro.

.. image:: corner_r09_coefficient_top_se.png
   :width: 600
   :alt: read and write data of memory 4 along the bottom rows of the top coefficient channel at its mouth

Line-store pair 0, north-east corner of the east mouth (one vertical edge after repair, four on the first routes, at x 835 to 857 um, y 569 to 583 um). Eight to twelve nets of each are logic from the cells beside the mouth (x 844 to 915 um, y 662 to 741 um) to the window's first-column registers (``u_window.g_row[1]`` and ``[3]``, ``first_q``), which stand in the south band under the line-store column (x 360 to 650 um, y 200 to 280 um). Their wires run down the column's east edge past the corner. The rest are read data of store 1 on their way to its capture registers, and write data. At this corner 36 of store 1's 60 capture registers stand outside the channel, east of the column's edge, where the later stages moved them (15 after placement, 29 after the tree, 36 at the end), so the read data leave the mouth and turn north there. A copy of the placement script that counts them after each step shows which step moves them. All 360 stay in the channels through global placement, ``repair_design`` and legalization, and setup repair (``repair_timing -setup``) moves 93 east out of the column without resizing them, towards the window logic that their outputs feed. The tree stage's repair moves more.

.. image:: corner_r09_line_lowest_ne.png
   :width: 600
   :alt: capture registers of the lowest line-store pair piled outside the east mouth, and window wires running down the column's east edge

Tries
-----

Try 1 acted on two causes at once. In the coefficient blocks each macro's staging and capture registers took the half of the block on its own pin side, the upper macro's the upper 12 rows, so that their wires enter the channel level with the rows that they use. The line stores' capture registers were held in four rows next to their pin edges instead of two, to leave room for repair. The coefficient mouths went from five edges to one at pair 0 (two address nets and clock), pair 2's edge was gone, and one edge appeared at the coefficient column's south-east corner (x 1936.8 um, y 209 um), carrying clock and MAC wires. But 29 of each store's 60 capture registers still ended outside the channels, so four rows did not act on the cause, and 12 new edges appeared at the south-east corner of the line-store column (x 821 to 1022 um, y 295 to 317 um), where write data of the upper stores and window logic turned north along the column's east edge. Two more lay east of the middle line-store pair (x 878 and 900 um, y 972 um).

.. image:: corner_try1_line_south_east.png
   :width: 600
   :alt: try 1, write data and window logic turning north at the south-east corner of the line-store column

Try 2 kept the coefficient halves of try 1 and held the line stores' capture registers where placement put them, in four rows, through every later stage. All 360 stayed inside their channels. The coefficient corners were left with two edges (pair 0's mouth, and one 50 um east of it), but 16 edges overflowed inside the middle and top line-store channels, 35 to 85 um from their east mouths. There the clock branches to the held registers, the stores' address and control nets and the upper stores' write data crossed the channel rows that the registers' pins crowd. One more lay at the south-east corner of the line-store column.

.. image:: corner_try2_line_middle_east.png
   :width: 600
   :alt: try 2, address, control, clock and write wires across the east end of the middle line-store channel

.. list-table::
   :header-rows: 1

   * - Figure
     - r09 (``75ddf57``)
     - Try 1
     - Try 2
   * - overflow, first global routes
     - 7 tracks on 7 edges
     - 22 tracks on 19 edges
     - 23 tracks on 22 edges
   * - overflow after repair
     - 6 tracks on 6 edges
     - 17 tracks on 16 edges
     - 21 tracks on 19 edges
   * - edges at the coefficient column after repair
     - 5
     - 2
     - 2
   * - line-store capture registers outside their channels, at the end
     - 219 of 360
     - 172 of 360
     - 0 of 360
   * - setup, slow, after repair at global route
     - +0.154 ns
     - +0.000 ns
     - +0.158 ns
   * - hold, fast, after repair at global route
     - -0.078 ns
     - -0.031 ns
     - -0.011 ns
   * - ``pix_clk`` insertion delay, skew at global route after repair
     - 2.252, 0.460 ns
     - 2.353, 0.479 ns
     - 2.407, 0.588 ns

Hold at global route is the figure before the route stage's last repair, as in the r09 record. Both tries were judged at global route and neither was routed in detail. The changes were in ``flow/place.tcl`` only, and were taken back.

Open
----

Two of the three tries that the plan allows are used. The lists show that no single fix clears all three corners. The coefficient corners follow the register order in the blocks, which try 1 showed. The line-store corner carries the window's wires to registers that stand in the south band, and the capture registers that setup repair moves out of their channel. Holding those registers inside moved the crowding into the channels. In the r09 placement the window unit's 1,470 registers stand 604 between the two columns, 533 in the south band under the line-store column and 301 east of the coefficient column, so its wires cross both columns' corners. A third try needs a fix for the window's registers and the line-store capture registers that leaves the channels' east ends free, together with the coefficient halves, and it was not run here.

Not run
-------

Detailed routing, extraction and sign-off on either try. The lists give the nets that the router names on each edge, not the tracks that it counts without a name.
