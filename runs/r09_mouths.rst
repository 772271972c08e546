r09: strap via stacks left out at the coefficient channel mouths
================================================================

The r07 layout ended global routing after repair with 24 tracks over the derated capacity on 22 gcell edges. This run lays out the same netlist with the flow of ``75ddf57`` (``make finish``, 8 threads), whose only change is in the power grid. Figures are from the ``figure`` lines and congestion reports of ``build/flow/{route,eco}.log``, from ``make check_floorplan check_clock check_route``, and from ``signoff run --only placement,macros,grid,routing,antenna,power,ir,slack,clocks,electrical`` on the layout, all ten checks passed. ``signoff run --only placement,routing,power,slack,exceptions,constrained,sdc --record`` then renewed the recorded figures in ``signoff.csv``.

Cause
-----

Thirteen of the 22 edges lay in one column of routing cells, x 1915.2 to 1922.4 um, across the whole height of the lowest coefficient channel, each with a horizontal capacity of 19 where the channel has 23 elsewhere. A TopMetal1 strap stands there, at x 1922.2 um, 14 um inside the east mouth. It joins every Metal1 rail of its supply that it crosses with a stack of vias, and the stacks' Metal3 and Metal5 landings take the tracks. All 128 read and 128 write bits of the pair leave the channel through that column. Outside the mouth, the next strap (x 1960.0 um) had a vertical capacity of 11 of 17 where those wires turn north and south.

::

   Horizontal congestion  capacity:19 usage:21  (1915.2, 468.0) - (1922.4, 475.2)
   Horizontal congestion  capacity:19 usage:20  (1915.2, 410.4) - (1922.4, 417.6)
   Vertical congestion    capacity:11 usage:12  (1958.4, 518.4) - (1965.6, 525.6)

Straps alternate every 37.8 um, so no offset keeps one away from every mouth.

Fix
---

``flow/pdn.tcl`` now removes the via stacks inside each coefficient channel within 60 um of its mouths, and outside the column within 25 um of it and of the channel's height (1,440 vias, 288 stacks). The rails there are fed by the next straps of their supply, at most 227 um apart. A first try that removed only the stacks within 25 um of the mouths, over the channel's height alone, left 10 tracks on 9 edges and a ``pix_clk`` skew of 0.580 ns. The line-store channels keep their stacks, since their capture registers draw from those rails.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07 (``035486e``)
     - r09 (``75ddf57``)
   * - overflow, first global routes
     - 37 tracks on 33 edges
     - 7 tracks on 7 edges
   * - overflow after repair
     - 24 tracks on 22 edges
     - 6 tracks on 6 edges, none short of real tracks
   * - router DRC, antennas
     - 0, 0
     - 0, 0
   * - setup, slow, flow extraction
     - +0.170 ns
     - +0.172 ns (sign-off +0.189 ns)
   * - hold, fast
     - +0.127 ns
     - +0.127 ns (sign-off +0.126 ns)
   * - SRAM read paths, setup slow / hold fast
     - 0.31 to 0.45 / 2.10 to 2.19 ns
     - 0.31 to 0.40 / 2.08 to 2.25 ns
   * - stall net, slow setup / hold, flow extraction
     - +2.314 / +1.202 ns
     - +1.361 / +1.145 ns
   * - coefficient broadcast, slow setup / hold
     - +3.397 / +0.699 ns
     - +3.890 / +0.667 ns
   * - ``pix_clk`` insertion delay, skew
     - 2.110, 0.415 ns
     - 2.090, 0.391 ns
   * - cells, standard-cell area
     - 82,982, 1,164,259 um2
     - 83,088, 1,164,881 um2
   * - static IR drop, VDD / VSS
     - 0.111% / 0.136% (r08)
     - 0.123% / 0.129%
   * - power, workload, typical corner
     - 167.6 mW (r08)
     - 167.8 mW

.. image:: congestion_r09.png
   :width: 500
   :alt: global routes after repair, six edges one track short, at three channel corners

The map above is ``make congestion-maps`` on this layout. The six edges left are one track over each. Four lie at the north-east corner of the lowest coefficient channel's mouth, where the wires to the upper macro's write pins turn into the channel, one at the south-east corner of the top coefficient channel, and one at the north-east corner of the lowest line-store channel. The router stops once no edge is short of real tracks, and ``signoff/pending`` keeps the item open with these figures.

Two later tries on the same netlist were judged at global route and taken back, since neither moved the corner of the lowest coefficient channel. Channels of 125, 110 and 105 um in the coefficient column and 85 um for the lowest line-store pair left 13 tracks on 11 edges, with a ``pix_clk`` skew of 0.649 ns. A hard blockage 25 um wide outside each coefficient channel's east mouth kept most of the write-data buffers out of the corner and left 8 tracks on 6 edges. The corner's wires are the upper macro's write data and the read data, which run along the channel's top rows and turn at the mouth wherever the buffers stand.

Not run
-------

The DRC and LVS decks, the gate simulations and the remaining sign-off checks were not run on this layout here. They run in the whole sign-off run that follows.
