Whole sign-off from a clean checkout
====================================

Run whole-1 was ``make signoff`` on a fresh clone of commit 6ba6333 with an empty home folder, on 15 cores. It synthesized both levels, built them to GDS, ran the sign-off command in full (eight cores each) on the partition in each of its four placed contexts and on the top, one run after another, and then ran our own checks, the scan shift simulation of the routed netlists, both four-state reset simulations and the equivalence proofs of the routed netlists. It took 82.5 minutes and gave SIGNOFF PASS at every level. Every own check passed.

The final DEF files of both levels are identical, apart from the date line, to those built at f515cf1 and to the build that the earlier records describe, because the flow repeats exactly at its fixed thread counts. The GDS files differ only in their time stamps.

Sign-off runs
-------------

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
     - +0.112
     - +0.124
     - 838
     - 14.0
   * - ``sfs_corr-se``
     - SIGNOFF PASS, 28 checks
     - +0.112
     - +0.124
     - 796
     - 13.3
   * - ``sfs_corr-sw``
     - SIGNOFF PASS, 28 checks
     - +0.112
     - +0.124
     - 876
     - 14.6
   * - ``sfs_corr-nw``
     - SIGNOFF PASS, 28 checks
     - +0.112
     - +0.124
     - 787
     - 13.1
   * - ``sfs_top``
     - SIGNOFF PASS, 30 checks
     - +0.060
     - +0.045
     - 1,465
     - 24.4

Lines from the top's report::

    setup/func/slow_1p08V_125C   0.060298 ns, m_axis_tready to u_record_out.drop_count[14]$_DFFE_PP0P_/D
    hold/func/fast_1p32V_m40C    0.045123 ns, u_hdr_capture.ram_addr[1]$_DFFE_PP0P_/Q to u_hdr_capture.u_ram.u_macro/A_ADDR[1]
    drop/VDD                     0.2135 % (at most 1), 2.56 mV at u_corr_se (2171.72, 393.12)
    deck                         ran 862 KLayout rules
    note: black boxes, not checked inside: sfs_corr (passed in build/signoff/sfs_corr-ne/report.json)
    note: density was not checked

The top's DRC had not been run to its end before. With the extra rules it took 24 minutes here (21 minutes in a run of the DRC alone on the same layout). The partitions are black boxes in it, judged by their own passing runs. One extra-rule marker (Metal3 minimum area) lies on a partition pin inside the black box, on the partition's edge wires without its vias, and the command does not count it. The partition's own run checks the whole polygon there, which measures 0.1449 um2 with its via pads.

The top's setup slack is +0.060 ns. The +0.082 ns that the top back-end record gives for top-3 (1876f6b) was read before commit cba8f9c gave the nets of the inserted clock and port buffers a suffix, which changed the top's tree and repairs. The sign-off figures recorded since then (e7eec74) are those of whole-1.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - H-tree taps, slow / typ / fast
     - within 3 / 2 / 1 ps
   * - Insertion delay, slow
     - 1.906 to 2.146 ns; output registers 2.003 to 2.032 ns
   * - Skew, slow
     - 0.208 ns in each partition, 0.229 ns across; registers lead their memories by 0.095 to 0.197 ns
   * - Hold cells
     - 1.32% (partition), 1.91% (top)
   * - Flat timing, func, slow / fast (mean reference)
     - setup +0.019 ns, hold +0.163 / +0.051 ns
   * - Flat timing, shift, slow / fast
     - setup +1.023 ns, hold +0.163 / +0.051 ns
   * - Ports from the ``clk_sym`` pin, slow / fast
     - setup +0.302 / +1.952 ns, hold +0.151 / +0.008 ns
   * - Scan shift, routed netlists
     - 20 chains, 19,928 flops, 6,732 bits checked, none wrong
   * - Four-state reset, RTL and synthesized netlists
     - pass
   * - Equivalence, routed netlists against the RTL
     - pass at both levels

Antennas across the partition edges
-----------------------------------

