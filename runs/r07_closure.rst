r07: floorplan at the frozen outline, global routing near zero overflow
======================================================================

The RTL with the ``hclk`` copy of the coefficient read word (``3315933``) was laid out on the outline of the RTL freeze, 2,756.16 x 1,742.58 um, with the flow of ``035486e`` (``make finish handoff``, 8 threads). The earlier floorplan on the same netlist left 7,074 tracks of overflow over the derated capacity on the first global routes, on 3,358 gcell edges, 11 of them short of real tracks. Figures are from the ``figure`` lines and the congestion reports of ``build/flow/{route,eco}.log`` and from ``make check_floorplan check_clock check_route``.

Cause
-----

A pair channel opens only at its ends, so every wire to its pins passes one of its two mouths, 11 routing cells of about 22 horizontal tracks each for an 80 um channel. Placement had filled the channels with logic of other units, the middle line-store channel with the window's read multiplexer and the coefficient channels with AHB-Lite read and staging logic, so they carried through-routes as well. The 20 um west margin was the only lane for the write data of the upper line-store pairs, and it overflowed by more than 100%.

.. image:: congestion_before.png
   :width: 500
   :alt: earlier floorplan, overflow in all pair channels and in the west margin

Fix
---

Each step was judged on the congestion report of the global routes after repair (edges over the derated capacity, and tracks):

.. list-table::
   :header-rows: 1

   * - Change
     - Edges / tracks
     - Where the rest lay
   * - earlier floorplan, new netlist
     - 2,553 / 6,827
     - every channel, the west margin
   * - 43.2 um west lane, 320 um window, 15 um gaps, soft blockages over the channels, line-store capture registers at their pins, E7 capture registers east of their pair
     - 146 / 178
     - west mouths of the coefficient channels (read registers placed there)
   * - read registers with the E7 block east
     - 233 / 350
     - east mouths of the coefficient channels, which then carried 128 read and 128 write bits each
   * - staging registers in a block west of each pair
     - 193 / 288
     - a band across the window at the middle pair, the staging read-back around the block
   * - coefficient channels 100 um, staging block east beside the E7 block
     - 144 / 194
     - east mouth of the lowest coefficient pair
   * - coefficient channels 110 um
     - 26 / 27
     - the same mouth and the lane beside it
   * - channels 120, 110 and 100 um from the south, 100 um lane, reroute after repair with every net counted alike
     - 16 / 18
     - the lowest pair's mouth, where it meets the AHB-Lite bus
   * - 2.4 um between block columns, straps moved off the column edges, placement at 45%
     - 21 / 24
     - the same, one or two tracks per edge

Three tries went the wrong way and were taken back: splitting each coefficient pair between both mouths (456 edges), putting the capture registers west of the column level with their macros (613), and taking the rows out of the coefficient channels (93 edges, and setup fell to -0.645 ns at global route because repair could no longer buffer the long read wires there). Taller blocks with wide gaps gave 62, and a staging strip west of the lowest pair gave 42.

.. list-table::
   :header-rows: 1

   * - Global routes
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - Total tracks over derated capacity
   * - first routes
     - 15
     - 18
     - 3
     - 1
     - 37 on 34 edges
   * - after repair
     - 7
     - 15
     - 1
     - 1
     - 24 on 22 edges

.. image:: congestion_final.png
   :width: 500
   :alt: final floorplan, a few edges one or two tracks over at the east mouth of the lowest coefficient channel

The router ends its rounds once no edge is short of real tracks (``all have free tracks``), and an empty incremental session after the full reroute changed nothing. The route stage now stops on any overflow, and this one goes on only because ``signoff/pending`` lists it with its figure. Zero overflow was not reached.

Timing and checks
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS / TNS slow (ns)
     - Hold fast (ns)
     - Insertion / skew (ns)
     - Router DRC
   * - global route, after repair
     - +0.184 / 0
     - -0.074
     - 2.358 / 0.395
     -
   * - detailed route, extracted
     - -0.090 / -0.171
     - +0.064
     - 2.110 / 0.415
     - 0
   * - ECO, one round
     - +0.170 / 0
     - +0.127
     - 2.110 / 0.415
     - 0

Antenna violations 0, fill DRC 0, 82,982 cells and 1,164,259 um2 without fill and diodes, utilization at start 63.2% and MAC region 49.1% after placement (``make check_floorplan``). The read paths from ``A_DOUT`` keep 0.31 to 0.45 ns of setup at the slow corner and 2.10 to 2.19 ns of hold at the fast corner over the twelve macros, where r03 kept about 0.10 ns. The SRAM clock pins arrive at 1.70 to 1.86 ns.

.. list-table::
   :header-rows: 1

   * - Macro
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
   * - CM0 to CM5
     - 0.363, 0.454, 0.385, 0.407, 0.345, 0.338
     - 5.006 to 5.054
     - 5.934 to 6.129
     - 2.140 to 2.193
   * - LS0 to LS5
     - 0.311, 0.333, 0.437, 0.439, 0.408, 0.417
     - 5.029 to 5.045
     - 5.778 to 5.868
     - 2.095 to 2.137

The stall net keeps 2.314 / 1.202 ns (setup / hold) at the slow corner and 5.782 / 0.452 ns at the fast one, and the coefficient broadcast 3.397 / 0.699 ns and 6.257 / 0.219 ns. A partial sign-off run on this layout (``--only slack,crossings,clocks,electrical,placement,routing,antenna,goals``) passed every check it ran but ``goals``, which had no bench figure in that run: setup +0.202 ns and hold +0.128 ns, die area 4,802,829 um2.

The hand-off check failed on this layout at the slow corner, where the timing view asked 26 to 35 ps more hold than flat timing at ``ahb_hsel`` and ``ahb_htrans[1]``. The layout tool had timed two inputs of one gate as switching together. The views are now written with each input timed alone (``9d3adce``), which on copies left 7.3 ps at the slow corner and 6.4 ps at the fast one.
