Timing with the PDK's newer cell Liberty
========================================

The flow and sign-off time the standard cells with the flow platform's Liberty (revision 0.1.3). The PDK carries a later copy (revision 0.1.4), which an integrator may read instead. On release 1.0 a hand-off check with that copy missed setup in the partition and at the top (run record Hand-off constraints). We now time release 1.1 with both revisions in an own check, ``make liberty-timing``, which stays in addition to sign-off and keeps the flow on the platform's copy.

All figures here come from run lib-1: the check at commit b7edc23 on the layout of commit 7416b31 (run whole-9). The netlists are the final ones of that build. The parasitics are sign-off's extraction of each corner, from whole-9's runs of the top and of context ne for the top and the flat design, and from run whole-8's runs of the four contexts for the partition. The partition's layout is the same in both builds, and the four contexts' parasitic files differ from whole-9's only in their date line.

The check
---------

Each case is timed twice in a fresh session, once with each revision, and the summary sets the two side by side. The cases are:

- the partition with its own SDC in each context (ne, se, sw, nw),
- the top with its SDC and the partition's abstract,
- the flat design, with each partition instance on the partition's own parasitics, as in the flat timing check,

each in func and shift at the slow and fast corners, setup and hold. The memories keep the kit's Liberty. Port budgets count from the mean register arrival, with the tree built, as sign-off counts them.

A session stops with a failure if a netlist, parasitic file, Liberty or constraint file is missing or does not read, if a driver has no parasitics, or if the Liberty's header gives another revision than the one asked for. After linking, the session counts the instances by the Liberty file that each one is timed from, and stops if any standard cell comes from another file. A case fails if either session did not finish with its result, and on negative setup or hold slack with 0.1.4. Lines from ``flat-func-slow_0.1.4.log``::

     instances timed from lib/sg13g2_stdcell_slow_1p08V_125C.lib 202422
     instances timed from lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib 1
     instances timed from lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib 9
     instances timed from lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib 8
     cell Liberty /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib, revision 0.1.4
     setup WNS, TNS                               0.162, 0.000 ns
     hold WNS, TNS                                0.177, 0.000 ns

The sign-off runs are taken from ``FLAT_TOP_RUN``, ``FLAT_CORR_RUN`` and ``CONTEXT_RUN`` (``{context}`` stands for the context), with the defaults of ``FLAT_FROM=signoff``. Run lib-1 was::

    make liberty-timing FLAT_TOP_RUN=.../whole9/build/signoff/sfs_top \
      FLAT_CORR_RUN=.../whole9/build/signoff/sfs_corr-ne CONTEXT_RUN='.../whole8/build/signoff/sfs_corr-{context}'

What differs between the revisions
----------------------------------

The delay and constraint tables of the two revisions are nearly equal. At the slow corner no entry of a delay or constraint table moved by more than 5 ps. The change that matters is the input pin capacitance. Revision 0.1.3 gives every ``rise_capacitance_range`` and ``fall_capacitance_range`` a single value. Revision 0.1.4 spreads all 412 of them, and the timer loads late paths with the upper bound and early paths with the lower one:

=========================  ==================  ==================
Range bound against 0.1.3  Slow corner         Fast corner
=========================  ==================  ==================
Upper bound, median        1.089               1.099
Upper bound, 10% to 90%    1.045 to 1.188      1.057 to 1.231
Lower bound, median        0.907               0.890
=========================  ==================  ==================

For example, ``sg13g2_o21ai_1`` pin A2 rises at 3.29 fF in 0.1.3 and at 2.70 to 3.74 fF in 0.1.4 (slow corner). Every net of a setup path is therefore about 5 to 10% heavier, and every stage a little slower. It is not a few cell types, a flop's setup or clock-to-Q, or the tree's cells alone, but all of them at once. The tree's nets also take the spread, so the launch clock arrives later and the capture clock earlier. Other changes (cell footprints, SDF conditions, a clear expression of the resettable flops) do not change the timing.

Results
-------

Worst slack in ns, with 0.1.3 and 0.1.4 and the change. No case has negative slack, and the check passed (``PASS: 24 cases of timing with cell Liberty 0.1.4``).

=========  =======  ======  ========  ========  =======  ========  ========  =======
Level      Context  Mode    Corner    Setup     Setup    Change    Hold      Hold
                                      0.1.3     0.1.4              0.1.3     0.1.4
