Jimenor-RCE interface
=====================

This document gives what is seen at the ports and registers of ``jimenor_rce``, fully enough to verify the block from it. The arithmetic that turns input pixels into output pixels, the pipeline and the floorplan are in the plan (Jimenor-RCE plan).

All pixel-side ports are sampled and driven on the rising edge of ``pix_clk``, and all AHB-Lite ports on the rising edge of ``hclk``. The two clocks are asynchronous.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``pix_clk``
     - in
     - 1
     -
     - pixel clock, 125 MHz
   * - ``pix_rst_n``
     - in
     - 1
     - async
     - pixel-domain reset, active low
   * - ``in_valid``
     - in
     - 1
     - pix_clk
     - input beat valid
   * - ``in_data``
     - in
     - 30
     - pix_clk
     - input pixel {R[29:20], G[19:10], B[9:0]}
   * - ``in_sof``, ``in_eol``, ``in_eof``
     - in
     - 1
     - pix_clk
     - start of frame, end of line, end of frame
   * - ``in_ready``
     - out
     - 1
     - pix_clk
     - the block can take an input beat
   * - ``out_valid``
     - out
     - 1
     - pix_clk
     - output beat valid
   * - ``out_data``
     - out
     - 60
     - pix_clk
     - even output pixel in bits 29:0, odd output pixel in bits 59:30
   * - ``out_sof``, ``out_eol``, ``out_eof``
     - out
     - 1
     - pix_clk
     - first beat of a frame, last beat of a line, last beat of a frame
   * - ``out_ready``
     - in
     - 1
     - pix_clk
     - the timing controller takes the output beat
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 100 MHz
   * - ``hresetn``
     - in
     - 1
     - async
     - fabric-domain reset, active low, released synchronously to ``hclk``
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - hclk
     - interrupt, active high level
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable and test mode, both 0 in functional operation
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     - 
     - scan chains, shift mode only

Pixel input
-----------

A beat is transferred on a rising edge of ``pix_clk`` where ``in_valid`` and ``in_ready`` are both 1. The block never drops or repeats a transferred beat except where this section says that it is dropped. The source may raise and lower ``in_valid`` freely.

The block counts pixels and lines itself, against the width W and height H that it takes with each frame. A beat with ``in_sof`` = 1 starts a frame and takes the ``CTRL.ENABLE``, ``CTRL.FIXED_CLASS``, ``WIDTH`` and ``HEIGHT`` values that the pixel domain holds in the cycle in which the beat is transferred. If ENABLE is 0 in that set, the beat waits and takes the values that come with ENABLE = 1. The next W x H - 1 beats are the rest of the frame in raster order. The frame is complete after its last pixel, and the block waits for the next ``in_sof``.

``in_ready`` is 1 whenever the block can take a beat. It is 0:

* while the pixel domain is in reset, and for two ``pix_clk`` edges after ``pix_rst_n`` rises,
* while an ``in_sof`` beat waits, either for ``CTRL.ENABLE`` = 1 or until the frame before it has started its first sweep,
* while the first beat of a line waits for a free line store.

A beat that must wait is taken first and held inside the block, so ``in_ready`` falls after the transfer of that beat. ``in_ready`` is also 0 for one cycle after every ``in_sof`` beat, and for one cycle after the first beat of a line that directly follows the last beat of the line before. Otherwise the block takes a beat in every cycle, so a full-rate source sends a line of W pixels in W + 1 cycles.

Markers and errors:

* A beat with ``in_sof`` = 0 that arrives while no frame is open (after reset, or after a complete frame) is dropped. No flag is set.
* ``in_eol`` must be 1 exactly on the last pixel of each line, and ``in_eof`` exactly on the last pixel of the frame. A beat whose ``in_eol`` or ``in_eof`` disagrees with the count sets ``STATUS.EOL_ERR`` or ``STATUS.EOF_ERR``. The marker is otherwise ignored, and the count goes on.
* An ``in_sof`` beat while a frame is open (a restart) sets ``STATUS.SOF_ERR`` and closes the open frame. The partial line is dropped. If the closed frame has at least one complete line, it is output in full (2H lines), and each missing line is replaced by the last complete line. If it has no complete line, it is discarded and produces no output beat. The ``in_sof`` beat then starts the next frame as above.

