Jimenor-RCE plan
================

Jimenor-RCE doubles a 960x540 RGB picture to 1920x1080. Every input pixel becomes a 2x2 block of output pixels, and each of the four is a weighted sum of the input pixels around it. The weights are picked by the class of the 3x3 luma patch around the input pixel, so edges and textures get filters of their own. The block is one hardened level, ``jimenor_rce``, in IHP SG13G2, with twelve ``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros (six line stores and six coefficient memories) and no hardened partitions.

The ports, registers and every outcome seen at them are in the Jimenor-RCE interface document. This document gives the arithmetic, the pipeline and the sequencing behind them, then the clocks, resets, floorplan and clock tree.

Data flow
---------

The scaler hands us one 30-bit pixel per beat. Pixels are paired into 60-bit words and written into the line store that is filling. Five other stores hold the five input lines of the window. For each input line y we run two sweeps, first for output line 2y (vertical phase 0) and then for 2y + 1 (phase 1). A sweep moves the window center along the line, one input pixel per cycle. At each center the classifier computes a class from the 3x3 luma patch, the six coefficient memories are read at address {phase, class}, and the 374-bit word goes to the R, G and B MAC arrays. Each array computes both horizontal phases, so one cycle gives output pixels 2x and 2x + 1 of the output line, and the output port sends them as one beat.

A sweep of a W-pixel line takes W + 4 cycles without stalls, of which W carry output beats. Two sweeps at full width take 1,928 cycles, well inside the 3,704 cycles that two 1080p60 lines allow at 125 MHz, so the input can stall for long periods without starving the output.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
     - Clock
   * - ``jimenor_rce``
     - top level, instances only
     - both
   * - ``rce_pkg``
     - ``TAPS``, tap offsets, widths, register offsets
     -
   * - ``pix_in``
     - input register, pixel pairing, pixel and line counters, marker checks, ``in_ready``
     - pix
   * - ``line_ctrl``
     - store allocation, sweep sequencing, map from window rows to stores, sweep tokens
     - pix
   * - ``line_bank``
     - six line-store wrappers, read and write muxing, capture registers at the pins
     - pix
   * - ``window``
     - five row shift registers, luma of entering pixels, tap outputs
     - pix
   * - ``classifier``
     - min and max of nine lumas, threshold, code, inversion, coefficient address
     - pix
   * - ``coef_bank``
     - six coefficient-memory wrappers, pipeline reads and command slots, capture registers
     - pix
   * - ``mac_array``
     - one color, 2 x ``TAPS`` products, exact sum, rounding, clipping; three instances
     - pix
   * - ``pix_out``
     - two-entry output buffer and port register
     - pix
   * - ``stall_ctrl``
     - the stall register
     - pix
   * - ``ahb_regs``
     - AHB-Lite slave, registers, staging word, interrupt
     - hclk
   * - ``coef_cdc``
     - request and acknowledge handshake, pixel-reset status, pixel copy of the configuration
     - both
   * - ``sram_512x64``
     - macro wrapper, ``A_DLY`` tied to 1, BIST inputs tied inactive, enables held off in scan
     - pix
   * - ``clock_gate``
     - wrapper for ``sg13g2_slgcp_1``
     - pix
   * - ``sync_2ff``, ``reset_sync``
     - synchronizer and reset synchronizer
     - both

Arithmetic
----------

A pixel is {R[29:20], G[19:10], B[9:0]}, 10 bits each, unsigned. Its luma is (R + 2G + B) >> 2, a 10-bit value.

Class
~~~~~

Let min and max be the extremes of the nine lumas of the 3x3 patch around the center, and th = min + ((max - min) >> 1). Bit i of the 9-bit code is 1 when luma i >= th. Bit 8 belongs to the top-left pixel and bit 0 to the bottom-right, in raster order (bit 8 - 3(dy + 1) - (dx + 1) for offset (dy, dx)). When bit 8 is 1 the code is inverted, and the class is code[7:0]. A flat patch has th = min, so every bit is 1, the code inverts to 0 and the class is 0.

For example, a patch whose top row is white (luma 1023) and whose other rows are black (0) has th = 511, code 111000000, inverted to 000111111, so its class is 0x3F.

Taps
~~~~

Taps are listed by offset (dy, dx) from the center, nearest first, and ``TAPS`` keeps the first entries of the list.

.. list-table::
   :header-rows: 1

   * - Taps
     - Offsets (dy, dx)
   * - 1 to 5
     - (0,0), (-1,0), (0,-1), (0,1), (1,0)
   * - 6 to 9
     - (-1,-1), (-1,1), (1,-1), (1,1)
   * - 10 to 13
     - (0,-2), (0,2), (-2,0), (2,0)
   * - 14 to 17
     - (-2,-1), (-2,1), (2,-1), (2,1)

