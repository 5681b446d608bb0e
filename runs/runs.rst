Runs
====

One line per run that reached a stage. Slack is at the slow corner (1.08 V, 125 C) with 5% OCV and the SDC's uncertainty, hold at the slow corner with ideal clocks unless the stage has a tree. Area is the placed design area with macros. Overflow is the placer's final density overflow for placement rows, and global routing's for routed rows. The commit is the one whose files made the run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - synth-1
     - 092a8b8
     - both
     - synthesis
     - +0.03 / +0.09 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 447,650 / 359,556 standard cells
   * - place-0
     - 092a8b8
     - sfs_corr
     - global route at placement
     - not read
     - not read
     - not read
     - up to 202% on 3% of the die
     - n/a
     - n/a
   * - place-1
     - 25eb803
     - sfs_corr
     - placement
     - +0.469 (each context)
     - 0
     - -0.637
     - 0.099
     - n/a
     - 827,858
   * - place-1
     - 25eb803
     - sfs_top
     - placement
     - +0.112
     - 0
     - -0.630
     - 0.099
     - n/a
     - 5,099,125 (partitions included)
   * - corr-final
     - 14a45d7
     - sfs_corr
     - routed, ECO, fill (sign-off extraction)
     - +0.112
     - 0
     - +0.124 (fast)
     - 0 real
     - 0
     - 575,003 cells
   * - top-1
     - 554225d
     - sfs_top
     - routed, fill (sign-off extraction)
     - +0.292
     - 0
     - +0.077 (fast)
     - 2 edges over the adjusted capacity
     - 0
     - 472,697 cells
   * - top-2
     - 9c3d520
     - sfs_top
     - routed, fill (sign-off extraction)
     - -0.054
     - -0.054
     - +0.059 (fast)
     - 4 edges
     - 0
     - 483,209 cells
   * - top-3
     - 1876f6b
     - sfs_top
     - routed, fill (sign-off extraction)
     - +0.082
     - 0
     - +0.045 (fast)
     - 9 single-track markers
     - 0
     - 480,097 cells
   * - whole-1
     - 6ba6333
     - sfs_corr
     - whole sign-off from a clean checkout, every context
     - +0.112
     - 0
     - +0.124 (fast)
     - 0 real
     - 0 (router and kit deck)
     - 575,003 cells
   * - whole-1
     - 6ba6333
     - sfs_top
     - whole sign-off from a clean checkout
     - +0.060
     - 0
     - +0.045 (fast)
     - 9 single-track markers
     - 0 (router and kit deck)
     - 480,097 cells
   * - whole-2
     - 8753801
     - sfs_corr
     - whole sign-off from a clean checkout, every context
     - +0.112
     - 0
     - +0.124 (fast)
     - 0 real
     - 0 (router and kit deck)
     - 575,003 cells
   * - whole-2
     - 8753801
     - sfs_top
     - whole sign-off from a clean checkout
     - +0.060
     - 0
     - +0.045 (fast)
     - 9 single-track markers
     - 0 (router and kit deck)
     - 480,097 cells
   * - handoff-1
     - 28b0db7
     - both
     - hand-off constraints, sign-off's slack group only (sign-off extraction)
     - +0.112 / +0.060
     - 0
     - +0.124 / +0.045 (fast)
     - n/a
     - n/a
     - n/a
   * - regions-1
     - ad06478
     - sfs_corr
     - routed, ECO, fill (sign-off extraction)
     - +0.464
     - 0
     - +0.101 (fast)
     - 0 real (247 over the reserve)
     - 0 (router and kit deck)
     - 562,631 cells
   * - regions-1a
     - ad06478, band split removed
     - sfs_corr
     - routed, ECO, fill
     - +0.552
     - 0
     - +0.122 (fast)
     - 0 real (181 over the reserve)
     - 0 (router)
     - 563,868 cells
   * - regions-1b
     - dc9c108, rows beside the memories not cut
     - sfs_corr
     - routed, ECO, fill (kit deck)
     - +0.577
     - 0
     - +0.137 (fast)
     - 0 real (178 over the reserve)
     - 260 (NW.b1)
     - 576,834 cells
   * - regions-1c
     - dc9c108, clock gates centred
     - sfs_corr
     - routed, ECO, fill (sign-off extraction)
     - +0.176
     - 0
     - +0.124 (fast)
     - 0 real (247 over the reserve)
     - 0 (router)
     - 564,082 cells
   * - regions-2
     - 4b0d42c
     - sfs_corr
     - whole sign-off, every context
     - +0.552
     - 0
     - +0.120 (fast)
     - 0 real (215 over the reserve)
     - 0 (router and kit deck)
     - 562,916 cells
   * - regions-2
     - 4b0d42c
     - sfs_top
     - routed, fill (flow extraction), own checks with flat timing
     - +0.103 (flat +0.003)
     - 0
     - +0.094 (fast)
     - 1 single-track marker
     - 0 (router)
     - 468,612 cells
   * - fill-0
     - 12d523c
     - sfs_corr
     - DRC with the density rules, before fill
     - not run
     - not run
     - not run
     - n/a
     - 7 density rules (M1.j to M5.j, TM1.c, TM2.c)
     - 575,003 cells
   * - fill-1
     - cf24f87
     - sfs_corr
     - DRC and LVS with the density rules and fill
     - not run
     - not run
     - not run
     - n/a
     - TM2.c (open); LVS pass
     - 575,003 cells
   * - fill-2
     - cf24f87
     - sfs_top
     - DRC and LVS with the density rules and fill
     - not run
     - not run
     - not run
     - n/a
     - density clean; 8,192 off-grid pins in the kit's memories (open), LVS stops on the partition (open)
     - 480,097 cells
   * - whole-3
     - c0e8b8f
     - sfs_corr
     - whole sign-off from a clean checkout, every context; SIGNOFF OPEN on TM2.c
     - +0.552
     - 0
     - +0.120 (fast)
     - 0 real
     - TM2.c (density, pending)
     - 562,916 cells
   * - whole-3
     - c0e8b8f
     - sfs_top
     - whole sign-off from a clean checkout; SIGNOFF FAIL
     - +0.178
     - 0
     - +0.090 (fast)
     - 0 real
     - TM2.bR 10; 8,192 off-grid pins in the memories
     - 480,713 cells
   * - whole-4
     - 4fc175f
     - sfs_corr (ne, se, sw, nw)
     - whole sign-off from a clean checkout; SIGNOFF OPEN
     - +0.552
     - 0
     - +0.120 (fast)
     - 0 real
     - TM2.c (density, pending)
     - 562,916 cells
   * - whole-4
     - 4fc175f
     - sfs_top
     - whole sign-off from a clean checkout, TopMetal2 keep-out; SIGNOFF OPEN
     - +0.437
     - 0
     - +0.082 (fast)
     - 0 real
     - 8,192 off-grid pins in the kit's memories inside the partitions (tool item)
     - 485,914 cells
   * - release-4
     - 4fc175f
     - sfs_corr (ne, se, sw, nw), sfs_top
     - ``--release`` on a second clean clone; SIGNOFF FAIL
     - as whole-4
     - 0
     - as whole-4
     - 0 real
     - partition TM2.c; top 8,192 off-grid pins
     - as whole-4
   * - route-5
     - c3de384
     - sfs_top
     - routed top with the memory lead kept at the tree stage (flow figures)
     - +0.420
     - 0
     - +0.115 (fast)
     - 0 real
     - not run
     - 487,762 cells
   * - drc-5
     - 3f14029
     - sfs_top
     - DRC without the extra rules and LVS on the first one-copy stream; SIGNOFF FAIL
     - n/a
     - n/a
     - n/a
     - n/a
     - partition lost standard cells: Metal1 width, spacing, density
     - 487,762 cells
   * - drc-6
     - 907e168
     - sfs_top
     - DRC without the extra rules and LVS on the fixed one-copy stream; open
     - n/a
     - n/a
     - n/a
     - n/a
     - 8,192 off-grid pins in the kit's memories inside the partitions (tool item)
     - 487,762 cells
   * - probe-tm2
     - 18d204f
     - sfs_corr (ne)
     - DRC with density and LVS after the partition's TopMetal2 fill; open only on the stale pending row
     - n/a
     - n/a
     - n/a
     - n/a
     - TM2.c passed (33.49%); no marker
     - 562,916 cells
   * - whole-5
     - 54f093f
     - sfs_corr (ne, se, sw, nw)
     - whole sign-off from a clean checkout, partition TopMetal2 fill; SIGNOFF PASS
     - +0.552
     - 0
     - +0.120 (fast)
     - 0 real
     - 0
     - 562,916 cells
   * - whole-5
     - 54f093f
     - sfs_top
     - whole sign-off from a clean checkout, straps on the partitions' free lines; SIGNOFF PASS
     - +0.466
     - 0
     - +0.127 (fast)
     - 0 real
     - 0
     - 465,270 cells
   * - release-5
     - 54f093f
     - sfs_corr (ne, se, sw, nw), sfs_top
     - ``--release`` from a clean checkout; partition SIGNOFF PASS, top SIGNOFF FAIL on record alone (figures of whole-4 in runs/signoff.csv)
     - as whole-5
     - 0
     - as whole-5
     - 0 real
     - 0
     - as whole-5
   * - whole-6
     - 8169a39
     - sfs_corr (ne, se, sw, nw), sfs_top
     - release 1.0: ``make signoff`` and ``make handoff`` from a clean checkout; SIGNOFF PASS at every level and context, hand-off passed
     - as whole-5
     - 0
     - as whole-5
     - 0 real
     - 0
     - as whole-5
   * - release-6
     - 8169a39
     - sfs_corr (ne, se, sw, nw), sfs_top
     - release 1.0: ``--release`` from a clean checkout; SIGNOFF PASS at every level and context
     - as whole-5
     - 0
     - as whole-5
     - 0 real
     - 0
     - as whole-5
   * - compact-1
     - 905510a (outline compact)
     - sfs_corr
     - compact outline, floorplan to GDS
     - +0.465 (flow's extraction)
     - 0
     - +0.128 (fast)
     - 3 edges over the adjusted capacity, none over the raw
     - 0
     - 558,318 cells
   * - compact-1
     - 905510a (outline compact)
     - sfs_top
     - compact outline, floorplan to GDS, first against the partition's tree-stage abstract
     - +0.334 (flow's extraction)
     - 0
     - +0.110 (fast)
     - 16 edges over the adjusted capacity, none over the raw
     - 0
     - 468,119 cells
   * - w1
     - 905510a (outline wide)
     - both
     - wide outline through the new scripts, floorplan to GDS; DEF and GDS byte-identical to whole-6
     - as whole-5
     - 0
     - as whole-5
     - as whole-6
     - 0
     - as whole-5
   * - flat-1
     - 8169a39 (layout of whole-6)
     - flat
     - flat path in ``u_corr_sw`` taken apart; flat check moved to sign-off's parasitics, switching term off
     - +0.325 (was +0.295)
     - 0
     - +0.034 (fast, was +0.061)
     - n/a
     - n/a
     - n/a
   * - whole-7
     - 595e709 (outline compact)
     - sfs_corr (ne, se, sw, nw)
     - whole sign-off of the compact outline, ``--record``; SIGNOFF PASS
     - +0.434
     - 0
     - +0.124 (fast)
     - 0 real
     - 0
     - 558,318 cells
   * - whole-7
     - 595e709 (outline compact)
     - sfs_top
     - whole sign-off of the compact outline, ``--record``; SIGNOFF FAIL on DRC alone
     - +0.271
     - 0
     - +0.108 (fast)
     - 0 real
     - NW.b1 392 (flipped row 2.18 um above the top memories)
     - 468,119 cells
   * - compact-2
     - d20fcbb
     - sfs_top
     - rows cut above the top memories; the kit's well rules on the assembled GDS
     - +0.286 (flow's extraction)
     - 0
     - +0.093 (fast)
     - n/a
     - NW.b1 0
     - 467,308 cells
   * - whole-8
     - f4eaf70
     - sfs_corr (ne, se, sw, nw)
     - whole sign-off, compact outline by default; SIGNOFF PASS with the record check
     - +0.434
     - 0
     - +0.124 (fast)
     - 0 real
     - 0
     - 558,318 cells
   * - whole-8
     - f4eaf70
     - sfs_top
     - whole sign-off; SIGNOFF FAIL on electrical alone (``A_DOUT[28]`` 65.34 fF against 64 fF)
     - +0.227
     - 0
     - +0.082 (fast)
     - 0 real
     - 0
     - 467,308 cells
   * - compact-3
     - 7416b31
     - sfs_top
     - 15% capacitance margin at the top's tree stage; sign-off's electrical and slack groups passed
     - +0.408
     - 0
     - +0.081 (fast)
     - n/a
     - n/a
     - 466,827 cells
   * - whole-9
     - 7416b31
     - sfs_corr (ne), sfs_top
     - whole sign-off with ``--record`` in context ne and at the top; SIGNOFF PASS at both, every own check passed
     - +0.434 / +0.408
     - 0
     - +0.124 / +0.081 (fast)
     - 3 / 18 edges over the adjusted capacity, none over the raw
     - 0
     - 558,318 / 466,827 cells
   * - release-8
     - 7416b31, 5db9456
     - sfs_corr (ne, se, sw, nw), sfs_top
     - release 1.1: ``--release``; SIGNOFF PASS at every level and context, nothing open
     - as whole-9
     - 0
     - as whole-9
     - as whole-9
     - 0
     - as whole-9
   * - handoff-9
     - 5db9456
     - both
     - release 1.1: ``make handoff`` from a clean checkout; 72 files, all 30 stand-alone constraint files reproduced sign-off's slacks
     - as whole-9
     - 0
     - as whole-9
     - as whole-9
     - 0
     - as whole-9
   * - lib-1
     - b7edc23 on 7416b31's layout
     - both, flat
     - own check ``make liberty-timing``: both levels (partition in four contexts) and flat, with the PDK's cell Liberty 0.1.4; every slack positive
     - +0.162 / +0.169 (0.1.4)
     - 0
     - +0.099 / +0.055, flat +0.026 (fast, 0.1.4)
     - n/a
     - n/a
     - as whole-9
   * - fill-1
     - 32ecb8e on 7416b31's layout
     - both, flat
     - own check ``make fill-timing``: extraction with the fill as grounded wires; every slack positive
     - +0.346 / +0.237 with fill
     - 0
     - +0.120 / +0.084, flat +0.044 (fast, with fill)
     - n/a
     - n/a
     - as whole-9
   * - fill-2
     - f1b7e4c on 7416b31's layout
     - both, flat
     - fill check with the bounds (clock-only and data-only fill), the basis on timing and the limits; every bound positive
     - +0.347 / +0.238 (bound)
     - 0
     - +0.113 / +0.078, flat +0.044 (bound, fast)
     - n/a
     - n/a
     - as whole-9
   * - fill-3, keep-1, keep-2
     - 4ab5f2e on 7416b31's layout
     - both, flat
     - fill kept 1.0 um from clock nets and nets with under 0.7 ns of setup slack on Metal2 and Metal3; fill check, and sign-off's DRC (partition whole, top density only)
     - +0.351 / +0.270 with fill
     - 0
     - +0.120 / +0.084 (fast, with fill)
     - n/a
     - partition 0; top density 0, other rules not run
     - as whole-9
   * - chain-1
     - 4c4ccc9 on 7416b31's layout
     - both, flat
     - ``make chain-hops``: every chain hop's flat slack against the partition's boundary slacks; the old budgets 0.048 ns kinder than the layout on SW to NW, the new ones at least +0.312 ns
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - as whole-9
   * - strobe-1, strobe-2
     - 67ea6c4 on 7416b31's layout
     - sfs_top, flat
     - ``make strobe-repeater``: first repeater on ``sof_strobe`` within 426 um at zero margin, 202 um at half (strobe-2, kit wire without the 15%: 489 and 233 um)
     - +0.570 (strobe from the pin)
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
   * - spare-1
     - 0073105 (working tree)
     - both
     - first build with the ECO reserve, to GDS; sign-off's logic, layout and timing groups on both levels
     - +0.452 / +0.329
     - 0
     - +0.125 / +0.102 (fast)
     - 0 / 0 edges over the adjusted capacity
     - 0
     - 570,357 / 475,487 cells
   * - spare-2
     - 6bad432 (working tree)
     - both
     - spare flops on the chains, delay cell in each cluster; logic, layout and timing groups, simulations, routed equivalence, spare check on the routed layouts
     - +0.653 / +0.429
     - 0
     - +0.128 / +0.085 (fast)
     - no report (no edge over the reserve)
     - 0
     - 576,036 / 479,555 cells
   * - ci10
     - 9323619
     - both
     - ``.ci/run`` on a clean clone with an empty home folder: 11 passed, 0 failed, 29.4 minutes
     - as spare-2
     - 0
     - as spare-2
     - n/a
     - 0
     - n/a
   * - ci11
     - 9323619
     - both
     - ``.ci/run`` on a clean clone with an empty home folder, beside whole-10's build: 11 passed, 0 failed, 32.9 minutes
     - as spare-2
     - 0
     - as spare-2
     - n/a
     - 0
     - n/a
   * - ci12
     - 180ab84
     - both
     - ``.ci/run`` on a clean clone with an empty home folder, beside release-9: 11 passed, 0 failed, 32.3 minutes
     - as whole-10
     - 0
     - as whole-10
     - n/a
     - 0
     - n/a
   * - whole-10
     - 5687e29
     - both, all contexts
     - release 1.2: ``make signoff SIGNOFF_RECORD=--record`` as one command from a clean checkout in 66 minutes; SIGNOFF PASS for the partition in ne, se, sw and nw and for the top, every own check passed
     - +0.653 / +0.429
     - 0
     - +0.128 / +0.085 (fast)
     - no report (no edge over the reserve) / none over the raw capacity
     - 0
     - 576,036 / 479,555 cells
   * - whole-11
     - c5bf6ae
     - both, all contexts
     - release 1.2: ``make signoff`` from a clean checkout of the release commit in 68 minutes; SIGNOFF PASS at every level and context with the record check, every own check passed, same figures as whole-10
     - +0.653 / +0.429
     - 0
     - +0.128 / +0.085 (fast)
     - as whole-10
     - 0
     - 576,036 / 479,555 cells
   * - handoff-10
     - c5bf6ae
     - both
     - release 1.2: ``make handoff`` in whole-10's clone moved to c5bf6ae; 72 files, all 30 stand-alone constraint files reproduced sign-off's slacks
     - as whole-10
     - 0
     - as whole-10
     - as whole-10
     - 0
     - as whole-10
   * - release-9
     - c5bf6ae
     - both, all contexts
     - release 1.2: ``make release`` in whole-10's clone moved to c5bf6ae; SIGNOFF PASS with the release bars and the record check at every level and context, in 38 minutes
     - as whole-10
     - 0
     - as whole-10
     - as whole-10
     - 0
     - as whole-10
   * - eco-1 to eco-13
     - working trees before 4b36264
     - top (revision B)
     - the ECO stage's trials on whole-11's routed top: eco-1 and eco-2 stopped in the script; eco-3 and eco-4 rerouted three Metal5 nets whole; eco-5 to eco-8 moved strobe_pass's Via4 and, in eco-8, eleven neighbours; eco-9 held every upper net and left 3 violations at the strobe register's pin; eco-10 and eco-11 held the other nets; eco-12 kept the moved via with its Metal5 pad; eco-13 returned it, Via4 and above unchanged
     - n/a
     - 0
     - n/a
     - n/a
     - 0 (eco-3 on)
     - 0 cells added
   * - revb-1
     - working tree before 4b36264
     - top (revision B)
     - revision B's whole sign-off on eco-11's layout in whole-11's build: 29 passed; DRC and LVS failed because a rerun of the stage had removed the GDS, nets_rerouted 27 over a goal of 26, which counted the renamed output net once, and no record
     - +0.429
     - 0
     - +0.085 (fast)
     - n/a
     - n/a
     - 479,555 cells
   * - revb-2
     - working tree before 4b36264
     - top (revision B)
     - revision B's DRC, LVS, frozen and goals groups on the GDS made again, with the goal at 27: all passed
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - whole-12
     - 94f6cfb
     - both, all contexts, revision B
     - release 1.3: ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout beside the locked files in 89 minutes; SIGNOFF PASS for the partition in four contexts, revision A's top and revision B's top (frozen, faults and the ECO's goals included), the lock judged and passed; every own check passed on both tops
     - +0.653 / +0.429 / +0.429
     - 0
     - +0.128 / +0.085 / +0.085 (fast)
     - as whole-10
     - 0
     - 576,036 / 479,555 / 479,555 cells
   * - antenna-1
     - 94f6cfb
     - top (revision B)
     - the strict antenna deck on whole-12's revision B GDS, which 94f6cfb did not yet run in ``make signoff``: no marker, passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - handoff-11
     - 15e81f0
     - both, revision B
     - release 1.3: ``make handoff`` in whole-12's clone moved to 15e81f0: passed in 22 minutes; 105 files, 33 of revision B; all 36 stand-alone constraint files, 6 of them revision B's, reproduced sign-off's slacks
     - as whole-12
     - 0
     - as whole-12
     - as whole-12
     - 0
     - as whole-12
   * - release-10
     - 15e81f0
     - both, all contexts, revision B
     - release 1.3: ``make release`` in whole-12's clone moved to 15e81f0: SIGNOFF PASS with the release bars and the record check at every level and context, revision B's top included (33 checks), in 45 minutes
     - as whole-12
     - 0
     - as whole-12
     - as whole-12
     - 0
     - as whole-12
   * - ci13
     - 15e81f0
     - both, revision B
     - ``.ci/run`` on a clean clone with an empty home folder, beside handoff-11, release-10 and antenna-1: stopped by hand 17 minutes in, still in its first step, because those runs loaded the machine past what a CI time says
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ci14
     - 15e81f0
     - both, revision B
     - ``.ci/run`` on a clean clone with an empty home folder, beside release-10: 12 passed, 0 failed, 31.7 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - rdc-1
     - e5bf978
     - top (release 1.3 rebuilt)
     - release 1.3's top rebuilt on this machine: sign-off's crossings with the waivers narrowed to their reasons passed (84 crossings, 2 from ``u_sym_reset.stage2``); the own reset crossing check failed, 81 endpoints take the ready synchronizer's output; the bench with the handshake assertions added failed in ``reset_sweep``, ``apb`` and ``resets``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - dev-1
     - d401cba
     - both (revision C)
     - first layout of revision C, sign-off's top groups: electrical failed, ``u_cand_table.u_ram.u_macro/A_DOUT[27]`` 69.99 fF against 64 fF (its read register placed above the macro, 326 um of wire); the partition's gate simulation failed the new assertions at the first edge in every context
     - met, not read
     - 0
     - met, not read
     - n/a
     - 0
     - n/a
   * - dev-2
     - working tree before c955621
     - top (revision C)
     - read registers moved under their pins: every read-data net under 30 um, electrical passed; setup +0.199 ns on ``u_regs.addr[8]`` to ``u_regs.ack_rdata[21]``
     - +0.199
     - 0
     - +0.112 (fast)
     - n/a
     - 0
     - n/a
   * - dev-3
     - c955621
     - top (revision C)
     - the top's setup repairs keep 0.3 ns: slack, electrical, clocks, placement, routing, antenna and crossings passed, and the own reset crossing check (1 endpoint)
     - +0.446
     - 0
     - +0.116 (fast)
     - n/a
     - 0
     - 487,170 um2 of cells
   * - whole-13
     - f8105ea
     - both, all contexts
     - release 1.4: ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout beside the locked files in 95 minutes; SIGNOFF PASS for the partition in four contexts and for revision C's top (levels, goals and five faults included), the lock judged and passed; every own check passed
     - +0.653 / +0.446
     - 0
     - +0.128 / +0.116 (fast)
     - as whole-10
     - 0
     - 576,036 / 487,170 um2 of cells
   * - ci15
     - 68884bf
     - both
     - ``.ci/run`` on a clean clone with an empty home folder, beside whole-13: 11 passed, 0 failed, 41 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - handoff-12
     - f10f6f9
     - both
     - release 1.4: ``make handoff`` in whole-13's clone moved to f10f6f9: passed in 23 minutes; 72 files; all 30 stand-alone constraint files reproduced sign-off's slacks
     - as whole-13
     - 0
     - as whole-13
     - as whole-13
     - 0
     - as whole-13
   * - release-11
     - f10f6f9
     - both, all contexts
     - release 1.4: ``make release`` on a clean clone: SIGNOFF PASS with the release bars and the record check at every level and context (the top 32 checks, five faults caught), in 70 minutes
     - as whole-13
     - 0
     - as whole-13
     - as whole-13
     - 0
     - as whole-13
   * - dev-4
     - c285cfb
     - top (revision D)
     - revision D's first layout in the working build (the partition rebuilt there, its DEF byte-identical to whole-13's): sign-off without the lock, bench and fault groups, 23 checks passed (DRC 1,400 s, LVS, rtl, crossings with 84, slack, electrical), levels failed on that build's stale partition reports; own reset crossing check 1 endpoint
     - +0.373
     - 0
     - +0.105 (fast)
     - n/a
     - 0
     - 482,251 um2 of cells
   * - rdc-2
     - 9e67920 with ``tests/faults/ready_unregistered.patch``
     - both (revision D, fault planted)
     - the crossing check's ``tool:`` row tried again with signoff 1.6d: crossings failed on 82 crossings from the pin ``rst_sym_n`` (a scan bypass that synthesis built with a redundant term), none from ``u_sym_ready``; without the fault it passed with 84; own reset crossing check failed with 84 endpoints (1 without the fault)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - whole-14
     - 7aaf0e6
     - both, all contexts
     - release 1.5: ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout beside the locked files in 100 minutes; SIGNOFF PASS for the partition in four contexts and for revision D's top (levels, goals and seven faults included), the lock judged and passed; every own check passed
     - +0.653 / +0.373
     - 0
     - +0.128 / +0.105 (fast)
     - as whole-10
     - 0
     - 576,036 / 482,251 um2 of cells
   * - ci16
     - 7aaf0e6
     - both
     - ``.ci/run`` on a clean clone with an empty home folder, beside whole-14: 11 passed, 0 failed, 47 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - handoff-13
     - febfcb0
     - both
     - release 1.5: ``make handoff`` in whole-14's clone moved to febfcb0: passed in 27 minutes; 72 files; all 30 stand-alone constraint files reproduced sign-off's slacks
     - as whole-14
     - 0
     - as whole-14
     - as whole-14
     - 0
     - as whole-14
   * - release-12
     - febfcb0
     - both, all contexts
     - release 1.5: ``make release`` on a clean clone: ended with its machine during the top's run, no verdict for the top; the partition had given SIGNOFF PASS with the release bars in all four contexts (30 checks each)
     - as whole-14
     - 0
     - as whole-14
     - as whole-14
     - 0
     - as whole-14
   * - release-13
     - febfcb0
     - both, all contexts
     - release 1.5: ``make release`` on a clean clone on a new machine: SIGNOFF PASS with the release bars and the record check at every level and context (the partition 30 checks in each of ne, se, sw and nw, the top 32 checks with seven faults caught), its figures those of whole-14 in ``runs/signoff.csv`` (top setup +0.373 ns, hold +0.105 ns, 370.73 mW), in 94 minutes
     - as whole-14
     - 0
     - as whole-14
     - as whole-14
     - 0
     - as whole-14
   * - ci17
     - 7e92b09
     - both
     - ``.ci/run`` on a clean clone with an empty home folder, alone on a new machine after release-13: 11 passed, 0 failed, 53 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

Records
-------

- Hegemone-SFS first synthesis (``first-synthesis.rst``): cell counts at three, two and one hypotheses, and the choice of two.
- First placement (``first-placement.rst``): the partition's memory row and the spine height.
- First bench run (``first-bench.rst``): ten of twelve runs pass; the first access after a symbol-domain reset.
- Partition back end (``partition-backend.rst``): the tree across the memory rows, NW.b1, and the sign-off subset with DRC and LVS.
- Partition sign-off (``partition-signoff.rst``): the partition's whole sign-off runs in its four contexts.
- Top back end (``top-backend.rst``): the H-tree, hold against the pin (R15), and three builds.
- Whole sign-off (``whole-signoff.rst``): ``make signoff`` from a clean checkout three times (whole-1, whole-2 SIGNOFF PASS at every level; whole-3 open on density and TM2.bR; whole-4 open on density and on the kit's memories checked inside the partitions, with its release runs and the DRC probes drc-5 and drc-6), the top's DRC, the antenna check across the partition edges, and release runs.
- Release 1.0 (``release-1.0.rst``): the partition's TopMetal2 fill between the lines of the top's straps, the whole sign-off whole-5 (SIGNOFF PASS at every level and context), the hand-off and the release runs of commit 8169a39.
- Hand-off constraints (``handoff-constraints.rst``): stand-alone SDC for each mode, context and corner, checked in a fresh session against sign-off; sign-off's parasitics in the hand-off; the PDK's newer cell Liberty misses setup.
- Partition slice regions (``partition-regions.rst``): a placement region per hypothesis, the clock gates at the centre of their slices, and the workarounds that stay.
- Density rules and fill (``density-fill.rst``): fill at both levels, the density before and after, and the partition's TopMetal2 minimum, which holds the top's DRC and LVS open.
- Top ports and supply straps (``top-ports.rst``): the skid register, the input register, the ladder of input delay cells and the end-fed TopMetal2 straps.
- Flat path inside a partition (``flat-path.rst``): the flat session's switching term and the choice of path make the 0.26 ns between the flat figure and the partition's sign-off; the flat check on sign-off's basis.
- Compact outline (``compact-outline.rst``): the spine sized from the top's needs, the partition's memories arranged afresh, the review, run compact-1 and the whole sign-off whole-7, against release 1.0.
- Timing with the metal fill (``fill-timing.rst``): the fill extracted as grounded wires on sign-off's basis, the bounds for hold and setup, the known cases beside, over and under a wire, and the keep-out of the fill from clock and slow nets.
- Timing with the PDK's newer cell Liberty (``newer-liberty.rst``): release 1.1 keeps positive slack with revision 0.1.4, whose wider pin capacitance ranges cost up to 0.27 ns of setup.
- Revision B: the strobe mask by a metal-only change (``eco-revision-b.rst``): the cells, clusters, masks, nets and timing of the ECO, and how Via4 and Metal5 were kept.
- Release 1.5 (``release-1.5.rst``): revision D, the refusal under ``rst_sym_n`` within two cycles again, what each check saw before and after, the crossing check's ``tool:`` row tried again, the whole sign-off whole-14, the hand-off and the release runs, against release 1.4.
- Release 1.4 (``release-1.4.rst``): revision C, the handshake's reset faults and their repair, what each check saw before and after, the top laid out anew with its read registers under their pins, the whole sign-off whole-13, the hand-off and the release runs, against release 1.3.
- Release 1.3 (``release-1.3.rst``): revision B's whole sign-off whole-12, the hand-off and the release runs of commit 15e81f0 against release 1.2, and the unloaded leaf buffers of release 1.1's tree.
- Release 1.2 (``release-1.2.rst``): the ECO reserve, the fill and newer-Liberty checks, the chain budgets from the placed hops, and the whole sign-off whole-10, the hand-off and the release runs of commit c5bf6ae against release 1.1.
