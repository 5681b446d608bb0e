First synthesis and the choice of HYP_PER_PART
==============================================

Both levels were synthesized at full size at the slow corner (1.08 V, 125 C) with the technology LEF for wire loads, the partition on its own and the top with the partition as a black box. The partition was also synthesized with the package set to two and one hypotheses, from scratch copies of the package. Flops are plain flops here; scan flops come after the floorplan.

.. list-table::
   :header-rows: 1

   * - Level
     - HYP_PER_PART
     - Cells (with macros)
     - Flops
     - Standard-cell area (um2)
     - Slack at synthesis
   * - sfs_corr
     - 3
     - 42,422
     - 5,715
     - 642,033
     - met, 0.27 ns
   * - sfs_corr
     - 2
     - 28,604
     - 3,963
     - 435,574
     - met, 0.06 ns
   * - sfs_corr
     - 1
     - 15,083
     - 2,213
     - 234,894
     - met, 0.14 ns
   * - sfs_top
     - any
     - 21,715
     - 3,807
     - about 354,000
     - met, 0.05 ns

The subsystem holds four partitions and the top, so three hypotheses give about 191,400 cells, two give about 136,100 and one about 82,000. Two comes nearest the 136,000 of the requirements, so ``HYP_PER_PART`` is 2 (eight hypotheses in all). At three, scan flops would also have taken each partition to about 725,000 um2 of standard cells against the 681,000 um2 that 7 mm2 at 63% allows (R7), so the choice also removes that risk.

These figures come from the RTL of the commits "Add the correlator partition RTL" and "Add the top RTL". The synthesis estimate of slack has no placement behind it. The official counts of the flow's own synthesis script replace this table once it runs.
