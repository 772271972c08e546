Jimenor-RCE integration notes
=============================

``jimenor_rce`` is handed to chip integration as one hardened block with its own power grid up to TopMetal1. This page says what the chip team receives and what the block expects from its surroundings. The ports, registers and their behaviour are in the Jimenor-RCE interface document.

Release 1.3
-----------

Release 1.3 (commit ``ee51356``) is the layout of release 1.2 with FIXED_CLASS wired in metal on its spare cells. The base layers, outline, pins, pin order, LEF abstract and supplies are those of 1.2. The masks that change are Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4 and Metal5. Activ, poly, contacts, Metal1, TopVia1 and TopMetal1 are unchanged, so a chip built with 1.2 moves to 1.3 with a new set of these eight masks.

What software must know:

.. list-table::
   :header-rows: 1

   * - Register
     - Change in 1.3
   * - ``CTRL`` (0x000)
     - bit 1 FIXED_CLASS, read-write, reset 0. With it at 1, every pixel of a frame uses the coefficient word {v, 0} (class 0, the class of a flat patch) of its vertical phase v. The bit belongs to the configuration set of ENABLE, WIDTH and HEIGHT: a write takes effect from the first frame whose ``in_sof`` is taken 200 ns or more after the write's data phase, and a frame keeps its mode to its last output beat. ``hresetn`` clears it through the transfer that follows, as it clears ENABLE.
   * - ``ID`` (0x01C)
     - 0x52430103: [31:16] block code 0x5243, [15:8] major release 1, [7:0] minor release 3. Releases 1.0 to 1.2 read 0x52430100 and ignore a write of ``CTRL[1]``, which reads 0 there. FIXED_CLASS exists when ``ID[7:0]`` is 3 or more.

The coefficient words themselves, and the commands that load them, are unchanged, so the table of class 0 (words 0x000 and 0x100) is the filter of the fixed mode. A write command to one of those words during a fixed-class frame switches the output from the old to the new word exactly once, as for any word. The views of 1.3 have the same arcs as those of 1.2, and ``make signoff`` writes them from the 1.3 layout into ``build/handoff_1_3``. The clock-to-output of ``ahb_hrdata[1:0]`` grows by about 0.19 ns at the slow corner (``ahb_hrdata[0]`` from 2.32 to 2.51 ns at the smallest load, run r22), because the new read-back terms stand ahead of their output buffers. The other arcs were not compared one by one with 1.2. ``make check-handoff`` holds the 1.3 views to flat timing of the 1.3 layout, as for 1.2. The seven flops that carry the bit are spare flops outside the scan chains, so the scan chains, their lengths and the test protocol are those of 1.2.

Views
-----

``make handoff`` builds every view from the routed database into ``build/handoff/`` (``HANDOFF_DIR``), in about two minutes once the layout is finished. The layout tool writes each part in a session of its own: the LEF and the netlist together, and the SPEF and Liberty view of each corner with that corner alone. sta writes the SDC of each mode from the hand-off netlist with both corners' SPEF, so that every port delay counts from the register that the sign-off timer finds nearest the mean clock arrival.

The views of release 1.2 come from commit ``4fd20cf``, as ``make signoff`` built them in the release run r20. The record run r19 built the same layout in another checkout. The views of releases 1.1 (``f2278f5``, release run r16) and 1.0 (``3b2244d``, release run r10) are rebuilt as the release notes say.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - layout
     - ``jimenor_rce.gds``
     - cells, SRAMs and filler cells merged from the final DEF, top cell ``jimenor_rce``
   * - abstract
     - ``jimenor_rce.lef``
     - the die outline, signal pins on Metal3 (west and east edges) and Metal4 (south edge), VDD and VSS pins on the TopMetal1 straps, obstructions over the whole die on Metal1 to TopMetal1, nothing on TopMetal2
   * - netlist
     - ``jimenor_rce.v``
     - every instance of the routed layout except the filler cells (``sg13g2_fill_1`` and ``sg13g2_fill_2``), without supply connections
   * - parasitics
     - ``jimenor_rce_slow.spef``, ``jimenor_rce_fast.spef``
     - the routed wires as the flow extracts them, with 1.12 and 0.88 times the nominal capacitance
   * - timing
     - ``jimenor_rce_slow.lib``, ``jimenor_rce_fast.lib``
     - functional mode, one view per corner
   * - constraints
     - ``jimenor_rce_func.sdc``, ``jimenor_rce_shift.sdc``
     - the block's own constraints by mode, with every port delay against a register clock pin

