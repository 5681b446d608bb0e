Hegemone-SFS integration notes
==============================

.. |run| replace:: whole-2 (commit 8753801)

Hegemone-SFS goes into the demodulator as one hard block, ``sfs_top``, complete down to its GDS. It holds the four correlator partitions, the top's logic and 18 SRAM macros. It has one functional clock at 150 MHz, an APB clock, two resets, a scan interface and one supply pair on TopMetal2, and all of its signal ports lie in one window on the west edge. The function is given in the specification (Hegemone-SFS specification) and the behaviour at the ports in the interface specification (Hegemone-SFS interface). These notes give what the chip needs to place, connect, power, time and test the block.

Unless a table says otherwise, the figures come from run |run|, the whole sign-off from a clean checkout that passed at every level, as the run table (Runs) lists it.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 2,908.32 x 2,237.76 um (6.508 mm2, 1.300:1), the layout's boundary
   * - Origin
     - lower left corner at (0, 0) in both the DEF and the GDS
   * - Orientation as delivered
     - R0, signal ports on the west edge
   * - Partitions, 1,434.24 x 786.24 um each
     - NW in R0 at (0, 1,451.52), NE in MY at (1,474.08, 1,451.52), SW in MX at (0, 0), SE in R180 at (1,474.08, 0)
   * - Spine and channel
     - spine from y = 786.24 to 1,451.52 um, channel from x = 1,434.24 to 1,474.08 um
   * - SRAM macros
     - 18 in all, a delay memory (RM_IHPSG13_2P_256x16_c2_bm_bist) and a sum memory (RM_IHPSG13_1P_256x64_c2_bm_bist) for each of the eight hypotheses, the header buffer (RM_IHPSG13_1P_256x64_c2_bm_bist) and the candidate table (RM_IHPSG13_1P_256x32_c2_bm_bist)
   * - Metal layers
     - Metal1 to TopMetal2

The block may be placed in any orientation that keeps the west edge against the front end, which in practice means R0 or MX. MX puts ``s_axis_tdata[0]`` at the north end of the pin window, so the front end's pins must then be mirrored as well.

Layers
~~~~~~

The partitions route their signals on Metal1 to Metal5 and carry their supply straps on TopMetal1. The top routes on Metal2 to TopMetal2, runs the H-tree on TopMetal1 and TopMetal2, and lays supply straps on TopMetal2 over the whole die and on TopMetal1 in the spine and the channel. The chip may route over the block on no layer, since TopMetal2 is the last metal of the kit. Sign-off of the block assumed nothing above it.

Keep-out
~~~~~~~~

The layout stays inside its outline except in the channel between the partitions (x = 1,436.6 to 1,471.7 um). There the fill cells of the outer rows reach 0.22 um beyond the north and south edges, and the channel's TopMetal1 strap with its via stack reaches 0.63 um beyond them. We measured this on the GDS of |run|. Sign-off checks each level inside its outline and does not see it.

We ask for a keep-out of 3 um along the north, east and south edges, for the chip's cells and for its wires on all layers. That covers the overhang and the 2.0 um spacing of TopMetal2. Only the TopMetal2 straps that join the block's supply (see Power) cross it. On the west edge the front end may abut, and its wires meet the pins at x = 0.

Pins
----

All signal ports lie on the west edge in one window from y = 1,023.4 to 1,214.3 um, inside the spine. The pins are 0.72 um deep and 0.20 um wide, at x = 0 to 0.72 um, on a pitch of 0.84 um. They alternate between Metal3 and Metal5, starting with Metal3 at the south, which gives each layer a pitch of 1.68 um. Buses run from bit 0 at the south, in the front end's bit order. The order is that of the layout's pin list (``flow/sfs_top.pins``).

