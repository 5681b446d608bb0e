Release 1.4
===========

Release 1.4 is revision C of the top. It takes revision B's strobe mask into the RTL and mends the APB handshake's reset crossings, and the flow lays the top out anew from that RTL. The partition's RTL and flow are those of release 1.3, and its layout came out byte-identical (DEF and GDS) to a rebuild of release 1.3 on the same machine. Revision B's ECO stage, its patches and its sign-off configuration stay in the tree outside the build and run at commit e5bf978.

The faults
----------

Two faults of the handshake were found by working each reset alone through an access, and the review of the repair found a third (design review table, R54 to R58):

- R54. ``apb_presetn`` cleared ``req_addr``, ``req_wdata`` and ``req_write`` at once, while ``u_regs.u_req_sync`` could still hold the request for two ``clk_sym`` edges. A clear that reaches some of the 43 flops before an edge and the rest after it gives the symbol side a mixed word: a write of ``FREQ_BASE`` = 0x123456 became ``ROW`` = 0x50.
- R55. The symbol reset cleared ``u_sym_ready`` at once, and its output fed ``req``, ``phase``, ``pready``, ``pslverr``, the request words and ``prdata`` through logic of different depth. An assertion just ahead of a ``clk_apb`` edge could end a write with ``apb_pslverr`` and leave ``req`` high in IDLE, so the refused write was applied after the release and the next write completed OKAY unapplied. The same reset cleared ``ack_rdata`` and ``ack_error`` under a raised acknowledge (R56).
- R58. A ``CAND`` read that waits behind the SELECT scan stayed in MEMORY when ``apb_presetn`` dropped its request. After the release its data answered the next access: a write of ``SCALE`` completed OKAY and was never applied, and a read of ``ID`` returned 0. The review reproduced it on the whole top in simulation, and again passed after the repair.

The repair (specification, section Clocks, resets and crossings): the ready synchronizer's output reaches the state machine only through ``u_apb_if.sym_ready_q``; ``req`` is low outside WAIT; the request and acknowledge words have no reset and are loaded only as their handshake starts; a memory read whose request drops ends without an acknowledge. Assertions in ``sfs_apb_if`` and ``sfs_regs`` state the three rules on ``req`` and the words, and every bench run checks them.

What each check saw
-------------------

A zero-delay simulation clears all 43 words together, which turns the write into a read of ``ID``, so the bench alone cannot show R54 at the ports, and it cannot show R55's race at all. The RTL assertions and the own reset crossing check show them:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3's handshake
     - Revision C
   * - Bench with the handshake assertions (runs ``reset_sweep``, ``apb``, ``resets``)
     - fails: the request words change without a request starting (``reset_sweep``, ``apb``), the acknowledge words without an acknowledge (``resets``)
     - passes
   * - Faults ``request_words_reset`` and ``ack_words_reset`` (the words put back under their resets)
     - n/a
     - caught by the bench in ``reset_sweep``, ``apb`` and ``resets``
   * - Own check ``check-reset-crossing`` on the routed top
     - fails: 81 endpoints take the ready synchronizer's output
     - passes: 1 endpoint, ``u_apb_if.sym_ready_q``
   * - Sign-off's crossings with the waivers narrowed to their reasons
     - passes, 84 crossings, none unlisted
     - passes, 84 crossings, none unlisted

Release 1.3's handshake was run as e5bf978's sources with revision B's patch and the assertions added, and its top was rebuilt from e5bf978 on this machine (run rdc-1). Sign-off's crossing check counts two crossings from ``u_sym_reset.stage2`` in both, the ready synchronizer's own stages: it does not follow a reset through a register's clear, and its help lists reset-domain crossings as not judged. So the check cannot fail before the repair, and signoff/pending lists that as a ``tool:`` row, with the own check standing in.

::

    rdc-1, release 1.3's top, own check:
         source                                       u_sym_ready.stage2$_DFF_PP0_/Q
         endpoints                                    81
    FAIL ready synchronizer reaches u_apb_if.sym_ready_q*/D alone
         u_apb_if.phase[0]$_DFFE_PP0P_/D takes the ready synchronizer's output
         ...
    revision C:
         endpoints                                    1
           allowed                                    u_apb_if.sym_ready_q$_DFF_PP0_/D
    PASS ready synchronizer reaches u_apb_if.sym_ready_q*/D alone

Gate simulation from random starts first failed the new assertions at the first ``clk_sym`` edge, in every run of the partition's four contexts: ``$past`` has no history there and the start state is random. The assertions are now judged from the second edge on, and the bench passes from three random starts and from all ones with the faults still caught.

The bench's new tests were written from the interface specification without the RTL: each reset alone at every ``clk_sym`` step across a write of ``FREQ_BASE`` with every other register set away from reset, a fresh write read back after each reset, reads of ``ID`` and ``LOCK_THRESH`` whose OKAY data must be exact, the exact edge of ``apb_pslverr`` under ``rst_sym_n``, and a ``CAND`` read held behind the SELECT scan with each reset alone early, midway and late in its wait (R58). That last test fails on the RTL before R58's repair: after ``apb_presetn``, ``ROW`` read 0x1d where 0xc1 was written, and the first ``ID`` read returned the abandoned read's data, 0xdc000211. Each new check was seen to fail on a planted wrong expectation.

Runs
----