Neither the router nor the sign-off command sees a top wire's charge on a partition's gates, since the partition's abstract has no antenna figures. The kit's antenna deck, made strict so that a diode does not clear a net, was run on the assembled GDS of this layout. It gave no marker in 14 minutes on one core. On a bad input (an inverter with 100 um2 of Metal2 on its input) it gave twelve markers and failed. The check was added to ``make signoff`` after this run (commit e1e1022), so whole-1 did not run it. Run whole-2 did (see below).

Second run, whole-2
-------------------

Run whole-2 repeated ``make signoff`` and then ``make handoff`` on a fresh clone of commit 8753801, which adds the antenna check, checksums for the stages' inputs and the fuller hand-off. It took 101 minutes. The sign-off command gave SIGNOFF PASS at every level with the same figures as whole-1 (partition DRC 780 to 979 s, top 1,469 s), and the own checks, the scan shift of the routed netlists, the reset simulations and the routed equivalence passed again. The new antenna check failed at its end with ``no report``, because KLayout had taken the relative report path from the layout's folder. It failed as a check that cannot run must. With absolute paths (commit b4bb3ac) it was run again on whole-2's layout and passed with no marker in 13.7 minutes. ``make handoff`` collected 41 files.

Release runs
------------

On whole-1's build, ``signoff run --release`` gave SIGNOFF PASS for the top (30 checks, 30 minutes) and for the partition in context ne (28 checks). A release leaves the extra rules out of DRC at this size, so these add no check to the whole runs above.

Not run
-------

- The density rules, which the command leaves out of a block's DRC.
- Release runs of the partition in contexts se, sw and nw.

Run whole-3 (partial)
---------------------

Run whole-3 was ``make signoff SIGNOFF_RECORD=--record`` on a fresh clone of commit c0e8b8f, which holds the slice regions, the skid register, the new input register, the wide TopMetal2 straps with their end feed, the removed channel rows and the fill with the density rules at both levels. Both levels were built to GDS in 200 s. The partition's whole runs ended SIGNOFF OPEN in all four contexts, with 27 checks passed and one open: the kit's TopMetal2 density minimum (TM2.c), which the partition cannot meet because TopMetal2 belongs to the top (signoff/pending). They wrote their figures to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure, partition
     - whole-2 (8753801)
     - whole-3 (c0e8b8f)
   * - Setup, slow (ns)
     - +0.112
     - +0.552
   * - Hold, fast (ns)
     - +0.124
     - +0.120
   * - Power on the workload (mW)
     - 88.4
     - 81.0
   * - IR drop, VDD / VSS
     - 0.164% / 0.227%
     - 0.171% / 0.162%
   * - Port skew at the slow corner (ns)
     - 0.050
     - 0.053
   * - DRC with the extra rules and density (s)
     - 780 to 980 (no density)
     - 723 to 863
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN (TM2.c)

The release runs (``--release``) of the partition in ne, se, sw and nw, made on the same build, passed 28 checks each and failed DRC on TM2.c alone, because a release allows nothing open.

The top's whole run took 2 hours 56 minutes in all with the partitions' runs, most of it in the top's DRC (6,312 s), because with the partition open on TM2.c the command checks inside the partitions (runs/density-fill.rst). It ended SIGNOFF FAIL:

::

   FAIL  drc          3 of 5 items passed, 6312 s
     rule/TM2.bR  10 of 'TM2.bR : Min. space of TopMetal2 lines if, at least one line is wider than 2.5 um
                  and the parallel run is more than 50.0 um is 5.0 um' at (1509.68, ...)
     rule/metal1_pin_Offgrid  8192 markers, inside the kit's memory layouts
   lvs   error: inside/sfs_corr, nothing shows that this macro is clean
   levels open: build/signoff/sfs_corr-nw/report.json says OPEN

TM2.bR is new with the 10 um TopMetal2 straps: the router keeps TopMetal2 wires 2 um from them, as the technology LEF asks, and the kit's wide-line rule asks 5 um beside a line over 2.5 um wide. A routing keep-out along the straps' edges is the fix, and is not made yet. The other three follow from the partition's open TM2.c row. Every other check of the top passed, with setup +0.178 ns, hold +0.090 ns, 371.5 mW on the workload and an IR drop of 0.41% / 0.34% with the straps fed at both ends. The run recorded both levels' figures in runs/signoff.csv.

