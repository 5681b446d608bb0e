Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and who worked concrete cases through it. A second review of the plan added R11 to R14. The compact outline of release 1.1 was reviewed in the same way from the requirements and its floorplan section alone, which added R16 to R20. For release 1.2 the ECO reserve (specification, section ECO reserve) and the method of the timing check with the metal fill (run record Timing with the metal fill) were reviewed from the requirements and those two sections alone, before the first full build, which added R21 to R35. Revision B's strobe mask (interface specification, section Strobe mask) and its method as a metal-only change (now specification, section Revisions, and the run record Revision B: the strobe mask by a metal-only change) were reviewed from the requirements and those sections alone before the ECO script was written, which added R36 to R52. R53 came from writing revision B's bench from the interface specification. R54 to R57 are faults of the APB handshake's reset crossings and of the top's crossing waivers, found after release 1.3 by working each reset alone through an access. Revision C's repair (specification, section Clocks, resets and crossings) was then reviewed from the requirements, the interface's reset rules, that section and the handshake's RTL, which added R58 and R59. R60 is a fault of that repair found after release 1.4 against the interface's rule for a refused access, and revision D mends it with R59. Every row below is a fault that held for the plan, with the fix that the specification now carries and the test or run that covers it. Where a cover is not yet in place, the last column says so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a fixed read lead and write lag, the single-port sum memory sees the write of word k and the read of word k+1 in the same cycle at 75 Mbaud, and after one idle cycle between positions 2k+1 and 2k+2 at 150 Mbaud.
     - serious
     - The port is given out by free cycle, with a prefetch register, a write-back buffer and reads first. Words are read in address order.
     - Bench runs ``workload`` at full rate, at two symbols in three cycles and with random gaps, with VERIFY results checked against the model. RTL assertions that no write-back is lost and that each prefetched word is the one needed.
   * - R2
     - A header capture started by the strobe misses format symbols 1 to 18 and offsets every codeword.
     - serious
     - In LOCK the capture starts at p*+1 and is kept only if the strobe at p* passes.
     - Bench checks of the format bits in every LOCK record, with gaps inside the format field in the gap runs.
   * - R3
     - A coherent 450-symbol correlation keeps 0.135 of its amplitude when the carrier sits halfway between hypotheses.
     - serious
     - Derotation with the locked frequency and the sum of nine 50-symbol block magnitudes.
     - Bench run ``between`` (carrier halfway between two hypotheses, with noise).
   * - R4
     - With every input registered each hop took two cycles, and NW compared its score for symbol n+6 with NE's for symbol n.
     - serious
     - One cycle per hop through the compare, and the broadcast staggered by 0 to 3 cycles.
     - Bench runs ``part_ne``, ``part_se``, ``part_sw`` and ``part_nw`` (winner in each partition), and the strobe latency figure.
   * - R5
     - Leaky sums follow a one-symbol slip only after about 44 superframes and keep strobing for about 163 superframes after the signal stops.
     - serious
     - Strobe, miss count and slip tracking use this superframe's scores at p*-1, p* and p*+1. The sums are used in VERIFY only.
     - Bench run ``slip`` (p* moves within two superframes, strobe stops at once when the field is removed, LOCK left after the miss limit).
   * - R6
     - The delay memory and sample registers hold nothing valid for 255 symbols after reset, and unknowns reach the candidate table and the strobe in a netlist simulation.
     - serious
     - A fill count holds each metric invalid for 255 symbols after every restart (reset, configuration write, enable).
     - Bench run ``rowchange``; the four-state reset simulation and gate simulation from random starts (not yet run).
   * - R7
     - About 685,000 um2 per partition with scan flops against about 681,000 um2 that 7 mm2 at 1.3:1 and 63% allow.
     - serious
     - The first synthesis with scan flops sets the outline and ``HYP_PER_PART``. Area is recovered in the microarchitecture.
     - Utilization and outline script on the placed partition and top, reported in the run records.
   * - R8
     - With two hypotheses, 1.3:1 needs partitions about 1,232 um wide, narrower than one macro row and the column.
     - minor
     - The floorplan is derived for the value of ``HYP_PER_PART`` in use.
     - Floorplan check script against the value in the package.
   * - R9
     - Clock to read data is 5.24 ns, 5.50 ns with derate, leaving 0.63 ns, and an SRAM clocked 0.6 ns late fails. A late SRAM clock also costs hold buffers on 240 data pins per partition.
     - serious
     - Each SRAM is clocked no later than its registers and at most 0.3 ns earlier. Read data goes straight into a register.
     - Placed and routed timing at both corners, the skew script and the hold-buffer share (after clock tree synthesis, not yet run).
   * - R10
     - The top's logic needs about 80% of the spine's free area and does not fit in its west half.
     - minor
     - The header buffer and the decoder move to the east half on the broadcast bus.
     - Density map of the placed top and congestion at global route.
   * - R11
     - The metric ``|conj(C(n-128)) C(n)|`` ignores the sign between the halves, so a signal on row 133 locks when row 5 is selected.
     - serious
     - Each half has its own correlator, and the metric is the real part of the product clamped at zero, with a default step of Rs/512 so that the residual phase stays within 45 degrees.
     - Bench run ``wrongrow`` (row r+128 sent, no lock and no strobe).
   * - R12
     - For row 1 the neighbouring positions score 98 to 100% of the true start, so noise moves p* off the field while the block reports lock. Row 3 does the same at an offset of two.
     - serious
     - The start field is defined by its transmitted chips, scrambled, and each half is correlated with its own 128 chips. The model checks that no row's noiseless sidelobe within 270 symbols exceeds 4% of its peak.
     - Model sidelobe check over all 256 rows; bench run ``row1`` (p* held for at least eight LOCK superframes).
   * - R13
     - Output delays of 3.0 and 3.3 ns leave 3.47 and 3.17 ns after the clock edge at the pin, but the plan allowed 5.1 ns of insertion delay to the output registers.
     - serious
     - Output registers at most 2.4 ns after the ``clk_sym`` pin at the slow corner, every other register within 0.8 ns of them, and port timing from the pin in our own flat timing script.
     - Flat timing and the insertion-delay script after clock tree synthesis (not yet run).
   * - R14
     - The locked hypothesis never changes, so a drifting carrier keeps the strobe alive while the decoder derotates with the wrong frequency and the format bits become arbitrary.
     - serious
     - At each passing strobe ``hyp*`` takes the chain's winner at p*, and that superframe's decode uses it.
     - Bench run ``drift``.
   * - R15
     - Timed from the ``clk_sym`` pin with the front end's minimum delay of 0 ns, the input registers, clocked about 2 ns after the pin at the slow corner, miss hold by 1.45 ns (0.68 ns at the fast corner) on 34 inputs. Sign-off's mean-arrival reference hides it. Found by our own flat timing script while checking R13.
     - serious
     - Delay on the input paths sized by the hold check from the pin at both corners.
     - Flat timing script, ports timed from the pin: met at both corners after the hold repair of the inputs (+0.151 ns slow, +0.008 ns fast on the last build), with thin margins on ``m_axis_tready``.
   * - R16
     - Compact outline. In release 1.0, 100 um strips of the spine were up to 62% full next to the partitions' pin fields. At 362.88 um the same cells would fill such a strip to 114%, and beside the candidate table, where the crossing wires also take most of the tracks, to 178%.
     - serious
     - None to the floorplan. The case assumes that the cells keep their release 1.0 places. A placement at 362.88 um spread them along the spine, and no 100 um strip was more than 66% full (65% in the final build, 68% after the tree and repairs).
     - Runs compact-1 and whole-7: spine profile by ``scripts/report_spine.tcl`` after placement (largest strip 0.654) and routing (0.684), global routing within the raw capacity everywhere, detailed route without violations.
   * - R17
     - Compact outline. Slice 0's region covers the whole pin edge, so the partition's port and chain registers would sit in the passage about 314 um above the pins, and the 0.7 ns register-to-pin estimate of the chain would lose 0.44 ns to the wire.
     - minor
     - None. The regions hold only the first placement and are removed before the incremental one, which puts the 37 ``chain_out`` registers 11 to 42 um from the edge. The input registers lie up to about 790 um away, inside their 2.47 ns.
     - Run compact-1, register places in the routed partition, and the partition's sign-off in its four contexts.
   * - R18
     - The chain hops are longer than the constraints' estimates once the pins are placed: pin to pin 523 um across the spine against 410 um, and up to 540 um across the channel against 340 um.
     - minor
     - Measured lengths of both outlines added to the constraints' notes. The budgets were first kept, and in release 1.2 derived again from the routed hops of both outlines, since the old ones proved kinder than the layout on the hop from SW to NW.
     - Flat timing script, every hop from register to register. ``make chain-hops`` compares each hop's flat slack with the partition's boundary slacks (run chain-1 on whole-9's layout).
   * - R19
     - The floorplan section gave the farthest symbol pin as about 2.0 mm from the west edge without saying how it was counted.
     - minor
     - Measured and stated: 1,980 um from the ports, along x and y (2,301 um in the wide outline).
     - Run compact-1, pin places.
   * - R20
     - The floorplan section gave the H-tree stubs on TopMetal1 but left out the arms, which must run horizontally on TopMetal2 beside the trunk. It also gave the room beside the top memories and the fill of a 325.08 um spine wrongly.
     - minor
     - Section corrected: the trunk and both arms share the TopMetal2 gap at the spine's middle, 111 um below and 123 um above the top memories, about 66% at 325.08 um.
     - H-tree tap report, each corner.

   * - R21
     - ECO reserve. Every spare flop was to hang on ``clk_sym``, so a status bit read over APB, whose registers run on the asynchronous ``clk_apb``, had no flop on its clock, and moving a spare flop to that tree would need new clock routing.
     - serious
     - A cluster's second flop takes the clock of the nearest register of another clock within 200 um. The top clusters near the APB logic (nine in run spare-2) each hold a flop on ``clk_apb``, and a two-flop synchronizer takes two neighbouring clusters. A change that needs a new partition port is stated to be beyond a metal-only change at the top.
     - Spare clock report of the placement stage and the floorplan check's clock test, runs spare-2 and whole-10.
   * - R22
     - ECO reserve. The spare flops sit ahead of the hypotheses' clock gates, so a flop used in a slice keeps clocking while its hypothesis is gated off, and 340 ungated sinks join the trees.
     - minor
     - Kept, so that a spare flop can serve any slice. A change that needs a gated register takes the cluster's mux as its enable. The trees balance the spare flops with the gated sinks, and their clock power is part of the power figure.
     - Sign-off's clock and power checks at both levels, and the own skew check, run whole-10. The cost against release 1.1 is in its run record.
   * - R23
     - ECO reserve. With scan enable and scan data tied low and the flops off the chains, any flop that a change puts to use could not be tested by scan.
     - serious
     - The spare flops join the chains of their clocks by place. A change cuts the data pin from its tie and takes the output, and the chain stays intact.
     - Floorplan check, scan section, on the placed and routed layouts, and the scan shift simulation through all twenty chains, which counts the spare flops on the chains (runs spare-2 and whole-10).
   * - R24
     - ECO reserve. A change of a 10-bit equality compare needs 10 XOR or XNOR and 9 merging gates, five clusters, where the plan allowed two. A magnitude compare is no XOR per bit at all.
     - minor
     - The specification states the reserve's capacity: five clusters for such a compare, and a magnitude compare beyond the reserve.
     - Not covered: no trial change was made.
   * - R25
     - ECO reserve. A change runs from a register through a cluster to another, up to 400 um plus detours, and the plan offered no delay cell for the hold of a new short path.
     - minor
     - Each cluster holds an ``sg13g2_dlygate4sd3_1``, the flow's hold cell, and the specification gives the reach of a whole change (400 um, about 0.24 ns at the slow corner) and asks that every new path be timed at both corners.
     - Floorplan check (mix and reach). Not covered: no trial change was timed.
   * - R26
     - ECO reserve. With the reserve the partition's cells fill 64.2% at RTL freeze, against the required 63%.
     - minor
     - Kept. The 63% target applies to the design's own cells at RTL freeze (62.9%), and the reserve, which the RTL does not hold, is reported beside it. The outline stays.
     - ``make check-area``, which prints the utilization without and with the reserve.
   * - R27
     - ECO reserve. A check that accepts any tie could pass a flop held in reset, a tie with too many loads, or a reserve that later repair has buffered.
     - serious
     - The check requires the reset on the tie-high cell and at most 7 loads on a tie, and runs on the routed layout as well as on the placed one. A change that uses spare cells must update the counts with it.
     - ``make check-floorplan`` and ``make check-spares``; seen to fail on a spare cell of the wrong kind (run spare-1) and on a reset moved to a tie-low cell (run spare-2).
   * - R28
     - ECO reserve. A tie net that the router chains from pin to pin can leave later pins floating when a change cuts one of them.
     - minor
     - None in the layout. A change must cut a tie at its own pin and keep the other pins on the tie.
     - Not covered.
   * - R29
     - ECO reserve. The plan did not say whether the grid covers all of the top's logic in a cross-shaped spine, or why each partition holds two slices.
     - minor
     - The specification states that the top's cells lie only in the spine's horizontal band, since the channels are blocked for cells. The two slices follow from two hypotheses per partition (Sizes).
     - Floorplan check, reach of every register of each level.
   * - R30
     - Fill timing. Grounded fill on the data nets adds delay, which flatters hold, and fill on a capture clock branch can flatter setup, so a run with all the fill is not a bound.
     - serious
     - Two mixed sets per level and corner, fill on the clock nets only and on the data nets only. Hold is judged on the worst of no fill, all fill and clock-only fill, and setup on the worst of no fill, all fill and data-only fill.
     - ``make fill-timing``, runs fill-2 (clock-only fill sets the hold bound, 0.005 to 0.018 ns below all fill) and whole-10.
   * - R31
     - Fill timing. A grounded stripe on Metal4 left the victim wire at its lone value, which suggested that the extractor ignores supply shapes on other layers and so the fill above and below every wire.
     - serious
     - Known cases of a grounded plate over and under the wire, which add 3.0 and 3.6 fF. The extractor counts fill on the next layers where it covers a wire's centre line, and leaves out sideways fringe to other layers, for signal and grounded shapes alike. That fringe is listed as left out.
     - Known cases in every run of the check (fill-2, whole-10).
   * - R32
     - Fill timing. The partition carries TopMetal2 fill while the top routes the H-tree on TopMetal2, and the flat runs read two extractions made apart, so coupling between the levels is missing.
     - minor
     - None to the layout: the partition's fill lies in bands that the top's obstructions keep its wires out of (specification, Floorplan). The coupling between the levels is listed as left out.
     - Not covered.
   * - R33
     - Fill timing. The check's basis was shown on parasitics only, and one level figure sat 0.041 ns below sign-off's without a cause.
     - minor
     - Without fill, each level run must reproduce its context's sign-off slack within 1 ps. The offset came from the router's branch of the SDC helper, so the level runs now time in OpenROAD.
     - ``make fill-timing``, runs fill-2 (20 level runs equal to sign-off's) and whole-10.
   * - R34
     - Fill timing. Scaling one extraction by the capacitance unit of each corner treats coupling to fill like area capacitance.
     - minor
     - None. Sign-off writes its corners the same way from one extraction, and the check stays on that basis.
     - Repeat without fill in every run.
   * - R35
     - Fill timing. The method left out slew and capacitance limits, a marginal or hold failure case, the call from ``make signoff``, and a metal change, which moves the fill.
     - minor
     - Slew and capacitance are judged with fill, the check is seen to fail on a hold bound of -0.012 ns, ``make signoff`` runs it, and a metal change must run ``make signoff`` again.
     - ``make fill-timing`` in run whole-10.
   * - R36
     - Strobe mask. The section Access timing gave about three ``clk_apb`` cycles for the request to cross, while the mask's rule puts the write at the fourth ``clk_sym`` edge, 20 to 27 ns after the access is taken, so a bench written from both expects the write some six edges apart.
     - serious
     - Access timing states one ``clk_apb`` cycle of setup, two to three ``clk_sym`` cycles to cross, one to act, and about three ``clk_apb`` cycles for the acknowledge, and the edge E is given once, in section Strobe mask.
     - Revision B bench, run ``apb``: writes placed so that E falls on a strobe's edge and one edge before it, in both directions.
   * - R37
     - Strobe mask. Edges counted at the ports ignore the two trees' insertion delays, and edges that coincide make "the fourth edge after" undefined, so a timed netlist simulation can see E at the third or fifth edge.
     - serious
     - E is the fourth ``clk_sym`` edge strictly after the ``clk_apb`` edge in RTL simulation, and the third to the fifth in silicon and timed simulation.
     - Revision B bench in RTL and in sign-off's gate simulation without delays. A timed simulation was not run, which leaves the silicon range uncovered.
   * - R38
     - Strobe mask. After ``apb_presetn`` abandons a write, the next write meets "eight cycles after the last ``apb_pready``" at once, but the interface is still waiting for its synchronizer and the old acknowledge, so E comes later than the rule says.
     - minor
     - The eight cycles count from the latest of the previous ``apb_pready``, an abandoned access and either reset's release. A sooner access is taken when the interface is idle again, which the ports do not show.
     - The bench places its edge-exact writes only after eight idle cycles. Sooner accesses are bounded, not checked to the edge.
   * - R39
     - Strobe mask. A write of ``CTRL`` applied at E and ``rst_sym_n`` asserted before the acknowledge is back: the rule named an OKAY ending that the APB side cannot give.
     - minor
     - The write follows section Access in flight: it takes effect before the reset or not at all, and ``CTRL`` reads 0 after the reset either way.
     - Revision B bench, run ``resets``: the mask cleared by ``rst_sym_n`` in traffic and kept through ``apb_presetn``.
   * - R40
     - ECO method. The reset net was taken by nearness and load count, so the nearest candidate could be a reset synchronizer's own stage on the raw pin, which releases without a recovery check.
     - serious
     - The reset net must reach back through buffers alone to the same source as ``ENABLE``'s reset, with at most seven loads before the change.
     - ECO stage log; revision B's sign-off crossings and equivalence; the four-state reset check on revision B's routed netlist.
   * - R41
     - ECO method. Nine top clusters hold a spare flop on ``clk_apb``. Taken for the mask, it would put a new crossing into the symbol domain.
     - serious
     - Only a spare flop whose clock pin carries ``clk_sym`` in the timer is taken.
     - ECO stage; revision B's sign-off crossings; chain check of revision B's netlist.
   * - R42
     - ECO method. The reused flop captures the mux's output in revision B, so a capture pattern made for revision A, which expects the spare flop to hold 0, miscompares.
     - minor
     - None to the layout. The project makes no capture patterns; a tester's patterns must be made again from revision B's netlist.
     - Scan shift through all twenty chains of revision B's netlist. Capture is not covered.
   * - R43
     - ECO method. ``strobe_pass`` into ``sof_strobe`` and the old data input of ``ack_rdata[1]`` gain a gate and new wire, and no cell can be resized to recover.
     - serious
     - The strobe gate is a NOR2 in the cluster nearest the strobe register, taking the inverter input that drives ``strobe_pass``. Every new path's slack is reported at both corners.
     - ECO stage's path report and revision B's sign-off slack in both modes and corners (ECO note).
   * - R44
     - ECO method. On uniform random states the load condition of ``ENABLE`` and the ``CTRL`` decode are true about once in 8,000 states, so every constant net in the cone matches them.
     - serious
     - Half of the states hold the ``CTRL`` address and a quarter hold it with bits flipped, a constant match stops the stage, ``!strobe_pass`` is taken structurally, and the equivalence checks prove the result.
     - The project's equivalence of revision B's routed netlist with the patched RTL, and sign-off's equiv and rtl checks.
   * - R45
     - ECO method. Write data bit 1 has buffered copies, so a function match is several nets, and a copy already at eight loads would go to nine.
     - minor
     - Copies of one function are one choice, the nearest is taken, and the stage stops if any changed net would drive more than eight loads.
     - ECO stage; revision B's sign-off electrical checks.
   * - R46
     - ECO method. Existing nets that gain a load and whose wire reaches Metal5 would be routed again on Metal2 to Metal4, and their Metal5 and Via4 shapes would go.
     - serious
     - Only nets whose wire stays on Metal1 to Metal4 are taken. A net that only loses a pin keeps its wire. Every other net is held as a special net while the change is routed, and a via that the router moved is put back where the new wire below allows.
     - Revision B's sign-off, check frozen, on Via4 to TopMetal2 and their fill.
   * - R47
     - ECO method. The filled database's Metal1 to Metal4 fill would block the tracks that the change needs.
     - minor
     - None needed: the routed database holds no metal fill, which is made only in the stream and is made again after the change.
     - ECO stage routes with no violation left.
   * - R48
     - ECO method. New wires of 180 um and more end on x1 inputs with no diode cell to spare.
     - serious
     - The router's antenna cure is off, since it adds cells, and the stage stops on any antenna violation of a changed net.
     - Revision B's sign-off antenna check, and the strict antenna deck on revision B's GDS in ``make signoff``.
   * - R49
     - ECO method. The reach figure of 400 um and 0.24 ns assumes one cluster between two registers, while the mask fans out to three clusters.
     - minor
     - The ECO note gives the routed length of every changed net against the reach figure.
     - Revision B's sign-off slew, capacitance and slack.
   * - R50
     - ECO method. The [frozen] check compares revision B with a rebuild of revision A, not with the released masks, so a rebuild that differs would pass unseen.
     - serious
     - None to the method. The rebuild is exact: whole-10 and whole-11, two clean builds of release 1.2, wrote byte-identical top DEF and GDS.
     - Comparison of whole-10 and whole-11. No checksum of the released masks is kept, so this is covered only by that repeat.
   * - R51
     - ECO method. The reused flop keeps its spare name, so a check that pairs registers by instance name finds one unmatched register on each side.
     - minor
     - The flop's output net takes the RTL register's name, ``u_regs.strobe_mask``.
     - Revision B equivalence (the project's and sign-off's equiv and rtl).
   * - R52
     - ECO method. A net that the change pushes under the fill keep-out's slack would keep revision A's fill beside it.
     - minor
     - Revision B's keep-out list is revision A's with every net added that qualifies in revision B's timing.
     - ECO stage log; timing with the fill on revision B.
   * - R53
     - Strobe mask. "Setting ``CTRL.ENABLE`` starts SEARCH" read as "writing 1" would restart SEARCH at a write of 0x3 in LOCK, against the mask's rule.
     - serious
     - The specification and interface say "changes from 0 to 1", and that a write of 1 while it is 1 changes nothing.
     - Revision B bench, run ``apb``: ``ENABLE`` written again in SELECT, VERIFY and LOCK.
   * - R54
     - APB handshake. ``apb_presetn`` cleared the request words asynchronously while the symbol side's synchronized request could still be high. With the clear reaching some bits before a ``clk_sym`` edge and the rest after it, a write of ``FREQ_BASE`` = 0x123456 was taken as a write of 0x50 to ``ROW``.
     - serious
     - The request words have no reset and are loaded only as ``req`` rises.
     - Assertion in ``sfs_apb_if`` (words change only as a request starts), in every bench run; it fails in runs ``reset_sweep`` and ``apb`` on the unrepaired handshake and on the fault ``request_words_reset``. The bench's write sweep of ``FREQ_BASE`` under each reset alone checks every other register.
   * - R55
     - APB handshake. The symbol reset's assertion cleared the ready synchronizer at once, and its output fed ``req``, ``phase``, ``pready``, ``pslverr`` and the words through logic of different depth. An assertion 0.1 ns before the edge that ends a setup phase could end the write with ``apb_pslverr`` and leave ``req`` high in IDLE, so the refused write was applied after the release and the next write completed OKAY without being applied.
     - serious
     - The synchronizer's output reaches the state machine only through ``sym_ready_q``, and ``req`` is low outside WAIT.
     - Own check ``check-reset-crossing`` on the routed top: 81 endpoints on release 1.3's top, 1 on revisions C and D. Assertion in ``sfs_apb_if`` that ``req`` is high only in WAIT. Neither a zero-delay simulation nor sign-off's crossing check shows the race itself.
   * - R56
     - APB handshake. The symbol reset cleared the acknowledge words at once while the APB side's synchronized acknowledge could still be high, so a read acknowledged just before the reset could complete OKAY with some bits cleared.
     - serious
     - The acknowledge words have no reset and are loaded only as ``ack`` rises.
     - Assertion in ``sfs_regs`` (words change only as an acknowledge starts), in every bench run; it fails in run ``resets`` on the unrepaired handshake and on the fault ``ack_words_reset``. The bench's read sweep under each reset alone.
   * - R57
     - Crossing waivers. The top's reset waiver from ``u_sym_reset.stage2`` named no endpoints, and the reasons of the two held-word waivers ("held stable while the request is up", "while the acknowledge is up") did not hold across a reset.
     - minor
     - The reset waiver names the ready synchronizer's two stages, each held-word waiver names the registers that take the words, and the reasons state what holds across both resets.
     - Sign-off's crossing check of the top (84 crossings, none unlisted).
   * - R58
     - APB handshake. A ``CAND`` read held behind the SELECT scan stays in MEMORY when ``apb_presetn`` drops its request. After the release the next access starts, the read's data arrives and raises ``ack``, and that access completes OKAY with the candidate word: a write of ``SCALE`` = 3 was never applied, and a read of ``ID`` returned 0.
     - serious
     - A read whose request drops while it waits ends in MEMORY without ``ack`` and returns to IDLE, where the next request is taken. The interface states that such a read delays the first access after the release.
     - Bench, run ``reset_sweep``: a ``CAND`` read during the SELECT scan with ``apb_presetn`` asserted during its wait, then a write read back.
   * - R59
     - APB handshake. An access that starts while the interface still waits for the previous acknowledge to drop was refused under ``rst_sym_n`` only once the cleared acknowledge had passed its synchronizer and the interface was idle, at the third or fourth ``clk_apb`` edge after the assertion. A write acknowledged less than about two ``clk_apb`` cycles before the reset ends with ``apb_pslverr`` although it took effect.
     - minor
     - An access seen at an edge while the interface settles or drains is refused from ``sym_ready_q`` at once, as in WAIT (R60). The interface gives the acknowledged write's case.
     - Bench, run ``reset_sweep``: ``rst_sym_n`` at every ``clk_sym`` step across an access that starts while the interface drains, refused by the second ``clk_apb`` edge. Fault ``refusal_drain_late``.
   * - R60
     - APB handshake. Revision C answered a refusal under ``rst_sym_n`` through the registered ``pready`` and ``pslverr``, one register after ``sym_ready_q``, so an access that started idle ended at the third ``clk_apb`` edge after the assertion against the interface's two cycles.
     - minor
     - ``apb_pready`` and ``apb_pslverr`` are the registered response or a refusal taken straight from ``sym_ready_q``, so a refused access ends at the second edge. ``sym_ready_q`` stays the only register on the ready synchronizer's output.
     - Bench, runs ``resets`` and ``reset_sweep``: each reset alone at every step across a write and a read, refused by the second edge. Fault ``refusal_late``. Own check ``check-reset-crossing``.
