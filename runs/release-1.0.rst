Release 1.0
===========

This record gives the runs behind release 1.0: the change that let the partition meet the kit's TopMetal2 density minimum on its own, the whole sign-off of the result from clean checkouts, the hand-off and the release runs at every level and context.

TopMetal2 fill in the partition
-------------------------------

Until commit 18d204f the partition held no TopMetal2, because the requirements (Floorplan) leave that layer to the top, and its own sign-off failed the kit's global TopMetal2 density minimum (TM2.c, 0.00% against 25%). While the partition's run was open, sign-off did not take it as a clean black box at the top: the top's LVS stopped on ``inside/sfs_corr``, its DRC checked inside the partitions and found 8,192 off-grid pins in the kit's memories there (runs whole-3 and whole-4, Whole sign-off), and its levels check stayed open.

The partition now carries floating TopMetal2 fill in the bands that the top's straps leave free. It is no routing and no grid: the partition's wires still end at Metal5 and its supplies at TopMetal1.

- The top's TopMetal2 straps (VDD and VSS in turn, 10 um wide, 37.8 um apart) now start at y = 41.58 um, which makes their pattern symmetric about the die's horizontal centre line (y = 1,118.88 um). In every partition's own frame, whichever way the copy is mirrored, they then lie on the same lines, 26.46 um plus whole multiples of 37.8 um from the spine-facing edge. The H-tree's trunk, which follows the free gap nearest the middle of the spine, now runs on that centre line, where it had been 9.8 um above it.
- The partition's GDS step fills TopMetal2 between those lines, 4 um clear of a strap's edge and 4 um inside the outline, with rows of at most 10 um (the kit's largest filler) and pieces 10 um long, 3 um apart: 4,578 pieces, 33.49% of the partition.
- The top's power-grid stage stops unless every strap lies on the lines in each partition's frame. Its route stage puts a TopMetal2 routing obstruction over each fill band, 1 um wider than the fill (84 in all), so that the router's 2.0 um spacing gives the kit's 3.0 um from fill to metal (TM2Fil.c). The obstructions are made in the top's database, not in the partition's abstract: a first build with them in the abstract showed that the grid generator then takes the whole partition as blocked on TopMetal2 and lays no strap over it (PDN-0232, "Failed to generate full power grid").
- The top's fill now keeps out of the partitions on TopMetal2 as on every other layer, and stops unless the partitions' fill stands at least 3.0 um from every TopMetal2 shape of the top. On a copy of the top's GDS with one TopMetal2 wire drawn across a fill band it stopped at 32 places; the power-grid stage, given a line 1 um off, stopped on the first strap.

The top's route found no overflow and the detailed router no violation. The top's TopMetal2 signal wiring had never crossed a partition (8,586 um of it, all over the spine and the channel, in the build of commit c3de384), so the obstructions take no routing from it.

Whole sign-off, run whole-5
---------------------------

``make signoff SIGNOFF_RECORD=--record`` on a fresh clone of commit 54f093f (18d204f with the pending list emptied) with an empty home folder. It built both levels from the RTL, ran the sign-off command in full on the partition in each of its four contexts and on the top, one after another, then the own checks, the antenna check, the simulations and the equivalence of the routed netlists. The final DEF and GDS files of both levels are byte-identical to those of the working build of 18d204f.

- Partition, contexts ne, se, sw and nw: **SIGNOFF PASS**, 28 checks passed. DRC passed with the density rules and the extra rules (TopMetal2 33.49%), 826 to 1,055 s. Setup +0.552 ns, hold +0.120 ns, 81.0 mW, IR drop 0.171%, as in whole-4 (the partition's database is unchanged).
- Top: **SIGNOFF PASS**, 29 checks passed. Sign-off took the partition as a black box on the strength of its passing run, in both DRC and LVS, and levels passed. The off-grid markers and the LVS stop of whole-4 are gone, so the three rows of the pending list (TM2.c at the partition; ``inside/sfs_corr`` and the off-grid pins at the top) were removed in 54f093f.
- Not applicable at either level: lock (a clone outside the project's home has no locked copy to compare; ``signoff lock`` in the project's home gave LOCK PASS), frozen, rebuilt and faults, which the configuration does not use, and record, which a run with ``--record`` writes.

::

    PASS  ir           2 of 2 items passed, 446 s
            note: static, with ideal supplies: VDD at the 58 points of power.sources; VSS at the 58 points of power.sources
    PASS  lvs          12 of 12 items passed, 597 s
            note: black boxes, not checked inside: sfs_corr (passed in build/signoff/sfs_corr-ne/report.json)
    PASS  drc          3 of 3 items passed, 1565 s
            note: black boxes, not checked inside: sfs_corr (passed in build/signoff/sfs_corr-ne/report.json)
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS sfs_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Density from the kit's density deck in sign-off's DRC (global, every layer passed):

.. list-table::
   :header-rows: 1

   * - Layer
     - Limits (%)
     - Partition, whole-5
     - Top, whole-5
   * - Activ
     - 35 to 55
     - 38.58
     - 36.57
   * - GatPoly
     - 15 or more
     - 19.72
     - 22.57
   * - Metal1 to Metal5
     - 35 to 60
     - 38.26 to 41.42
     - 39.14 to 43.65
   * - TopMetal1
     - 25 to 70
     - 36.18
     - 34.79
   * - TopMetal2
     - 25 to 70
     - 33.49
     - 54.67

.. list-table::
   :header-rows: 1

   * - Figure, top
     - whole-4 (4fc175f)
     - whole-5 (54f093f)
   * - Verdict
     - OPEN (drc, lvs, levels)
     - PASS
   * - Setup, slow (ns)
     - +0.437
     - +0.466
   * - Hold, fast (ns)
     - +0.082
     - +0.127
   * - Flat setup / hold, mean reference (ns)
     - +0.295 / +0.071
     - +0.295 / +0.061
   * - Ports from the ``clk_sym`` pin, setup slow / hold slow / hold fast (ns)
     - +0.687 / +0.427 / +0.143
     - +0.560 / +0.394 / +0.136
   * - Insertion, ``clk_sym`` (ns, slow)
     - at most 1.848
     - 1.484 to 1.870; output registers 1.661 to 1.747
   * - Skew in a partition / across (ns, slow)
     - 0.213 / 0.217
     - 0.213 / 0.368
   * - Memory lead over their registers, slow / fast (ns)
     - 0.016 to 0.191 / -0.002 to 0.083
     - 0.120 to 0.267 / 0.043 to 0.121
   * - H-tree taps, slow / typ / fast (ps)
     - 4 / 3 / 2
     - 4 / 3 / 2
   * - Hold cells, top
     - 1.08%
     - 1.21%
   * - Cell area, top (um2)
     - 485,914
     - 465,270
   * - IR drop, VDD / VSS
     - 0.41% / 0.34%
     - 0.40% / 0.34%
   * - Power on the workload (mW)
     - 371.5
     - 361.8
   * - DRC, top
     - metal1_pin_Offgrid 8,192, 8,098 s
     - clean, 1,565 s

The top's cell area fell by 20,644 um2 (4.2%), all in its clock and repair buffers: the tree of the top's own registers, rebuilt around the moved trunk and with the memory lead of commit c3de384, has 28 sg13g2_buf_16 and 111 sg13g2_buf_8 where whole-4 had 379 and 485, and 675 more sg13g2_buf_2 and 179 more sg13g2_buf_4. The spread of the top's own registers grew from 0.103 to 0.284 ns at the tree stage, and the skew across the subsystem from 0.217 to 0.368 ns, within the 0.8 ns limit; power fell by 9.7 mW.

The own checks all passed: utilization, hold cells (partition 1.04%, top 1.21%), insertion, skew with the memory rule, H-tree taps, flat timing in both modes at slow and fast from the mean reference and from the pin, and the kit's memories in both GDS files equal to the kit's layout. The antenna check across the partition edges found no marker in the assembled GDS, the scan shift simulation of the routed netlists passed through all 20 chains (19,994 flops), both four-state reset simulations passed, and the routed netlists of both levels were proved equal to the RTL. ``make signoff`` took 1 hour 58 minutes and ended with exit status 0.

H-tree taps and flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The H-tree's tap arrivals (own check, mean arrivals after the ``clk_sym`` pin, the flow's extraction), as the hand-off carries them:

::

    H-tree taps at the slow corner, mean arrivals
         u_corr_nw tap                                0.695 ns, 1 loads
         u_corr_ne tap                                0.691 ns, 1 loads
         u_corr_sw tap                                0.695 ns, 1 loads
         u_corr_se tap                                0.691 ns, 1 loads
    PASS taps within 0.004 ns, at most 0.150 ns
    H-tree taps at the typ corner: 0.437 to 0.439 ns, within 0.003 ns
    H-tree taps at the fast corner: 0.290 to 0.292 ns, within 0.002 ns

Worst paths of the flat timing across both levels (own check, each level's netlist and extraction linked flat):

.. list-table::
   :header-rows: 1

   * - Mode, corner, reference
     - Setup (ns)
     - Worst setup path
     - Hold (ns)
     - Worst hold path
   * - func, slow, mean arrival
     - +0.295
     - ``u_corr_sw/u_cfg.g_freq[0].index[2]`` to ``u_corr_sw/u_cfg.freq[23]``
     - +0.228
     - ``u_record_out.m_axis_tdata[24]`` to port ``m_axis_tdata[24]``
   * - func, fast, mean arrival
     - +2.228
     - port ``m_axis_tready`` to ``u_record_out.m_axis_tvalid``
     - +0.061
     - ``u_record_out.m_axis_tdata[24]`` to port ``m_axis_tdata[24]``
   * - shift, slow, mean arrival
     - +1.201
     - port ``scan_in[1]`` to ``u_corr_ne/g_hyp[0].u_hypothesis.u_correlator.history_i[227]``
     - +0.228
     - as func
   * - shift, fast, mean arrival
     - +3.285
     - as slow
     - +0.061
     - as func
   * - func, slow, ``clk_sym`` pin
     - +0.560
     - ``u_record_out.sof_strobe`` to port ``sof_strobe``
     - +0.394
     - port ``s_axis_tdata[23]`` to ``u_input.in_q[7]``
   * - func, fast, ``clk_sym`` pin
     - +2.069
     - ``u_record_out.sof_strobe`` to port ``sof_strobe``
     - +0.136
     - port ``s_axis_tdata[23]`` to ``u_input.in_q[7]``

Hand-off and release runs
-------------------------

Release 1.0 is commit 8169a39, which adds whole-5's figures to runs/signoff.csv (the release bars hold each run's main figures to that file within 2%). Two fresh clones of it were used, each with an empty home folder and its own build, and both built byte-identical layouts to whole-5's.

- Run release-6, ``make release``: ``signoff run --release`` on the partition in ne, se, sw and nw and then on the top. **SIGNOFF PASS** at every level and context, with nothing open: the partition 29 checks in each context (DRC 436 to 647 s), the top 30 checks (DRC 1,215 s, LVS 732 s). A release of over 10,000 cells leaves the kit's extra rules out of DRC, and whole-5 ran them. The run took 1 hour 16 minutes.
- Run whole-6, ``make signoff`` and then ``make handoff``. Sign-off gave **SIGNOFF PASS** at every level and context, now with the record check as well (the partition 29 checks, the top 30; the top's DRC with the extra rules 1,584 s), and every own check, simulation and equivalence proof passed, in 1 hour 52 minutes. ``make handoff`` then collected 72 files in 16 minutes, and each of the 30 stand-alone constraint files, read in a fresh timing session with only the hand-off's netlists and parasitics, reproduced sign-off's worst setup and hold slacks (Hand-off constraints). All sign-off figures equal whole-5's but the RTL simulation's time.

::

    PASS  drc          3 of 3 items passed, 1215 s
            note: black boxes, not checked inside: sfs_corr (passed in build/signoff/sfs_corr-ne.release/report.json)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sfs_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

A first release run, release-5, on a clean clone of 54f093f, passed the partition in all four contexts and failed the top on ``record`` alone, since runs/signoff.csv still held whole-4's figures (cell area 485,914 against 465,270 um2, power 371.5 against 361.8 mW). That is why release 1.0 is the next commit.

Not run
-------

- Timing with the fill extracted: the extraction reads the database, which holds no fill. The estimate of runs/density-fill.rst (up to 11% of the partition's and 16% of the top's wiring capacitance) was not repeated for the partition's new TopMetal2 fill, which lies above the partition's top routing layer (Metal5) with TopMetal1 between.