The own checks, the scan shift simulation (19,994 flops), both reset simulations and the equivalence of the routed netlists passed. ``make handoff`` passed in 13 minutes, with all 30 stand-alone constraint files reproducing sign-off's worst slacks. The top's release run was not made.

.. list-table::
   :header-rows: 1

   * - Figure, top
     - whole-2 (8753801)
     - whole-3 (c0e8b8f)
   * - Setup, slow (ns)
     - +0.060
     - +0.178
   * - Hold, fast (ns)
     - +0.045
     - +0.090
   * - Flat setup, slow (ns)
     - +0.019
     - +0.104
   * - Hold from the ``clk_sym`` pin, fast (ns)
     - +0.008
     - +0.189
   * - Hold cells, top
     - 1.91%
     - 1.10%
   * - IR drop, VDD / VSS
     - 0.21% / 0.20% (fed along the straps)
     - 0.41% / 0.34% (fed at both ends)
   * - Power on the workload (mW)
     - 397
     - 371.5
   * - DRC
     - clean, 1,465 s
     - TM2.bR 10, metal1_pin_Offgrid 8,192, 6,312 s

CI (``.ci/run``) on a clean clone of 539e1b5, the same design with the specification updated, gave 11 passed, 0 failed in 24.9 minutes.

Run whole-4
-----------

Run whole-4 was ``make signoff SIGNOFF_RECORD=--record`` on a fresh clone of commit 4fc175f, on a new machine with an empty build folder. It adds to whole-3 a routing keep-out of 3.0 um along both long edges of every 10 um TopMetal2 strap (commit 1d9a10d), so that the router's 2.0 um spacing to the keep-out gives the 5.0 um that the kit's wide-line rule TM2.bR asks. Both levels were built from the RTL to GDS in about ten minutes. The partition's layout is the same as whole-3's (its DEF and GDS are unchanged), and a second clone of the same commit built byte-identical DEF and GDS files at both levels. The whole command took 3 hours 42 minutes.

- Partition, contexts ne, se, sw and nw: SIGNOFF OPEN, 27 checks passed, DRC open on TM2.c alone (TopMetal2 density 0% against 25%; pending), DRC 914 to 969 s. Figures as whole-3: setup +0.552 ns, hold +0.120 ns, 81.0 mW, IR drop 0.171%.
- Top: SIGNOFF OPEN, 26 checks passed. TM2.bR is gone. Open: DRC on metal1_pin_Offgrid (8,192 markers, 8,098 s), LVS on ``inside/sfs_corr`` (12 of 13 items pass, 606 s), and levels, because the partition's runs are open.

::

    OPEN  drc          3 of 4 items passed, 8098 s
            fail rule/metal1_pin_Offgrid: 8192 of '3.1 metal1_pin_Offgrid: ...' at (2450.26, 2146.62) in sfs_top ...
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
    OPEN  lvs          12 of 13 items passed, 606 s
            error inside/sfs_corr: nothing shows that this macro is clean ...
    SIGNOFF OPEN sfs_top (not signed off): 26 passed; open: drc, lvs, levels