``TAPS`` = 17 gives rows of 3, 3, 5, 3 and 3 taps over five input lines, and ``TAPS`` = 9 is the 3x3 patch over three lines. ``TAPS`` may be set from 9 to 17. It is 17, the planned value and the top of the allowed range. The planned size is what 17 taps give: 68,525 cells after synthesis (run r01) and 81,140 placed (run r05). The requirements' figure of about 105,000 placed cells cannot be reached inside the allowed range without padding, which the requirements forbid, so the planned size is corrected to the synthesized one. The size limit of the sign-off configuration is a ceiling at twice the synthesized count.

Coefficient word
~~~~~~~~~~~~~~~~

A coefficient is 11-bit two's complement with 9 fractional bits, so it spans -2.0 to +1.998. The 384-bit word at address {phase, class} holds horizontal phase h = 0 taps 1 to 17 in bits 186:0 and h = 1 taps 1 to 17 in bits 373:187, 11 bits each, tap 1 lowest. Tap t of phase h is in bits 187h + 11(t - 1) + 10 down to 187h + 11(t - 1). Bits 383:374 are written 0. At fewer taps the unused fields are still stored, so the memory map does not depend on ``TAPS``. Bits 64k + 63 to 64k of the word are stored in coefficient memory CMk. Five coefficients straddle two memories (for example phase 0 tap 6 in bits 65:55), which is why a word is always written to all six memories at once.

Filter
~~~~~~

Output pixel h (0 even, 1 odd) of a center is computed for each color separately:

   out = clip((sum over t of c[h][t] x p[t] + 256) >>> 9, 0, 1023)

where p[t] is the color component of the pixel at tap t and c[h][t] is the coefficient. The sum is exact, in 21 + ceil(log2 ``TAPS``) bits signed, which is 26 bits at 17 taps (17 x -1024 x 1023 = -17,808,384 needs 26). Adding 256 and shifting right arithmetically by 9 rounds half up, and the clip saturates below 0 and above 1023. With every coefficient at +1023 on a white field the sum is 17,790,993 and the pixel is 1023; with every coefficient at -1024 it is 0.

Borders
~~~~~~~

A pixel outside the frame takes the value of the nearest pixel on the border, in rows and in columns, for the taps and for the luma patch alike. The rows of a frame closed early by a restart end at its last complete line, which then stands in for every missing line.

Pipeline
--------

We count edges from the line-store read. A signal named with the suffix ``_eN`` is the output of a register loaded at edge EN, valid in the cycle after it. Without stalls, the latency from the line-store read (E0) to the output port register (E12) is 12 edges, against the bound of 15.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Unit
   * - E0
     - line store takes the read address
     - ``line_ctrl`` address register
   * - E1
     - capture register at the line-store pins
     - ``line_bank``
   * - E2
     - row select, head of the row shift registers
     - ``window``
   * - E3
     - luma of the newest columns, 3x3 luma patch complete
     - ``window``
   * - E4
     - min and max
     - ``classifier``
   * - E5
     - threshold, compare, code, inversion, coefficient address register
     - ``classifier``
   * - E6
     - coefficient memory takes the address
     - ``coef_bank``
   * - E7
     - capture register at the coefficient-memory pins
     - ``coef_bank``
   * - E8
     - coefficient and pixel tap registers at each MAC array
     - ``mac_array``
   * - E9
     - exact sums of groups of three products
     - ``mac_array``
   * - E10
     - sum of the groups with the rounding constant
     - ``mac_array``
   * - E11
     - clipping
     - ``mac_array``
   * - E12
     - output port register
     - ``pix_out``

Feeds and tokens
~~~~~~~~~~~~~~~~

A sweep of input line y in a frame of width W issues feeds i = 0 to W + 3, one per cycle. Feed i brings column c(i) = clamp(i - 2, 0, W - 1) of each of the five window rows, and it produces center x = i - 4 when i >= 4. The four leading feeds fill the window with columns 0, 0, 0, 1 for the left border, and the last two repeat column W - 1 for the right border. A store word holds two pixels, so the stores are read on feed 0 and then on every feed that brings a new even column (feeds 4, 6, 8 and so on), every second cycle, and the capture register keeps the word between reads.

Each feed carries a token through the pipeline. ``line_ctrl`` keeps its copies in step with the datapath and hands each unit its part at the stage where it is used: the map from window rows to stores and the half-word select at E1, the vertical phase at E4, and the valid bit and the output markers at E10. The window's row shift registers move on every advancing edge, also between sweeps, because the leading feeds of the next sweep wash out the columns of the last one. The window reads its luma patch from the newest columns and the MAC arrays read their taps six positions later, so the coefficient fetch (E5 to E7) is absorbed by five rows of 30-bit registers rather than by every tap.

Line stores
-----------

Each line store holds one input line of up to 960 pixels in 480 of its 512 words. Word x holds pixels 2x (bits 29:0) and 2x + 1 (bits 59:30), and bits 63:60 are written 0.

Stores are taken in rotation: each new input line goes into the store after the one that took the line before it. A partial line that a restart drops leaves its store to the next frame's line 0. The first pixel of a line waits until its store is free.

