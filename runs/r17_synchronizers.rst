r17: synchronizer stages placed together, the candidate for release 1.2
=======================================================================

In the layout of release 1.1 (r13) the placer put each synchronizer stage where its own nets pulled it. The first stage went toward the source and the second toward the receiving logic, so ``u_coef_cdc.u_pix_status_sync`` had 1,221.7 um and a buffer between its stages and ``u_coef_cdc.u_request_sync`` 512.9 um. The time on that wire comes off the first stage's resolution time. Every first stage also drove the scan input of some other flop, which hung a second load on the node that may be metastable. The crossing check of the sign-off command judges structure only, so it passed both releases.

The fix is in placement (the plan's section on synchronizers). Synthesis lists every instance of ``sync_2ff`` and ``reset_sync`` from the elaborated RTL, and placement finds their stage flops by instance name and orders them from D to Q. After global placement it stacks each synchronizer's stages in consecutive rows at the centre of the cells that the last stages drive, one column a bit, holds them and makes the nets between stages dont_touch. The scan chains take the stages one after the other. The RTL, testbench, constraints, limits, outline, spare grid and capacity settings are those of 1.1. The layout was built by ``make finish`` at ``e8d9b82`` and again at ``658eea4`` (shift constraints' comments changed), with every DEF equal byte for byte.

Synchronizers
-------------

``make check-synchronizers`` on the final databases of r13 and r17. Distance is between cell centres, slack is stage to stage at the slow corner on extracted wires, and "other loads" counts pins on the first stage's output besides the second stage's own.

.. list-table::
   :header-rows: 1

   * - Synchronizer (bit)
     - Distance (um) 1.1 / 1.2
     - Rows apart
     - Cells between
     - Other loads
     - Setup slack (ns)
   * - ``u_pix_rst_sync``
     - 20.6 / 3.8
     - 1 / 1
     - 0 / 0
     - 1 / 0
     - 6.624 / 7.065
   * - ``u_pix_mem_rst``
     - 26.3 / 3.8
     - 2 / 1
     - 0 / 0
     - 1 / 0
     - 6.858 / 7.053
   * - ``u_h_rst_sync``
     - 16.3 / 3.8
     - 1 / 1
     - 0 / 0
     - 0 / 0
     - 9.077 / 9.063
   * - ``u_ahb_regs.u_toggle_sync`` (0)
     - 22.3 / 3.8
     - 5 / 1
     - 0 / 0
     - 1 / 0
     - 9.043 / 9.060
   * - ``u_ahb_regs.u_toggle_sync`` (1)
     - 28.6 / 3.8
     - 4 / 1
     - 0 / 0
     - 1 / 0
     - 9.051 / 9.042
   * - ``u_ahb_regs.u_toggle_sync`` (2)
     - 10.0 / 3.8
     - 2 / 1
     - 0 / 0
     - 1 / 0
     - 9.010 / 9.058
   * - ``u_coef_cdc.u_pix_status``
     - 80.1 / 3.8
     - 1 / 1
     - 0 / 0
     - 0 / 0
     - 8.989 / 9.050
   * - ``u_coef_cdc.u_pix_status_sync``
     - 1,221.7 / 3.8
     - 174 / 1
     - 1 / 0
     - 1 / 0
     - 7.503 / 9.051
   * - ``u_coef_cdc.u_ack_sync``
     - 22.3 / 3.8
     - 5 / 1
     - 0 / 0
     - 1 / 0
     - 9.040 / 9.057
   * - ``u_coef_cdc.u_request_sync``
     - 512.9 / 4.0
     - 135 / 1
     - 0 / 0
     - 1 / 0
     - 6.154 / 7.043

In 1.1 nine of the ten pairs fail the rule (beyond 25 um, more than one row apart, or with another load), and in 1.2 none does::

   INFO 8 synchronizers, 10 stage pairs, table in build/flow/reports/synchronizers.txt
   PASS every synchronizer stage within 25 um and one row of the stage before, with no cell or other load between (farthest 4.0 um, worst setup slack 7.043 ns)

The stacks stand here (lower-left corner, from ``place.log``):

.. code-block:: text

   synchronizer u_pix_rst_sync: 1 x 2 stages at 1317.6 30.2 um, beside 2 receiving cells
   synchronizer u_pix_mem_rst: 1 x 2 stages at 1049.8 929.9 um, beside 17 receiving cells
   synchronizer u_h_rst_sync: 1 x 2 stages at 1486.1 22.7 um, beside 1 receiving cells
   synchronizer u_ahb_regs.u_toggle_sync: 3 x 2 stages at 2000.6 672.8 um, beside 3 receiving cells
   synchronizer u_coef_cdc.u_pix_status_sync: 1 x 2 stages at 2014.6 793.8 um, beside 6 receiving cells
   synchronizer u_coef_cdc.u_ack_sync: 1 x 2 stages at 1997.8 858.1 um, beside 5 receiving cells
   synchronizer u_coef_cdc.u_request_sync: 1 x 2 stages at 1959.8 328.9 um, beside 3 receiving cells
   synchronizer u_coef_cdc.u_pix_status: 1 x 2 stages at 2014.6 786.2 um, beside 1 receiving cells

Two faults of the first try were mended before this layout. The chain-end rule took ``u_pix_rst_sync.held`` and ``u_request_sync.q`` away from behind their first stages to end other chains, which left one other load on each first stage, so a later stage is no longer taken for a chain end. The test-mode multiplexer between ``u_pix_status`` and ``u_pix_status_sync`` stayed where global placement had put it, 500 um south, and repair buffered the net to it, so the gate on a last stage's output now moves beside the stack.

``make check-synchronizers-selftest`` moves ``u_coef_cdc.u_request_sync.q`` 100 um east in a copy of the placed database. The check failed on it as it should::

   FAIL synchronizer stages: 1 faults in 10 stage pairs: {u_coef_cdc.u_request_sync.meta$_DFF_PP0_ to u_coef_cdc.u_request_sync.q$_DFF_PP0_: 104.0 um}

A routed copy would not serve, because extraction refuses a layout with a moved cell (RCX-0577), and the check then stops, which also counts as a failure.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - r13 (1.1)
     - r17
   * - global-route overflow, first routes
     - 10 tracks on 9 edges
     - 14 on 13
   * - global-route overflow after repair
     - 8 on 8
     - 11 on 11
   * - setup, slow corner, ``func``, flow's extraction
     - +0.276 ns
     - +0.176 ns
   * - hold, fast corner
     - +0.127 ns
     - +0.124 ns
   * - ``pix_clk`` latest register / skew (``make check_clock``)
     - 2.153 / 0.466 ns
     - 2.139 / 0.512 ns
   * - router DRC, antennas
     - 0, 0
     - 0, 0
   * - spare groups, farthest register (``make check-spares``)
     - 92 of 92, 186.5 um
     - 92 of 92, 189.4 um

The scan order changes the nets that the second global placement sees, so the whole placement and everything after it differ from r13 (of the 76,143 cells that both placed databases hold under one name, 2,823 stand where they stood), and the overflow falls again on the channel corners that run within one track of their derated capacity. The bar for this candidate, at most 8 tracks on 8 edges at r13's corners, is missed: 11 edges, each one track over, and three of them at places r13 does not list.

.. list-table::
   :header-rows: 1

   * - Edges after repair (lower-left gcell corner, um)
     - Place
     - In r13
   * - 1929.6, 511.2 and 518.4 (horizontal), 1936.8, 511.2 and 518.4 (vertical)
     - north-east corner of the lowest coefficient channel's east mouth
     - yes (four of r13's five)
   * - 2073.6, 540.0 and 2138.4, 525.6 (vertical)
     - in the register block east of that mouth
     - no
   * - 842.4, 568.8, 856.8, 568.8, 878.4, 568.8 and 842.4, 576.0 (vertical)
     - north-east corner of the lowest line-store channel
     - the corner, one edge there in r13
   * - 828.0, 1440.0 (vertical)
     - east mouth of the top line-store channel
     - no

``make corner-maps`` with two more windows (``coefficient_lowest_east:2040,470,2200,610`` and ``line_upper_east:760,1380,940,1510``) lists the nets on each edge. At the lowest coefficient mouth they are the upper macro's write data along the top rows, as in r09 and r13. Across the register block they are MAC partial sums and write-data wires that cross it north to south. At the top line-store mouth they are the read data of line memory 4 and the write data of line memory 5. No synchronizer stands at any of these places. No fourth try at the overflow was asked for, so ``signoff/pending`` gives the new figure. Every edge has free real tracks, and detailed routing ended with 0 violations.

.. image:: congestion_r17.png
   :width: 600
   :alt: global routes after repair, 11 edges one track over at the lowest coefficient mouth, the register block east of it and the line-store channel mouths

Not checked here
----------------

The sign-off command's checks ran in r19 and r20, not in this run. The flow's own path from ``hresetn`` to ``ahb_hreadyout`` misses by 1.175 ns at the clock tree stage, because the flow leaves ``test_mode`` free and the path through the reset synchronizer's test-mode multiplexer then goes from one bus budget to the other. It missed by 1.395 ns in r09 as well, and ``func`` holds ``test_mode`` at 0, where the path does not exist.