The off-grid markers were read from the DRC report against the top's GDS. All 8,192 lie inside the eight instances of the kit's one-port memory in the partitions, which the top's GDS stream had named ``RM_IHPSG13_1P_256x64_c2_bm_bist$1``: the stream reads the kit's file of that memory for the top's header buffer and the partition's GDS, which holds the same memory, and KLayout renames the second copy. Commit 907e168 (after a first version, 3f14029, that lost standard cells of the partition) makes the stream keep one copy of each kit cell. It proves each renamed copy equal to the kit's cell on every layer, rebuilds the parent's instances with the kit's cell and stops unless the parent's instance count and its area on every layer are unchanged (one memory and 53 standard cells; the partition's 319,055 instances kept).

Two DRC and LVS runs of the top were made on the rebuilt GDS with a scratch configuration, kept out of the repository, that includes ``signoff/sfs_top.toml`` and sets ``[decks] extra_rules = false``, with ``--only drc,lvs``:

- drc-5, on 3f14029's stream: LVS failed ``gds/macros`` (the partition differed from its own GDS) and DRC failed Metal1 width and spacing and the Activ, GatPoly and Metal1 density rules, because the partition had lost standard cells. This showed the first version's fault.
- drc-6, on 907e168's stream (top layout of c3de384): LVS 12 of 13 items as in whole-4, with ``gds/macros`` passing; DRC (1,808 s) the same 8,192 off-grid markers, at the same places. The run notes the kit's one-port memory as a black box, yet checks inside its instances in the partitions: the command boxes only the memories that the top places itself. The renamed copy was therefore not the cause. The row on signoff/pending is a tool item again, with the own kit-memory check standing in.

.. list-table::
   :header-rows: 1

   * - Figure, top
     - whole-3 (c0e8b8f)
     - whole-4 (4fc175f)
   * - Setup, slow (ns)
     - +0.178
     - +0.437 (``s_axis_tdata[11]`` into ``u_input.in_i[11]``)
   * - Hold, fast (ns)
     - +0.090
     - +0.082 (``u_hdr_capture.ram_addr[0]`` into the header buffer's address)
   * - Flat setup / hold, mean reference (ns)
     - +0.104 / +0.076
     - +0.295 / +0.071
   * - Ports from the ``clk_sym`` pin, setup slow / hold fast (ns)
     - +0.667 / +0.189
     - +0.687 / +0.143
   * - Hold cells, top
     - 1.10%
     - 1.08%
   * - IR drop, VDD / VSS
     - 0.41% / 0.34%
     - 0.41% / 0.34%
   * - Power on the workload (mW)
     - 371.5
     - 371.5
   * - DRC
     - TM2.bR 10, metal1_pin_Offgrid 8,192, 6,312 s
     - metal1_pin_Offgrid 8,192, 8,098 s

After the sign-off runs, ``make signoff`` ran the own checks, the antenna check, the simulations and the equivalence of the routed netlists. All passed (scan shift through 20 chains of 19,994 flops, both reset checks, antennas with no marker, taps within 2 to 4 ps, insertion, utilization, hold cells, flat timing in both modes) but one: the skew check's memory rule at the fast corner, where registers of the candidate table and of the header buffer arrived 1 and 2 ps before their memory's clock (the rule asks 0 to 0.3 ns of lead). ``make signoff`` therefore failed, and ``make handoff``, which runs the own checks first, stopped on the same check. The tree stage had judged those leads at the slow corner on estimated wires (9 and 12 ps), and routing with the new keep-out took them below zero at the fast corner. Commit c3de384 makes the tree stage keep a lead of at least 0.03 ns. On the rebuilt top the leads at the fast corner are 0.046 and 0.033 ns at the least (flow figures).

Release runs of whole-4
~~~~~~~~~~~~~~~~~~~~~~~

On a second clean clone of 4fc175f, ``signoff run --release`` of the partition gave SIGNOFF FAIL in each of ne, se, sw and nw: 28 checks passed, and DRC failed on TM2.c, since a release allows nothing open. The top's release run ended DRC (2,821 s without the extra rules, which a release of over 10,000 cells leaves out) with the same 8,192 off-grid markers; its verdict is given in the run table.

Not run
~~~~~~~

- A whole sign-off of the commits after 4fc175f, which change the top's tree stage (memory lead) and its GDS stream (one copy of each kit cell). The partition is unchanged by them. Of the top's checks only DRC without the extra rules and LVS (drc-6) and the routed groups that CI runs have read the new top.
- ``make handoff`` on whole-4's build, which stopped on the failed skew check.

Both were done later: run whole-5 (commit 54f093f) ran the whole sign-off of the top with these changes and with the partition's TopMetal2 fill, and run whole-6 (commit 8169a39) the hand-off. They are recorded in the release record (Release 1.0).