Sweep y of a frame may start when line min(y + 2, H - 1) of that frame is complete, or when the frame has ended (complete, or closed early) and so has no more lines to come. Window row r (r = 0 to 4) reads line clamp(y + r - 2, 0, last), where last is H - 1 for a complete frame and the last complete line for a frame closed early. A line stays in use until the last sweep that reads it has issued its last feed: line j is freed after the sweeps of line j + 2, and the last stored line of a frame (with the lines before it that are still held) after the frame's last sweep. Sweeps of the next frame start only after the last sweep of the frame before.

With six stores this never deadlocks. While the last sweep of a frame reads three stores, the next frame has three free stores for its lines 0 to 2, which is what its first sweep needs, and frames as short as four lines work back to back.

Frames in flight
~~~~~~~~~~~~~~~~

At most two frames are in flight: the one being swept and the one being filled. Each takes W and H at its ``in_sof``. ``pix_in`` passes them to ``line_ctrl`` with the frame start, and ``line_ctrl`` holds them for the frame until its last sweep. The output markers are made by ``line_ctrl`` from that copy and travel with the tokens, so ``pix_out`` needs none. An ``in_sof`` that arrives while a filled frame has not yet started its sweeps waits (``in_ready`` 0), so a restart never overwrites the size of a frame that still has to be swept.

Stall and output buffer
-----------------------

One register, ``stall_q`` in ``stall_ctrl``, holds the whole sweep pipeline from the line-store read to the output buffer. On an edge where ``stall_q`` is 1 no pipeline register changes and no memory is read for the pipeline. ``stall_q`` drives the enable of every pipeline clock gate and the read enables of all twelve macros.

``stall_q`` is 1 in a cycle when:

* the output buffer holds two beats, or
* the cycle is the slot of a coefficient write (one cycle) or read (two cycles).

The output buffer has two entries, the port register and one skid register. ``stall_q`` is computed from the buffer's count after the coming edge, so it is 1 exactly in the cycles where the buffer is full, and a beat that was already in flight when ``out_ready`` fell lands in the skid register. Each cycle of ``out_ready`` at 0 during a line therefore costs exactly one cycle. This is the only skid storage in the design. The input side is not stalled, because it writes a store that no sweep reads and has its own ``in_ready``.

Coefficient slots
~~~~~~~~~~~~~~~~~

A write command takes one slot cycle. In that cycle the six memories get the staging word and address with ``A_MEN`` and ``A_WEN`` at 1 and ``A_REN`` at 0, so ``A_DOUT`` keeps the pipeline's word under the held E7 register.

A read command takes two slot cycles. In the first the memories read the command's address. In the second they read again, from a 9-bit shadow register, the address of the pipeline's last read, while the read-data register captures the command's word. ``A_DOUT`` then holds the pipeline's word again when the pipeline resumes.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``pix_clk``
     - ``pix_clk``
     - 8.0 ns
     - every pixel register and the twelve macros
   * - ``hclk``
     - ``hclk``
     - 10.0 ns
     - AHB-Lite slave and registers

The clocks are asynchronous. Every signal between them is a 2-flop synchronizer, or data held stable and qualified by one:

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Scheme
   * - command request
     - hclk to pix
     - ``sync_2ff``
   * - command acknowledge
     - pix to hclk
     - ``sync_2ff``
   * - staging word, ``COEF_ADDR``, command code, configuration word
     - hclk to pix
     - held while the request is up, qualified by the synchronized request
   * - read data
     - pix to hclk
     - read commands only: held from the acknowledge until the next command, copied into the ``hclk`` registers ``COEF_RDATAn`` by the synchronized acknowledge
   * - marker error events
     - pix to hclk
     - one toggle per flag, ``sync_2ff``
   * - pixel-reset status
     - pix reset to hclk
     - ``reset_sync`` on ``hclk`` cleared by ``pix_rst_n``, then ``sync_2ff``

The handshake is four-phase: the fabric side raises the request, the pixel side performs the command and raises the acknowledge, the fabric side drops the request, and the pixel side drops the acknowledge. The fabric side is busy until it has seen the acknowledge fall, so a new request never meets an old acknowledge. The pixel side takes a request only after it has seen the request at 0 since its own reset ended, counting only once both stages of its synchronizer have refilled, so a request from before a pixel reset is never replayed.

The read word crosses as held data. For a read command only, the pixel side loads its read register, which has no reset, at the edge that raises the acknowledge and keeps it until the next read. The fabric side copies it into ``COEF_RDATAn`` in the cycle in which the second stage of its synchronizer shows the acknowledge of a read, at least two ``hclk`` edges later, and the path is bounded by the 8.0 ns crossing delay, so ``ahb_hrdata`` is driven from ``hclk`` registers only and the block's timing views have no arc from ``pix_clk`` to an AHB-Lite port. The copy costs 374 flops.