.. list-table::
   :header-rows: 1

   * - Ports, south to north
     - Pins
     - Centre of the first pin, y (um)
   * - ``s_axis_tdata[0:31]``
     - 32
     - 1,023.54
   * - ``s_axis_tvalid``
     - 1
     - 1,050.42
   * - ``s_axis_tready``
     - 1
     - 1,051.26
   * - ``m_axis_tdata[0:63]``
     - 64
     - 1,052.10
   * - ``m_axis_tvalid``
     - 1
     - 1,105.86
   * - ``m_axis_tready``
     - 1
     - 1,106.70
   * - ``sof_strobe``
     - 1
     - 1,107.54
   * - ``rst_sym_n``
     - 1
     - 1,108.38
   * - ``clk_sym``
     - 1
     - 1,109.22
   * - ``scan_en``
     - 1
     - 1,110.06
   * - ``scan_mode``
     - 1
     - 1,110.90
   * - ``scan_in[0:19]``
     - 20
     - 1,111.74
   * - ``scan_out[0:19]``
     - 20
     - 1,128.54
   * - ``clk_apb``
     - 1
     - 1,145.34
   * - ``apb_presetn``
     - 1
     - 1,146.18
   * - ``apb_psel``
     - 1
     - 1,147.02
   * - ``apb_penable``
     - 1
     - 1,147.86
   * - ``apb_pwrite``
     - 1
     - 1,148.70
   * - ``apb_paddr[0:11]``
     - 12
     - 1,149.54
   * - ``apb_pwdata[0:31]``
     - 32
     - 1,159.62
   * - ``apb_prdata[0:31]``
     - 32
     - 1,186.50
   * - ``apb_pready``
     - 1
     - 1,213.38
   * - ``apb_pslverr``
     - 1
     - 1,214.22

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

In |run| the ports had 0.302 ns of setup slack from the pin at the slow corner (``sof_strobe`` the worst) and 0.151 / 0.008 ns of hold slack at the slow / fast corner (``s_axis_tvalid`` the worst at the fast corner). Records leave their pins at most 3.010 ns after the edge at the slow corner, against 3.466 ns that the budget allows.

Front end and record sink
~~~~~~~~~~~~~~~~~~~~~~~~~

The front end abuts the west edge. It offers at most one symbol per cycle and receives no back-pressure, as the interface specification describes (Hegemone-SFS interface, section Symbol stream). The record sink takes ``m_axis_*`` at the same edge. A sink that holds ``m_axis_tready`` low loses records and does not stall the block, because a record that meets a full port is dropped and counted (Hegemone-SFS interface, section Records).

Carrier loop
~~~~~~~~~~~~

``sof_strobe`` is a one-cycle pulse on ``clk_sym``, and the carrier loop must sample it on ``clk_sym``. A synchronizer to another clock would lose it.

At the slow corner the strobe register is clocked 2.032 ns after the edge at the ``clk_sym`` pin, and the strobe reaches its pin at 2.864 ns (|run|, flat timing from the pin). The 3.3 ns output delay requires it by 3.166 ns, which leaves 0.302 ns. Because that budget was set with 10 fF at the pin, the wire to the first repeater has to come out of those 0.302 ns.

We estimated that wire at the slow corner with the 5% derate. The pin's port buffer (``sg13g2_buf_2``) drives a wire of 2.1 ohm/um and 0.2 fF/um, which is the kit's average signal wire with 15% added, into an ``sg13g2_buf_8`` repeater. The table gives the delay at the repeater's output over that of a repeater at the pin.

.. list-table::
   :header-rows: 1

   * - Wire to the first repeater (um)
     - Added delay (ns)
   * - 100
     - 0.08
   * - 200
     - 0.15
   * - 300
     - 0.23
   * - 400
     - 0.30

The first repeater must therefore sit within about 400 um of the pin. We recommend 200 um, which keeps half of the margin against the error of the estimate. From that repeater on, the 3.3 ns covers the rest of the route and the carrier loop's setup. With the wire estimate of the constraints (Hegemone-SFS constraints, section Peak chain), 0.25 ns for a repeater plus 0.6 ns/mm, and 0.1 ns of setup, the budget reaches about 4.9 mm. This holds if ``clk_sym`` reaches the carrier loop's register no earlier than it reaches the block's ``clk_sym`` pin. All of these figures are estimates and were not taken from a layout.

Clocks
------

