Partition back end
==================

The partition went from placement to a routed, filled GDS with its hand-off views in one pass of the back-end stages (clock tree, global route with two rounds of repair, detailed route, ECO with a 0.25 ns setup margin, fill), which now reruns in 45 to 75 s.

First routed pass
-----------------

The first routed partition failed the sign-off subset on setup (-0.145 ns), on eight pins over the 300 fF load limit and on 34 ports without a buffer. The first DRC run failed rule NW.b1 518 times: a flipped row 2.18 um above slice 0's sum memory left too little p-well between n-wells.

The placer spread each hypothesis' registers over both sides of slice 0's memory row, so about 170 correlator nets and the gated clock trees crossed the row through the 20 um gap or around the memories. One clock net had 3.5 mm of wire for a straight distance of 0.26 mm, and the late tail of the tree reached 2.2 ns with 1.0 ns of skew.

Fixes
-----

- The clock nets are split by band before the tree is built, with one buffer per band in the inner column, and the tree is built band by band, then the gated trees, then the root. The tree's buffers are kept out of timing repair, which had moved the skew from 0.07 to 0.29 ns.
- The SRAM clock pins are taken off before the tree and each SRAM gets its own buffer, fed from a tree net about 0.12 ns ahead of its earliest register (R9).
- Every switching port meets a buffer, and repairs keep a 15% load margin for sign-off's higher RC.
- Rows within 2.2 um of a memory are cut at the clock-tree stage.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow / fast (ns)
     - Hold WNS slow / fast (ns)
     - Insertion (ns)
     - Skew (ns)
     - SRAM lead (ns)
     - Cell area (um2)
     - Hold cells
     - DRC
   * - Clock tree
     - +0.724 / +1.739
     - +0.229 / +0.101
     - 1.430 to 1.522
     - 0.091
     - 0.087 to 0.212
     - 565,797
     - 0.75%
     - n/a
   * - Detailed route
     - +0.291 / +1.702
     - +0.212 / +0.082
     - 1.383 to 1.463
     - 0.080
     - 0.101 to 0.197
     - 571,788
     - 0.76%
     - 0
   * - ECO, fill, final
     - +0.291 / +1.669
     - +0.315 / +0.127
     - 1.383 to 1.463
     - 0.080
     - 0.102 to 0.197
     - 575,003
     - 1.32%
     - 0

TNS is 0 at every stage. Global routing showed no real overflow; 278 tracks exceed only the reserve that the layer adjustments hold back, in the gap between the memories.

The sign-off command on the final layout in context ne (``--only slack,electrical,clocks,placement,macros,grid,routing,antenna`` and then ``--only drc,lvs``) passed every check it ran: setup slack +0.112 ns, hold slack +0.124 ns at the fast corner, clock latency 1.49 ns, clock skew 0.091 ns, port skew 0.050 ns, clock slew 34 ps, no DRC marker, LVS clean over 62,905 instances. Our own extraction reads 0.18 to 0.21 ns more setup slack than sign-off's, which the ECO's margin covers.

Not run here: IR drop, power, density, the other three contexts' layout checks, and equivalence of the routed netlist. The three SPEF files of the views come from one extraction, because the kit's extraction rules have a single corner.

Still open: each hypothesis should be kept in its own slice by the placer (a region or guide per slice), which would remove most of the crossings that the tree and the ECO now work around. The worst sign-off setup path (``u_cfg.coef_a`` to ``same_negated``) crosses the memory row.
