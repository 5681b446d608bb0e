Compact outline
===============

Release 1.0 signs off at 2,908.32 x 2,237.76 um (6.508 mm2). Its partition is as wide as one slice's memory row with the 200 um inner column beside it, and the spine takes the 665.28 um that the 1.3:1 ratio then leaves, of which the top's logic fills about a quarter. The compact outline keeps the function, the RTL and every target and recovers those empty rows. It is chosen by the setting ``outline`` of the flow's settings, and the wide outline of release 1.0 stays selectable by the same setting.

Arrangement
-----------

The spine is sized from the top's own needs in release 1.0's routed top (whole-6), as the specification derives it (Hegemone-SFS specification, section Floorplan): the top's cells at 60% of the spine's rows need 349 um, the 689 wires that cross the spine at the candidate table need 351 um, and the next height on which the straps meet the partitions' strap lines is 362.88 um (96 rows). The profile comes from ``scripts/report_spine.tcl``:

::

    stage route, spine 786.24 to 1451.52 um (665.28 um), bins of 100 um
    top cell area 465270 um2
        x um  cells um2  macro um2   share    Metal1    Metal3    Metal5 TopMetal2
         900      36145        304   0.546        16       391       190         7
        1000      22923      11878   0.419        18       398       291         4
        1500      41980          0   0.631        28       578       240         7

With the spine fixed, the partition's core follows from 63% utilization beside the memories, and the die from the aspect ratio. At about 1,320 um the partition no longer holds a slice's two memories beside a 200 um column, so the memories were arranged afresh. Slice 1's row stays on the outer edge. Slice 0's sum memory stands alone in the row between the slices, which leaves a passage 525 um wide for the nets between the slices and the pins, and slice 0's delay memory sits in the outer half of the spine-facing edge, mirrored (MX) so that its pins face up into slice 0. The other arrangements that we weighed are in the specification.

Before the first full build the sizes and the arrangement went to a review from the requirements and the floorplan section alone. It reported five faults, R16 to R20 in the design review table. Two were figures that the layout answered: the spine's strips would be up to 114% full if the top's cells kept their release 1.0 places (R16), and the partition's port and chain registers would sit in the passage (R17). The others corrected the section and the constraints' notes.

Run compact-1
-------------

Run compact-1 was the first build of the compact outline, on the working tree of commit 905510a with ``outline`` set to compact: the partition to GDS, then the top first against the partition's tree-stage abstract and then against its final one. Its final DEF and GDS files equal those of whole-7 below.

- Partition floorplan: 1,321.44 x 850.50 um, core utilization 62.9%. Each slice's band holds about 350,000 um2 against the 353,000 um2 that its cells need at that utilization, so neither region is cut back.
- The partition placed with 0.694 ns of setup slack (release 1.0: 0.394 ns) and routed with no violation. Global routing exceeded the adjusted capacity on 3 gcell edges by 3 tracks (release 1.0: 80 edges, 215 tracks), all within the raw capacity.
- The top placed with the spine's 100 um strips at most 65% full (0.654, at x = 500 to 800 um and 2,300 to 2,400 um), and 68% after the tree and repairs (0.684), against the 114% that R16 feared. The wires past the candidate table (x = 900 to 1,300 um) number 468 to 594 on Metal3 and Metal5, 55% to 69% of the adjusted capacity beside it. Global routing exceeded the adjusted capacity on 16 gcell edges by 19 tracks (release 1.0: 6 edges), all within the raw capacity, and the detailed router left no violation.
- The 37 ``chain_out`` registers stand 11 to 42 um from the partition's pin edge once the regions are removed (R17).
- The floorplan check, whose macro and keep-out tests follow the outline now, passed at both levels. On a copy of the placed partition with the south delay memory turned back to R0 it failed both tests.
- The wide outline, built by the same scripts in run w1, gave DEF and GDS files byte-identical to those of release 1.0 (whole-6) at every stage from the floorplan to the final top. Of the later changes, the rows cut above the top memories leave the wide floorplan unchanged (checked), and the top's capacitance margin at its tree stage changes the wide top too, which was not rebuilt.

The congestion maps are the placer's estimate of routing demand over the placed layouts of whole-9 (``doc/images/sfs_corr_congestion.png``, ``doc/images/sfs_top_congestion.png``). The partition stays under about 60% outside the memories. In the top the partitions read as full, because their abstract blocks Metal1 to Metal5. The spine is hottest along its south edge next to the channel, where the chain and the broadcast meet the SW and SE pin fields, and east of the channel beside the decision logic, at about 70%.