Every run used a fresh clone with an empty home folder and its own build. whole-13 ran in a clone beside the project's locked files, so that the lock check was judged, and it passed at every level and context.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Result
   * - whole-13
     - f8105ea
     - ``make signoff SIGNOFF_RECORD=--record``
     - one command from a clean checkout in 95 minutes: the partition **SIGNOFF PASS** in ne, se, sw and nw (29 checks each), the top **SIGNOFF PASS** (31 checks, the lock, levels, goals and five faults included); every own check passed, the reset crossing check among them, with both simulations and the routed equivalence
   * - ci15
     - 68884bf
     - ``bash .ci/run``
     - 11 passed, 0 failed, in 41 minutes, beside whole-13
   * - handoff-12
     - f10f6f9
     - ``make handoff`` in whole-13's clone moved to f10f6f9
     - passed in 23 minutes: 72 files in ``build/handoff/``, and each of the 30 stand-alone constraint files reproduced sign-off's worst setup and hold slacks in a fresh session that reads only the hand-off
   * - release-11
     - f10f6f9
     - ``make release``
     - **SIGNOFF PASS** at every level and context with the release bars and the record check, in 70 minutes from a clean clone: the partition 30 checks in ne, se, sw and nw, the top 32 checks (DRC 1,516 s, five faults caught, record 17 figures); nothing open but the pending list's ``tool:`` row, which is the project's own; the top's bench 99.7% lines, 99.2% branches, mutants 29 of 30 and 19 of 20

f8105ea holds every change of revision C but the bench's test of R58's case and its fault, which 68884bf adds; f10f6f9 adds whole-13's figures to ``runs/signoff.csv``. The layouts of f8105ea and f10f6f9 are the same, since the bench and the faults are no input of the flow, so release-11, which runs every sign-off check again at every level and context with the release bars, covers the final bench, its coverage, mutants and faults on whole-13's layout rebuilt.

::

    SIGNOFF PASS sfs_corr-ne: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sfs_corr-se: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sfs_corr-sw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sfs_corr-nw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sfs_top: 31 passed; not applicable: frozen, rebuilt, record

The top's layout
----------------

The first layout of revision C (run dev-1) failed sign-off's electrical check on one pin: ``u_cand_table.u_ram.u_macro/A_DOUT[27]`` drove 69.99 fF against the memory's 64 fF. Global placement had put three of the candidate table's read registers above the macro, on the far side from its pins, with 213 to 326 um of wire. The placement stage now moves every register whose data input a read-data pin drives under its pin, past the soft keep-out below the pin edge (96 registers), and every read-data net of both top memories is under 30 um. The registers' outputs then carry the long wires, and the APB read-data path ``u_regs.addr[8]`` to ``u_regs.ack_rdata[21]`` came out at +0.199 ns (run dev-2). The top's setup repairs now keep 0.3 ns in hand, which covers sign-off's own extraction and the fill's cost from release 1.2's figures, and sign-off read +0.446 ns (run dev-3). The partition's layout did not change.

The tree stage's memory clock step moved the candidate table's clock one level up (lead 0.026 ns against the margin), as it did in release 1.1, and the leaf buffer that it left, ``clkbuf_leaf_0_htree_top_net``, drives no load. The fill check's clock-net list reports it (``without loads, left out 1``), and sign-off flags nothing. The step should remove such a buffer; that fix is still open.


Against release 1.3
-------------------

Release 1.3's figures come from run whole-12 (revision B's top), revision C's from whole-13. The partition's figures are the same in both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (revision B)
     - Release 1.4 (revision C)
   * - Setup, slow corner, sign-off
     - +0.429 ns
     - +0.446 ns
   * - Hold, fast corner, sign-off
     - +0.085 ns
     - +0.116 ns
   * - Power
     - 370.22 mW
     - 371.86 mW
   * - Static IR drop, worst rail
     - 0.39%
     - 0.42%
   * - Cell area, top
     - 479,555 um2
     - 487,170 um2
   * - Wire, top
     - 1,716,152 um
     - 1,662,839 um
   * - Synthesized cells of the top's RTL
     - 22,008
     - 22,086
   * - Flat timing, func setup and fast hold
     - +0.428 / +0.028 ns
     - +0.307 / +0.049 ns
   * - With the fill: top and flat setup, flat fast hold
     - +0.216 / +0.215 / +0.023 ns
     - +0.367 / +0.288 / +0.047 ns
   * - With the cell Liberty 0.1.4: top setup, flat fast hold
     - +0.157 / +0.006 ns
     - +0.176 / +0.025 ns
   * - Taps, skew in a partition and across, insertion
     - 4 ps, 0.268 / 0.312 ns, 1.962 ns
     - 1 ps, 0.268 / 0.464 ns, 1.914 ns
   * - Hold cells, top
     - 0.90%
     - 1.08%
   * - Spare cells used at the top
     - 8 of 600
     - 0 of 600
   * - Bench at the top: coverage, mutants
     - 99.7% lines, 99.2% branches; 29 of 30, 19 of 20
     - 99.7% lines, 99.2% branches; 29 of 30, 19 of 20 (release-11; whole-13's bench without R58's test: 99.5%, 98.9%)

The two mutants that survive at the top are ``u_hdr_capture.decode_start`` without its reset, and ``u_fmt_decoder``'s compare of ``words_asked`` stuck at 1. No test catches them yet, and the README lists them.

Not run
-------

- No timed netlist simulation, so neither the write's edge in silicon nor the reset races themselves are simulated with delays. The races are covered by the rules that remove them: the assertions and the own check.
- No capture patterns are made for a tester.

Release-11, with the release bars and the record check:

::

    SIGNOFF PASS sfs_corr-ne: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sfs_corr-se: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sfs_corr-sw: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sfs_corr-nw: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sfs_top: 32 passed; not applicable: frozen, rebuilt