The pixel-reset status is caught asynchronously by a ``reset_sync`` on ``hclk`` whose clear is ``pix_rst_n``, then passed through a further ``sync_2ff``, so that both of its edges reach the request and bus logic synchronously. While the status is 1 the request is dropped and every coefficient-port access gets ERROR. The marker error toggles are reset with the pixel domain, so the fabric side follows the toggles without raising flags while the status is 1.

Synchronizers
~~~~~~~~~~~~~

Every synchronizer is an instance of ``sync_2ff`` or ``reset_sync``, and the layout finds them by those wrappers alone. The RTL is elaborated with only the two wrappers kept as modules, which lists their instances (``build/synth/synchronizers.txt``), and in the netlist a synchronizer's stages are the flops under its instance name, ordered from D to Q. There are eight, with ten chains of two stages:

.. list-table::
   :header-rows: 1

   * - Instance
     - Bits
     - From
     - To
     - Receiving logic
     - Stages placed
   * - ``u_coef_cdc.u_request_sync``
     - 1
     - ``hclk`` (command request)
     - ``pix_clk``
     - pixel side of the handshake in ``u_coef_cdc`` (take, settle and request-low logic)
     - beside that logic, south-east of the coefficient column
   * - ``u_coef_cdc.u_ack_sync``
     - 1
     - ``pix_clk`` (acknowledge)
     - ``hclk``
     - fabric side of the handshake in ``u_coef_cdc`` (busy, done and the ``COEF_RDATAn`` copy)
     - beside that logic, east of the coefficient column
   * - ``u_ahb_regs.u_toggle_sync``
     - 3
     - ``pix_clk`` (marker error toggles)
     - ``hclk``
     - the ``toggle_seen`` registers of ``u_ahb_regs``
     - one column a bit, beside those registers
   * - ``u_coef_cdc.u_pix_status``
     - 1
     - ``pix_rst_n``
     - ``hclk``
     - the first stage of ``u_pix_status_sync``, through the test-mode multiplexer
     - directly below ``u_pix_status_sync``
   * - ``u_coef_cdc.u_pix_status_sync``
     - 1
     - ``hclk`` (status out of ``u_pix_status``)
     - ``hclk``
     - the request and bus-response logic that reads ``pix_reset``
     - beside that logic
   * - ``u_pix_rst_sync``
     - 1
     - ``pix_rst_n``
     - ``pix_clk``
     - the pixel reset tree, from the test-mode multiplexer
     - beside the tree's first cells
   * - ``u_pix_mem_rst``
     - 1
     - ``pix_clk`` (synchronized reset, asserted at once)
     - ``pix_clk``
     - the registers at the macros' enable and address pins
     - at the centre of those registers, between the columns
   * - ``u_h_rst_sync``
     - 1
     - ``hresetn``
     - ``hclk``
     - the fabric reset tree, from the test-mode multiplexer
     - beside the tree's first cells

Each stage must stand within 25 um (Manhattan, between cell centres) of the stage before it, in the same or the next row, with no other cell and no other load on the net between them, and the pair stands beside its receiving logic rather than beside its source. The time that a wire or buffer takes between the stages comes off the time that the first stage has to resolve, and the failure rate rises exponentially with it. The first stage's input carries the long wire instead, and the crossing's 8.0 ns ``set_max_delay`` bounds it.

