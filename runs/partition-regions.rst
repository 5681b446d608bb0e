Partition slice regions
=======================

Before this change the placer spread each hypothesis' registers over both sides of slice 0's memory row, so its correlator nets and its gated clock tree crossed the row through the 20 um gap or round the memories. The clock tree was split by band to cope, the ECO kept a 0.25 ns setup margin, and the worst sign-off setup path (``u_cfg.coef_a`` to ``u_cfg.same_negated``) crossed the row.

We now give each hypothesis a placement region in its slice (commit ad06478). Only registers, memories and clock gates keep their hierarchical names through synthesis, so a gate joins the hypothesis whose registers and memories its outputs reach, and a gate that reaches both hypotheses, the shared registers or a port stays free. That puts 13,059 and 13,057 cells (222,100 um2 each with scan flops) into the two regions and leaves about 61,600 um2 of shared logic free. Each region is the band below its memory row plus 185.22 um of the inner column, so that it holds its cells at the partition's 62.6% utilization. The derivation is in the specification's floorplan section.

The router's placer fences every cell out of a region but its own members, whatever the region's type, and the buffers that repair, the clock tree and the ECO add join no group. With the regions kept through repair, the reset tree's buffers all went into the column and placement ended at -3.6 ns. The regions therefore hold only a first global placement. They are then removed, and an incremental placement settles the shared logic and the placer's buffers. After that no hypothesis crosses a row (picture in ``doc/images/sfs_corr_place.png``), and the shared logic gathers in the column and along slice 1's lower edge, next to the pins and the two hypotheses' score outputs.

With the regions alone, sign-off read 0.024 ns more skew and 0.024 ns less fast hold slack than before. Both clock gates sat beside their enable registers in the column, so each gated tree began with a trunk of 1.0 to 1.2 mm across its slice. Sign-off's extraction put hypothesis 0's tree 0.05 ns behind the other trees, which our extraction did not show. Commit 4b0d42c moves each gate to the centre of its registers, leaves the gates on ``clk_sym``'s own tree, and bounds the tree builder's skew at 0.08 ns. Skew and hold are then back at their earlier values, and the clock latency is 0.29 ns shorter.

Before and after
----------------

"Before" is commit 12d523c, built again from a clean checkout. Its DEFs and stage figures are identical to run whole-2. Flow figures are at the slow corner with the flow's extraction, and hold is at the fast corner. Wire length and clock buffers are counted on the routed database. The sign-off figures come from whole runs in context ne. For ad06478 (run regions-1) they come from its subset run ``--only slack,electrical,clocks,placement,macros,grid,routing,antenna`` and from a whole run on dc9c108, which has the same layout. That whole run failed only ``record``, because ``runs/signoff.csv`` still held the old figures. Run regions-2 is 4b0d42c.

.. list-table::
   :header-rows: 1

   * - Figure
     - 12d523c
     - ad06478, regions-1
     - 4b0d42c, regions-2
   * - Setup WNS after placement repair (ns)
     - +0.541
     - +0.394
     - +0.394
   * - Setup WNS at global route (ns)
     - +0.105
     - +0.318
     - +0.608
   * - Global route, tracks over the adjusted capacity
     - 278
     - 247
     - 215
   * - Routed signal wire (m)
     - 1.739
     - 1.478
     - 1.491
   * - Routed clock wire (mm)
     - 90.8
     - 81.4
     - 77.0
   * - Clock buffers (count, um2)
     - 821, 33,507
     - 644, 26,164
     - 620, 25,510
   * - Nets across slice 0's memory row, west of the column
     - 69
     - 42
     - 38
   * - Insertion, routed (ns)
     - 1.383 to 1.463
     - 1.312 to 1.366
     - 1.107 to 1.175
   * - Skew, routed (ns)
     - 0.080
     - 0.054
     - 0.068
   * - Setup WNS, final (ns)
     - +0.291
     - +0.568
     - +0.650
   * - Hold WNS, final (ns)
     - +0.127
     - +0.132
     - +0.129
   * - Cell area, final (um2)
     - 575,003
     - 562,631
     - 562,916
   * - Hold cells, final
     - 1.32%
     - 1.10%
     - 1.04%
   * - Sign-off setup slack (ns)
     - +0.112
     - +0.464
     - +0.552
   * - Sign-off hold slack, fast (ns)
     - +0.124
     - +0.101
     - +0.120
   * - Sign-off clock skew, worst corner (ns)
     - 0.091
     - 0.116
     - 0.091
   * - Sign-off clock latency, slow (ns)
     - 1.492
     - 1.443
     - 1.198
   * - Sign-off port skew (ns)
     - 0.050
     - 0.068
     - 0.053
   * - Sign-off wire length (m)
     - 1.820
     - 1.550
     - 1.559
   * - Power on the workload, typical (mW)
     - 88.4 (clock 23.8)
     - 81.4 (clock 19.4)
     - 81.0 (clock 18.9)
   * - DRC markers, kit deck with the extra rules
     - 0
     - 0
     - 0

Global-route overflow is counted over the tracks that the layer adjustments hold back. No run overflowed the tracks that the edges have. The nets that still cross slice 0's row are shared logic that feeds both hypotheses, and scan chains, which are stitched by location.

At placement the slack is 0.15 ns lower than before, on paths inside the configuration block, whose cells now share the column with the rest of the shared logic. Routing gives it back and more, since the hypotheses' wires no longer go round the memories.