``clk_sym`` (150 MHz) enters at the west edge on Metal3 at y = 1,109.22 um. A buffer beside the pin starts the H-tree's trunk, which runs east on TopMetal2 at y = 1,128.70 um, midway between two supply straps, to the root at the die centre. Two arms take it to x = 717.12 and 2,191.20 um, where stubs on TopMetal1 reach a tap buffer beside each partition's clock pin. A fifth branch beside the root drives the tree of the top's registers, which is delayed to the partitions' latency. The H-tree stage places these buffers by query (``flow/htree.tcl``, part of the hand-off).

.. list-table:: H-tree buffers, |run|
   :header-rows: 1

   * - Instance
     - Cell
     - x (um)
     - y (um)
     - Drives
   * - ``htree_trunk``
     - sg13g2_buf_16
     - 14.88
     - 1,130.22
     - the root
   * - ``htree_root``
     - sg13g2_buf_16
     - 1,453.92
     - 1,134.00
     - both arms and the top's branch
   * - ``htree_arm_west``, ``htree_arm_east``
     - sg13g2_buf_16
     - 717.12, 2,191.20
     - 1,130.22, 1,179.36
     - two taps each
   * - ``htree_tap_sw``, ``htree_tap_nw``
     - sg13g2_buf_8
     - 717.12
     - 790.02, 1,443.96
     - one partition's clock pin
   * - ``htree_tap_se``, ``htree_tap_ne``
     - sg13g2_buf_8
     - 2,191.20
     - 790.02, 1,443.96
     - one partition's clock pin
   * - ``htree_top``
     - sg13g2_buf_16
     - 1,458.24
     - 1,122.66
     - the top's tree, 3,806 clock pins

Arrivals after the edge at the ``clk_sym`` pin are given below. The taps come from the tap check on the flat netlists, the port-register mean from sign-off's port skew item, and the other columns from the top's clock report at the finish stage, which takes the partitions' trees from their timing views.

.. list-table:: Clock arrivals (ns), |run|
   :header-rows: 1

   * - Corner
     - H-tree taps
     - Output registers
     - Port-register mean
     - Insertion delay
   * - slow
     - 0.666 to 0.670
     - 2.003 to 2.032
     - 1.983
     - 2.082
   * - typical
     - 0.421 to 0.423
     - 1.269 to 1.285
     - 1.251
     - 1.329
   * - fast
     - 0.281 to 0.283
     - 0.858 to 0.866
     - 0.849
     - 0.906

The insertion check on the flat netlists reads 1.906 to 2.146 ns at the slow corner, against the limit of 5.1 ns and the 2.4 ns that the output registers are held to.