Pixel output
------------

A beat is transferred on a rising edge of ``pix_clk`` where ``out_valid`` and ``out_ready`` are both 1. While ``out_valid`` is 1 and ``out_ready`` is 0, ``out_valid``, ``out_data`` and the markers hold their values.

Each input frame of W x H pixels gives one output frame of 2H lines with W beats each, so 2W pixels per line. Output line 2y + v (v = 0 or 1) is computed from input line y with vertical phase v. Beat x of a line carries output pixels 2x (even, bits 29:0) and 2x + 1 (odd, bits 59:30), computed from input column x with horizontal phase 0 and 1. ``out_sof`` is 1 on beat 0 of line 0, ``out_eol`` on beat W - 1 of each line and ``out_eof`` on beat W - 1 of line 2H - 1. The values are given by the plan (Jimenor-RCE plan, Arithmetic).

Each output pixel normally uses the coefficient word of its patch's class for its vertical phase. If the input frame took ``CTRL.FIXED_CLASS`` = 1, every pixel of its output frame uses the word at address {v, 0}, the word of class 0 (the class of a flat patch) for vertical phase v, whatever its patch. The mode holds for the whole output frame, and with ``CTRL.FIXED_CLASS`` = 0 the output is that of release 1.2. Coefficient commands work the same in both modes.

Frames leave in the order in which they started, and a frame is never cut short except by a pixel reset. With ``out_ready`` held at 1 and no coefficient command, the W beats of one output line leave in W consecutive cycles.

AHB-Lite slave
--------------

The slave decodes a 4 KB window on ``ahb_haddr[11:0]``. A transfer is taken in its address phase when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are 1. IDLE and BUSY transfers get a zero-wait OKAY response. Only 32-bit word accesses (``ahb_hsize`` = 2, ``ahb_haddr[1:0]`` = 0) are supported.

These transfers get a two-cycle ERROR response (``ahb_hresp`` = 1 with ``ahb_hreadyout`` = 0, then with ``ahb_hreadyout`` = 1) and change nothing:

* a size other than a word, or an address not aligned to a word,
* an address that no register decodes,
* a write to a read-only register (``ID``, ``COEF_RDATAn``),
* a write of an illegal value to ``WIDTH``, ``HEIGHT`` or ``COEF_CMD`` (bits 1:0 other than 1 or 2),
* any access to the coefficient port (``COEF_ADDR``, ``COEF_CMD``, ``COEF_WDATAn``, ``COEF_RDATAn``) while ``STATUS.PIX_RESET`` is 1, also one that is waiting on BUSY.

An illegal write gets its ERROR at once, also while BUSY is 1. Other transfers get OKAY. A write to ``WIDTH``, ``HEIGHT`` or ``COEF_CMD`` always takes one wait state, because its value arrives late in the data phase and must be checked before the response. Every other transfer has zero wait states except where the next sections say otherwise.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - [0] ENABLE: the block takes new frames; [1] FIXED_CLASS: every pixel of a frame uses class 0 (release 1.3)
   * - 0x004
     - ``WIDTH``
     - RW
     - 960
     - [9:0] frame width in pixels, even, 16 to 960
   * - 0x008
     - ``HEIGHT``
     - RW
     - 540
     - [9:0] frame height in lines, 4 to 540
   * - 0x00C
     - ``STATUS``
     - RW1C, RO
     - 0
     - [0] EOL_ERR, [1] EOF_ERR, [2] SOF_ERR, [3] CMD_DROP, sticky, cleared by writing 1 (a flag set in the same cycle stays set); [8] BUSY and [9] PIX_RESET, read-only
   * - 0x010
     - ``IRQ_EN``
     - RW
     - 0
     - [3:0] interrupt enable for STATUS[3:0]
   * - 0x014
     - ``COEF_ADDR``
     - RW
     - none
     - [8:0] coefficient word address {phase, class}
   * - 0x018
     - ``COEF_CMD``
     - W
     - 
     - 1: write command, 2: read command; reads return 0
   * - 0x01C
     - ``ID``
     - RO
     - 0x52430103
     - [31:16] block code 0x5243, [15:8] major release 1, [7:0] minor release 3
   * - 0x040 + 4n
     - ``COEF_WDATAn`` (n = 0 to 11)
     - RW
     - none
     - bits 32n + 31 to 32n of the 384-bit staging word
   * - 0x080 + 4n
     - ``COEF_RDATAn`` (n = 0 to 11)
     - RO
     - none
     - bits 32n + 31 to 32n of the word returned by the last read command that completed

