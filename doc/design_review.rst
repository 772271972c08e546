Jimenor-RCE design review
=========================

The plan was reviewed before design work by readers who had only the requirements and the plan. Each fault below was shown with a failing case, and the plan and the specification now contain the fix. The last column names the bench run (``+test=NAME`` of the top-level testbench), check or run record that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A fabric coefficient read during a stall reloads ``A_DOUT`` under the held E7 register, so both output pixels of the stalled center come out wrong in R, G and B, also during ``out_ready`` back-pressure.
     - high
     - A read takes two stall cycles. In the second the memories read again, from a 9-bit shadow register, the address of the pipeline's last read. Writes keep ``A_REN`` low.
     - ``live``
   * - R2
     - A 25-bit sum wraps at 17 taps: every coefficient at -1024 on a white field gives -17,808,384, which wraps positive, and the pixel clips to 1023 instead of 0.
     - high
     - The sum has 21 + ceil(log2 ``TAPS``) bits, 26 at 17 taps, in the RTL and the model.
     - ``extreme``
   * - R3
     - A pixel reset with a coefficient command in flight holds the bus with wait states for the whole reset, replays the old request afterwards, and a synchronized status leaves a window in which a command gets OKAY during the reset.
     - high
     - A pixel-reset status on ``hclk``, set asynchronously by ``pix_rst_n``, drops the request, and every waiting or new coefficient access gets ERROR. The pixel side takes a request only after seeing it low since its own reset.
     - ``pixreset``
   * - R4
     - ``hresetn`` between the pixel side taking a write and its write slot clears the staging registers, so word 0 (the flat class) is written with zeros or with a mix.
     - medium
     - The staging word, address and command code have no reset and cannot be written while a command is in flight. The minimum ``hresetn`` length covers a command already taken.
     - ``fabreset``
   * - R5
     - Width and height taken at ``in_sof`` change the tail of the frame before, which is still being swept: its last lines come out short and its ``out_eof`` is lost.
     - medium
     - The size is taken at ``in_sof`` and travels with the frame. ``line_ctrl`` holds its own copy until the frame's last sweep, and the markers travel with the tokens.
     - ``random``
   * - R6
     - An ignored mid-frame ``in_sof`` leaves the block out of step with the source for good.
     - medium
     - An ``in_sof`` at a nonzero count closes the frame, missing lines are replaced by the last complete line, the partial line is dropped and counting restarts.
     - ``restart``
   * - R7
     - Six separate 64-bit writes tear a coefficient across two memories for about 150 cycles, and a change from +1 to -1 reads as +511.
     - medium
     - One command writes the 384-bit staging word into all six memories on one edge, with one stall cycle.
     - ``live``
   * - R8
     - At the plan's first outline the MAC region starts at 61% density and would reach 75 to 78% after the tree, scan and repair.
     - medium
     - Both macro columns stand flush north, one south band takes the control units and the west end of the B array, and the MAC region starts at or below 55%.
     - placement record r02 (40.1%)
   * - R9
     - A clock gate with nine flops breaks the fanout limit of 8 when left unbuffered, and the tree builder may leave a net of ten sinks or fewer without a tree.
     - medium
     - Banks of 16 to 64 flops, and every gated net is checked for a tree after clock tree synthesis.
     - clock tree stage check and ``make check_clock`` (r03)

