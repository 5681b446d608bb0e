Hand-off constraints
====================

The SDC of both levels takes its port budgets from the sign-off helper's ``at_mean_arrival``, which it sources from the helper's installed path. The constraints that ``make handoff`` copied could therefore not be read by a timer without that installation. Run handoff-1 wrote stand-alone constraints for every mode, context and corner and timed each in a fresh session against sign-off's figures. All figures here come from commit 28b0db7 in a build of both levels whose final DEF files equal those of run whole-2, except where another commit is named.

What was written
----------------

Sign-off's slack group ran once on the top and once in each placed context of the partition (``--only slack``, four threads). For each of the 30 combinations of level, mode, context and corner, an OpenROAD session read the final netlist, that run's parasitics of the corner and the mode's SDC with the tree built, then wrote the constraints with ``write_sdc``. The files have about 460 lines for the partition and 800 for the top, and name only ports, pins, clocks and the buffer cell that drives the inputs. Every port budget carries ``-reference_pin``.

The reference pin is not the same at every corner, because the helper takes the register nearest the mean arrival of the one corner that is loaded. In the top's func files::

    slow  u_apb_if.req_wdata[23]$_DFFE_PP0P_/CLK   u_select.processed[6]$_DFFE_PP0P_/CLK
    typ   u_apb_if.req_wdata[14]$_DFFE_PP0P_/CLK   u_lock_fsm.seg_pos[10]$_DFFE_PP0P_/CLK
    fast  u_apb_if.req_wdata[25]$_DFFE_PP0P_/CLK   u_fmt_decoder.acc_i[9][2]$_DFFE_PP0P_/CLK

A single file for all corners would therefore not reproduce sign-off, so each corner has its own. In all 30 files the pins, and the number of budgets that name each, equal those in the constraints that sign-off's own sessions read back.

Parasitics
----------

An export from the flow's extraction, which the hand-off carried until now, shows why. That extraction is one nominal set for all three corners, made with the flow platform's rules, while sign-off extracts afresh with the kit's rules and scales the result per corner. The helper then picked other reference pins, and the slacks moved by up to 0.18 ns:

==========================  ==========  ==========================  ==========================
File                        Figure      Sign-off (ns)               Flow's extraction (ns)
==========================  ==========  ==========================  ==========================
``sfs_corr_func_ne_slow``   setup       +0.112305                   +0.291355
``sfs_corr_func_ne_slow``   hold        +0.323225                   +0.315160
``sfs_corr_func_ne_fast``   setup       +1.761870                   +1.728823
``sfs_top_func_slow``       setup       +0.060298                   +0.092493
``sfs_top_func_slow``       hold        +0.216799                   +0.162535
``sfs_top_func_fast``       hold        +0.045123                   +0.054095
==========================  ==========  ==========================  ==========================

The hand-off now carries sign-off's parasitics of each corner (``sfs_corr_slow.spef`` and so on, the partition's from context ne, since all contexts share one layout), and the exports read them. The flow's scan-free SDC of the partition was dropped from the hand-off. The flat timing check still reads the flow's extraction, so its figures can differ from sign-off's by amounts like those above.

Fresh session against sign-off
-------------------------------

The check reads only the hand-off's netlist, parasitics and partition views and one stand-alone file, with the kit's memory views and the flow platform's cell Liberty. Before the timer reads the file, it is evaluated in a safe interpreter that knows only SDC commands and object queries, and any message of ``read_sdc`` fails the check. The worst setup and hold slacks, over all endpoints and at the output ports, must lie within 1 ps of sign-off's figures. All 30 passed. The largest difference of a worst setup or hold slack was 0.000001 ns, and at the output ports 0.35 ps, which is the rounding of sign-off's item text. SO is sign-off's slack run and HO the fresh session on the hand-off, in ns:

