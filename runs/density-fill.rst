Density rules and fill
======================

Both levels were filled only with plain fill cells, and the kit's density rules had never been run. We turned them on in both sign-off configurations (``[decks] density = true``) and ran them on the layouts of commit 12d523c, built again from a clean clone. The command measures density on the whole layout, the memories and, at the top, the partitions included.

Before fill
-----------

Run fill-0 (12d523c, partition DRC alone, 674 s on four cores) failed seven global rules. The metals and TopMetal1 are well short, since routing covers only part of each layer and nothing fills the rest. Activ and GatPoly pass from the cells alone. The kit's density deck, run directly on the unfilled top, gave the same picture, with local window misses as well (MFil.h on 4 to 35 windows per layer).

::

    fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (717.12, 393.12) in sfs_corr
    fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.' at (717.12, 393.12) in sfs_corr
    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (717.12, 393.12) in sfs_corr

Fill
----

The GDS step of each level now runs a fill script after the merge. It adds shapes on the filler datatype (x/22) to the level's top cell only, so the database, its extraction and timing are unchanged. For each layer it takes the die less the keep-outs, subtracts the drawn shapes grown by the space to fill, and cuts the rest with a grid of lines anchored at the die's origin. Pieces narrower than the minimum filler width are removed by an opening. Where the opening leaves two pieces closer than the spacing rule (free area running round a corner), a box on the 5 nm grid round the fault is cut back and the pieces are cleaned again.

- Keep-outs: Activ fill stays 1.2 um off every cell, fill cells included, so no device layer lies over a cell. Metal1 to Metal4 fill stays off the memories. At the top, the partitions keep out every layer but TopMetal2, which belongs to the top over the whole die.
- Spacing: Metal2 and Metal3 need the kit's minimum of 0.42 um to drawn shapes to reach 35%. Metal1, Metal4 and Metal5 keep 1.0 um, and the top metals 4.0 um.
- Areas where a 10 um square fits get a wider cut, so the empty east end of the spine stays well under the 75% window maximum.
- GatPoly needs no fill (19.6% and 22.5% against 15%), so no GatPoly fill is drawn and no transistor can form between fills.

The fill takes 49 s on the partition and 67 s on the top, on one core. Two runs from the same DEF gave the same GDS checksum.

Results
-------

Density from the sign-off command's runs fill-1 (commit cf24f87, partition) and fill-2 (cf24f87, top), against the unfilled layouts:

.. list-table::
   :header-rows: 1

   * - Layer
     - Limits (%)
     - Partition before
     - Partition after
     - Top before
     - Top after
   * - Activ
     - 35 to 55
     - 37.70
     - 38.86
     - 35.96
     - 36.80
   * - GatPoly
     - 15 or more
     - 19.61
     - 19.61
     - 22.46
     - 22.46
   * - Metal1
     - 35 to 60
     - 34.13
     - 38.24
     - 30.05
     - 39.13
   * - Metal2
     - 35 to 60
     - 17.59
     - 40.70
     - 14.15
     - 43.10
   * - Metal3
     - 35 to 60
     - 24.90
     - 38.03
     - 20.15
     - 41.12
   * - Metal4
     - 35 to 60
     - 16.93
     - 37.76
     - 13.58
     - 39.58
   * - Metal5
     - 35 to 60
     - 13.16
     - 37.01
     - 10.77
     - 38.74
   * - TopMetal1
     - 25 to 70
     - 5.83
     - 36.18
     - 6.56
     - 34.76
   * - TopMetal2
     - 25 to 70
     - 0.00
     - 0.00
     - 6.17
     - 35.97

The top's "before" column comes from the kit's density deck run directly on the top's GDS with all fill taken out.

Partition (fill-1, ``--only drc,lvs``): LVS passed (11 items, 340 s), and every DRC rule passed, the filler rules included, but TM2.c (720 s). TopMetal2 cannot be filled at this level, because the top routes signals and straps over the partitions on TopMetal2. The miss is listed as open with its figure, and the partition's verdict is open rather than a pass.

Top (fill-2, ``--only drc,lvs``): every density rule passed, global and in every 800 um window. Because the partition's own run is open, the command no longer takes the partition as a black box at the top. Its LVS stops on ``inside/sfs_corr`` (12 of 13 items pass, opens and shorts among them), and its DRC checks the partition's layout and fails on 8,192 off-grid Metal1 pin markers, every one inside the kit's memory layout. Both are listed as open. The DRC took 6,144 s and the LVS 2,040 s, against 1,469 s and 476 s in run whole-2, on a machine shared with other runs. The top's DRC time grew mostly because the partitions were checked inside it.

::

    ERROR lvs   12 of 13 items passed, 2040 s
            error inside/sfs_corr: nothing shows that this macro is clean
    FAIL  drc   3 of 4 items passed, 6144 s
            fail rule/metal1_pin_Offgrid: 8192 of '3.1 metal1_pin_Offgrid: ...' at (2450.26, 2146.62) in sfs_top

Capacitance left out
--------------------

The extraction reads the routed database, which holds no fill, so the timing sign-off leaves the fill's capacitance out. It was not extracted. As a bound we took the length of signal wire edge (shapes under 1 um wide) that faces fill, times a parallel-plate coupling for the layer's thickness and its fill space, with the fill taken as grounded. This gives 31.6 pF in the partition against 298.5 pF of extracted net capacitance (10.6%), and 39.8 pF against 247.5 pF in the top's own wiring (16.1%). Most of it is on Metal2 and Metal3 at 0.42 um. Floating fill adds less than grounded fill, but fringe fields add more than the plate term, so the figure is an estimate only. The top's thin margins (flat setup +0.019 ns, hold from the pin +0.008 ns) may not survive it.

Not run or unchecked
--------------------

- The partition in contexts se, sw and nw, and the full sign-off of either level. The DRC and LVS of the partition do not depend on the context.
- Timing with the fill extracted.
- A top sign-off with the partition as a black box, which needs the partition's TM2.c to pass first. Filling TopMetal2 in the partition would need a TopMetal2 keep-out in its abstract and a top that routes around it.
