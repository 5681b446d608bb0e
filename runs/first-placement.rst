First placement
===============

Both levels were placed at full size with two hypotheses per partition, scan flops swapped in after the floorplan and the chains stitched by location after global placement.

Partition outline (place-0 and place-1)
---------------------------------------

The first cut sized the partition for a 1.3:1 die at the plan's 260 um spine and 63% utilization. With two slices that gave a partition only a little wider than one slice's memory row, and left 71 um beside the row for the 315 nets that cross it between the slices and the pins. Global routing at placement overflowed by up to 202% on 3% of the die, all of it in that gap.

We kept the plan's 200 um inner column beside the memory row, which sets the partition's width at 1,434.24 um, and sized its height for 63% of the area beside the memories (786.24 um). The die stays at 1.3:1, so the spine takes the rest of the height (665.28 um) and the die becomes 2,908.32 x 2,237.76 um (6.51 mm2).

.. list-table::
   :header-rows: 1

   * -
     - place-0
     - place-1
   * - Spine height
     - 260.82 um
     - 665.28 um
   * - Die
     - 5.26 mm2
     - 6.51 mm2
   * - Partition global route
     - up to 202% over capacity
     - 161 edges over the adjusted capacity, all with free tracks
   * - Top row utilization
     - 0.73
     - 0.24

With three hypotheses the same derivation had given 7.58 mm2, over the 7 mm2 limit.

Timing at placement (place-1)
-----------------------------

Slow corner, ideal clocks, 5% OCV, 0.2 ns setup uncertainty, scan flops and clock gates in.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - WNS (ns)
     - TNS (ns)
   * - sfs_corr, each of ne, se, sw, nw
     - func
     - +0.469
     - 0
   * - sfs_corr
     - shift
     - +1.198
     - 0
   * - sfs_top
     - func
     - +0.112
     - 0
   * - sfs_top
     - shift
     - +1.759
     - 0

The partition's worst path computes a frequency word (``u_cfg.g_freq[0].index[3]`` to ``u_cfg.freq[23]``), about 40 cells in one cycle, and the next is the sum memory's read into the prefetch register (+0.607 ns, with 5.43 ns of clock to output). The top's worst path is the header buffer's read data into ``u_hdr_capture.rd_data[41]``, where a load enable puts a mux between the memory and the register and the register was placed away from the macro. That contradicts the rule that read data goes straight into a register next to the macro, and is an RTL fix.

Hold is -0.64 ns at the memories' data inputs with ideal clocks. Nothing repairs hold before the clock tree.

Not checked here: clock trees, routing, extracted parasitics and the fast corner.
