Hegemone-SFS integration notes
==============================

.. |run| replace:: whole-9 (commit 7416b31)

Hegemone-SFS goes into the demodulator as one hard block, ``sfs_top``, complete down to its GDS. It holds the four correlator partitions, the top's logic and 18 SRAM macros. It has one functional clock at 150 MHz, an APB clock, two resets, a scan interface and one supply pair on TopMetal2, and all of its signal ports lie in one window on the west edge. The function is given in the specification (Hegemone-SFS specification) and the behaviour at the ports in the interface specification (Hegemone-SFS interface). These notes give what the chip needs to place, connect, power, time and test the block.

Unless a table says otherwise, the figures come from run |run|, the whole sign-off of release 1.1's layout from a clean checkout, as the run table (Runs) lists it. Sign-off gave SIGNOFF PASS for the top, which took the partition as a clean black box in DRC and LVS and passed its check of the levels, and for the partition in context ne there and in all four contexts in run whole-8, on the same partition layout. Every own check, both simulations and the equivalence of the routed netlists passed. The project's pending list is empty, and the block is signed off at release 1.1 (commit 5db9456, which records |run|'s figures), whose release runs and hand-off are recorded in the release record (Release 1.1). Release 1.0 (commit 8169a39) built a wider outline (Hegemone-SFS specification, section Floorplan), and these notes no longer describe it.

Release 1.2 (commit c5bf6ae, run whole-10) keeps this outline, its pins, straps, clocks and supplies. It adds an ECO reserve of spare cells at both levels (Hegemone-SFS specification, section ECO reserve), keeps the metal fill 1.0 um from clock and slow nets on Metal2 and Metal3, and takes the partition's chain budgets from the placed hops. Its figures at the ports are given below where they differ from |run|, and the rest in the release record (Release 1.2).

Revision D
----------

Release 1.5 is revision D of the top, laid out anew by the flow from its RTL. It holds revision B's strobe mask (interface specification, section Strobe mask) in the RTL, and an APB handshake that keeps its words through either reset and refuses an access under ``rst_sym_n`` within two cycles of ``clk_apb`` (Hegemone-SFS specification, section Clocks, resets and crossings). Its outline, pins, pin order, supply straps, partition places, clocks and port budgets are those of releases 1.2 to 1.4, and the partition's layout is byte-identical to theirs. For the chip:

- Every mask of the top is new, from the base layers up. Revision B's metal-only change does not apply to it, and neither does revision C's layout.
- Software sees revision B's registers. Under a reset during an access the interface's rules hold (section Access in flight and first accesses). An access that ``rst_sym_n`` refuses ends within two ``clk_apb`` cycles. Revision B could complete an access with another access's data or apply a refused write after the reset.
- ``apb_pready`` and ``apb_pslverr`` now leave through a few gates after their registers and ``sym_ready_q``, within the same port budget.
- The figures of these notes come from the runs of releases 1.1 and 1.2 that they name, whose top had the same floorplan and, but for ``apb_pready`` and ``apb_pslverr``, the same port logic. Revision D's own sign-off figures, at the ports too, are in the release record (Release 1.5) beside release 1.4's.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 2,682.72 x 2,063.88 um (5.537 mm2, 1.300:1), the layout's boundary
   * - Origin
     - lower left corner at (0, 0) in both the DEF and the GDS
   * - Orientation as delivered
     - R0, signal ports on the west edge
   * - Partitions, 1,321.44 x 850.50 um each
     - NW in R0 at (0, 1,213.38), NE in MY at (1,361.28, 1,213.38), SW in MX at (0, 0), SE in R180 at (1,361.28, 0)
   * - Spine and channel
     - spine from y = 850.50 to 1,213.38 um, channel from x = 1,321.44 to 1,361.28 um
   * - SRAM macros
     - 18 in all, a delay memory (RM_IHPSG13_2P_256x16_c2_bm_bist) and a sum memory (RM_IHPSG13_1P_256x64_c2_bm_bist) for each of the eight hypotheses, the header buffer (RM_IHPSG13_1P_256x64_c2_bm_bist) and the candidate table (RM_IHPSG13_1P_256x32_c2_bm_bist)
   * - Metal layers
     - Metal1 to TopMetal2

The block may be placed in any orientation that keeps the west edge against the front end, which in practice means R0 or MX. MX puts ``s_axis_tdata[0]`` at the north end of the pin window, so the front end's pins must then be mirrored as well.

Layers
~~~~~~

The partitions route their signals on Metal1 to Metal5 and carry their supply straps on TopMetal1. Each partition's GDS also holds floating TopMetal2 fill, in bands between the lines of the top's straps, because the kit's global TopMetal2 density minimum (25%) is judged on the partition alone: 4,646 pieces of at most 10 x 8.4 um, 33.92% of the partition, 4 um clear of a strap and 4 um inside the partition's outline. The partition's abstract does not show this fill; the top keeps its TopMetal2 wires off it with routing obstructions 1 um wider than each band (92 in all), and the top's fill step stops unless the partitions' fill stands at least 3.0 um from every TopMetal2 shape of the top. The top routes on Metal2 to TopMetal2, runs the H-tree on TopMetal1 and TopMetal2, and lays supply straps on TopMetal2 over the whole die and on TopMetal1 in the spine and the channel. The top's TopMetal2 wires keep a routing keep-out of 3.0 um along each long edge of the 10 um straps, so that with the layer's 2.0 um spacing they stand at least 5.0 um from a strap, as the kit's wide-line rule (TM2.bR) asks beside a line over 2.5 um wide. The chip may route over the block on no layer, since TopMetal2 is the last metal of the kit. Sign-off of the block assumed nothing above it.

Keep-out
~~~~~~~~

The layout stays inside its outline on every layer. In the GDS of |run| the top cell's box is the outline, (0, 0; 2,682.72, 2,063.88). On the north, east and south edges the nearest shapes are fill, 1.2 um inside the outline on Activ, 1.0 um on Metal1 to Metal5 and 2.0 um on TopMetal1 and TopMetal2. The east edge is also the outer edge of the NE and SE partitions, and there their own wires come nearer, 0.38 um inside the outline on Metal4, 1.34 um on Metal2 and about 0.8 um on Metal3 and Metal5. Each of these distances is at least the kit's minimum space of its layer, of which TopMetal2's 2.0 um is the largest. The straps lie 25.24 um from the north and south edges, so TopMetal2's 5.0 um spacing beside long wide lines (TM2.bR), which concerns drawn lines only, holds across these edges as well.

We therefore ask for no keep-out. The chip's cells and wires may come up to the north, east and south edges on every layer. The one exception is a chip wire of 10 um or more in width running along the east edge on Metal2 to Metal5, which must stay 0.3 um outside it, because the technology LEF's spacing table asks 0.60 um beside such a wire and the partitions' wires lie 0.38 um inside on Metal4. On the west edge the front end may abut, and its wires meet the pins at x = 0. A chip strap that joins one of the block's TopMetal2 straps stays on that strap's track (see Power).

Pins
----

All signal ports lie on the west edge in one window from y = 936.5 to 1,127.4 um, inside the spine. The pins are 0.72 um deep and 0.20 um wide, at x = 0 to 0.72 um, on a pitch of 0.84 um. They alternate between Metal3 and Metal5, starting with Metal3 at the south, which gives each layer a pitch of 1.68 um. Buses run from bit 0 at the south, in the front end's bit order. The order is that of the layout's pin list (``flow/sfs_top.pins``).

.. list-table::
   :header-rows: 1

   * - Ports, south to north
     - Pins
     - Centre of the first pin, y (um)
   * - ``s_axis_tdata[0:31]``
     - 32
     - 936.60
   * - ``s_axis_tvalid``
     - 1
     - 963.48
   * - ``s_axis_tready``
     - 1
     - 964.32
   * - ``m_axis_tdata[0:63]``
     - 64
     - 965.16
   * - ``m_axis_tvalid``
     - 1
     - 1,018.92
   * - ``m_axis_tready``
     - 1
     - 1,019.76
   * - ``sof_strobe``
     - 1
     - 1,020.60
   * - ``rst_sym_n``
     - 1
     - 1,021.44
   * - ``clk_sym``
     - 1
     - 1,022.28
   * - ``scan_en``
     - 1
     - 1,023.12
   * - ``scan_mode``
     - 1
     - 1,023.96
   * - ``scan_in[0:19]``
     - 20
     - 1,024.80
   * - ``scan_out[0:19]``
     - 20
     - 1,041.60
   * - ``clk_apb``
     - 1
     - 1,058.40
   * - ``apb_presetn``
     - 1
     - 1,059.24
   * - ``apb_psel``
     - 1
     - 1,060.08
   * - ``apb_penable``
     - 1
     - 1,060.92
   * - ``apb_pwrite``
     - 1
     - 1,061.76
   * - ``apb_paddr[0:11]``
     - 12
     - 1,062.60
   * - ``apb_pwdata[0:31]``
     - 32
     - 1,072.68
   * - ``apb_prdata[0:31]``
     - 32
     - 1,099.56
   * - ``apb_pready``
     - 1
     - 1,126.44
   * - ``apb_pslverr``
     - 1
     - 1,127.28

Port budgets
~~~~~~~~~~~~

The constraints take each input as driven by an ``sg13g2_buf_4`` and load each output with 10 fF. Both hold only for the short wires of an abutting neighbour. A longer connection needs a repeater next to the pins. The budgets of the symbol clock's ports count from the edge at the ``clk_sym`` pin. Those of the APB and scan ports count from the mean clock arrival at their port registers, the reference that the constraints use (see Clocks). All minimum delays are 0 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - What the chip provides
   * - ``s_axis_tvalid``, ``s_axis_tdata``
     - input, 2.7 ns
     - valid at most 2.7 ns after the edge, and stable until the edge has reached the pin (R15)
   * - ``s_axis_tready``
     - output, 2.7 ns
     - capture within 2.7 ns of wire and setup
   * - ``m_axis_tvalid``, ``m_axis_tdata``
     - output, 3.0 ns
     - capture within 3.0 ns of wire and setup
   * - ``m_axis_tready``
     - input, 3.0 ns
     - valid at most 3.0 ns after the edge, and stable until the edge has reached the pin
   * - ``sof_strobe``
     - output, 3.3 ns
     - capture within 3.3 ns, across the die (see Carrier loop)
   * - ``apb_*`` but ``apb_presetn``
     - 10 ns each way
     - an APB3 master on ``clk_apb``, its inputs stable until the reference
   * - ``scan_in``, ``scan_out``
     - 2.0 ns each way, in shift only
     - ``scan_in`` stable until the reference (see Test)

In |run| the ports had 0.570 ns of setup slack from the pin at the slow corner (``sof_strobe`` the worst) and 0.584 / 0.206 ns of hold slack at the slow / fast corner (``m_axis_tready`` the worst at the fast corner). In release 1.2 (run whole-10) they had 0.604 ns of setup slack and 0.462 / 0.166 ns of hold slack. Records leave their pins at most 2.449 ns after the edge at the slow corner, against 3.466 ns that the budget allows.

Front end and record sink
~~~~~~~~~~~~~~~~~~~~~~~~~

The front end abuts the west edge. It offers at most one symbol per cycle and receives no back-pressure, as the interface specification describes (Hegemone-SFS interface, section Symbol stream). The input register loads ``s_axis_tdata`` in every cycle and ``s_axis_tvalid`` qualifies it, so the data may take any value while ``s_axis_tvalid`` is low.

The record sink takes ``m_axis_*`` at the same edge. A sink that holds ``m_axis_tready`` low loses records and does not stall the block, because a record that meets a full port is dropped and counted (Hegemone-SFS interface, section Records). A record accepted in the cycle in which the sink takes the one before it passes through a skid register, so the sink sees one cycle with ``m_axis_tvalid`` low between the two.

Carrier loop
~~~~~~~~~~~~

``sof_strobe`` is a one-cycle pulse on ``clk_sym``, and the carrier loop must sample it on ``clk_sym``. A synchronizer to another clock would lose it.

At the slow corner the strobe register is clocked 1.732 ns after the edge at the ``clk_sym`` pin, and the strobe reaches its pin at 2.596 ns (|run|, flat timing from the pin). The 3.3 ns output delay requires it by 3.166 ns, which leaves 0.570 ns. Because that budget was set with 10 fF at the pin, the wire to the first repeater has to come out of those 0.570 ns.

We estimate that wire with ``make strobe-repeater`` (``scripts/strobe_repeater.tcl``). It finds the cell that drives ``sof_strobe`` by query, which in |run| is ``output5983``, an ``sg13g2_buf_1`` 18 um from the pin. It times the strobe in the flat design on sign-off's parasitics, with the input of an ``sg13g2_buf_8`` repeater at the pin in place of the 10 fF, which leaves 0.580 ns. Between the pin and the repeater it then adds a wire of 2.38 ohm/um and 0.199 fF/um, the kit's fitted signal wire (2.07 ohm/um and 0.173 fF/um) with 15% added to both. The 15% covers the 12% that sign-off's extraction adds to capacitance at the slow corner (run record Compact outline). The block's own wire from the buffer to the pin is kept as extracted (50.8 ohm, 3.3 fF). Every delay is taken at the slow corner with the 5% derate.

Run strobe-1 (commit 67ea6c4, on the layout of |run|) gave the following. The added delay is taken at the repeater's output over that of a repeater at the pin, for the worse of the two edges.

.. list-table:: First repeater on ``sof_strobe``, port buffer ``sg13g2_buf_1``, run strobe-1 (estimate)
   :header-rows: 1

   * - Wire to the first repeater (um)
     - Added delay (ns)
     - Margin left (ns)
   * - 0
     - 0
     - 0.580
   * - 100
     - 0.148
     - 0.432
   * - 200
     - 0.287
     - 0.293
   * - 300
     - 0.415
     - 0.165
   * - 400
     - 0.546
     - 0.034
   * - 500
     - 0.673
     - -0.093
   * - 600
     - 0.799
     - -0.219

The margin stays non-negative up to 426 um, and the first 202 um use half of it. We therefore recommend that the first repeater sit within 200 um of the pin, which replaces the 350 um recommended for release 1.0. At 350 um the ``sg13g2_buf_1`` would leave only about 0.10 ns. These distances are estimates, because the chip's route and its layers are not known here, and the chip's timing must confirm them.

The release 1.0 estimate of 740 um was made for an ``sg13g2_buf_2``. To compare, the same run swapped the port buffer in the timing session alone. These are what-ifs, and no such layout was built.

.. list-table:: Port buffer what-if, run strobe-1 (estimate)
   :header-rows: 1

   * - Port buffer
     - Slack with a repeater at the pin (ns)
     - Largest distance (um)
     - Distance keeping half the margin (um)
   * - ``sg13g2_buf_1`` (layout)
     - 0.580
     - 426
     - 202
   * - ``sg13g2_buf_2`` (what-if)
     - 0.576
     - 735
     - 359
   * - ``sg13g2_buf_4`` (what-if)
     - 0.536
     - 983
     - 538

With an ``sg13g2_buf_2`` the first 359 um would use half the margin, as 350 um did in release 1.0's estimate. A larger buffer costs time at the pin, because the strobe register sits 272 um east of the port buffer and its output already carries 57 fF. Release 1.0's wire had 2.1 ohm/um, the kit's resistance without the 15%. With the kit's wire as it is (2.07 ohm/um, 0.173 fF/um), run strobe-2 (same commit and layout) gave 489 um for the layout's buffer and 233 um at half the margin.

In release 1.2 (run whole-10, the same script) the port buffer is ``output6005``, again an ``sg13g2_buf_1``, and the strobe has 0.604 ns of setup slack from the pin with the constraints' load and 0.613 ns with a repeater at the pin. The margin stays non-negative up to 458 um, and the first 220 um use half of it, so the recommendation of 200 um stands.

From the first repeater on, the 3.3 ns covers the rest of the route and the carrier loop's setup. With the wire estimate of the constraints (Hegemone-SFS constraints, section Peak chain), 0.25 ns for a repeater plus 0.6 ns/mm, and 0.1 ns of setup, the budget reaches about 4.9 mm. This holds if ``clk_sym`` reaches the carrier loop's register no earlier than it reaches the block's ``clk_sym`` pin. That figure is an estimate and was not taken from a layout.

Clocks
------

``clk_sym`` (150 MHz) enters at the west edge on Metal3 at y = 1,022.28 um. A buffer beside the pin starts the H-tree's trunk, which runs east on TopMetal2 at y = 1,031.94 um, the die's horizontal centre line and midway between two supply straps, to the root at the die centre. Two arms on TopMetal2 in the same gap take it to x = 660.48 and 2,022.24 um, where stubs on TopMetal1 reach a tap buffer beside each partition's clock pin. A fifth branch beside the root, behind two delay buffers, drives the tree of the top's registers, which is thereby delayed to the partitions' latency. The H-tree stage places these buffers by query (``flow/htree.tcl``, part of the hand-off).

.. list-table:: H-tree buffers, |run|
   :header-rows: 1

   * - Instance
     - Cell
     - x (um)
     - y (um)
     - Drives
   * - ``htree_trunk``
     - sg13g2_buf_16
     - 15.84
     - 1,035.72
     - the root
   * - ``htree_root``
     - sg13g2_buf_16
     - 1,341.60
     - 1,031.94
     - both arms and the first delay buffer
   * - ``htree_arm_west``, ``htree_arm_east``
     - sg13g2_buf_16
     - 660.00, 2,022.24
     - 1,031.94, 1,096.20
     - two taps each
   * - ``htree_tap_sw``, ``htree_tap_nw``
     - sg13g2_buf_8
     - 660.48
     - 854.28, 1,205.82
     - one partition's clock pin
   * - ``htree_tap_se``, ``htree_tap_ne``
     - sg13g2_buf_8
     - 2,022.24
     - 854.28, 1,202.04
     - one partition's clock pin
   * - ``htree_top_delay5777``
     - sg13g2_buf_8
     - 1,357.44
     - 1,031.94
     - the second delay buffer
   * - ``htree_top_delay5778``
     - sg13g2_buf_8
     - 1,354.08
     - 1,016.82
     - ``htree_top``
   * - ``htree_top``
     - sg13g2_buf_16
     - 1,348.32
     - 1,024.38
     - the top's tree, 3,872 clock pins

The H-tree stage names the two delay buffers with a number that follows the netlist, so a rebuild after a netlist change may number them differently.

Arrivals after the edge at the ``clk_sym`` pin are given below. The taps come from the tap check on the flat netlists, the port-register mean from sign-off's port skew item, and the other columns from the top's clock report at the finish stage, which takes the partitions' trees from their timing views.

.. list-table:: Clock arrivals (ns), |run|
   :header-rows: 1

   * - Corner
     - H-tree taps
     - Output registers
     - Port-register mean
     - Insertion delay
   * - slow
     - 0.713 to 0.714
     - 1.622 to 1.671
     - 1.639
     - 1.729
   * - typical
     - 0.446 to 0.447
     - 1.034 to 1.065
     - 1.034
     - 1.107
   * - fast
     - 0.297 to 0.298
     - 0.698 to 0.719
     - 0.698
     - 0.748

The insertion check on the flat netlists reads 1.575 to 1.891 ns at the slow corner, against the limit of 5.1 ns and the 2.4 ns that the output registers are held to.

Reference of the port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The constraints count the port budgets from the mean clock arrival at the port registers (``at_mean_arrival`` in the top's constraints), as the sign-off command defines it. The table gives that reference for both clocks, from sign-off's port skew items in |run|.

.. list-table:: Mean arrival at the port registers after the clock pin's edge (ns), |run|
   :header-rows: 1

   * - Corner
     - ``clk_sym``
     - ``clk_apb``
   * - slow
     - 1.639
     - 0.509
   * - typical
     - 1.034
     - 0.320
   * - fast
     - 0.698
     - 0.215

Counted from the ``clk_sym`` pin instead, outputs must leave about 1.7 ns sooner and inputs may change about 1.7 ns sooner after the edge. Only the setup of the inputs becomes easier. We therefore time the symbol clock's ports from the pin as well, with our flat timing script, and their budgets in the port table hold from the pin at the slow and fast corners. The APB and scan ports were timed from the mean reference only.

Hold at the symbol inputs (R15)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Finding R15 of the design review table (Design review) showed that the input registers, clocked well after the edge at the pin, missed hold when the front end's data could change right at the edge. The input paths now carry enough delay to meet hold against the pin's edge with a minimum input delay of 0 ns, at both corners. The front end must keep ``s_axis_tvalid`` and ``s_axis_tdata`` stable until the ``clk_sym`` edge has reached the block's pin. Its minimum clock-to-output and wire delay must cover any lead of its clock over the block's ``clk_sym`` pin. The same applies to the record sink's ``m_axis_tready``. In |run| the block had 0.206 ns to spare at the fast corner and 0.584 ns at the slow corner, and the chip must meet this rule without counting on that margin.

APB clock and crossings
~~~~~~~~~~~~~~~~~~~~~~~

``clk_apb`` (50 MHz) is asynchronous to ``clk_sym`` and needs no phase relation with it. It enters at y = 1,058.40 um and is buffered by a small tree at the west end (insertion 0.515 to 0.565 ns at the slow corner). All paths between the two clocks belong to the APB handshake or to the symbol reset passed into the APB side. Request and acknowledge each cross through a two-stage synchronizer, and the words held under them, which neither reset changes, are taken only on the synchronized strobe. The symbol reset reaches the APB side through a two-stage synchronizer of its own, which asserts at once, and one more ``clk_apb`` register before the state machine and the refusal of an access use it. Every crossing path is bounded inside the block at one period of the capturing clock. The chip's constraints should treat the two clocks as asynchronous at this block.

Scan shift
~~~~~~~~~~

In shift both clocks run at 25 MHz (40 ns) and in phase, as the shift constraints assume. Shift timing had 2.087 ns of setup slack at the slow corner and 0.081 ns of hold slack at the fast corner in sign-off.

Power
-----

The supply pins are the top's TopMetal2 straps, ``VDD`` and ``VSS``. They run east to west from x = 4.8 to 2,677.92 um and come from the top's power-grid script and its settings.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Layer and direction
     - TopMetal2, horizontal
   * - Width
     - 10 um
   * - Pitch of each net
     - 75.6 um, ``VDD`` and ``VSS`` 37.8 um apart
   * - First strap
     - ``VSS`` centred at y = 30.24 um, then ``VDD`` at y = 68.04 um
   * - Straps
     - 27 ``VSS`` (to y = 1,995.84 um), 27 ``VDD`` (to y = 2,033.64 um), symmetric about the line y = 1,031.94 um
   * - Lines in each partition's frame
     - 26.46 um plus whole multiples of 37.8 um from the partition's spine-facing edge, the same in all four copies
   * - Supply
     - 1.2 V nominal, 1.08 V at the slow corner

No metal lies above TopMetal2, so the chip's grid meets these straps at the west and east edges, on the same tracks and at the same width. Each strap must be fed at both ends. They stop 4.8 um inside the outline, so a chip strap that joins one overlaps the outline by that much on the strap's track. The block has no other supply pins, and the partitions' TopMetal1 straps are fed only through the top's straps.

The IR-drop limit of 3% per rail is shared between the levels, 1.0% for the top and 2.0% for the partition. Each level was analysed statically on the workload run's power. The top's sign-off takes ideal sources at both ends of each TopMetal2 strap, 1 um inside its end, so the drop along the straps is included. Each partition takes its TopMetal1 straps as ideal sources over their length.

.. list-table:: Static IR drop, |run|
   :header-rows: 1

   * - Level
     - Limit
     - ``VDD``
     - ``VSS``
   * - ``sfs_top``, fed at both ends
     - 1.0%
     - 0.385% (4.62 mV)
     - 0.334% (4.01 mV)
   * - ``sfs_corr``, each context
     - 2.0%
     - 0.142% (1.71 mV)
     - 0.131% (1.57 mV)
   * - Sum
     - 3.0%
     - 0.527%
     - 0.465%

The block draws 359 mW at the typical corner on the workload run (each partition 80.0 mW), from activity without cell delays, so glitch power is left out. A feed at one end of the straps only was not analysed.

Resets
------

Both resets are asynchronous and active low. Each is synchronized inside the block (asynchronous assertion, synchronous release), and the chip may assert and release them in any order. Their minimum lengths and effects are given in the interface specification (Hegemone-SFS interface, section Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``rst_sym_n``
     - 80 ns
     - the symbol domain and the four partitions, while the APB side ends every access that needs them with ``apb_pslverr``
   * - ``apb_presetn``
     - 80 ns
     - the APB interface and its side of the handshake, while the symbol domain keeps running

In shift both resets must be held high (see Test).

Test
----

Scan is full, with 20 chains and 19,994 flops in all. Partition k (NE, SE, SW, NW for k = 0 to 3) has its four chains on ``scan_in`` and ``scan_out`` bits 4k to 4k + 3, and the top's four chains use bits 16 to 19.

.. list-table:: Scan chains, |run|
   :header-rows: 1

   * - Bits
     - Chains
     - Clock
     - Flops each
   * - 0, 4, 8, 12
     - chain 0 of NE, SE, SW, NW
     - ``clk_sym``
     - 1,002
   * - 1, 5, 9, 13
     - chain 1 of NE, SE, SW, NW
     - ``clk_sym``
     - 1,002
   * - 2, 6, 10, 14
     - chain 2 of NE, SE, SW, NW
     - ``clk_sym``
     - 1,002
   * - 3, 7, 11, 15
     - chain 3 of NE, SE, SW, NW
     - ``clk_sym``
     - 1,003
   * - 16, 17, 19
     - top chains
     - ``clk_sym``
     - 1,290
   * - 18
     - top chain
     - ``clk_apb``
     - 88

In shift the tester must hold:

- ``scan_en`` and ``scan_mode`` high. ``scan_en`` is also the test enable of the hypotheses' clock gates and opens them all.
- ``rst_sym_n`` and ``apb_presetn`` high. With ``scan_mode`` high the reset synchronizers are bypassed, and shift was timed only with both resets released.
- ``clk_sym`` and ``clk_apb`` at 25 MHz and in phase. ``scan_in`` must be valid at most 2.0 ns after the mean arrival at the port registers (1.639 ns after the pin's edge at the slow corner) and stable until that arrival. ``scan_out`` leaves 2.0 ns of the period to the tester.

One load of the longest chain (1,290 flops) takes 51.6 us at 25 MHz. In functional use ``scan_en`` and ``scan_mode`` must be low. The scan shift simulation of the routed netlists pushed 7,106 bits through all 20 chains with none wrong.

Hand-off views
--------------

``make handoff`` collects the views in ``build/handoff/``, 72 files in run handoff-9 (commit 5db9456, the same layout as |run|). Corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C, with the memories' fast views at -55 C).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
     - Corner
   * - ``sfs_top/sfs_top.gds``
     - the assembled layout, with the four partitions, the kit's cells and the memories merged in, and the metal and Activ fill of both levels
     - GDS merge, then the top's fill
     - all
   * - ``sfs_top/sfs_top.v``
     - the top's routed netlist, with ``sfs_corr`` as four instances
     - layout flow, finish stage
     - all
   * - ``sfs_top/sfs_top_{slow,typ,fast}.spef``
     - parasitics of the top's nets, without the partitions
     - sign-off's extraction in the top's slack run
     - one file each
   * - ``sfs_top/constraints/``
     - the project's SDC of the top: ``sfs_settings.sdc``, ``sfs_top.sdc``, ``sfs_top_func.sdc``, ``sfs_top_shift.sdc``
     - source
     - all
   * - ``sfs_top/sdc/sfs_top_{func,shift}_{slow,typ,fast}.sdc``
     - stand-alone constraints of the top, one file per mode and corner, with each port budget's reference pin resolved
     - a timing session per file on sign-off's parasitics
     - one file each
   * - ``sfs_corr/sfs_corr.gds``
     - the partition's layout with its cells, memories and fill, TopMetal2 fill between the lines of the top's straps
     - GDS merge of the partition, then its fill
     - all
   * - ``sfs_corr/sfs_corr.lef``
     - the partition's abstract: outline, signal pins on Metal4, supply pins on TopMetal1, Metal1 to TopMetal1 obstructed
     - abstract step on the routed partition
     - all
   * - ``sfs_corr/sfs_corr.v``
     - the partition's routed netlist, without fill cells
     - layout flow, finish stage
     - all
   * - ``sfs_corr/sfs_corr_{slow,typ,fast}.lib``
     - timing models of the partition in func mode, without input drivers and with the scan inputs free
     - abstract step on the routed partition, one session per corner
     - one file each, on nominal parasitics (estimate at slow and fast)
   * - ``sfs_corr/sfs_corr_{slow,typ,fast}.spef``
     - the partition's parasitics
     - sign-off's extraction in the slack run of context ne, which all contexts share
     - one file each
   * - ``sfs_corr/constraints/``
     - the project's SDC of the partition: ``sfs_settings.sdc``, ``sfs_corr.sdc``, ``sfs_corr_func.sdc``, ``sfs_corr_shift.sdc``, ``sfs_corr_context.sdc``
     - source
     - all
   * - ``sfs_corr/sdc/sfs_corr_{func,shift}_{ne,se,sw,nw}_{slow,typ,fast}.sdc``
     - stand-alone constraints of the partition, one file per mode, context and corner, with the context's budgets and each reference pin resolved
     - a timing session per file on sign-off's parasitics
     - one file each
   * - ``clock/htree.tcl``
     - the H-tree stage's script
     - source
     -
   * - ``clock/clock_{slow,typ,fast}.rpt``
     - ``clk_sym`` arrivals after the pin: taps, register groups, memories, insertion and skew
     - the top's clock report at the finish stage
     - one file each, nominal parasitics
   * - ``clock/taps_{slow,typ,fast}.log``
     - H-tree tap arrivals against the 150 ps window
     - tap check on the flat netlists
     - one file each, sign-off's parasitics
   * - ``flat_timing/flat_{func,shift}-{slow,fast}-mean.{rpt,log}``
     - flat timing of the top and the four partitions from the mean reference
     - flat timing check
     - slow and fast, sign-off's parasitics
   * - ``flat_timing/flat_func-{slow,fast}-pin.{rpt,log}``
     - flat timing of the ports from the ``clk_sym`` pin
     - flat timing check
     - slow and fast, sign-off's parasitics

The project's SDC reads the sign-off command's helper for the mean-arrival reference and cannot be read without it. It is handed off because only it carries the derivation of the budgets and the reasons for the exceptions. The stand-alone files name only ports, pins, clocks and the input driver cell, and any timer can read them. ``make handoff`` fails unless a fresh timing session that reads only the hand-off reproduces sign-off's worst setup and hold slacks with each of them, within 1 ps (Hegemone-SFS constraints, section Hand-off constraints). In handoff-9 all 30 files passed. That session reads the flow platform's cell Liberty, as the flow and sign-off do. The PDK's newer copy of it gives less setup slack at the slow corner, and ``make liberty-timing`` times the design with it (run record Timing with the PDK's newer cell Liberty).

Sign-off extracts each layout itself, with the capacitance scaled by 1.12 at the slow corner and by 0.88 at the fast one, and the SPEF files are that extraction. The partition's timing models and the clock reports read the flow's single nominal extraction at every corner, so their figures are estimates beside sign-off's. The flat timing reads sign-off's parasitics of both levels and times cells by their tables alone, as sign-off does (run record Flat path inside a partition). Neither extraction sees the fill, which is in the GDS only. The hand-off has no abstract or timing model of ``sfs_top`` itself.

What integration must confirm
-----------------------------

- The start field's scrambling sequence. The chips are scrambled by the sequence that the specification defines (Hegemone-SFS specification, section Start field), ``sfs_pkg::SOSF_SCRAMBLE``, which we chose to break the repetition of the Walsh-Hadamard rows (R12). It has not been compared with the sequence of the DVB-S2X edition that the demodulator follows. The sequence is fixed in the correlators' logic, so a different one means a change to the package and the reference model and a new build and sign-off of both levels.
- Density. Both levels carry metal and Activ fill in their GDS, and sign-off checks the kit's density rules at each level. Each level passes all of them alone, the partition with its own TopMetal2 fill (see Layers). TopMetal2 stands at 33.92% of the partition and 56.78% of the assembled top in |run|. Windows that take in both the block and the chip around it are left to the chip's own check. The fill is in the GDS only, so neither extraction nor sign-off timing includes its capacitance.
- The feed at both ends of every TopMetal2 strap (see Power).
- DRC of the assembled GDS. In |run| the top's DRC passed with the kit's extra rules (1,260 s), taking the partitions as black boxes on their passing runs and the kit's memories as black boxes. The kit's one-port memory RM_IHPSG13_1P_256x64_c2_bm_bist has Metal1 pin shapes off the 5 nm grid (metal1_pin_Offgrid) in its own layout. Runs whole-3 and whole-4 (Whole sign-off), which checked inside the partitions while their runs were open, found 8,192 of them in the partitions' eight copies. A flat DRC of the chip that enters the kit's memories will report them.
- Timing of the APB and scan ports from their clock pins, which was not run (see Reference of the port budgets).
- Capture timing. The constraints have a func and a shift mode. A capture cycle with ``scan_mode`` high and ``scan_en`` low is not a mode of its own, and no test patterns were generated.
- The items still open in the project's status list (Hegemone-SFS, section Status). The thinnest margins of the block are flat setup of 0.305 ns at the slow corner (``m_axis_tready``) and flat hold of 0.053 ns at the fast corner (``m_axis_tdata[35]``), both from the mean reference on sign-off's parasitics, sign-off hold of 0.081 ns at the fast corner (``scan_in[16]`` into the input register in the functional mode), and hold cells at 1.10% of the 2% limit in the partition.