The netlist holds the scan flops and their chains, the clock tree, the repair buffers, the tie cells and the antenna diodes, so with the SPEF the block can be timed flat as it was routed. Only the filler cells are left out, because they have no signal pins, and the power connections, because Verilog carries no supply. Both SPEF files hold one extraction, scaled for each corner. Note that 1,338 drivers have no parasitics in them, because their nets load nothing and so have no wire: the 1,288 open outputs of the spare cells, unused SRAM outputs (``A_DOUT[63:60]`` of the six line stores and ``A_DOUT[63:54]`` of coefficient memory 5, whose word bits 383:374 are never read) and 16 tie-low cells whose outputs are unconnected.

Timing views
~~~~~~~~~~~~

Each view holds, at its corner, setup and hold at every input, early and late clock-to-output at every output, and the clock latency inside the block as the shortest and longest clock tree path of ``pix_clk`` and ``hclk``. The tables run over the slew at the port and, for outputs, the load. A view is written from the functional SDC without its ``set_driving_cell`` lines, so that no driver of ours is counted into an arc. The setup and hold values already include the block's 5% derates. The delay arcs (clock-to-output and the clock tree paths) carry none, so the top must apply its own derates to the block as to any cell.

The AHB-Lite ports and ``irq`` count from ``hclk`` only, and the pixel ports from ``pix_clk`` only. ``ahb_hrdata`` is driven by ``hclk`` registers, because the read word is copied into ``COEF_RDATAn`` before it reaches the bus. ``hresetn`` has recovery and removal against ``hclk``. ``pix_rst_n`` has a recovery arc to each clock and no removal arc, since its release is synchronized inside. The max-delay bounds of the SDC are not in the views: those of the crossings bound paths between registers inside the block, and that of ``pix_rst_n`` becomes the plain recovery arc. The scan ports keep their arcs in functional mode, because a scan flop checks its scan input whatever ``scan_en`` is.

Constraints
~~~~~~~~~~~

The block's own SDC in ``constraints/`` sources a helper of the sign-off command, which the chip team does not have, and sets each port delay against the register whose clock arrival is nearest the mean once the tree is built. The hand-off SDC is that SDC as read on the routed block and written out again. It has the same clocks, uncertainties, case analysis, derates, loads, drivers and exceptions, and one line for each port delay with its number and its reference pin, for example::

   set_input_delay 3.200000 -clock [get_clocks {pix_clk}] -max -add_delay -reference_pin [get_pins {u_coef_bank.g_mem[4].g_bank[0].pipe_q[31]$_DFF_P_/CLK}] [get_ports {in_valid}]

Because the delay counts from the clock arrival at that pin, it is right at every corner, and the file reads in plain sta without the helper. It names pins inside the block, so it serves timing of the block itself from the netlist and SPEF. At the top the Liberty view takes the place of both. Three things differ from the block's own SDC. The comments on the exceptions are gone, so the block's own SDC remains the place to read why each exception holds. The reference pins are those of this layout, so the file must be written again whenever the layout changes, as ``make handoff`` does. The helper was run with both corners loaded, while sign-off picks a register at each corner on its own, so its reference pin can differ from ours by a register whose arrival lies a fraction of a picosecond away.

Checking the views
~~~~~~~~~~~~~~~~~~

``make check-handoff`` checks the views against the final layout and against flat timing of the netlist and SPEF in sta. It fails if an arc of a timing view is more than 20 ps from flat timing or is missing on either side, if an AHB-Lite or ``irq`` arc counts from ``pix_clk`` or a pixel arc from ``hclk``, if the netlist does not link with the kit's cells and the SRAM view or differs from the DEF in anything but the filler cells, if a loaded net has no parasitics, if the hand-off SDC needs the helper or gives any port slack more than 1 ps from that of the block's own SDC, and if the LEF differs from the DEF in size or pins, puts a pin off its edge, has a supply pin off TopMetal1 or a shape on TopMetal2. The netlist checks document describes how each figure is measured, the reasons for both tolerances and the faulty copies on which each check was seen to fail (section "Hand-off views").

Placement in the chip
---------------------

The block is a rectangle of 2,756.16 x 1,742.58 um (4.80 mm2, 1.58:1), placed unrotated (R0), so that its pin edges face the units the plan puts beside it. The pixel input pins are on the west edge beside the south band, next to the scaler that abuts it. The pixel output pins are on the middle half of the east edge, facing the timing controller across a channel. AHB-Lite, the interrupt and ``hclk`` and ``hresetn`` are on the south edge under the coefficient column (x 1,152 to 1,936 um), scan along the whole south edge, and ``pix_clk`` and ``pix_rst_n`` at the middle of the south edge. Signal pins on the west and east edges are on Metal3, and those on the south edge on Metal4.