The flow places them once global placement has spread the logic. For each synchronizer it takes the centre of the cells that the last stages drive (looking through one gate, such as a reset synchronizer's test-mode multiplexer), stacks the stages of each bit in consecutive rows there, one column a bit, and holds them (FIRM). The gate on a last stage's output is moved beside the stack. A synchronizer whose output reaches another one's first stage is placed after it, which puts ``u_pix_status`` under ``u_pix_status_sync``. Later stages can't pull them apart, because:

* the legalizer never moves a held cell, so the repairs after placement, the clock tree and the timing ECO place their buffers around the stages;
* the nets between stages are dont_touch, so no repair buffers them, while resizing keeps a cell's origin;
* the scan chains take a synchronizer's stages one after the other, so the net between two stages carries only the next stage's D and scan input, and a later stage never ends another chain.

``make check-synchronizers`` measures, in any saved database, the distance and rows between consecutive stages, the cells and other loads on the net between them and the stage-to-stage setup slack at the slow corner, and fails on a stage beyond 25 um or one row, or on any cell or load between.

Resets and modes
----------------

``pix_rst_n`` and ``hresetn`` are asserted asynchronously and released through a ``reset_sync`` in their own domain. The minimum lengths, and what each reset clears and keeps, are in the interface document.

Registers that drive a macro's enable or address pins take a second version of the pixel reset, ``pix_mem_rst_n``, synchronously. It is the synchronized reset passed through one more ``sync_2ff``, so a pixel reset never moves a coefficient-memory input inside its setup and hold window and the stored coefficients survive it. This is why ``pix_rst_n`` must stay low for four cycles: one to reach the synchronizer, two to cross it, and one for the registers at the pins.

The fabric side takes a transfer in the first cycle after ``hresetn`` rises, because AHB-Lite allows it. The address-phase registers are cleared straight from ``hresetn``, whose release is synchronous to ``hclk``, and ``ahb_hreadyout`` stays 0 in the data phase until the synchronized reset ends.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 40 ns, ``scan_en`` and ``test_mode`` are 1, every clock gate is open, the macros' enables are held off and both resets act straight from their ports.

Floorplan
---------

The outline is 2,756.16 x 1,742.58 um (4.80 mm2, 1.58:1), set at the RTL freeze from 62% starting utilization of the synthesized area and kept since, within the 7 mm2 that the chip floorplan holds. The read path's hclk copy after the freeze brings the start to 63.2%. Data flows from west to east.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - Contents
   * - west lane
     - 0 to 43
     - no rows; write data of the upper line-store pairs
   * - line-store column
     - 43 to 828
     - LS0 to LS5 in three mirrored pairs, their capture registers in the channels
   * - window
     - 828 to 1,152
     - ``window``, ``classifier``
   * - coefficient column
     - 1,152 to 1,936
     - CM0 to CM5 in three mirrored pairs
   * - register blocks
     - 2,036 to 2,365, level with the coefficient channels
     - capture (E7) and read registers of each coefficient pair, then its staging registers
   * - south band
     - 43 to 1,936, below the columns
     - ``pix_in``, ``line_ctrl``, ``ahb_regs`` and ``coef_cdc``, the west end of the B array
   * - MAC arrays
     - 1,936 to 2,736
     - R in the north third, G in the middle, B in the south, ``pix_out`` at the east edge

A macro is 784.48 um wide and 191.34 um tall. In each pair the lower macro is mirrored (MX) so that its pins face up, and the upper one is unmirrored with its pins facing down, into a shared channel. Pairs stand 15 um apart, and both columns stand flush against the north edge of the core.

A channel opens only at its two ends, so every wire to its pins passes one of its mouths. A mouth 80 um high is 11 global-routing cells of about 22 horizontal tracks each, after the derating that keeps detailed routing fast. A line-store pair takes its write data by the west mouth, from the lane along the west edge, and sends its 120 captured bits by the east one into the window. Its channels are 80 um high and hold the capture registers, each in one of the two rows beside its ``A_DOUT`` pin. A coefficient pair sends 128 read bits and takes 128 write bits by its east mouth, next to the MAC arrays. Its channel holds no cells, and is 120, 110 and 100 um high from the south, because the lower channels also carry through-routes between the window and the MAC arrays and the lowest one's mouth meets the AHB-Lite bus. East of each coefficient pair, behind a 100 um lane in which the mouth's wires turn, stand its capture (E7) and read registers, then its staging registers, in blocks of 24 rows whose columns are 2.4 um apart. So the line-store column is 6 x 191.34 + 3 x 80 + 2 x 15 = 1,418 um tall and the coefficient column 1,508 um, and the south band under them is 279 and 189 um high.

Global placement keeps every other cell out of the channels (soft blockages) and spreads to 45%, and the MAC region starts at about 40% density. It must start at or below 55%, because the clock tree, scan and repair add 15 to 20 points and the product trees are wire-heavy. Global routing after repair must end without overflow before detailed routing starts. At this outline it ends with 8 routing-cell edges one track over their derated capacity in release 1.1 (run r13) and 6 in release 1.0 (run r09), all with free tracks, which ``signoff/pending`` lists.

The pixel input pins sit on the west edge beside the south band, the pixel output pins on the east edge, and the AHB-Lite, scan, clock and reset pins on the south edge, AHB-Lite under the coefficient column and ``pix_clk`` near the center. The pixel taps (510 bits) cross the coefficient column on Metal5 over the macros.

The macros block Metal1 to Metal4. Signals route on Metal2 to Metal5, and TopMetal1 carries the vertical power straps and the block's supply pins. TopMetal2 belongs to the chip grid and is not used. The straps' via stacks take six of the 17 vertical tracks of a routing cell, so the nearest strap outside a column stands more than 20 um from the east edges of both columns and the west edge of the coefficient column, where the wires from the mouths turn. Straps alternate every 37.8 um, so one always stands within 19 um of a mouth. Inside the coefficient channels within 60 um of a mouth, and outside the column within 25 um of it, the straps have no via stacks to the rails, which leaves the mouths all their tracks. Metal5 straps cross the macros' Metal4 supply pins in a macro grid, and ``VDD!`` and ``VDDARRAY!`` both go to VDD. The static IR drop on each rail must stay within 3%.

Spare cells
~~~~~~~~~~~

Once the base masks are made, a change of function must be done in metal alone, so the standard-cell area carries groups of spare cells on a regular grid. Each group holds what a small change needs, every input tied within the group and every output open:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Name
   * - ``sg13g2_dfrbp_1``, flip-flop with asynchronous reset and both outputs
     - 2
     - ``dfrbp_0``, ``dfrbp_1``
   * - ``sg13g2_mux2_1``
     - 1
     - ``mux2_0``
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - ``nand2_0``, ``nor2_0``
   * - ``sg13g2_inv_1``
     - 3
     - ``inv_0`` to ``inv_2``
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1`` (AND-OR-invert, OR-AND-invert)
     - 1 each
     - ``a21oi_0``, ``o21ai_0``
   * - ``sg13g2_xor2_1``
     - 1
     - ``xor2_0``
   * - ``sg13g2_buf_8``, for a long net
     - 1
     - ``buf8_0``
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 3, 1
     - ``tielo_0`` to ``tielo_2``, ``tiehi_0``

That is 16 cells and 239.5 um2 a group. A cell's full name gives the group by its grid row (from the south) and column (from the west), for example ``spare_r6_c10_nand2_0``, and the tie nets are ``spare_r6_c10_low_0`` to ``_low_2`` and ``spare_r6_c10_high``. The NAND2's inputs are tied high and all others low, the flops' D, clock and reset included, so the flops are held in reset and no clock reaches them. Each tie cell drives eight inputs at most, the library's fanout limit. No spare is in a scan chain.

The grid is 210 um in x and 159.2 um in y. Its rows pass through the centres of the line-store channels, three rows to a pair (477.7 um), so that the capture registers in those channels have groups in their own channel's middle rows. In a full grid no point is more than 105 + 80 = 185 um (Manhattan) from a node, and every register must be within 200 um of a group. A node falls in one of these keep-outs and moves to the nearest free point of its grid cell, or has no group when none is free:

* the line stores, grown by 20 um, which keeps the capture rows beside the pins free, and both mouths of each line-store channel (40 um in from the west end, 120 um from the east end);
* the coefficient column grown by 10 um, the 100 um lane east of it in which the mouths' wires turn, and each coefficient channel's register blocks (430 um east of the column, 10 um above and below the channel);
* the three channel corners whose edges overflowed in release 1.0 (``make corner-maps``), grown by 20 um.

This gives 92 groups, 1,472 cells and 22,034 um2, which is 1.84% of the standard-cell area of 1,197,014 um2 without fill (run r13). The farthest register is 186.5 um from a group.

The groups go in at the end of placement, after the repair, and each cell takes the free sites nearest its group's point, within 60 um across and eight rows (16 rows and 120 um where the logic is dense). No placed cell moves for them. They are then held in place, because the legalizer would move a cell out of the soft blockage of a line-store channel. Gates and ties are dont_touch, so no repair resizes or removes them. The flops are not, because the tree builder stops on a dont_touch flop. ``make check-spares`` counts every group and cell in a saved database and fails when one is missing, resized, unheld or off its point, or when a register stands more than 200 um from the nearest group.

Changes in metal
----------------

From release 1.2 on the base layers are taken as made, so a change of function is wired in metal and vias on the spare cells. The RTL in rtl/ stays that of the 1.2 masks. A change is an RTL patch (``eco/fixed_class_rtl.patch`` for release 1.3), which ``make rtl-1.3`` applies to a copy under build/, and a patch of spare connections on the 1.2 layout (``eco/fixed_class.eco``), which ``make metal-eco-1.3`` applies to the 1.2 final database after rebuilding it. The equivalence check then proves the patched layout equal to the patched RTL.

FIXED_CLASS
~~~~~~~~~~~

Release 1.3 adds ``CTRL[1]`` FIXED_CLASS. With it, every center of a frame reads the coefficient word of class 0 of its phase, so the class gate sits on the pipeline's coefficient address. The bit travels with the frame's configuration the way WIDTH and HEIGHT do, through seven new registers:

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Reset
     - Loads with
     - Copies the enable of
   * - ``u_ahb_regs.reg_fixed``
     - ``hclk``
     - ``rst_n`` (fabric), 0
     - ``ahb_hwdata[1]`` on a CTRL write
     - ``reg_enable``
   * - ``u_coef_cdc.cfg_fixed``
     - ``pix_clk``
     - ``p_rst_n``, 0
     - ``reg_fixed`` when the configuration is taken
     - ``cfg_enable``
   * - ``u_pix_in.held_fixed``
     - ``pix_clk``
     - none
     - ``cfg_fixed`` while an ``in_sof`` can be taken
     - ``held_enable``
   * - ``u_pix_in.frame_fixed``
     - ``pix_clk``
     - ``rst_n``, 0
     - ``held_fixed`` when the frame opens
     - ``frame_width``
   * - ``u_line_ctrl.queued_fixed``
     - ``pix_clk``
     - ``rst_n``, 0
     - ``frame_fixed`` at ``frame_start``
     - ``queued_width``
   * - ``u_line_ctrl.active_fixed``
     - ``frame_clk`` (gated)
     - ``rst_n``, 0
     - ``queued_fixed`` at the promote
     - ``active_height``
   * - ``u_line_ctrl.fixed_e5``
     - ``middle_clk`` (gated)
     - none
     - ``active_fixed`` with the sof mark at E4
     - none, new

The fabric bit crosses inside the configuration word: ``cfg_fixed`` takes it on the same ``take_config`` edge as ``cfg_enable``, while the request holds the word still, so no synchronizer is added and the 8.0 ns crossing delay bounds the path. ``fixed_e5`` is loaded with the frame's first feed as it enters E5 and holds until the next frame's first feed, which comes after the next promote, so all centers of one output frame see one value. It runs on the middle gate of ``line_ctrl``, whose enable (the advance) is that of the back gate, to use a clock leaf with room. The RTL lines that change are the register and port lines above, the CTRL read-back (``{reg_fixed, reg_enable}``), ``ID_VALUE`` (0x52430103), and in ``coef_bank`` the pipeline address ``pipe_addr``, which is ``coef_addr_e5`` with bits 7:0 held at 0 while ``fixed_e5`` is 1 and feeds both the memory address mux and the shadow register. Coefficient commands keep their own address.

The patch taps these nets of the 1.2 netlist. Slack is the worst through the net, on the sign-off parasitics of the 1.2 layout (run r20's extraction, made again on the same layout in run r21). Distance is from the group's centre to the nearest pin of the net, Manhattan.

.. list-table::
   :header-rows: 1

   * - Function
     - Net of 1.2
     - Setup slow / fast (ns)
     - Hold slow / fast (ns)
     - Group, distance
   * - CTRL write enable
     - ``net20393``
     - 5.995 / 8.261
     - 1.090 / 0.392
     - r5_c9, 38 um
   * - ``ahb_hwdata[1]``
     - ``net8939``
     - 2.103 / 3.772
     - 1.260 / 0.458
     - r5_c9, 72 um
   * - CTRL and ID read picks
     - ``u_ahb_regs.control_pick[0]``, ``[7]``
     - 2.526 / 3.885, 1.787 / 3.679
     - 0.782 / 0.265, 1.022 / 0.356
     - r5_c9, 76 and 27 um
   * - ``ahb_hrdata[0]``, ``[1]`` ahead of the output buffers
     - ``net24908``, ``net25108``
     - 1.466 / 3.544, 1.310 / 3.495
     - 1.344 / 0.486, 1.195 / 0.446
     - r0_c9, 17 and 13 um
   * - ``take_config``
     - ``net13924``
     - 3.426 / 6.252
     - 2.522 / 0.852
     - r5_c5, 11 um
   * - held-set enable
     - ``_017026_``
     - 4.028 / 6.367
     - 1.339 / 0.477
     - r4_c5, 82 um
   * - frame open
     - ``_007596_``
     - 2.775 / 5.949
     - 0.977 / 0.343
     - r4_c5, 105 um
   * - ``frame_start``
     - ``u_pix_in.frame_start``
     - 2.302 / 5.740
     - 0.802 / 0.290
     - r5_c5, 101 um
   * - promote
     - ``net14442``
     - 4.605 / 6.557
     - 1.712 / 0.611
     - r6_c5, 79 um
   * - sof mark at E4
     - ``u_line_ctrl.marks_e4[1]``
     - 6.743 / 7.367
     - 0.541 / 0.176
     - r6_c5, 92 um
   * - class gate, address bits 0 to 2
     - ``u_classifier.coef_addr_e5[0]`` to ``[2]``
     - 4.185, 2.771, 2.448 at slow
     - 0.347, 0.301, 0.233 at fast
     - r1_c1, 28 to 33 um
   * - class gate, address bits 3 and 5, after the buffers that also feed their scan loads
     - ``net22740``, ``net21675``
     - 3.121, 2.709 at slow
     - 0.604, 0.424 at fast
     - r4_c4, 108 um
   * - class gate, address bits 4, 6 and 7
     - ``u_classifier.coef_addr_e5[4]``, ``[6]``, ``[7]``
     - 3.183, 3.914, 3.823 at slow
     - 0.271, 0.232, 0.196 at fast
     - r1_c2, 174 to 216 um

Each spare flop joins a clock-tree leaf with room under the fanout limit of 8 and the reset net of the register whose enable it copies:

.. list-table::
   :header-rows: 1

   * - Register
     - Spare flop
     - Clock leaf (sinks before)
     - Reset net
   * - ``reg_fixed``
     - ``spare_r5_c9_dfrbp_0``
     - ``clknet_leaf_27_hclk`` (7)
     - ``net11030``, that of ``reg_enable``
   * - ``cfg_fixed``
     - ``spare_r5_c5_dfrbp_1``
     - ``clknet_leaf_84_pix_clk`` (7)
     - ``net17592``, that of ``cfg_enable``
   * - ``held_fixed``
     - ``spare_r4_c5_dfrbp_1``
     - ``clknet_leaf_45_pix_clk`` (7)
     - the group's tie high
   * - ``frame_fixed``
     - ``spare_r4_c5_dfrbp_0``
     - ``clknet_leaf_48_pix_clk`` (7)
     - ``net17593``, that of ``frame_width``
   * - ``queued_fixed``
     - ``spare_r5_c5_dfrbp_0``
     - ``clknet_leaf_85_pix_clk`` (7)
     - ``net17594``, of the pixel reset tree
   * - ``active_fixed``
     - ``spare_r6_c5_dfrbp_0``
     - ``clknet_leaf_3__000895_``, frame gate (4)
     - ``net17637``, of the pixel reset tree
   * - ``fixed_e5``
     - ``spare_r6_c5_dfrbp_1``
     - ``clknet_leaf_6__000891_``, middle gate (5)
     - the group's tie high

A load-enabled register takes a ``mux2``, or a ``nand2`` and an ``o21ai`` on its own ``Q_N``, or a ``nor2``, an ``a21oi`` and two inverters where a group has neither left or a pin of them has no access for the router. The class gate of each address bit is a ``mux2`` with its other input tied low, or an inverter ahead of a ``nor2``, an ``a21oi`` or an ``o21ai``. The gate takes the bit's functional loads, and its scan load stays ahead of it, because ``fixed_e5`` is no scan flop and would stop the chain in shift. Bits 3 and 5 reach their scan loads through the buffers that also carry their functional loads, so their gates sit after those buffers. Bits 2 and 3 drive long wires and get a group's ``buf_8``, and ``fixed_e5`` reaches the eight gates through the ``buf_8`` of r6_c5. The read-back adds ``reg_fixed & pick[0]`` and ``pick[7]`` (the ID word) to bit 1 and ``pick[7]`` to bit 0 ahead of the output buffers. The new paths and their budgets:

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Setup slack at slow (ns)
   * - ``ahb_hwdata[1]`` to ``reg_fixed``
     - ``hclk`` period, port budget
     - 3.050
   * - ``reg_fixed`` to ``cfg_fixed``
     - 8.0 ns crossing delay
     - 6.925
   * - ``cfg_fixed`` through ``fixed_e5``
     - ``pix_clk`` period
     - 3.415
   * - ``fixed_e5`` to the coefficient macros' ``A_ADDR``
     - ``pix_clk`` period
     - 1.086
   * - read picks and ``reg_fixed`` to ``ahb_hrdata[1:0]``
     - ``hclk`` period, output budget
     - 1.076

The slack column is the worst path through the patch's nets on the sign-off parasitics of the 1.3 layout (record run r22, ``make eco-slack``). The new paths' worst hold slack is 0.133 ns at the fast corner, on the promote into ``active_fixed``. Three hold loops got a delay from spares, because without it they read 0.105 to 0.117 ns, below the 0.124 ns of release 1.2: an inverter pair between ``active_fixed`` and ``fixed_e5``, whose leaves hang on different gates, an inverter pair in the loop of ``queued_fixed``, and an ``xor2`` with one input tied low in the loops of ``held_fixed`` and ``fixed_e5``.

Clock tree and scan
-------------------

``pix_clk`` reaches every register and macro clock pin within 3.0 ns at the slow corner, with 0.6 ns of skew over all of them, because the scaler and the timing controller register our ports off the same tree. Pipeline registers sit behind ``clock_gate`` instances of 16 to 64 flops each. The IHP fanout limit of 8 binds clock nets too, and the tree builder can leave a net of ten sinks or fewer without a tree, so no gated net is that small and every gated net is checked for a tree after clock tree synthesis.

The SRAM's clock-to-output of 6.4 to 6.6 ns at the slow corner leaves its capture registers about 0.4 ns, so each SRAM clock pin is lifted up the tree until it leads the mean register arrival by 0.3 ns, and never beyond 0.3 ns before the latest register. The lead takes 0.3 ns from setup at the SRAM inputs, which have about 5 ns to spare, and gives it to the read path. Hold moves the same way: the SRAM inputs gain 0.3 ns, and the capture registers lose it but keep more than 2 ns at the fast corner, because the clock-to-output is long. The lead's real cost is skew, since it counts in the 0.6 ns over all sinks. In run r07 the SRAM clock pins arrive at 1.70 to 1.86 ns against a latest register at 2.11 ns (skew 0.42 ns), the read paths keep 0.31 to 0.45 ns of setup at the slow corner and 2.10 to 2.19 ns of hold at the fast one, and hold into the SRAMs keeps 0.25 ns at the fast corner after the repair, which pads it to 0.1 ns beyond the uncertainty.

There are 16 scan chains, 15 in the pixel domain and one in the fabric domain, stitched by location and never ending on a synchronizer's first stage. Scan flops replace plain ones after the floorplan.

Verification
------------

The reference model (model/) computes the output frames of a sequence of input frames and coefficient tables at frame level, bit-exact, with the same 26-bit sum. The self-checking testbench (tb/) drives the ports only, compares every output beat with the model, and uses small programmed frames for most runs. The workload run is a 960x20 frame with a coefficient write (of the same value) every 64 cycles and ``out_ready`` at 1. It prints ``FIGURE sweep_cycles N``, the largest number of cycles from the first to the last beat of one output line, inclusive, less the cycles with ``out_ready`` at 0 and less one cycle for each coefficient write that landed in the line. The goal is 960.
