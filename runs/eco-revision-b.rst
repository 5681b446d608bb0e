Revision B: the strobe mask by a metal-only change
=================================================

Revision B adds ``CTRL.STROBE_MASK`` (interface specification, section Strobe mask) to the routed top of release 1.2 through the ECO reserve, in the metal layers alone. The method is in the specification, section Revision B. This note is the ECO's record: what it took, what changed, its timing and what is left of the reserve. The stage's figures are from run whole-12 (commit 94f6cfb), which built revision A from a clean checkout and then the ECO; the trials eco-1 to eco-13 ran the stage on the build of run whole-11 and gave the same choices from eco-5 on.

.. image:: ../doc/images/sfs_top_revb_eco.png

The picture shows the spine around the change in run whole-12, with the 25 nets that the ECO routed highlighted.

Cells and clusters
------------------

.. list-table::
   :header-rows: 1

   * - Cluster
     - Cells taken
     - Function
     - Sum of distances to the pins joined (um)
   * - r0c2
     - ``sg13g2_nor2_1``
     - strobe gate, ``!(!strobe_pass || mask)`` into ``sof_strobe``
     - 355.7
   * - r1c2
     - ``sg13g2_sdfrbpq_1``, ``sg13g2_mux2_1``
     - mask register on ``clk_sym`` and its load enable
     - 998.6
   * - r1c3
     - ``sg13g2_nor2_1``, ``sg13g2_nand2_1``, two ``sg13g2_inv_1``, ``sg13g2_a21o_1``
     - read-back into ``ack_rdata[1]``
     - 684.0

Eight cells of three clusters are used, 8 of the top's 600 spare cells. The nets found by function were the inverted EXECUTE decode, the ``CTRL`` address decode, ``write`` inverted (``write`` itself runs on Metal5 and was not taken), ``ENABLE``'s load condition (true polarity, the output of an inverter into the AND-OR gate in front of the ``ENABLE`` register), write data bit 1 from its register, and ``!strobe_pass`` at the input of the inverter that drives ``strobe_pass``. The mask register's reset comes from a reset net of the lock state machine's registers, 12.8 um away, with 6 loads before the change and the same source as ``ENABLE``'s reset. The reserve check of run whole-12 lists the eight cells as used and finds every other spare cell as placed, every used input off its tie, and the 30 clusters with their full mix. It was seen to fail on a list that leaves out the A21O (its three inputs are not on a tie-low) and on one that names an unused XOR2 (its inputs are still on ties).

The reserve left at the top is 592 cells: 27 clusters untouched, r0c2 without one NOR2, r1c2 without one flop and its mux, and r1c3 without a NOR2, a NAND2, both inverters and the A21O. A second change in the same stretch of the spine would take its mux and flops from r1c3, whose mux and both flops are unused, or from a neighbouring cluster.

Masks
-----

The masks that change are Metal1 to Metal4 and Via1 to Via3, and the fill of Metal1 to Metal4 near the new wires. Base layers, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2, with their fill, are as in revision A. This is known three ways: sign-off's frozen check compares the final layout with revision A's routed top on Via4 to TopMetal2 and on the base layers, placement, pins, outline and clock tree, and found no change (run whole-12); the fill step of revision B wrote the same number of pieces as revision A's on Activ, Metal1, Metal5, TopMetal1 and TopMetal2 (run whole-12); and a layer by layer XOR of the two GDS files of trial eco-13, whose revision B GDS is byte for byte whole-12's, gave differences on Metal1 to Metal4 and Via1 to Via3 alone, inside a box from (285, 937) to (865, 1177) um.

.. list-table:: Layer XOR of revision B's GDS against revision A's, trial eco-13 (drawn shapes and fill, datatype 22)
   :header-rows: 1

   * - Layer
     - Differing pieces, drawn
     - Differing pieces, fill
   * - Metal1, Via1
     - 64, 62
     - 0, 0
   * - Metal2, Via2
     - 133, 133
     - 58, 0
   * - Metal3, Via3
     - 82, 52
     - 134, 0
   * - Metal4
     - 27
     - 128
   * - Via4 and above
     - 0
     - 0

Keeping Via4 and Metal5 took four steps, each from a failure of the one before:

- Taking nets by function alone picked ``write``, ``ENABLE``'s inverted load condition and ``strobe_pass``, whose wires run on Metal5. The router routes a net whose pins change again whole, and their Metal5 segments and Via4s went (trials eco-3 and eco-4). The stage now takes a net only if its wire stays below Metal5, and found equivalents for all but ``strobe_pass``, which must leave the strobe register's data pin.
- ``strobe_pass`` then kept its wire, but the router moved its via stack, Via4 included, 6.24 um east and shortened its Metal5 segment, with the net marked don't-touch or not (eco-5 to eco-7). The strobe register's data pin is 0.42 x 0.52 um, and its one way in lies under that stack.
- With the Metal5 path put back (eco-8), the XOR showed a neighbouring net whose Metal5 and Via4 had moved too: the router moved the wires of eleven neighbours to make room. Every other net with a wire above Metal4 was made a special net while the change routed; with ``strobe_pass`` among them the pin could not be reached (three violations, eco-9), and without it only ``strobe_pass``'s via moved, with six neighbours moved below Metal5 (eco-10). With every other net held, none moved (eco-11).
- The stage then puts ``strobe_pass``'s Metal5 path back as it was, and returns the Via4 to its place with a Via3 under it on the router's new Metal3 line, which passes below (eco-13). The router's own count of violations on the result is zero; were it not, the stage would leave the via moved and keep its Metal5 pad (eco-12), and the miss would be listed.

