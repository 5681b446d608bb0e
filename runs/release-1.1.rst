Release 1.1
===========

Release 1.1 is commit 5db9456. It builds the compact outline (run record Compact outline), 2,682.72 x 2,063.88 um (5.537 mm2), where release 1.0 (commit 8169a39) built 2,908.32 x 2,237.76 um (6.508 mm2), with the same RTL, function and targets. The commit differs from 7416b31 only in the recorded figures (runs/signoff.csv), so both build the same layout.

Runs
----

Every run below used a fresh clone with an empty home folder and its own build. All of them built the same partition, byte for byte, and the runs of 7416b31 and 5db9456 the same top.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Result
   * - whole-8
     - f4eaf70
     - ``make signoff``
     - partition **SIGNOFF PASS** in ne, se, sw and nw with the record check (29 checks each); top failed on one pin's capacitance, since mended (run record Compact outline)
   * - whole-9
     - 7416b31
     - ``make signoff SIGNOFF_RECORD=--record CONTEXTS=ne``
     - partition **SIGNOFF PASS** in ne, top **SIGNOFF PASS** (29 checks, record written); every own check, the antenna check, the simulations and the equivalence of the routed netlists passed, in 58 minutes
   * - release-8
     - 7416b31, then 5db9456
     - the commands of ``make release``
     - **SIGNOFF PASS** at every level and context with the release bars: the partition 29 checks in ne, se, sw and nw (DRC 1,006 to 1,223 s, four runs side by side), the top 30 checks with the record check (DRC 1,099 s, LVS 672 s), nothing open
   * - handoff-9
     - 5db9456
     - ``make handoff``
     - passed in 24 minutes: the own checks on the slack runs' parasitics, 72 files in ``build/handoff/``, and each of the 30 stand-alone constraint files reproduced sign-off's worst setup and hold slacks in a fresh session that reads only the hand-off

The partition's layout is the same in f4eaf70, 7416b31 and 5db9456, because the two later commits change only the top's tree stage and the recorded figures, so whole-8 stands for the partition's whole sign-off in the contexts se, sw and nw. To fit the session, whole-9 signed off the partition in context ne alone, which the top's DRC and LVS need, and release-8 ran the partition's four release runs side by side on 7416b31, then moved its clone forward to 5db9456, which changes only the top's recorded figures, and ran the top's release run. Its build was not redone, since no input of the flow changed. A release of over 10,000 cells leaves the kit's extra rules out of DRC, and whole-9 ran them.

::

    SIGNOFF PASS sfs_corr-ne: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS sfs_corr-se: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS sfs_corr-sw: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS sfs_corr-nw: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS sfs_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Against release 1.0
-------------------

Release 1.1's figures stand against release 1.0's in the run record Compact outline (section Before and after). In short, the die is 14.9% smaller, every sign-off figure still passes with the margins given there, the partition's setup slack is 0.118 ns less (+0.434 ns) and the top's 0.058 ns less (+0.408 ns), the top's hold at the fast corner is +0.081 ns against +0.127 ns, and the H-tree's taps lie within 1 ps at every corner.

Not run
-------

- ``make signoff`` as one command on one commit of release 1.1's layout. Its parts ran on three commits that build the same layout, as the table above says.
- The fill's capacitance was not extracted, as in release 1.0.
