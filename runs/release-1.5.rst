Release 1.5
===========

Release 1.5 is revision D of the top. It changes one thing in the RTL of release 1.4: an access that ``rst_sym_n`` refuses ends within two cycles of ``clk_apb`` again, as the interface specification requires (section Access in flight and first accesses). The flow lays the top out anew from that RTL. The partition's RTL and flow are those of release 1.4, and its routed and final DEF came out byte-identical to whole-13's on the same machine.

The fault
---------

Revision C took the ready synchronizer's output through ``u_apb_if.sym_ready_q`` and answered a refusal through the registered ``pready`` and ``pslverr``, one register later. Its interface text was rewritten to match, where it should have kept the two-cycle rule (R60):

- Idle start. A read of ``LOCK_THRESH`` with ``rst_sym_n`` asserted 1.3 ns after the second ``clk_apb`` edge of its wait: ``sym_ready_q`` fell at the next edge, the state machine set its response at the one after, and the master sampled ``apb_pready`` at the third edge after the assertion, 58.7 ns on. Release 1.3 ended every such access at the second edge.
- Draining start (R59). An access whose setup phase fell while the interface still waited in DRAIN for the previous acknowledge to drop was refused only from IDLE, after the cleared acknowledge had passed ``u_ack_sync``: the third or fourth edge.

The repair (specification, section Clocks, resets and crossings): ``apb_pready`` and ``apb_pslverr`` are the registered response or a refusal taken straight from ``sym_ready_q``, for an access that the interface has taken (WAIT) or has seen at an edge while it settles or drains (the new flag ``held``). A refused access leaves WAIT at the next edge without a registered response, and ``apb_prdata`` is zero outside a registered response, so a refused read returns zero. ``sym_ready_q`` remains the only register on the synchronizer's output, and an assertion in ``sfs_apb_if`` states that a refusal is never also a registered response.

