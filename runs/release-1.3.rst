Release 1.3
===========

Release 1.3 is revision B of the top: release 1.2's layout with ``CTRL.STROBE_MASK`` added as a metal-only change through the ECO reserve (interface specification, section Strobe mask; specification, section Revision B). Release 1.2 is revision A and stays as it was: its RTL, bench, model and scripts are unchanged, make rebuilds its database exactly, and the partition is its partition. Revision B's RTL, bench and model changes are patches in ``eco/`` that make applies to copies, and its layout is made by the ECO stage on revision A's routed top. The run record Revision B: the strobe mask by a metal-only change has the cells, masks, nets and timing of the change.

Runs
----

Every run used a fresh clone with an empty home folder and its own build. whole-12 ran in a clone beside the project's locked files, so that the lock check was judged, and it passed at every level and context.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Result
   * - whole-12
     - 94f6cfb
     - ``make signoff SIGNOFF_RECORD=--record``
     - one command from a clean checkout in 89 minutes: both levels built to GDS, then revision B by the ECO stage; the partition **SIGNOFF PASS** in ne, se, sw and nw (29 checks each, the lock included), revision A's top **SIGNOFF PASS** (30 checks) with every figure equal to release 1.2's record, revision B's top **SIGNOFF PASS** (32 checks, the lock, frozen, faults and the ECO's goals included); every own check passed on both tops, with the simulations and the routed equivalence of both
   * - antenna-1
     - 94f6cfb
     - ``make check-antennas BUILD=build/revb`` in whole-12's clone
     - no marker in the assembled revision B GDS, passed
   * - handoff-11
     - 15e81f0
     - ``make handoff``
     - passed in 22 minutes, beside release-10: 105 files in ``build/handoff/``, 33 of them revision B's in ``revb/``, and each of the 36 stand-alone constraint files, 30 of revision A and 6 of revision B, reproduced sign-off's worst setup and hold slacks in a fresh session that reads only the hand-off
   * - release-10
     - 15e81f0
     - ``make release``
     - **SIGNOFF PASS** at every level and context with the release bars and the record check in 45 minutes, beside handoff-11 and ci14: the partition 30 checks in ne, se, sw and nw, revision A's top 31 checks (DRC 1,017 s, LVS 472 s), revision B's top 33 checks (DRC 1,040 s, LVS 492 s), nothing open
   * - ci14
     - 15e81f0
     - ``bash .ci/run``
     - 12 passed, 0 failed, in 32 minutes (31.7), beside release-10 for most of its span; the new step ``make eco`` (revision B's bench, the ECO stage and its equivalence) passed

15e81f0 adds to 94f6cfb the figures that whole-12 recorded (``runs/signoff.csv``, where revision A's rows did not change and revision B's were added), the rule for the picture of the change and its picture. handoff-11 and release-10 ran in whole-12's clone moved forward to 15e81f0, side by side. make rebuilt only revision B's patched sources and their synthesis, whose netlist was the same, and revision B's slack run. The strict antenna deck was not yet among revision B's own checks in 94f6cfb, so antenna-1 ran it on whole-12's revision B GDS, and the next commit adds it to ``make signoff``.

::

    SIGNOFF PASS sfs_corr-ne: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sfs_corr-nw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sfs_corr-se: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sfs_corr-sw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sfs_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS sfs_top_revb: 32 passed; not applicable: rebuilt, record

Release-10, with the release bars and the record check:

::

    SIGNOFF PASS sfs_corr-ne: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sfs_corr-se: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sfs_corr-sw: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sfs_corr-nw: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sfs_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS sfs_top_revb: 33 passed; not applicable: rebuilt

Revision B's frozen check, against revision A's routed top of the same run:

::

    PASS  frozen       13 of 13 items passed, 130 s
    ports, pins, pin_order, outline, placement, base_layers, clock_tree: 0 changes
    layer/Via4, layer/Metal5, layer/TopVia1, layer/TopMetal1, layer/TopVia2, layer/TopMetal2: 0 changes
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 27 (goal at most 27)

Against release 1.2
-------------------

Release 1.2's figures come from run whole-10, release 1.3's from whole-12. Revision A's figures in whole-12 equal whole-10's, which release 1.2 recorded.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (top)
     - Release 1.3 (revision B's top)
   * - Setup, slow corner, sign-off
     - +0.429 ns
     - +0.429 ns
   * - Hold, fast corner, sign-off
     - +0.085 ns
     - +0.085 ns
   * - Power
     - 370.21 mW
     - 370.22 mW
   * - Static IR drop
     - 0.39% VDD
     - 0.39% VDD
   * - Wire
     - 1,714,104 um (Metal5 447,593 um)
     - 1,716,152 um (Metal5 447,593 um)
   * - Synthesized cells of the RTL
     - 22,057
     - 22,008
   * - Flat timing, func setup and fast hold
     - +0.428 / +0.028 ns
     - +0.428 / +0.028 ns
   * - With the fill: top and flat setup, flat fast hold
     - +0.216 / +0.215 / +0.023 ns
     - +0.216 / +0.215 / +0.023 ns
   * - With the cell Liberty 0.1.4: top setup, flat fast hold
     - +0.157 / +0.001 ns
     - +0.157 / +0.006 ns
   * - Taps, skew, insertion
     - 4 ps, 0.268 / 0.312 ns, 1.962 ns
     - 4 ps, 0.268 / 0.312 ns, 1.962 ns
   * - Spare cells used at the top
     - 0 of 600
     - 8 of 600, in three clusters
   * - Bench: coverage, mutants
     - 99.7% lines, 99.2% branches; 29 of 30, 19 of 20
     - 99.7% lines, 99.2% branches; 29 of 30, 19 of 20

Revision B's bench is revision A's with the checks of the mask added to the runs ``apb`` and ``resets``, so it keeps twelve runs. The new checks fail on revision A's RTL (13 errors in ``apb``, one in ``resets``) and on five mutants of the change made by hand: the mask one cycle late or early, bits 0 and 1 swapped, the mask not reset, and the read-back missing. Two of them stand as faults in revision B's configuration, and its faults check catches both. Revision A's bench passes on revision B's RTL.

Unloaded leaves of the top's tree
---------------------------------

Release 1.2's review noted two leaf buffers of the top's tree (``clknet_leaf_484`` and ``clknet_leaf_485_htree_top_net``) that drive no load, seen in run whole-9. The cause is the memory clock step of the top's tree stage: a memory whose lead over its registers falls below the margin moves one level up the tree, and the leaf buffer that the tree builder gave it alone keeps its output net with nothing on it. In whole-9 both memories failed the margin in the first round (leads from -0.040 and -0.011 ns) and moved, which left both leaves empty from the tree stage on. Every top build of release 1.1 shows them. In release 1.2 (whole-10, whole-11 and whole-12) the first-round leads met the margin (0.089 and 0.091 ns), because the reserve changed the placement, so no memory moved and every one of the 829 clock nets has a load.

The two buffers cost about 17 uW (0.15% of the top's clock power) and clock both memories 6 to 10 ps later, which comes off their lead. Sign-off flags none of it. Revision A stays frozen, so the fix is left for a later revision's flow and is listed as open: the memory clock step should remove a leaf buffer and its net when a move leaves them without a load, before the leads are judged again, and the clock report should stop on a clock net without a load.

Not run
-------

- No timed netlist simulation, so the write's edge in silicon (third to fifth ``clk_sym`` edge) is not checked.
- No capture patterns are made for a tester, so the reused flop's capture is not checked.
- The [frozen] check compares with revision A rebuilt in the same run, not with a checksum of release 1.2's masks; whole-10 and whole-11 wrote byte-identical top DEF and GDS.