.. image:: ../doc/images/sfs_top_congestion.png
   :width: 480

Whole sign-off, run whole-7
---------------------------

``make signoff SIGNOFF_RECORD=--record`` on a fresh clone of commit 595e709 with ``outline`` set to compact, with an empty home folder, 1 hour 52 minutes.

- Partition, contexts ne, se, sw and nw: **SIGNOFF PASS**, 28 checks passed in each. Setup +0.434 ns, hold +0.124 ns, 80.0 mW, IR drop 0.142% (VDD) and 0.131% (VSS). DRC with the density and extra rules passed in 877 to 1,111 s, LVS in 330 to 460 s.
- Top: **SIGNOFF FAIL** on DRC alone, 28 checks passed. Setup +0.271 ns, hold +0.108 ns, 361.0 mW, all four goals met (die 5,536,810 um2 against the 5,700,000 of the compact outline and the locked 6,508,200).
- Every own check, the antenna check, the scan shift and reset simulations and the equivalence of the routed netlists passed. Flat timing on sign-off's parasitics: func setup +0.270 ns at the slow corner, hold +0.035 ns at the fast corner, shift setup +1.148 ns; from the ``clk_sym`` pin, setup +0.591 ns and hold +0.435 / +0.137 ns (slow / fast).

The top's DRC found 392 markers of one rule:

::

    "name": "rule/NW.b1", "status": "fail",
    "text": "392 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (2218.45, 1091.13)
             in sfs_top, (2440.53, 1091.13) in sfs_top, (2659.70, 1091.13) in sfs_top and 389 more"

Every marker lies between the top edge of the candidate table or the header buffer (y = 1,090.24 um) and y = 1,092.03 um. The first row above those memories starts 2.18 um above them and is a flipped row, whose n-well reaches 0.39 um below it, which leaves 1.79 um of p-well against the memory's n-well at its edge. In the wide outline the same row was not flipped, so its n-well lay at its far side. The partition met this rule before (Partition back end) and cuts every row within 2.2 um of a memory at its tree stage. The top now cuts back, in its floorplan, each flipped row that starts within 2.2 um above a memory (commit d20fcbb). The wide outline has no such row, and its top floorplan stayed byte-identical.

Run compact-2 rebuilt the top with that change (the partition is unchanged). The kit's well rules (tables nwell and nbulay of its deck, run on the whole assembled GDS with the partitions inside) found no marker. The top's flow read setup +0.286 ns (was +0.334 ns) and fast hold +0.093 ns, and its cell area (467,308 um2, was 468,119 um2) lay well inside the 2% to which the record check holds whole-7's recorded figures.

Run whole-8
-----------

``make signoff`` on a fresh clone of commit f4eaf70, which makes the compact outline the default and carries whole-7's figures in runs/signoff.csv, with an empty home folder.

- Partition, contexts ne, se, sw and nw: **SIGNOFF PASS**, 29 checks each, the record check too. The partition's figures equal whole-7's.
- Top: **SIGNOFF FAIL** on electrical alone, 29 checks passed. DRC with the extra rules passed in 1,062 s, so the NW.b1 markers are gone, and the record check passed against whole-7's figures. Setup +0.227 ns, hold +0.082 ns, 359.3 mW.

::

    capacitance/func/slow_1p08V_125C 1 pins over; worst u_cand_table.u_ram.u_macro/A_DOUT[28] 65.34 fF (at most 64)

The candidate table's read data bit 28 drove 2% more than the memory's limit. The top's tree stage repaired loads with no margin on the flow's placement estimate, while sign-off extracts the slow corner with 1.12 times the flow's capacitance. In whole-7 the same net had stayed under the limit, and the rows cut above the memories moved its loads. The partition's stages have always kept 15% of each limit in hand, and the top's tree stage now does too (commit 7416b31). Run compact-3 rebuilt the top with it and ran sign-off's electrical and slack groups: both passed, with setup +0.408 ns and hold +0.081 ns. Setup moved by more than 2% of the period from whole-7's record, so the figures were recorded again (whole-9).

Run whole-9
-----------

``make signoff SIGNOFF_RECORD=--record CONTEXTS=ne`` on a fresh clone of commit 7416b31, with an empty home folder. It built both levels, signed off the partition in context ne, which the top's DRC and LVS take as a black box, and then the top, and ran the own checks, the antenna check, the simulations and the equivalence of the routed netlists. The partition's layout equals whole-8's, whose four contexts passed.

