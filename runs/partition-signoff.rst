Partition sign-off
==================

The whole sign-off command was run on the routed partition in context ne (``signoff run signoff/sfs_corr.toml -D context=ne --record``), on the layout of commit 14a45d7 with the bench of commit "Bench: judge the outputs from the second edge of each clock in the first reset". It gave SIGNOFF PASS with 28 checks passed, and wrote its figures to ``runs/signoff.csv``::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        15 of 15 items passed
    PASS  lvs          11 of 11 items passed
    PASS  slack        39 of 39 items passed
    PASS  ir           2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS sfs_corr-ne: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack
     - +0.112 ns
   * - Hold slack
     - +0.124 ns
   * - Static IR drop, VDD / VSS
     - 0.164% / 0.227% (limit 2.0%)
   * - Power on the workload run, typical corner
     - 88.4 mW (clock 23.8 mW, memories 9.2 mW)
   * - Cell area
     - 575,000 um2
   * - Die area
     - 1.128 mm2

The IR drop is static with the partition's TopMetal1 supply pins as ideal sources, since the top feeds them.

Two earlier whole runs failed and led to fixes:

- ``structure`` found ``scan_mode`` an unread input. The partition takes its reset from the top's synchronizer and has nothing to bypass, so the port is listed as allowed with that reason.
- ``gatesim`` failed every run from random starts (seeds 2 and 3) on ``sof_strobe`` and then ``apb_pready`` at the first clock edge of the first reset. A synchronized reset that already reads low from a random start clears its registers only on that edge, so the bench now judges the outputs from the second edge of each clock in the first reset.

Whole runs in the other three contexts (se, sw, nw) on the same layout also gave SIGNOFF PASS with 28 checks passed, and their figures are in ``runs/signoff.csv``.