A second review of the plan found the cases below. Each held for the plan as it then stood, and the specification was settled before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``pix_rst_n`` falls just before a ``pix_clk`` edge while a sweep reads the coefficient memories. Registers cleared asynchronously move the address and enables inside the macro's setup and hold window, and stored coefficients can change although they must survive a pixel reset.
     - high
     - Every register that drives a macro's enable or address pins takes ``pix_mem_rst_n`` synchronously, a copy of the synchronized reset passed through one more ``sync_2ff``. The minimum ``pix_rst_n`` length of four cycles includes these edges.
     - netlist check ``make check-macro-reset``
   * - S2
     - The pixel-reset status, set asynchronously, reaches the request and bus state flops of ``hclk`` inside their setup window, and a waiting access can end with no state active and ``ahb_hreadyout`` stuck low.
     - high
     - The status from the ``reset_sync`` passes through a further ``sync_2ff`` on ``hclk`` for both edges before any request or bus logic uses it.
     - ``pixreset``, sign-off crossings
   * - S3
     - A transfer in the first ``hclk`` cycle after ``hresetn`` rises meets address-phase registers still held by the synchronized reset, and completes with OKAY while its write is lost.
     - medium
     - ``hresetn`` is released synchronously, as AHB-Lite requires. The address-phase registers are cleared straight from it, and the data phase waits until the synchronized reset ends.
     - ``fabreset``
   * - S4
     - Width and height cross to the pixel domain bit by bit, so an ``in_sof`` during a change from 512 to 480 can take width 0, or a width and height from two writes.
     - medium
     - ``CTRL``, ``WIDTH`` and ``HEIGHT`` cross together as one word by the request and acknowledge handshake, and writes wait while it is busy. The interface document gives when a write takes effect.
     - ``regs``
   * - S5
     - A restart during the sweeps of an earlier frame replaces the size of a closed frame that has not started its sweeps, so it is swept with the wrong width and height.
     - medium
     - An ``in_sof`` waits with ``in_ready`` low while a filled frame has not started its sweeps, so at most two frames are in flight and each keeps its own size.
     - ``restart``
   * - S6
     - A restart during line 0 leaves no complete line to repeat, and the units could disagree on whether the frame exists.
     - medium
     - A frame closed before its first complete line is discarded. It sets SOF_ERR and produces no output beat.
     - ``restart``

Coefficient read path after the freeze
--------------------------------------

