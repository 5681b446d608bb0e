Release 1.2
===========

Release 1.2 is commit c5bf6ae. It keeps release 1.1's compact outline, 2,682.72 x 2,063.88 um (5.537 mm2), its RTL, function and targets, and adds what chip integration asked for before taking the block:

- an ECO reserve of spare cells at both levels (specification, section ECO reserve, and review rows R21 to R29),
- timing with the metal fill's capacitance, and a keep-out of the fill from clock nets and slow nets (run record Timing with the metal fill, review rows R30 to R35),
- timing with the PDK's newer cell Liberty (run record Timing with the PDK's newer cell Liberty),
- the partition's peak-chain budgets derived from the hops that the compact outline places, with a check of every hop (constraints notes, section Peak chain),
- the distance to the first repeater on ``sof_strobe`` for the port buffer that the layout has (integration notes, section Carrier loop).

Runs
----

Every run used a fresh clone with an empty home folder and its own build.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Result
   * - whole-10
     - 5687e29
     - ``make signoff SIGNOFF_RECORD=--record``
     - one command from a clean checkout in 66 minutes: both levels built to GDS, the partition **SIGNOFF PASS** in ne, se, sw and nw (28 checks each, run side by side), the top **SIGNOFF PASS** (29 checks), and every own check passed, with the simulations, the routed equivalence, the antenna check, the fill, newer-Liberty, chain-hop and strobe checks
   * - whole-11
     - c5bf6ae
     - ``make signoff``
     - one command from a clean checkout of the release commit in 68 minutes: the partition **SIGNOFF PASS** in ne, se, sw and nw (29 checks each, the record check included) and the top **SIGNOFF PASS** (30 checks, the record check included), every own check passed with the same verdicts and figures as whole-10, and runs/signoff.csv was left unchanged
   * - handoff-10
     - c5bf6ae
     - ``make handoff``
     - passed in 16 minutes, beside release-9: the own checks on the slack runs' parasitics, 72 files in ``build/handoff/``, and each of the 30 stand-alone constraint files reproduced sign-off's worst setup and hold slacks in a fresh session that reads only the hand-off
   * - release-9
     - c5bf6ae
     - ``make release``
     - **SIGNOFF PASS** at every level and context with the release bars in 38 minutes: the partition 29 checks in ne, se, sw and nw with the record check (DRC 525 to 835 s, four runs side by side), the top 30 checks with the record check (DRC 1,038 s, LVS 458 s), nothing open

c5bf6ae adds to 5687e29 only the figures that whole-10 recorded (runs/signoff.csv) and documents, so both build the same layout. whole-11 then ran ``make signoff`` on a clean checkout of c5bf6ae itself, and every sign-off run passed the record check against whole-10's figures. handoff-10 and release-9 ran in whole-10's clone after it was moved forward to c5bf6ae, and make rebuilt nothing, since no input of the flow had changed. The record check of whole-10 was not applicable, because that run wrote the record, and release-9 held every run's figures to it.

::

    SIGNOFF PASS sfs_corr-ne: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sfs_corr-se: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sfs_corr-sw: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sfs_corr-nw: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sfs_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Release-9, with the release bars and the record check:

::

    SIGNOFF PASS sfs_corr-ne: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS sfs_corr-se: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS sfs_corr-sw: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS sfs_corr-nw: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS sfs_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Against release 1.1
-------------------

Release 1.1's figures come from runs whole-8 and whole-9, release 1.2's from whole-10. Flat figures are on sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Die
     - 2,682.72 x 2,063.88 um, 5.537 mm2
     - the same
   * - Partition utilization at RTL freeze, without / with the reserve
     - 62.9% / no reserve
     - 62.9% / 64.3%
   * - Partition utilization at the end of the back end
     - 69.4%
     - 71.6%
   * - ECO reserve, partition
     - none
     - 35 clusters, 700 cells, 10,923 um2 (2.16% of the cell area)
   * - ECO reserve, top
     - none
     - 30 clusters, 600 cells, 9,362 um2 (2.23%)
   * - Setup / hold, partition (every context)
     - +0.434 / +0.124 ns
     - +0.653 / +0.128 ns
   * - Setup / hold, top
     - +0.408 / +0.081 ns
     - +0.429 / +0.085 ns
   * - Flat, func setup / fast hold
     - +0.305 / +0.053 ns
     - +0.428 / +0.028 ns
   * - Flat, ports from the ``clk_sym`` pin, setup / hold slow / hold fast
     - +0.570 / +0.584 / +0.206 ns
     - +0.604 / +0.462 / +0.166 ns
   * - With the fill, setup / hold (bound): partition, top, flat
     - not timed
     - +0.454 / +0.124, +0.216 / +0.083, +0.215 / +0.023 ns
   * - With the PDK's cell Liberty 0.1.4, setup / fast hold: partition, top, flat
     - +0.162 / +0.099, +0.169 / +0.055, +0.162 / +0.026 ns (run lib-1)
     - +0.419 / +0.104, +0.157 / +0.061, +0.157 / +0.001 ns
   * - H-tree taps, slow / typ / fast
     - within 1 ps
     - within 4 / 3 / 2 ps
   * - Skew in a partition / across, slow
     - 0.225 / 0.301 ns
     - 0.268 / 0.312 ns
   * - Insertion, ``clk_sym`` latest pin / output registers
     - 1.891 / 1.696 to 1.743 ns
     - 1.962 / 1.746 to 1.802 ns
   * - Memory clocks ahead of their registers, slow / fast
     - 0.083 to 0.215 / 0.016 to 0.101 ns
     - 0.098 to 0.256 / 0.044 to 0.099 ns
   * - Hold cells, partition / top
     - 1.10% / 1.03%
     - 1.14% / 0.90%
   * - Power, partition / top with the partitions
     - 80.0 / 359.4 mW
     - 81.9 / 370.2 mW
   * - Static IR drop, partition / top (VDD)
     - 0.142% / 0.385%
     - 0.192% / 0.394%
   * - DRC / LVS time, partition
     - 1,006 to 1,223 s (release-8) / not recorded
     - 1,333 to 1,370 s / 356 to 771 s, four runs side by side
   * - DRC / LVS time, top
     - 1,260 / 501 s
     - 1,004 / 420 s
   * - Peak chain, least hop margin
     - -0.048 ns under release 1.1's budgets (run chain-1)
     - +0.102 ns, SW to NW
   * - First repeater on ``sof_strobe``, zero / half margin
     - 426 / 202 um (run strobe-1)
     - 458 / 220 um

The partition's setup slack grew by 0.22 ns because the placer spreads the logic round the fixed clusters, and the worst path of release 1.1, from ``u_cfg.freq`` to slice 1's derotator, lies elsewhere now. The reserve's flops add 340 sinks to the clock trees, which accounts for most of the 1.9 mW more in each partition. The flat hold at the fast corner fell from +0.053 to +0.028 ns, on the path from the record register to ``m_axis_tdata[0]``, and with the newer Liberty it is +0.001 ns.

Not run
-------

- A trial metal-only change through the reserve, so the reserve's reach and capacity rest on the specification's count and the floorplan check.
- The wide outline was not built with release 1.2's scripts.