What each check saw
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Revision C (6d73012)
     - Revision D
   * - Bench, runs ``resets`` and ``reset_sweep``, with the refusal held to the second edge
     - fails: every refused access that started idle ends at edge 3 (12 in each of the ID, ``LOCK_THRESH`` and ``FREQ_BASE`` sweeps, 15 in the locked reset sweep, 2 in the ``CAND`` wait); across an access that starts while draining, 15 end at edge 3 and 3 at edge 4, where the assertion falls in its setup phase
     - passes: every refused access ends at edge 2, among them 18 of the 25 steps of each draining sweep
   * - Faults ``refusal_late`` (revision C's registered refusal) and ``refusal_drain_late`` (no refusal while draining)
     - n/a
     - both caught by the bench: ``refusal_late`` in ``resets`` (pslverr 3 clk_apb cycles after ``rst_sym_n``), ``refusal_drain_late`` in ``reset_sweep`` (the locked sweep's accesses start while the interface drains)
   * - Own check ``check-reset-crossing`` on the routed top
     - passes, 1 endpoint
     - passes, 1 endpoint, ``u_apb_if.sym_ready_q``
   * - Sign-off's crossings
     - passes, 84 crossings
     - passes, 84 crossings

The bench's changes were written from the interface specification without the RTL. Every check of the refusal's timing now wants ``apb_pready`` and ``apb_pslverr`` high after the first ``clk_apb`` edge that follows the assertion and the access ended at the second; the bounds in the alone sweeps, the ``CAND`` wait and the locked reset sweep allowed the third. The APB master of the bench can now start an access in the cycle after the previous ``apb_pready``, and run ``reset_sweep`` asserts ``rst_sym_n`` alone at every ``clk_sym`` step across such an access (a ``FREQ_BASE`` write after an ``ID`` read, and a ``LOCK_THRESH`` read after its write), with every register read back at its reset value after the release. The ports do not show when the interface takes a draining access, so its edge E is only bounded from below there. Run ``reset_sweep`` grew from 227 to 316 us of simulated time. A planted wrong expectation (``FREQ_BASE`` keeping the refused value) failed every step.

The crossing check's ``tool:`` row
----------------------------------

The pending list's row for sign-off's crossing check was tried again with signoff 1.6d (run rdc-2). Revision D's top was built with ``tests/faults/ready_unregistered.patch``, which feeds the state machine and the refusal from ``sym_ready`` itself, as release 1.3 did. Sign-off's crossings failed on it, but not through the ready synchronizer:

::

    FAIL  crossings    7 of 8 items passed, 20 s
      fail unlisted/func: 82 crossings with no [[crossing]] entry: rst_sym_n (asynchronous) to u_apb_if.sym_ready_q (clk_apb). ...
      pass reset/u_sym_reset.stage2: 2 crossings

On that netlist synthesis built the scan bypass of ``u_sym_ready`` (``scan_mode ? rst_in_n : stage2``) from NAND gates with a redundant term in ``rst_sym_n``, which keeps a structural path from the pin past ``scan_mode`` = 0. The check followed that path, and it names no crossing from ``u_sym_ready``. On the top without the fault the bypass is a mux cell, and the check passes with 84 crossings, as it passed release 1.3's top (run rdc-1). So the check caught the fault by the netlist's shape, and its help still lists reset-domain crossings as not judged. The row stays, and the own check stands in. On the fault it failed:

::

         source                                       u_sym_ready.stage2$_DFF_PP0_/Q
         endpoints                                    84
    FAIL: 1 checks of reset crossing into clk_apb failed

84 endpoints: ``u_apb_if.sym_ready_q`` (allowed), 81 registers and the ports ``apb_pready`` and ``apb_pslverr``.

Runs
----

Every run used a fresh clone with an empty home folder and its own build, except dev-4, which used the working build. whole-14 ran in a clone beside the project's locked files, so that the lock check was judged, and it passed at every level and context.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Result
   * - dev-4
     - c285cfb
     - ``make routed``, then sign-off of the top without the lock, bench and fault groups
     - the partition rebuilt with its routed and final DEF byte-identical to whole-13's; the top: 23 checks passed, among them DRC (1,400 s), LVS, rtl, crossings (84) and slack (+0.373 / +0.105 ns); levels failed on the working build's stale partition reports
   * - rdc-2
     - 9e67920 and ``tests/faults/ready_unregistered.patch``
     - ``make routed``, sign-off's crossings and ``make check-reset-crossing``, with the fault and without it
     - as above: crossings failed on the fault through the scan bypass only, passed without it; the own check failed on the fault (84 endpoints) and passed without it
   * - whole-14
     - 7aaf0e6
     - ``make signoff SIGNOFF_RECORD=--record``
     - one command from a clean checkout in 100 minutes: the partition **SIGNOFF PASS** in ne, se, sw and nw (29 checks each), the top **SIGNOFF PASS** (31 checks, the lock, levels, goals and seven faults included); every own check passed, the reset crossing check among them, with both simulations and the routed equivalence
   * - ci16
     - 7aaf0e6
     - ``bash .ci/run``
     - 11 passed, 0 failed, in 47 minutes, beside whole-14
   * - handoff-13
     - febfcb0
     - ``make handoff`` in whole-14's clone moved to febfcb0
     - passed in 27 minutes: 72 files in ``build/handoff/``, and each of the 30 stand-alone constraint files reproduced sign-off's worst setup and hold slacks in a fresh session that reads only the hand-off
   * - release-12
     - febfcb0
     - ``make release``
     - ended with its machine during the top's run, with no verdict for the top; the partition had given SIGNOFF PASS with the release bars in all four contexts
   * - release-13
     - febfcb0
     - ``make release`` on a new machine
     - SIGNOFF PASS with the release bars and the record check at every level and context (the partition 30 checks in each of ne, se, sw and nw, the top 32 checks with seven faults caught), its figures those of whole-14 in ``runs/signoff.csv`` (top setup +0.373 ns, hold +0.105 ns, 370.73 mW), in 94 minutes
   * - ci17
     - 7e92b09
     - ``bash .ci/run``
     - 11 passed, 0 failed, in 53 minutes, alone on the new machine

febfcb0 adds whole-14's figures to ``runs/signoff.csv`` and nothing else, so release-12, release-13 and handoff-13 run whole-14's sources.

::

    SIGNOFF PASS sfs_corr-ne: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sfs_corr-se: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sfs_corr-sw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sfs_corr-nw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sfs_top: 31 passed; not applicable: frozen, rebuilt, record

release-13:

::

    SIGNOFF PASS sfs_corr-ne: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sfs_corr-se: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sfs_corr-sw: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sfs_corr-nw: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sfs_top: 32 passed; not applicable: frozen, rebuilt

The tree stage's memory clock step left no leaf buffer without a load in this layout (the fill check's clock-net list: without loads, left out 0), where revision C's top had one. The step itself is unchanged.

Against release 1.4
-------------------

Release 1.4's figures come from run whole-13 (revision C's top), revision D's from whole-14. The partition's figures are the same in both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (revision C)
     - Release 1.5 (revision D)
   * - Setup, slow corner, sign-off
     - +0.446 ns
     - +0.373 ns
   * - Hold, fast corner, sign-off
     - +0.116 ns
     - +0.105 ns
   * - Power
     - 371.86 mW
     - 370.73 mW
   * - Static IR drop, worst rail
     - 0.42%
     - 0.39%
   * - Cell area, top
     - 487,170 um2
     - 482,251 um2
   * - Wire, top
     - 1,662,839 um
     - 1,633,560 um
   * - Synthesized cells of the top's RTL
     - 22,086
     - 22,116
   * - Flat timing, func setup and fast hold
     - +0.307 / +0.049 ns
     - +0.274 / +0.056 ns
   * - With the fill: top and flat setup, flat fast hold
     - +0.367 / +0.288 / +0.047 ns
     - +0.234 / +0.233 / +0.056 ns
   * - With the cell Liberty 0.1.4: top setup, flat fast hold
     - +0.176 / +0.025 ns
     - +0.202 / +0.034 ns
   * - Taps, skew in a partition and across, insertion
     - 1 ps, 0.268 / 0.464 ns, 1.914 ns
     - 8 ps, 0.268 / 0.346 ns, 1.955 ns
   * - Hold cells, top
     - 1.08%
     - 1.04%
   * - Bench at the top: coverage, mutants
     - 99.7% lines, 99.2% branches; 29 of 30, 19 of 20
     - 99.7% lines, 99.2% branches; 29 of 30, 19 of 20

The top's setup margin in the flow stays 0.3 ns, and sign-off read +0.373 ns. The worst setup path is the input ``s_axis_tdata[17]`` into ``u_input.in_q[1]`` against its 2.7 ns budget, and the worst output path a scan output (+1.949 ns). The refusal's outputs have a 10 ns budget. The two mutants that survive at the top are those of release 1.4, ``u_hdr_capture.decode_start`` without its reset and ``u_fmt_decoder``'s compare of ``words_asked`` stuck at 1. No test catches them yet, and the README lists them.

Not run
-------

- No timed netlist simulation, so neither the write's edge in silicon nor the reset races themselves are simulated with delays. The races are covered by the rules that remove them: the assertions and the own check.
- No capture patterns are made for a tester.
