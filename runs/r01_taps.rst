r01: tap count from trial synthesis
===================================

The plan lets ``TAPS`` run from 9 to 17 and asks for the value that comes nearest 105,000 placed cells. We synthesized the full RTL at the slow corner with ``tools/synth.tcl`` and the functional constraints, changing only ``TAPS`` in the package (scratch copies for 9 and 13).

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Registers
     - Area with SRAMs (um2)
   * - 9
     - 39,257
     - 4,458
     - 2,346,452
   * - 13
     - 54,433
     - 5,722
     - 2,541,925
   * - 17
     - 68,525
     - 6,398
     - 2,702,059

Placement adds about 11% (scan flops replace plain ones at the same count, plus buffers and repair), so 17 taps give about 76,000 placed cells (r02). Every setting in the range stays below 105,000, and 17 is the nearest, so ``TAPS`` stays at 17, the planned value. The MAC arrays are the bulk: at 17 taps the three arrays, the window and the classifier take 61,736 of the cells in unit synthesis.

The smaller count than planned comes from the lean MAC arrays (exact group sums of three products per stage, and only the coefficient fields in use registered at each array). The outline follows the synthesized area, not the planned count.