The block uses Metal1 to TopMetal1 everywhere, and its LEF obstructs those layers over the whole die. Only TopMetal2 may route over it. The chip keeps its own cells out of the block outline.

Power
-----

The block has one supply, VDD and VSS, on vertical TopMetal1 straps 2.2 um wide that run the full core height and end in block pins, alternating VDD and VSS 37.8 um apart. The chip grid must connect to every strap from TopMetal2. The SRAM supplies ``VDD!`` and ``VDDARRAY!`` are both tied to VDD inside the block. The static IR drop limit of 3% per rail is the block's share, measured from its TopMetal1 pins, so the chip's own drop down to those pins comes on top. In the release run r20 the workload (one 960x20 frame at 8.0 ns with a coefficient write every 64 cycles) drew 167.6 mW at the typical corner, 57.6 mW of it in the SRAMs and 29.1 mW in the clock tree, and the static drop from the TopMetal1 pins was 0.13% on VDD and 0.16% on VSS. The spares' leakage is about 0.28 uW, from the Liberty's cell leakage. The power is an estimate, since its activity comes from a simulation without cell delays. Within 60 um of each coefficient channel mouth the straps have no via stacks to the rails below, which does not change what the chip grid must connect.

Metal fill
----------

The block carries no metal fill, so the kit's density rules must be met at chip level, and the timing views and SPEF include no fill coupling. No margin for that coupling was measured. The views' setup slack at the slow corner (0.17 ns in run r20) and hold slack at the fast corner (0.12 ns) are what is left for it and for the chip's own variation.

Clocks and resets
-----------------

``pix_clk`` (8.0 ns) and ``hclk`` (10.0 ns) are asynchronous to each other. The insertion delay of ``pix_clk`` inside the block is at most 3.0 ns, because the scaler and the timing controller register our ports off the same chip tree. The port budgets (3.2 ns on the pixel input, 3.6 ns on the pixel output, 5.0 ns on AHB-Lite and ``hresetn``) count from the mean clock arrival at our port registers, which the routed block gives as follows (run r20, func):

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (1.08 V, 125 C)
     - Typical (1.20 V, 25 C)
     - Fast (1.32 V, -40 C)
   * - ``pix_clk``, mean arrival at port registers
     - 2.002 ns
     - 1.287 ns
     - 0.874 ns
   * - ``hclk``, mean arrival at port registers
     - 1.005 ns
     - 0.656 ns
     - 0.453 ns

The latest ``pix_clk`` register sees 2.139 ns at the slow corner, with 0.512 ns of skew over every register and SRAM clock pin (run r20, ``make check_clock``). The hand-off SDC gives the port delays as numbers against the reference registers of the routed block.

``pix_rst_n`` and ``hresetn`` may be asserted at any time. ``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite requires, and is timed as an AHB-Lite input in func, so its release meets recovery and removal at the registers it clears. ``pix_rst_n`` may be released at any time. ``pix_rst_n`` must stay low for at least 4 ``pix_clk`` cycles with ``pix_clk`` running, and ``hresetn`` for at least 8 ``hclk`` cycles with both clocks running. After reset, software programs ``WIDTH`` and ``HEIGHT``, writes the coefficient words (each with ``COEF_WDATA0`` to ``COEF_WDATA11``, ``COEF_ADDR`` and ``COEF_CMD``), and then sets ``CTRL.ENABLE``. The coefficient memories keep their contents across a pixel reset but not across power-down.

Synchronizers
-------------