- Partition, context ne: **SIGNOFF PASS**, as in whole-8.
- Top: **SIGNOFF PASS**, 29 checks passed. Setup +0.408 ns, hold +0.081 ns, 359.4 mW, IR drop 0.385% (VDD) and 0.334% (VSS), DRC with the extra rules 1,260 s, LVS 501 s. All four goals held, the compact outline's 5.7 mm2 among them.

::

    PASS  electrical   19 of 19 items passed, 231 s
    PASS  drc          3 of 3 items passed, 1260 s
            note: black boxes, not checked inside: sfs_corr (passed in build/signoff/sfs_corr-ne/report.json)
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS sfs_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The spine's profile after routing (``scripts/report_spine.tcl``, whole-7's top, which differs from whole-9's by the cut rows and a few buffers) shows the top's cells spread over the whole spine, with 100 um strips at most 68% full, and the crossing wires at most 692 on Metal3 and Metal5, at the channel.

Before and after
----------------


Release 1.0's figures are those of whole-5 (54f093f), which whole-6 and release-6 repeated. Release 1.1's are those of whole-9 (7416b31) where it ran, and of whole-8 (f4eaf70) for the partition's contexts and DRC times, on the same partition layout. Flat timing of release 1.0 is given on both bases, since the flat check moved to sign-off's parasitics in between (run record Flat path inside a partition).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Die
     - 2,908.32 x 2,237.76 um, 6.508 mm2
     - 2,682.72 x 2,063.88 um, 5.537 mm2
   * - Partition
     - 1,434.24 x 786.24 um (1.128 mm2)
     - 1,321.44 x 850.50 um (1.124 mm2)
   * - Spine
     - 665.28 um
     - 362.88 um
   * - Partition utilization, freeze / final
     - 62.6% / 69.7%
     - 62.9% / 69.4%
   * - Top's rows filled by its cells at the floorplan
     - 23.2%
     - 49.2%
   * - Global route, gcell edges over the adjusted capacity (none over the raw), partition / top
     - 80 / 6
     - 3 / 18
   * - Wire length, partition / top (um)
     - 1,556,851 / 1,624,182
     - 1,415,155 / 1,687,206
   * - Partition setup slow / hold fast (ns)
     - +0.552 / +0.120
     - +0.434 / +0.124
   * - Top setup slow / hold fast (ns)
     - +0.466 / +0.127
     - +0.408 / +0.081
   * - Flat setup slow / hold fast, mean reference (ns)
     - +0.295 / +0.061 (flow's extraction); +0.325 / +0.034 (sign-off's)
     - +0.305 / +0.053 (sign-off's)
   * - Ports from the ``clk_sym`` pin, setup slow / hold slow / hold fast (ns)
     - +0.560 / +0.394 / +0.136 (flow's extraction)
     - +0.570 / +0.584 / +0.206 (sign-off's)
   * - Insertion, ``clk_sym`` (ns, slow); output registers
     - 1.484 to 1.870; 1.661 to 1.747
     - 1.575 to 1.891; 1.696 to 1.743
   * - Skew in a partition / across (ns, slow)
     - 0.213 / 0.368
     - 0.225 / 0.301
   * - H-tree taps, slow / typ / fast (ps)
     - 4 / 3 / 2
     - 1 / 1 / 1
   * - Memory lead over their registers, slow / fast (ns)
     - 0.120 to 0.267 / 0.043 to 0.121
     - 0.083 to 0.215 / 0.016 to 0.101
   * - Hold cells, partition / top
     - 1.04% / 1.21%
     - 1.10% / 1.03%
   * - Cell area, partition / top (um2)
     - 562,916 / 465,270
     - 558,318 / 466,827
   * - IR drop, partition / top, VDD and VSS
     - 0.171%, 0.162% / 0.404%, 0.341%
     - 0.142%, 0.131% / 0.385%, 0.334%
   * - Power on the workload, partition / top (mW)
     - 81.0 / 361.8
     - 80.0 / 359.4
   * - TopMetal2 density, partition / top
     - 33.49% / 54.67%
     - 33.92% / 56.78%
   * - DRC with the extra rules, partition / top (s)
     - 826 to 1,055 / 1,565
     - 762 to 777 / 1,260
   * - LVS, top (s)
     - 597
     - 501

The partition's setup slack fell by 0.118 ns. Its worst path now runs from a configuration register (``u_cfg.freq[42]``) to slice 1's derotator (``g_hyp[1].u_hypothesis.sin_value[3]``), which lies beyond the middle row from the shared logic at the pins. It still has 0.434 ns in every context. The top's hold at the fast corner is now set by ``scan_in[16]`` into the input register's scan data pin in the functional mode, +0.081 ns. The die's outline fell by 14.9%.

