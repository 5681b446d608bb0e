First synthesis and the choice of HYP_PER_PART
==============================================

Both levels were synthesized at full size by the flow's synthesis script (``make synth-sweep``) at the slow corner (1.08 V, 125 C), with the technology LEF for wire loads, the partition on its own and the top with the partition as a black box. The package was copied with ``HYP_PER_PART`` at 3, 2 and 1. Flops are plain flops at this point, and the scan column swaps each for its scan twin. Logic cells leave out buffers and ties. Areas are standard cells only.

.. list-table::
   :header-rows: 1

   * - HYP_PER_PART
     - Partition cells (all / logic)
     - Top cells (all / logic)
     - Total, 4 x partition + top (all / logic)
     - Partition area, plain / scan (um2)
     - Top area, plain / scan (um2)
   * - 3
     - 43,668 / 42,253
     - 22,000 / 20,674
     - 196,672 / 189,686
     - 655,160 / 739,218
     - 359,707 / 416,447
   * - 2
     - 29,659 / 28,655
     - 21,994 / 20,647
     - 140,630 / 135,267
     - 447,650 / 505,921
     - 359,556 / 416,158
   * - 1
     - 15,532 / 15,067
     - 22,044 / 20,686
     - 84,172 / 80,954
     - 240,767 / 273,295
     - 360,196 / 416,762

Two hypotheses per partition come nearest the 136,000 cells of the requirements (135,267 logic cells, 140,630 with buffers and ties), so ``HYP_PER_PART`` is 2, eight hypotheses in all. At three, scan flops take each partition to 739,000 um2 of standard cells against the 681,000 um2 that 7 mm2 at 1.3:1 and 63% allow (R7), so three would not have fitted.

At two hypotheses the partition holds 4,009 registers and 301,000 um2 of SRAM, and the top 3,891 registers and 143,000 um2. The synthesis estimate of timing, with its own wire model, met 6.666 ns at both levels (+0.03 ns partition, +0.09 ns top). With ideal clocks and no repair the worst paths were -1.05 ns in the partition's derotator and -0.73 ns in the top's position compare; placement decides these.

Both netlists were proved equal to the RTL by the equivalence checker, with and without the scan outputs.

The figures come from the RTL at the commit "Set HYP_PER_PART to 2 from the first synthesis counts and regenerate the cases".