=========  =======  ======  ========  ========  =======  ========  ========  =======
sfs_corr   ne       func    slow      +0.434    +0.162   -0.273    +0.343    +0.326
sfs_corr   ne       func    fast      +1.730    +1.708   -0.022    +0.124    +0.099
sfs_corr   ne       shift   slow      +1.242    +1.222   -0.020    +0.343    +0.326
sfs_corr   ne       shift   fast      +2.915    +2.903   -0.011    +0.124    +0.099
sfs_corr   se       func    slow      +0.434    +0.162   -0.273    +0.343    +0.326
sfs_corr   se       func    fast      +1.750    +1.728   -0.022    +0.124    +0.099
sfs_corr   se       shift   slow      +1.242    +1.222   -0.020    +0.343    +0.326
sfs_corr   se       shift   fast      +2.915    +2.903   -0.011    +0.124    +0.099
sfs_corr   sw       func    slow      +0.434    +0.162   -0.273    +0.343    +0.326
sfs_corr   sw       func    fast      +1.730    +1.708   -0.022    +0.124    +0.099
sfs_corr   sw       shift   slow      +1.242    +1.222   -0.020    +0.343    +0.326
sfs_corr   sw       shift   fast      +2.915    +2.903   -0.011    +0.124    +0.099
sfs_corr   nw       func    slow      +0.434    +0.162   -0.273    +0.343    +0.326
sfs_corr   nw       func    fast      +1.760    +1.738   -0.022    +0.124    +0.099
sfs_corr   nw       shift   slow      +1.242    +1.222   -0.020    +0.343    +0.326
sfs_corr   nw       shift   fast      +2.915    +2.903   -0.011    +0.124    +0.099
sfs_top    -        func    slow      +0.408    +0.169   -0.240    +0.324    +0.284
sfs_top    -        func    fast      +2.218    +2.190   -0.027    +0.081    +0.055
sfs_top    -        shift   slow      +2.086    +2.072   -0.013    +0.324    +0.284
sfs_top    -        shift   fast      +3.800    +3.794   -0.007    +0.081    +0.055
flat       -        func    slow      +0.305    +0.162   -0.143    +0.212    +0.177
flat       -        func    fast      +2.171    +2.138   -0.033    +0.053    +0.026
flat       -        shift   slow      +1.116    +1.098   -0.018    +0.212    +0.177
flat       -        shift   fast      +3.400    +3.391   -0.009    +0.053    +0.026
=========  =======  ======  ========  ========  =======  ========  ========  =======

The worst paths with 0.1.4:

- Partition, func, slow: ``u_cfg.freq[42]`` to ``g_hyp[1].u_hypothesis.sin_value[3]``, 19 logic stages. The data arrive 0.272 ns later than with 0.1.3 (6.780 to 7.052 ns), spread over every stage, while the required time stays at 7.214 ns.
- Top, func, slow: ``u_fmt_decoder.s3_chip[2]`` to ``u_fmt_decoder.acc_i[14][14]``, +0.169 ns.
- Flat, func, slow: the partition path above in ``u_corr_ne`` and ``u_corr_nw``, +0.162 ns.
- Flat, func, fast, hold: ``u_record_out.m_axis_tdata[35]`` to its output port, +0.026 ns (+0.053 ns with 0.1.3).

The same partition path, stage by stage (slow corner, ns)::

                                           0.1.3            0.1.4
                                         Cap    Delay     Cap    Delay
    u_cfg.freq[42]$_DFF_PN0_/Q           0.024  0.426     0.024  0.430
    _50356_/Y (sg13g2_o21ai_1)           0.039  0.590     0.042  0.624
    _50366_/Y (sg13g2_nor2b_1)           0.025  0.407     0.026  0.429
    _50367_/Y (sg13g2_nor2_1)            0.029  0.451     0.031  0.480

Release 1.2
~~~~~~~~~~~

``make signoff`` ran the check on release 1.2's layout (run whole-10, commit 5687e29), with each context's own sign-off parasitics. Every case passed. The losses are the same as in lib-1, and the partition starts from more slack.