=========  ======  ========  =======  ==========  ==========  ==========  ==========
Level      Mode    Context   Corner   Setup, SO   Setup, HO   Hold, SO    Hold, HO
=========  ======  ========  =======  ==========  ==========  ==========  ==========
sfs_top    func    -         slow     +0.060298   +0.060298   +0.216799   +0.216799
sfs_top    func    -         typ      +1.336010   +1.336010   +0.109586   +0.109586
sfs_top    func    -         fast     +2.059534   +2.059534   +0.045123   +0.045123
sfs_top    shift   -         slow     +2.112967   +2.112967   +0.216758   +0.216758
sfs_top    shift   -         typ      +3.212514   +3.212515   +0.109558   +0.109558
sfs_top    shift   -         fast     +3.835390   +3.835390   +0.045152   +0.045152
sfs_corr   func    ne        slow     +0.112305   +0.112305   +0.323225   +0.323225
sfs_corr   func    ne        typ      +1.456189   +1.456189   +0.208657   +0.208657
sfs_corr   func    ne        fast     +1.761870   +1.761870   +0.124369   +0.124369
sfs_corr   func    se        slow     +0.112305   +0.112305   +0.323225   +0.323225
sfs_corr   func    se        typ      +1.456189   +1.456189   +0.208657   +0.208657
sfs_corr   func    se        fast     +1.781870   +1.781870   +0.124369   +0.124369
sfs_corr   func    sw        slow     +0.112305   +0.112305   +0.323225   +0.323225
sfs_corr   func    sw        typ      +1.456189   +1.456189   +0.208657   +0.208657
sfs_corr   func    sw        fast     +1.761870   +1.761870   +0.124369   +0.124369
sfs_corr   func    nw        slow     +0.112305   +0.112305   +0.323225   +0.323225
sfs_corr   func    nw        typ      +1.456189   +1.456189   +0.208657   +0.208657
sfs_corr   func    nw        fast     +1.791870   +1.791870   +0.124369   +0.124369
sfs_corr   shift   ne        slow     +0.900779   +0.900779   +0.323194   +0.323194
sfs_corr   shift   ne        typ      +2.068629   +2.068629   +0.208619   +0.208619
sfs_corr   shift   ne        fast     +2.722493   +2.722493   +0.124393   +0.124393
sfs_corr   shift   se        slow     +0.900779   +0.900779   +0.323194   +0.323194
sfs_corr   shift   se        typ      +2.068629   +2.068629   +0.208619   +0.208619
sfs_corr   shift   se        fast     +2.722493   +2.722493   +0.124393   +0.124393
sfs_corr   shift   sw        slow     +0.900779   +0.900779   +0.323194   +0.323194
sfs_corr   shift   sw        typ      +2.068629   +2.068629   +0.208619   +0.208619
sfs_corr   shift   sw        fast     +2.722493   +2.722493   +0.124393   +0.124393
sfs_corr   shift   nw        slow     +0.900779   +0.900779   +0.323194   +0.323194
sfs_corr   shift   nw        typ      +2.068629   +2.068629   +0.208619   +0.208619
sfs_corr   shift   nw        fast     +2.722493   +2.722493   +0.124393   +0.124393
=========  ======  ========  =======  ==========  ==========  ==========  ==========

The four contexts differ only in the chain budgets, so their worst slacks match except where a chain port is the worst endpoint (func setup at the fast corner, and the output ports).

Lines from the check's log::

    sfs_top_func_fast against sfs_top-slack, tolerance 0.001 ns
         figure             sign-off     hand-off difference
         setup              2.059534     2.059534   0.000000
         hold               0.045123     0.045123   0.000000
         output_setup       2.820600     2.820555  -0.000045
         output_hold        0.157020     0.157020   0.000000
    PASS: sfs_top_func_fast

Bad inputs
----------

With ``drop_chain_budget.sh`` (commit dfa4bd9), the partition's func file for context ne at the slow corner lost the maximum output delay of every ``chain_out`` port. The check failed::

         output_setup       1.077200     1.780370   0.703170
    FAIL: sfs_corr_func_ne_slow differs from sign-off: output_setup 1.780370 ns against 1.077200 ns

It also stopped before comparing on a reference pin renamed to one that does not exist (``Error 130 ... pin not found``), on an appended ``source`` line (``invalid command name "source"``), on the report of context ne given for context se, and on a report whose hold figure was deleted.

Cell Liberty
------------

The flow and sign-off read the cell Liberty of the flow platform (revision 0.1.3). The PDK's own copy in ``$PDK_ROOT`` is revision 0.1.4, with other delay tables. The same check with ``CELL_LIB_DIR`` pointed at the PDK's copy failed at every file tried:

==========================  =================  ==================  ================  =================
File                        Setup, 0.1.3 (ns)  Setup, 0.1.4 (ns)   Hold, 0.1.3 (ns)  Hold, 0.1.4 (ns)
==========================  =================  ==================  ================  =================
``sfs_corr_func_ne_slow``   +0.112305          -0.121831           +0.323225         +0.307091
``sfs_corr_func_ne_fast``   +1.761870          +1.765597           +0.124369         +0.112272
``sfs_top_func_slow``       +0.060298          -0.036743           +0.216799         +0.194179
``sfs_top_func_fast``       +2.059534          +2.000236           +0.045123         +0.030164
==========================  =================  ==================  ================  =================

With the newer Liberty the partition misses setup at the slow corner on three registers of ``u_cfg.same_negated`` (TNS -0.18 ns), and the top misses by 0.037 ns. The design is signed off against the platform's copy only. This is a weakness for an integrator who times with the PDK's Liberty, and it is not mended here.

Run times
---------

======================================================  ==============================================
Step                                                    Time
======================================================  ==============================================
Sign-off slack group, one run after another             top 60 s, ne 66 s, se 62 s, sw 63 s, nw 65 s
Export of one file (OpenROAD, one thread)               top 8.9 s, partition 10.2 s
Check of one file (OpenSTA)                             top 6.8 s, partition 7.3 s
``make handoff`` once exports and slack runs existed    4 min 47 s, the own checks included
======================================================  ==============================================

The exports repeat exactly: a second export of two files gave identical text. ``make -j`` starts the five slack runs side by side at four threads each, so the hand-off should be made without ``-j``.

Not run
-------

- The whole sign-off was not repeated. The slack group alone gave the figures, which equal those of run whole-2.
- No timer other than OpenSTA read the stand-alone files.
- The flow's extraction was compared at four files only, and the PDK's Liberty at four.
- The partition's Liberty views in the hand-off were not judged against anything new.