The new worst sign-off setup path stays inside one side of the row::

    setup/func/slow_1p08V_125C 0.55197 ns (at least 0), u_cfg.second_negated$_DFF_PN0_/Q to
      g_hyp[0].u_hypothesis.u_correlator.u_tree_i.second_half[8]$_DFF_PN0_/D
    hold/func/fast_1p32V_m40C 0.12 ns (at least 0), g_hyp[1].u_hypothesis.cos_value[7]$_DFFE_PN0P_/Q to
      g_hyp[1].u_hypothesis.u_derotator.q_cos[0]$_DFF_PN0_/SCD

Workarounds
-----------

Each workaround was taken out alone on the layout of ad06478 and judged by the report that had called for it (runs regions-1a and regions-1b).

- The band split of the clock nets stays. With the regions no gated tree reaches a second band, so only ``clk_sym``, which also clocks free-running registers in both slices, still gets a band buffer. Without it ``clknet_5_0_0_clk_sym`` took 2,074 um of wire for a 719 um box, and the routed skew rose from 0.054 to 0.220 ns (``skew_slow_ns 0.220`` in ``route/metrics.rpt``). The clock tree script now says why it stays (dc9c108).
- The ECO's 0.25 ns setup margin stays. It did not act in any build, before or after (``[INFO RSZ-0098] No setup violations found`` in ``eco.log``), and sign-off still reads less setup slack than the flow's extraction: ``setup_wns_slow_ns 0.650`` in ``finish/metrics.rpt`` against ``setup_slack_ns=0.55197``. The gap is now 0.10 ns, down from 0.18 ns.
- The rows within 2.2 um of a memory stay cut. Without the cut, the rows above slice 0's sum memory filled again and DRC (``--only drc``) failed with ``fail rule/NW.b1: 260 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (1130.68, 391.84) in sfs_corr ...``. The regions are removed before the cut is made, so they do not keep cells out of those rows.

Other attempts on the clock tree, each a single change on the layout of ad06478 or on the centred gates:

- Gates centred but hung below the band buffer: that band's tree left the gate 0.10 ns behind its registers, and the routed skew was 0.152 ns.
- Gates centred with the old skew bound of 0.15 ns (run regions-1c): sign-off skew 0.094 ns and hold +0.124 ns, but 0.12 ns of skew on the configuration block's longest path cut sign-off setup to +0.176 ns.
- Non-default rules on half of the tree's levels: sign-off skew 0.118 ns. A buffer every 300 um on the trunks: latency 1.78 ns.

Sign-off runs
-------------

The whole sign-off command was run on the layout of 4b0d42c in each context (``signoff run signoff/sfs_corr.toml -D context=C -j 4 --record``), two runs at a time. All four gave SIGNOFF PASS with 28 checks passed and the same figures, and wrote them to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup, slow (ns)
     - Hold, fast (ns)
     - DRC (s)
     - Whole run (min)
   * - ``sfs_corr-ne``
     - SIGNOFF PASS, 28 checks
     - +0.552
     - +0.120
     - 1,041
     - 18.2
   * - ``sfs_corr-se``
     - SIGNOFF PASS, 28 checks
     - +0.552
     - +0.120
     - 1,029
     - 19.1
   * - ``sfs_corr-sw``
     - SIGNOFF PASS, 28 checks
     - +0.552
     - +0.120
     - 950
     - 18.7
   * - ``sfs_corr-nw``
     - SIGNOFF PASS, 28 checks
     - +0.552
     - +0.120
     - 902
     - 18.0

Static IR drop is 0.17% with ideal sources on the TopMetal1 pins.

Top and flat timing
-------------------

The top was rebuilt on the new partition (``make routed``) and our own checks were run (``make -k checks``). All of them pass:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run whole-2 (8753801)
     - 4b0d42c
   * - Flat setup, func, slow (ns)
     - +0.019
     - +0.003
   * - Flat hold, func, fast (ns)
     - +0.051
     - +0.060
   * - From the ``clk_sym`` pin: setup / hold fast (ns)
     - +0.302 / +0.008
     - +0.614 / +0.165
   * - Insertion, ``clk_sym`` (ns)
     - 1.906 to 2.146
     - 1.520 to 1.832
   * - Skew in a partition / across the subsystem, slow (ns)
     - 0.208 / 0.229
     - 0.213 / 0.297
   * - Top's hold cells
     - 1.91%
     - 1.56%

The worst flat setup path is the top's own ``m_axis_tready`` to ``u_record_out.m_axis_tdata[12]``, which does not enter a partition. It now has 3 ps of slack, down from 19 ps, because the top's tree follows the partitions' shorter latency. Skew across the subsystem grew for the same reason, but stays well under 0.8 ns.

Not run or not checked
----------------------

- The top's sign-off was not run again on the rebuilt top, so the top's rows in ``runs/signoff.csv`` are still run whole-2's. Nor was ``make signoff`` from a clean checkout.
- Density rules and release runs were not run. The antenna check across the partition edges in the assembled GDS (``make check-antennas``) passed with no marker in 13.4 minutes.
- Both levels' routed netlists were proved equal to the RTL (``make equivalence-final``), the scan shift through all twenty chains and both four-state reset simulations passed (``make sim``), and so did the floorplan check and the early sign-off of the placed DEFs in every context (``make check-floorplan early``).