Reference of the port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The constraints count the port budgets from the mean clock arrival at the port registers (``at_mean_arrival`` in the top's constraints), as the sign-off command defines it. The table gives that reference for both clocks, from sign-off's port skew items in |run|.

.. list-table:: Mean arrival at the port registers after the clock pin's edge (ns), |run|
   :header-rows: 1

   * - Corner
     - ``clk_sym``
     - ``clk_apb``
   * - slow
     - 1.983
     - 0.506
   * - typical
     - 1.251
     - 0.319
   * - fast
     - 0.849
     - 0.213

Counted from the ``clk_sym`` pin instead, outputs must leave about 2 ns sooner and inputs may change about 2 ns sooner after the edge. Only the setup of the inputs becomes easier. We therefore time the symbol clock's ports from the pin as well, with our flat timing script, and their budgets in the port table hold from the pin at the slow and fast corners. The APB and scan ports were timed from the mean reference only.

Hold at the symbol inputs (R15)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Finding R15 of the design review table (Design review) showed that the input registers, clocked about 2 ns after the pin at the slow corner, missed hold when the front end's data could change right at the edge. The input paths now carry enough delay to meet hold against the pin's edge with a minimum input delay of 0 ns, at both corners. The front end must keep ``s_axis_tvalid`` and ``s_axis_tdata`` stable until the ``clk_sym`` edge has reached the block's pin. Its minimum clock-to-output and wire delay must cover any lead of its clock over the block's ``clk_sym`` pin. The same applies to the record sink's ``m_axis_tready``. In |run| the block had 0.008 ns to spare at the fast corner, so the chip must meet this rule at that corner without help from the block.

APB clock and crossings
~~~~~~~~~~~~~~~~~~~~~~~

``clk_apb`` (50 MHz) is asynchronous to ``clk_sym`` and needs no phase relation with it. It enters at y = 1,145.34 um and is buffered by a small tree at the west end (insertion 0.505 to 0.518 ns, skew 0.012 ns at the slow corner). All paths between the two clocks belongs to the APB handshake or to the symbol reset passed into the APB side. Each crossing has two-stage synchronizers and is bounded inside the block at one period of the capturing clock. The chip's constraints should treat the two clocks as asynchronous at this block.

Scan shift
~~~~~~~~~~

In shift both clocks run at 25 MHz (40 ns) and in phase, as the shift constraints assume. Shift timing had 2.113 ns of setup slack at the slow corner and 0.045 ns of hold slack at the fast corner in sign-off.

Power
-----

The supply pins are the top's TopMetal2 straps, ``VDD`` and ``VSS``. They run east to west from x = 4.8 to 2,903.52 um and come from the top's power-grid script and its settings.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Layer and direction
     - TopMetal2, horizontal
   * - Width
     - 2.2 um
   * - Pitch of each net
     - 75.6 um, ``VDD`` and ``VSS`` 37.8 um apart
   * - First strap
     - ``VSS`` centred at y = 13.6 um, then ``VDD`` at y = 51.4 um
   * - Straps
     - 29 ``VDD`` (to y = 2,168.2 um), 30 ``VSS`` (to y = 2,206.0 um)
   * - Supply
     - 1.2 V nominal, 1.08 V at the slow corner

The chip's grid must meet these straps at the same positions and width. They stop 4.8 um inside the outline, so a chip strap that joins one from the east or the west overlaps the outline by that much on the strap's track. The block has no other supply pins, and the partitions' TopMetal1 straps are fed only through the top's straps.

The IR-drop limit of 3% per rail is shared between the levels, 1.0% for the top and 2.0% for the partition. Each level was analysed statically on the workload run's power, with its supply pins taken as ideal sources. The top took its TopMetal2 straps over their whole length and each partition its TopMetal1 straps.

.. list-table:: Static IR drop, |run|
   :header-rows: 1

   * - Level
     - Limit
     - ``VDD``
     - ``VSS``
   * - ``sfs_top``
     - 1.0%
     - 0.214% (2.56 mV)
     - 0.198% (2.38 mV)
   * - ``sfs_corr``, each context
     - 2.0%
     - 0.164% (1.97 mV)
     - 0.227% (2.73 mV)
   * - Sum
     - 3.0%
     - 0.378%
     - 0.425%

The block draws 397 mW at the typical corner on the workload run (each partition 88.4 mW), from activity without cell delays, so glitch power is left out.

Because the straps were ideal sources along their whole length, the chip must feed them along their length as well, for example from bumps or pads over the straps. A grid that feeds them only at their east and west ends adds a drop along the straps that sign-off did not see. We estimate it from TopMetal2's 0.0145 ohm per square and the 397 mW spread evenly over the die. Fed from both ends, each rail loses about 27 mV (2.2%) more, which takes the sum to about 2.6% of the 3%. Fed from one end, it loses about 107 mV (8.9%), which fails the limit.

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

Scan is full, with 20 chains and 19,928 flops in all. Partition k (NE, SE, SW, NW for k = 0 to 3) has its four chains on ``scan_in`` and ``scan_out`` bits 4k to 4k + 3, and the top's four chains use bits 16 to 19.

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
     - 1,268
   * - 18
     - top chain
     - ``clk_apb``
     - 88

In shift the tester must hold:

- ``scan_en`` and ``scan_mode`` high. ``scan_en`` is also the test enable of the hypotheses' clock gates and opens them all.
- ``rst_sym_n`` and ``apb_presetn`` high. With ``scan_mode`` high the reset synchronizers are bypassed, and shift was timed only with both resets released.
- ``clk_sym`` and ``clk_apb`` at 25 MHz and in phase. ``scan_in`` must be valid at most 2.0 ns after the mean arrival at the port registers (1.983 ns after the pin's edge at the slow corner) and stable until that arrival. ``scan_out`` leaves 2.0 ns of the period to the tester.

One load of the longest chain (1,268 flops) takes 50.7 us at 25 MHz. In functional use ``scan_en`` and ``scan_mode`` must be low. The scan shift simulation of the routed netlists pushed 6,732 bits through all 20 chains with none wrong.

Hand-off views
--------------

``make handoff`` collects the views in ``build/handoff/``, 41 files in |run|. Corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C, with the memories' fast views at -55 C).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
     - Corner
   * - ``sfs_top/sfs_top.gds``
     - the assembled layout, with the four partitions, the kit's cells and the memories merged in
     - GDS merge after the top's fill
     - all
   * - ``sfs_top/sfs_top.v``
     - the top's routed netlist, with ``sfs_corr`` as four instances
     - layout flow, finish stage
     - all
   * - ``sfs_top/sfs_top.spef``
     - parasitics of the top's nets, without the partitions
     - extraction at the finish stage
     - nominal, used at all corners (estimate)
   * - ``sfs_corr/sfs_corr.gds``
     - the partition's layout with its cells and memories
     - GDS merge of the partition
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
     - the partition's parasitics, one extraction under three names
     - extraction at the finish stage
     - nominal in all three (estimate)
   * - constraints of both levels
     - constraints written from the final timing session with each port budget's reference pin resolved, one file per level, mode and context
     - final timing session of each level
     - all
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
     - one file each, nominal parasitics
   * - ``flat_timing/flat_{func,shift}-{slow,fast}-mean.{rpt,log}``
     - flat timing of the top and the four partitions from the mean reference
     - flat timing check
     - slow and fast, nominal parasitics (estimate)
   * - ``flat_timing/flat_func-{slow,fast}-pin.{rpt,log}``
     - flat timing of the ports from the ``clk_sym`` pin
     - flat timing check
     - slow and fast, nominal parasitics (estimate)

The hand-off of |run| held, instead of the constraints row, the constraint sources of both levels and the partition's func constraints written from its final stage. The sources read the sign-off command's helper for the mean-arrival reference and cannot be read without it.

All SPEF files in the hand-off are nominal, because the kit's extraction rules have one corner, and the flat timing and the partition's timing models read them at each corner. Sign-off extracts the layouts itself, with the capacitance scaled by 1.12 at the slow corner and by 0.88 at the fast one. Its slacks are the signed-off figures, and the views' timing is an estimate beside them. The hand-off has no abstract or timing model of ``sfs_top`` itself.

What integration must confirm
-----------------------------

- The start field's scrambling sequence. The chips are scrambled by the sequence that the specification defines (Hegemone-SFS specification, section Start field), ``sfs_pkg::SOSF_SCRAMBLE``, which we chose to break the repetition of the Walsh-Hadamard rows (R12). It has not been compared with the sequence of the DVB-S2X edition that the demodulator follows. The sequence is fixed in the correlators' logic, so a different one means a change to the package and the reference model and a new build and sign-off of both levels.
- Density. The block carries fill cells but no metal or active fill, and its density rules were not checked. The kit asks for at least 35% on Metal1 to Metal5 and 25% on TopMetal1 and TopMetal2 in every 200 um window, and the straps alone cover about 6% of TopMetal2. Fill must be added at chip level over the block, or in the block with a new sign-off.
- The supply feed along the TopMetal2 straps (see Power).
- The overhang of the channel's shapes beyond the north and south edges (see Keep-out).
- A flat DRC of the assembled GDS. Each level passed DRC separately, the top with the partitions as black boxes, and only the antenna check was run flat on the assembled GDS.
- Timing of the APB and scan ports from their clock pins, which was not run (see Reference of the port budgets).
- Capture timing. The constraints have a func and a shift mode. A capture cycle with ``scan_mode`` high and ``scan_en`` low is not a mode of its own, and no test patterns were generated.
- The items still open in the project's status list (Hegemone-SFS, section Status). Margins at the top are thin: flat setup of 0.019 ns from ``m_axis_tready``, hold from the pin of 0.008 ns at the fast corner, and hold cells at 1.91% of the 2% limit. Release runs were made only for the top and for the partition in context ne. The placer spreads each partition hypothesis over both sides of a memory row, which the clock tree and the ECO work around inside the partition.