The read path was changed after the RTL freeze so that ``ahb_hrdata`` leaves from ``hclk`` registers only (``COEF_RDATAn`` is now an ``hclk`` copy of the pixel side's read register). Readers who had only the requirements and the changed sections of the specification and the interface document reviewed it twice, the second time after the text had been revised for the first reading's findings. Each finding was then checked against the RTL. Most were gaps in the text, which now states the outcome, and none needed a further RTL change.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Answer
     - Covered by
   * - C1
     - The text does not limit the load and the copy to read commands, so a write command or a configuration transfer could overwrite ``COEF_RDATAn``.
     - high
     - Text. The pixel side loads its read register only in the second slot of a read command, and the copy is enabled only when the command code held in ``coef_cdc`` is a read.
     - ``regs``
   * - C2
     - The text does not say whether the pixel side's read register is reset, so a pixel reset while the acknowledge crosses could corrupt the word that is copied.
     - high
     - Text. The read register has no reset and changes only on its load enable, which comes from a register that takes the pixel reset synchronously. The interface's reset table lists it under what ``pix_rst_n`` keeps.
     - ``pixreset``
   * - C3
     - The drop rule depends on when ``pix_rst_n`` falls, which the fabric side cannot see, and gives no priority when the acknowledge and the pixel-reset status arrive together.
     - medium
     - Text. The outcome is decided on ``hclk``: a command is complete if its synchronized acknowledge arrives no later than STATUS.PIX_RESET, and the acknowledge wins a tie.
     - ``pixreset``
   * - C4
     - After a drop, the text does not say when BUSY falls or when a waiting access gets ERROR.
     - medium
     - Text. CMD_DROP is set one edge after PIX_RESET rises and BUSY falls one edge later. A waiting access gets ERROR once PIX_RESET is 1, always before BUSY falls for a dropped command.
     - ``pixreset``
   * - C5
     - A ``COEF_RDATAn`` read with BUSY at 0 during a pixel reset was said both to get ERROR and to complete with no wait state.
     - medium
     - Text. It completes with no wait state unless PIX_RESET is 1, when it gets ERROR like every coefficient-port access. The design was not changed.
     - ``regs``
   * - C6
     - A load of ``COEF_RDATA0`` right behind the ``COEF_CMD`` write could read the old word if the wait were decided from BUSY alone.
     - medium
     - Text. The access waits, because the hold also counts the command that starts on its address edge.
     - ``regs``
   * - C7
     - A pixel reset at the edge that loads the read register could leave a mixed word behind a runt acknowledge that the synchronizer still catches.
     - medium
     - No fault. The load enable and the SRAM's output are both synchronous at that edge, so the word is whole, and a runt acknowledge gives a complete read with the right word.
     - reasoning only
   * - C8
     - The 374-bit crossing has no stated bound, and the copy could be enabled from the synchronizer's first stage.
     - medium
     - No fault. The copy is enabled from the second stage, and the crossing is bounded by the 8.0 ns maximum delay from ``pix_clk`` to ``hclk``. The crossing list gives the read register as held data.
     - sign-off ``crossings``, ``slack``
   * - C9
     - The fan-in of the macro-pin registers takes the pixel reset asynchronously, so an enable could go metastable at a macro pin.
     - medium
     - No fault. One register stage without reset (``cmd_valid``) lies between that fan-in and the pin registers, so any metastable value has a full cycle to settle before it reaches a pin register.
     - reasoning only
   * - C10
     - With both resets asserted and ``hresetn`` released first, PIX_RESET could read 0 while the pixel side is still in reset.
     - medium
     - No fault. The pixel-reset status takes no ``hresetn`` and follows ``pix_rst_n`` alone, and ``hresetn`` lasts 8 ``hclk`` cycles with both clocks running, so the status reads 1 when the fabric reset ends.
     - ``minreset``
   * - C11
     - ``hresetn`` falling in the cycle of the copy can load ``COEF_RDATAn`` in part.
     - low
     - Known limit, stated in the interface: the copy's enable is cleared asynchronously, so ``COEF_RDATAn`` is undefined after a fabric reset that falls in that cycle.
     - not tested
   * - C12
     - A write of 1 to CMD_DROP in the cycle that sets it has no stated outcome.
     - low
     - Text. The set wins.
     - not tested
   * - C13
     - The time a command takes is given only as about 10 ``hclk`` cycles.
     - low
     - Text. The interface gives the bound of 24 ``hclk`` cycles at the nominal clocks, which the bench checks.
     - ``regs``

Findings on the signed-off design
---------------------------------

Reading the design that first reached SIGNOFF PASS (runs r05 and r06, layout of r03) as a chip team reads a block before accepting it gave the faults below. Each was answered in runs r07 to r10.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Detailed routing started with 10,822 tracks of global-route overflow over the derated capacity (48 edges short of real tracks at the middle SRAM pair), against the flow's own rule. Placement had filled the pair channels, which open only at their ends, with cells of other units, so they became through-routes.
     - high
     - Floorplan reshaped at the frozen outline (west lane, wider window, taller coefficient channels, soft blockages over the channels), the SRAM registers placed beside their macros, and a route stage that reroutes after repair and stops on any overflow that ``signoff/pending`` does not list. The straps keep no via stacks at the coefficient channel mouths, which had narrowed them. Six edges stay one track over the derated capacity, none short of real tracks, and are listed.
     - route stage, r07, r09
   * - L2
     - The worst setup path ran from a ``pix_clk`` register through the read multiplexer to ``ahb_hrdata``, so the block's timing view would give an AHB-Lite output an arc from ``pix_clk``.
     - high
     - ``COEF_RDATAn`` became ``hclk`` registers loaded by the synchronized acknowledge (review C1 to C13), and ``ahb_hrdata`` leaves from ``hclk`` logic only.
     - sign-off ``crossings`` and ``slack``, ``make check-handoff`` (no AHB-Lite arc from ``pix_clk``)
   * - L3
     - ``hresetn`` was bounded by an 8.0 ns maximum delay with removal false-pathed, although it is released synchronously to ``hclk`` and the address-phase registers take it straight from the port, so about 4.5 ns remain and removal is a real check.
     - medium
     - ``hresetn`` has the AHB-Lite input budget on ``hclk`` in func (5.0 ns maximum, 0.0 minimum), so recovery and removal are timed at both corners. Its maximum delay and hold false path are gone from func, and shift keeps the asynchronous treatment.
     - sign-off ``slack`` (recovery and removal items), ``fabreset``
   * - L4
     - The line-store capture registers stood up to 700 um from their macros and kept about 0.10 ns of setup after the ECO.
     - medium
     - Each stands in its channel beside its ``A_DOUT`` pin. The coefficient capture and read registers stand in a block east of their pair, where the broadcast starts.
     - stage figures per macro (0.31 to 0.45 ns at the slow corner, r07)
   * - L5
     - Five mutants survived the bench.
     - medium
     - Tests for each, within what the design check allows (see below). Three survive, each with its reason.
     - sign-off ``mutants``
   * - L6
     - The ECO aimed at 0.10 ns of setup and landed 0.064 ns at sign-off.
     - low
     - The ECO runs until 0.125 ns of setup and 0.075 ns of hold are left, read with scan and test mode off as in func, and aims at 0.15 and 0.08 ns.
     - sign-off ``slack``, r08

Release 1.3 change in metal
---------------------------

FIXED_CLASS was read for the faults that a change on spare cells brings before the patch was written, and the patch was then judged by the sign-off command and the project's own checks (run r21 and the sign-off runs of release 1.3).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A spare flop joins a clock leaf that is full or far from it, so the leaf breaks the fanout limit of 8 or the new flop lands late and skews the tree or fails hold.
     - high
     - Each flop joins a leaf that had 7 sinks or fewer and runs within 75 um of the group. ``pix_clk`` keeps 2.140 ns insertion and 0.508 ns skew over 5,932 sinks (2.139 and 0.512 ns in 1.2), and ``[frozen]`` lets only the seven flops change the tree.
     - ``make check_clock``, sign-off ``clocks``, ``electrical``, ``frozen``
   * - M2
     - The new bit crosses apart from its configuration word, through its own path or at another edge, so a frame takes FIXED_CLASS from one set and its size from another.
     - high
     - ``cfg_fixed`` loads on the ``take_config`` enable of ``cfg_enable`` while the request holds the word. The crossing list names the spare flop that holds ``reg_fixed`` as qualified data, and the 8.0 ns crossing delay bounds it.
     - ``fixed``, sign-off ``crossings``, fault ``fixed_cfg_from_enable``
   * - M3
     - The class gate goes on a path without slack, at the classifier's compare, and takes setup from the worst path.
     - high
     - The gate sits after the address register, whose paths to the coefficient macros had 2.4 to 4.2 ns at the slow corner. Bit 2, whose next buffer is 650 um away, gets a ``buf_8``. The worst gated path keeps 1.086 ns, and the block's worst setup stays at +0.173 ns on a line-store read path.
     - sign-off ``slack``, ``make eco-slack``
   * - M4
     - ``ID`` or the CTRL read-back decodes wrongly, so software can't tell 1.3 from 1.2 or reads FIXED_CLASS back as 0.
     - medium
     - Bit 1 of ``ahb_hrdata`` takes ``reg_fixed`` under the CTRL pick and both low bits take the ID pick, ahead of the output buffers.
     - ``fixed``, ``regs``, faults ``fixed_readback``, ``fixed_id``
   * - M5
     - A short new wire between spare cells of one group fails hold, most of all where two flops hang on leaves of different gates.
     - medium
     - Three hold loops read 0.105 to 0.117 ns at the fast corner on the first patch and got delay from spares (inverter pairs and an ``xor2`` with one input tied low). The new paths keep 0.133 ns, and the block's hold 0.121 ns (0.124 ns in 1.2).
     - sign-off ``slack``
   * - M6
     - The seven spare flops are plain ``sg13g2_dfrbp_1`` cells outside the scan chains, so production test can't control or observe FIXED_CLASS and its copies, and the scan flops around them see them as logic.
     - medium
     - Known limit of a change on spares. The scan chains are unchanged and their shift passes, and the flops' logic is tested only by function.
     - ``make scan-sim``, listed in the release notes
   * - M7
     - The first patch took three enable nets with 7 loads and gave each two more, so they broke the fanout limit.
     - medium
     - The load-enabled registers take the enables one buffer earlier, where the nets have 2 to 5 loads.
     - sign-off ``electrical``
   * - M8
     - The first patch put the class gates of bits 1, 3 and 5 ahead of buffers that also feed the next scan flop, so ``fixed_e5`` at 1 stopped three scan chains in shift. The sign-off command does not trace chains, and ``make scan-sim`` on the patched netlist found the breaks after those three registers.
     - high
     - Each gate takes only functional loads. Bit 1 leaves its scan load on the register, and the gates of bits 3 and 5 sit after the shared buffers. All 16 chains then trace and shift.
     - ``make scan-sim`` on the 1.3 netlist
   * - M9
     - Five spare pins had no access for the router, because the held wiring of their neighbours covers them.
     - low
     - Other spares of the same group took those functions. A route kept to Metal2 to Metal4 did not close (57 violations after many iterations), so the patch changes Metal5 and Via4 too.
     - ``make metal-eco-1.3``

Surviving mutants
-----------------

The mutant check of the sign-off command draws 30 mutants over all modules and 20 in control logic. The first bench left six survivors, and a test on held input beats brought the count to 29 of 30 and 16 of 20. Two of the others are now caught by a ``pixreset`` run at 25 ns ``hclk`` and by back-to-back STATUS reads around a dropped command, which gives 29 of 30 and 18 of 20. The three that remain change nothing at the ports, and stay as known weaknesses of the bench.

Two of them would show at the SRAM macro pins. The plan fixes when the line stores are read, so a check on each store's ``A_MEN``, ``A_REN`` and ``A_ADDR`` would catch both. We tried one, bound to the macro model, and it caught both mutants. The design check of the sign-off command rejects any bench that reaches inside the design, a ``bind`` included, so the check was taken out again.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Mutant
     - Change seen
     - Answer
   * - ``pix_in`` loads the waiting beat's ``in_eol`` on every edge
     - A beat held with ``in_ready`` at 0 takes the idle port's ``in_eol``, so EOL_ERR is set wrongly or lost.
     - ``restart``: an ``in_sof`` waiting for ENABLE and a line's first beat waiting for a store are held while the idle port shows every marker set, and STATUS must stay clear. The source drives noise on an idle port in every run.
   * - ``coef_cdc`` takes a request without first seeing it low
     - None at 100 MHz ``hclk``, because the fabric drops the request within 30 ns of ``pix_rst_n`` falling and the pixel side samples it at least 48 ns after the fall.
     - Caught by ``pixreset`` with ``+hclk_ns=25``. At 25 ns the request is still up when the pixel side leaves its reset, so a write command that the reset should drop is performed, and the word is new although CMD_DROP is set.
   * - ``dropped`` uses the inverted request
     - CMD_DROP and ``irq`` rise one ``hclk`` cycle late. BUSY falls at the same edge as before.
     - Caught by ``regs`` and ``pixreset``. A write command is followed half a pixel period later by a pixel reset, and STATUS is read on every cycle. The first read that shows PIX_RESET must show CMD_DROP at 0, the next read must show it at 1, and ``irq`` (IRQ_EN.CMD_DROP set) must rise one edge after that read.
   * - ``line_ctrl`` reads store 0 on every feed
     - None at the ports. The extra read loads a capture register that no window row selects, and a write to store 0 in the same cycle takes priority. At the pins, store 0 is read in every sweep, also while the input fills it.
     - Known weakness. The pin check failed it on the first read of a filling store, which the plan rules out because the input writes a store that no sweep reads.
   * - ``line_ctrl`` also reads on feed 2
     - None at the ports. Feed 2 reads word 0 again, which feed 0 already captured. At the pins, every window store reads word 0 twice.
     - Known weakness. The pin check failed it because word 1 must follow word 0, four feeds later.
   * - ``pix_mem_rst_n`` stuck inactive
     - None at the ports or the pins in simulation.
     - Known weakness. The registers that take ``pix_mem_rst_n`` (the slot registers, the stall register, the line-store read enables and address) have inputs that the synchronized reset holds at 0 from the first edge after the fall, and ``pix_mem_rst_n`` itself acts only from the third edge, so they take the same values on the same edges without it. After the release no command or sweep reaches them within the two extra edges. The specification asks only that these registers change on clock edges and are cleared within the four-cycle minimum, which holds either way. A check that the coefficient memories are idle at the first edge of a pixel reset has no basis in the specification and fails on the design: the memories read on every edge without a stall, and in the 124 pixel resets of ``pixreset`` and ``minreset`` all six were enabled at that edge (writing in 3 of them). The netlist check ``make check-macro-reset`` covers the pins (S1).