Unused bits read 0 and ignore writes. Releases 1.0 to 1.2 read ``ID`` as 0x52430100 (minor release 0) and have no FIXED_CLASS, so ``CTRL[1]`` reads 0 there. Software can use FIXED_CLASS when ``ID[7:0]`` is 3 or more. Word bits 383 to 374 (``COEF_WDATA11`` and ``COEF_RDATA11`` bits 31 to 22) always read 0. Registers without a reset keep their value through both resets, and read an undefined value until written.

``irq`` is 1 while any bit of STATUS[3:0] and the same bit of IRQ_EN are both 1. It follows a change of either register one ``hclk`` cycle later.

STATUS.BUSY is 1 from the cycle after a command or a configuration transfer starts until it has completed on both sides. STATUS.PIX_RESET is 1 while the pixel domain is in reset as seen from ``hclk``. It rises within three ``hclk`` cycles of ``pix_rst_n`` falling, however short the pulse, and falls within six ``hclk`` cycles of ``pix_rst_n`` rising.

Frame configuration
~~~~~~~~~~~~~~~~~~~

``CTRL`` (ENABLE and FIXED_CLASS), ``WIDTH`` and ``HEIGHT`` are written in the fabric domain and sent to the pixel domain together, as one word, by a request and acknowledge handshake. A transfer starts after every write to one of them, after ``hresetn`` ends, and after STATUS.PIX_RESET falls. A write to one of them while STATUS.BUSY is 1 waits (``ahb_hreadyout`` = 0) until BUSY falls. Reads of them never wait.

An ``in_sof`` beat taken at least 200 ns after the data phase of such a write ends uses the new values, and one taken before it ends uses the old ones. One taken in between uses either the old set or the new set, never a mix. While STATUS.PIX_RESET is 1 the writes complete at once and the transfer waits for the pixel reset to end.

Coefficient port
~~~~~~~~~~~~~~~~

Software writes the 384-bit word into ``COEF_WDATA0`` to ``COEF_WDATA11``, the address into ``COEF_ADDR``, and 1 into ``COEF_CMD``. The command writes the whole word into all six coefficient memories at that address on one ``pix_clk`` edge, so the word changes at once. A read command (2 into ``COEF_CMD``) reads the word at ``COEF_ADDR``. The pixel side loads it into its read register, which has no reset, on the edge that raises the acknowledge, and only for a read command. The fabric side copies it into ``COEF_RDATA0`` to ``COEF_RDATA11``, ``hclk`` registers without a reset, in the cycle in which a read command completes. A write command, a configuration transfer, a dropped read and a read cut short by ``hresetn`` leave them unchanged, but a fabric reset that falls in the very cycle of the copy leaves them undefined. A read of ``COEF_RDATAn`` completes with no wait state once BUSY is 0, unless STATUS.PIX_RESET is 1, when it gets ERROR like every coefficient-port access.

The write to ``COEF_CMD`` completes after its one wait state and sets STATUS.BUSY. Every access to the coefficient port while BUSY is 1, reads of ``COEF_CMD`` included, waits until BUSY falls, so the staging word, the address and the read data never change under a command in flight. This includes an access whose address phase ends on the edge on which the ``COEF_CMD`` write completes, although BUSY reads 1 only from the next cycle. With the clocks at 8 and 10 ns, a command keeps BUSY at 1 for at most 24 ``hclk`` cycles. The wait is bounded because a command never waits on the pixel pipeline.

