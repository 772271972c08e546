Jimenor-RCE integration notes
=============================

``jimenor_rce`` is handed to chip integration as one hardened block with its own power grid up to TopMetal1. This page says what the chip team receives and what the block expects from its surroundings. The ports, registers and their behaviour are in the Jimenor-RCE interface document.

Views
-----

``make handoff`` builds every view from the routed database into ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - layout
     - ``jimenor_rce.gds``
     - cells, macros and fill merged, top cell ``jimenor_rce``
   * - abstract
     - ``jimenor_rce.lef``
     - pins on Metal2 to Metal5 at the edges, supply pins on TopMetal1, obstructions up to TopMetal1
   * - timing
     - ``jimenor_rce_slow.lib``, ``jimenor_rce_fast.lib``
     - one view per corner, each written in a session with that corner alone
   * - netlist
     - ``jimenor_rce.v``
     - routed netlist with scan, clock tree and fill left out
   * - parasitics
     - ``jimenor_rce_slow.spef``, ``jimenor_rce_fast.spef``
     - extracted from the routed layout
   * - constraints
     - ``jimenor_rce_func.sdc``, ``jimenor_rce_shift.sdc``
     - the block's own constraints by mode

Placement in the chip
---------------------

The block is a rectangle of about 1.6:1 that fits the 7 mm2 that the chip floorplan holds for it. The pixel input pins are on the west edge, next to the scaler that abuts it. The pixel output pins are on the east edge, facing the timing controller across a channel. AHB-Lite, scan, the interrupt, both clocks and both resets are on the south edge. TopMetal2 is left free for the chip grid, so the chip's straps may cross the block anywhere.

Power
-----

The block has one supply, VDD and VSS, on vertical TopMetal1 straps that end in block pins along the full height. The chip grid must connect to every strap from TopMetal2. The SRAM supplies ``VDD!`` and ``VDDARRAY!`` are both tied to VDD inside the block. The static IR drop limit of 3% per rail is the block's share, measured from its TopMetal1 pins, so the chip's own drop down to those pins comes on top. In the sign-off run r05 the workload (one 960x20 frame at 8.0 ns with a coefficient write every 64 cycles) drew 161 mW at the typical corner, 57 mW of it in the SRAMs, and the static drop was 0.10% on VDD and 0.13% on VSS.

Clocks and resets
-----------------

``pix_clk`` (8.0 ns) and ``hclk`` (10.0 ns) are asynchronous to each other. The insertion delay of ``pix_clk`` inside the block is at most 3.0 ns, because the scaler and the timing controller register our ports off the same chip tree. The routed block has a mean ``pix_clk`` arrival of 2.09 ns at its port registers at the slow corner, and ``hclk`` 1.06 ns (r05). The port budgets (3.2 ns on the pixel input, 3.6 ns on the pixel output, 5.0 ns on AHB-Lite) count from the mean clock arrival at our port registers.

``pix_rst_n`` and ``hresetn`` may be asserted at any time. ``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite requires, and ``pix_rst_n`` may be released at any time. Their minimum lengths are in the interface document. After reset, software programs ``WIDTH``, ``HEIGHT`` and the coefficient memories, then sets ``CTRL.ENABLE``. The coefficient memories keep their contents across a pixel reset but not across power-down.

Test
----

In scan shift ``scan_en`` and ``test_mode`` are 1 and both clocks run at 40 ns. There are 16 chains, 15 in the pixel domain and one in the fabric domain. The SRAMs are held disabled while ``scan_en`` is 1, and their BIST ports are tied inactive inside the block.