.. list-table::
   :header-rows: 1

   * - Case
     - Setup, 0.1.3 / 0.1.4 (ns)
     - Hold, 0.1.3 / 0.1.4 (ns)
   * - Partition, func, slow (every context)
     - +0.653 / +0.419
     - +0.329 / +0.315
   * - Partition, func, fast (ne, sw / se, nw)
     - +1.568 / +1.562, +1.668 / +1.662
     - +0.128 / +0.104
   * - Top, func, slow / fast
     - +0.428 / +0.157, +2.272 / +2.245
     - +0.288 / +0.266, +0.085 / +0.061
   * - Flat, func, slow
     - +0.428 / +0.157
     - +0.199 / +0.163
   * - Flat, func, fast
     - +2.208 / +2.176
     - +0.028 / +0.001
   * - Flat and both levels, shift
     - at least +0.924 with 0.1.4
     - as func

The flat hold at the fast corner is the thinnest figure: +0.001 ns with 0.1.4, on the path from the record register ``u_record_out.m_axis_tdata[0]`` to its port, which the constraints time with a minimum output delay of 0 ns from the mean register arrival. With the platform's Liberty it has +0.028 ns, and sign-off passes it. It is not a miss, but a chip that times the block with the newer Liberty will find no hold margin at those ports.

Cause and what to do
--------------------

On release 1.1 no fix is needed. Release 1.0's partition had +0.112 ns with 0.1.3 and lost 0.234 ns (run record Hand-off constraints). The compact outline leaves the partition +0.434 ns, which covers the 0.273 ns that 0.1.4 takes.

The loss grows with the length of the path and is largest on long logic paths at the slow corner. Should a later layout come closer, the flow can keep the platform's Liberty and hold back a setup margin at the slow corner:

- The largest loss seen is 0.273 ns on 5.61 ns of data (clock pin of ``u_cfg.freq[42]`` to the D pin of ``sin_value[3]``), which is 4.9%.
- A path that fills the period has about 6.09 ns of data (6.666 ns less 0.2 ns of uncertainty and 0.38 ns of setup time), and 4.9% of that is 0.30 ns.
- The setup repair margin would then be 0.30 ns at both levels: in the partition's ECO repair (now 0.25 ns) and in the top's ``setup_margin`` (now 0.1 ns).

On release 1.1 the worst setup slack with 0.1.3 is already above 0.30 ns in the partition, at the top and flat, so the margin would have changed nothing here. On a tighter layout it costs upsized cells on the longest paths, which has not been measured. Hold loses at most 0.040 ns, and the flow's hold repairs keep at least 0.05 ns in hand.

Bad inputs
----------

Each of these runs failed the check as it should (``make liberty-timing`` with ``LIBERTY_CHECK_DIR`` in a scratch folder and one or two cases in ``LIBERTY_CASES``):

- ``PDK_CELL_LIB_DIR`` pointed at the platform's folder: ``0.1.4 session cannot run: .../sg13g2_stdcell_slow_1p08V_125C.lib is revision 0.1.3, not 0.1.4``.
- ``FLAT_TOP_RUN`` pointed at a folder without a sign-off run: ``TOP_SPEF names .../sfs_top/parasitics/slow_1p08V_125C.spef, which does not exist``, for the top and the flat cases.
- The parasitics of context se cut off after 20 MB: ``the parasitics do not read: STA-1670``.
- A copy of the repository with the partition's func clock at 6.4 ns: ``FAIL partition-ne-func-slow``, ``setup slack -0.104 ns, TNS -0.537 ns with cell Liberty 0.1.4``, while the same case with 0.1.3 read +0.168 ns.

Run time
--------

The 48 sessions run one after another at four threads. Run lib-1 took 83 s of wall time and 112 s of CPU time, at most 0.69 GB. A flat session takes about 6 s and a partition or top session about 1 s.

Weaknesses and what was not run
-------------------------------

- Our partition figures at the fast corner in func differ from sign-off's by up to 0.04 ns (ne +1.730 ns, sign-off +1.771 ns). The worst endpoint there is a ``chain_out`` port, and the sign-off helper chose another reference register for the port budget in our session than in sign-off's own. All other figures with 0.1.3 lie within 1 ps of sign-off's (top and context ne from whole-9, contexts se, sw and nw from whole-8). The deltas compare two of our own sessions, so they are not affected.
- The top's case reads the partition's abstract, which was written with 0.1.3. Only the flat cases time the partition's inside with 0.1.4 in the top's context.
- The flat cases count port delays from the mean register arrival. The check on the symbol clock's ports from the ``clk_sym`` pin was not repeated with 0.1.4.
- The typical corner, slew, capacitance and fanout limits, the tree's skew and insertion delay were not checked with 0.1.4.
- The figures come from one timer. No other timer read the same cases.
- The margin proposed above is derived, not tried in a build.