Every signal between the clocks and every reset release passes one of eight synchronizers, each an instance of ``sync_2ff`` or ``reset_sync`` (the plan's section on synchronizers). In release 1.2 the two stages of each bit stand in consecutive rows, one above the other, beside the logic that the last stage drives, with nothing else on the net between them (run r17):

.. list-table::
   :header-rows: 1

   * - Instance
     - Bits
     - Crossing
     - Stack, lower-left corner (um)
     - Stage distance (um)
     - Stage-to-stage setup, slow (ns)
   * - ``u_coef_cdc.u_request_sync``
     - 1
     - ``hclk`` to ``pix_clk``
     - 1959.8, 328.9
     - 4.0
     - 7.043
   * - ``u_coef_cdc.u_ack_sync``
     - 1
     - ``pix_clk`` to ``hclk``
     - 1997.8, 858.1
     - 3.8
     - 9.057
   * - ``u_ahb_regs.u_toggle_sync``
     - 3
     - ``pix_clk`` to ``hclk``
     - 2000.6, 672.8
     - 3.8
     - 9.042 to 9.060
   * - ``u_coef_cdc.u_pix_status``
     - 1
     - ``pix_rst_n`` to ``hclk``
     - 2014.6, 786.2
     - 3.8
     - 9.050
   * - ``u_coef_cdc.u_pix_status_sync``
     - 1
     - within ``hclk``, after ``u_pix_status``
     - 2014.6, 793.8
     - 3.8
     - 9.051
   * - ``u_pix_rst_sync``
     - 1
     - ``pix_rst_n`` to ``pix_clk``
     - 1317.6, 30.2
     - 3.8
     - 7.065
   * - ``u_pix_mem_rst``
     - 1
     - within ``pix_clk``, after ``u_pix_rst_sync``
     - 1049.8, 929.9
     - 3.8
     - 7.053
   * - ``u_h_rst_sync``
     - 1
     - ``hresetn`` to ``hclk``
     - 1486.1, 22.7
     - 3.8
     - 9.063

The stages are held in place and the nets between them are dont_touch, so a later ECO on the block must not move or buffer them. ``make check-synchronizers`` measures them in any database. The first stage's input carries the long wire, bounded by the 8.0 ns maximum delay of each crossing.

Spare cells and metal-only changes
----------------------------------

The block carries 92 groups of 16 spare cells on a grid of 210 x 159.2 um over its standard-cell area, every register within 200 um of one (the plan's section on spare cells). Each group has two flip-flops with asynchronous reset, a 2:1 multiplexer, a NAND2, a NOR2, three inverters, an AND-OR-invert, an OR-AND-invert, an XOR2, a ``sg13g2_buf_8`` and its own tie cells. ``doc/spare_map.csv`` lists every spare cell with its group, cell, lower-left corner in um and orientation. It is generated by ``make spare-map`` from the final database of the release build, and ``make check-spares`` checks any saved database against the plan.

A spare's inputs hang on its group's tie nets (``spare_r6_c10_low_0`` to ``_low_2`` tied low, ``spare_r6_c10_high`` tied high, which only the NAND2 uses) and its outputs are open. The flops are held in reset with their clock tied low, so a flop that is taken into use needs its D, clock and reset pins all moved. Its clock then joins a branch of the tree that nobody balanced for it, so its skew must be checked, and it joins no scan chain. The gates and ties are dont_touch.

A change is written as a patch under ``eco/`` and applied by ``make metal-eco ECO_PATCH=eco/NAME.eco``, which starts from the routed, filled layout in ``build/flow`` (``ECO_START``) and writes the patched database, DEF, GDS and netlist into ``build/metal_eco`` (``ECO_DIR``). A patch has one edit a line:

.. list-table::
   :header-rows: 1

   * - Line
     - Edit
   * - ``net NAME``
     - creates a net
   * - ``connect INST PIN NET``
     - takes the pin off its tie or old net and puts it on ``NET``
   * - ``disconnect INST PIN``
     - leaves the pin open

Names are written as the DEF writes them, with brackets escaped (``u_pix_in.wr_data\[28\]``), and ``#`` starts a comment. The stage removes the wires of every net that an edit touched, the spares' tie nets included, and routes them again. The wires of the nets within 30 um (``ECO_HOLD_MARGIN``) of their pins are held as they are during that route. The stage stops without writing anything when a cell moved, another net's wire changed, or the router, the design rules, the antenna check, the wiring check or the placement check found a fault. ``make metal-eco-masks`` then lists the GDS layers that differ from the start. ``signoff run signoff/jimenor_rce_eco.toml --only logic,timing,routing,decks --out build/signoff_eco`` judges the result against the limits of the block, with the logic, base layers, ports, pins, pin order, outline and clock tree of the start frozen. A patch names cells of one layout, so it belongs to one release. ``eco/rehearsal_1_2.eco`` is a change that keeps function, rehearsed in run r18 on the layout of release 1.2: it rerouted 7 nets and changed Metal2 to Metal4 and Via1 to Via3 only, and the frozen checks passed. ``eco/rehearsal_1_1.eco`` is the same kind of change on the layout of 1.1 (run r14). A change of function is written the same way, and its RTL and tests as a patch that the project applies to a copy, and the ``logic`` item of the frozen check is then left out.

Test
----

In scan shift ``scan_en`` and ``test_mode`` are 1, both resets act straight from their ports, and both clocks run at 40 ns (25 MHz). There are 16 chains, each from ``scan_in[k]`` to ``scan_out[k]``:

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Length (flops)
   * - 0 to 14
     - ``pix_clk``
     - 392 to 396 each
   * - 15
     - ``hclk``
     - 858

The scan ports have a budget of 4.0 ns against the mean arrival of their chain's clock. The SRAMs' enables are held off while ``scan_en`` is 1, so their contents are kept through a shift, and their BIST ports are tied inactive inside the block, so the SRAMs are not tested through the block's pins.