A write command stalls the pixel pipeline for one ``pix_clk`` cycle and a read command for two. With ``out_ready`` at 1, each write command therefore delays the output by exactly one cycle and each read command by two.

Outcomes where requests meet
----------------------------

Coefficient write against the pipeline's read of the same word
   Each center reads its coefficient word on one ``pix_clk`` edge, and the write happens on one edge while the pipeline is stalled, so no center reads during the write. Every output beat is computed entirely with the old word or entirely with the new word, and in output order the beats that use the written address switch from old to new exactly once.

Coefficient read against the pipeline
   A read command changes no output beat, also while ``out_ready`` is 0.

A command while another is in flight
   The second access waits until the first command has completed. Commands complete in the order in which they were issued.

Configuration writes during frames
   A frame uses the W, H and FIXED_CLASS that it took at its ``in_sof`` until its last output beat. A change never affects a frame that has already started, on the input or the output side. A write of FIXED_CLASS therefore takes effect from the first frame whose ``in_sof`` beat is taken at least 200 ns after the write's data phase ends, and no output frame mixes the two modes.

Pixel reset against a command
   The fabric side decides on ``hclk``. A command is complete if its synchronized acknowledge arrives before STATUS.PIX_RESET rises, or in the same cycle, and is dropped otherwise. The pixel reset clears the acknowledge while it crosses, so a command acknowledged up to about three ``hclk`` cycles before ``pix_rst_n`` falls can end either way, and software sees which from CMD_DROP and, for a read, from ``COEF_RDATAn``.

   A dropped command sets STATUS.CMD_DROP on the ``hclk`` edge after the one on which STATUS.PIX_RESET rises, and BUSY falls one edge later. A STATUS read whose data phase is the first to show PIX_RESET at 1 therefore still shows CMD_DROP at 0, the read one cycle later shows it at 1, and ``irq`` follows one edge after that. A complete command sets no flag, although BUSY stays 1 until the acknowledge has fallen. Whether the memory write of a dropped write command took place is not defined, but a word is never written in part. A coefficient-port access waiting on BUSY gets ERROR once PIX_RESET is 1, which for a dropped command is always before BUSY falls. For a complete command BUSY can fall first, and the access then completes OKAY. A dropped command is never performed after the pixel reset ends.

Fabric reset against a command
   The staging word, ``COEF_ADDR`` and the command code have no reset. A command that the pixel side has already taken is completed with those held values. A command that it has not yet taken is either completed in full or not performed.

Error flags and resets
   A marker error in the last four ``pix_clk`` cycles before a pixel reset may be lost. A pixel reset itself sets no flag.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it resets
     - What it keeps
   * - ``pix_rst_n``
     - 4 ``pix_clk`` cycles, ``pix_clk`` running
     - every frame in flight, line stores, pipeline, output buffer, the pixel copy of the configuration (ENABLE 0, FIXED_CLASS 0, 960, 540)
     - coefficient memories, the coefficient port's read register, all fabric registers
   * - ``hresetn``
     - 8 ``hclk`` cycles, both clocks running
     - fabric registers with a reset value, the command handshake on the fabric side, BUSY
     - staging word, ``COEF_ADDR``, ``COEF_RDATAn``, all pixel-domain state

Both resets are asserted asynchronously. While ``pix_rst_n`` is 0, ``in_ready`` and ``out_valid`` are 0, and they stay 0 until two ``pix_clk`` edges after it rises. Then the block waits for an ``in_sof`` and for the configuration transfer that follows the pixel reset. A pixel reset in the middle of an output frame cuts that frame short.

``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite requires. A transfer may start in the first cycle after the release: its address phase is taken, and its data phase is extended with one wait state (two for the writes that are checked) until the slave's internal reset has ended. A fabric reset alone sets ENABLE and FIXED_CLASS to 0 through the transfer that follows it, so the pixel side finishes the frame in flight and takes no new frame until software sets ENABLE again.

In test mode (``test_mode`` = 1) both resets bypass their synchronizers and act straight from the ports.