Nets and wire
-------------

The ECO routed 25 nets with 2,799 um of wire: 17 nets of revision A whose pins changed (9 of them tie nets that lost loads), the mask register's output under its new name, and 7 new nets. ``strobe_pass`` kept its wire less the way into the strobe register's pin, and was routed again only around its via stack. Sign-off counts 27 nets rerouted, because the mask register's output net counts once under its spare name and once under ``u_regs.strobe_mask``; its goal is 27.

.. list-table:: Longest new wires against the specification's reach (400 um, 0.24 ns at 0.6 ns/mm), run whole-12
   :header-rows: 1

   * - Net
     - Wire (um)
     - Loads
   * - ``ENABLE``'s load condition, to the mask's mux in r1c2
     - 512.2
     - 2
   * - ``u_regs.strobe_mask``, to r0c2, r1c3 and its chain
     - 372.2
     - 4
   * - the old data input of ``ack_rdata[1]``, to the A21O in r1c3
     - 212.0
     - 1
   * - ``ack_rdata[1]``'s new data input
     - 205.4
     - 1
   * - the strobe register's new data input
     - 203.0
     - 1

The load condition runs 512 um, beyond the reach figure, because the write data register, the decodes and the strobe register spread over 575 um of the spine (x = 288 to 863 um) and the mask register sits between them. At 0.6 ns/mm it is 0.31 ns, and the mask register's input keeps +1.446 ns of setup slack.

Timing
------

``make eco-paths`` times every pin that the change drives or reads on sign-off's parasitics of revision B's top, in each mode at the slow and fast corners, and each run repeats sign-off's worst slack within 1 ps. Shift mode gives the same hold and 33 ns more setup, because its clock is slower, so the table gives functional mode. Every figure is positive, and no new path needed the cluster's delay cell.

.. list-table:: Slack through the change's pins, functional mode, run whole-12 (ns)
   :header-rows: 1

   * - Pin
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - mask register D (mux output)
     - +1.446
     - +0.886
     - +4.563
     - +0.314
   * - mask register Q, to the gates and the chain
     - +4.542
     - +0.909
     - +5.749
     - +0.294
   * - ``sof_strobe`` D (strobe gate output)
     - +1.385
     - +1.315
     - +4.631
     - +0.431
   * - ``ack_rdata[1]`` D (A21O output)
     - +0.864
     - +1.340
     - +4.412
     - +0.483
   * - read-back NOR2, NAND2 and inverter outputs
     - +3.229
     - +1.340
     - +5.230
     - +0.483

Two endpoints of revision A lie on the change. ``ack_rdata[1]`` had +2.089 ns of setup at the slow corner in revision A and has +0.864 ns: its old data input, the output of a NAND4 of the read multiplexer, now runs 212 um to the A21O in r1c3, and the A21O's output 205 um back, which the reach figure of 400 um between two registers does not foresee for a path that already took about 4 ns. ``sof_strobe`` went from +1.921 to +1.385 ns. At the fast corner their hold went from +0.372 and +0.614 ns to +0.483 and +0.431 ns. The worst slacks of the top are those of revision A to 1 ps in every mode and corner, because the change's paths are not near them, and so are the flat checks, the fill bounds and the newer-Liberty figures of both tops, except the flat hold with the newer Liberty at the fast corner on the record ports: +0.006 ns in revision B against +0.001 ns in revision A.

Stage
-----

The stage reads revision A's final database, finds the nets and cells, edits, routes the 25 nets with every other net held, and writes the database, the netlist and the parasitics. Its routing took 4 s by its own report in run whole-12, and the whole stage well under a minute on 6 threads, because the router has 25 nets to route. The GDS and fill of revision B take about 4 minutes more, and its sign-off ran beside revision A's, with DRC in 1,118 s, LVS in 496 s and the mutants in 1,278 s. Each trial ran the stage on the routed top of run whole-11, whose DEF and GDS are byte for byte those of run whole-10: the rebuild of revision A is exact.

What was not done
-----------------

- No timed (SDF) simulation was run, so the silicon range of the write's edge (third to fifth ``clk_sym`` edge) is not checked.
- Capture patterns for a tester are not made by the project, so the reused flop's capture is not checked, only the shift through its chain.
- The [frozen] check compares with a rebuild of revision A, not with a checksum of the released masks; whole-10 and whole-11 are the evidence that the rebuild is exact.
