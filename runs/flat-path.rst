Flat path inside a partition
============================

In run whole-5 the worst flat setup path of the functional mode lay inside a partition, ``u_corr_sw/u_cfg.g_freq[0].index[2]`` to ``u_corr_sw/u_cfg.freq[23]``, at +0.295 ns on the flow's extraction. The partition's own sign-off read +0.552 ns in every context. We took the 0.26 ns apart on the layout of release 1.0 (run whole-6, whose flat reports equal whole-5's), in run flat-1, with the same netlists and constraints in three timers: the flat check's session, OpenSTA reading the flat design, and sign-off's partition session.

Cause
-----

The same path in each analysis, slow corner:

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Flat check
     - Flat check, switching term off
     - OpenSTA, flat
     - Partition sign-off
   * - Launch clock
     - 1.815
     - 1.815
     - 1.814
     - 1.248
   * - Capture clock
     - 1.654
     - 1.654
     - 1.653
     - 1.144
   * - Clock reconvergence credit
     - 0.114
     - 0.114
     - 0.114
     - 0.057
   * - Data, cells / wires
     - 5.771 / 0.003
     - 5.333 / 0.003
     - 5.333 / 0.003
     - 5.327 / 0.018
   * - Setup, uncertainty
     - 0.350, 0.200
     - 0.350, 0.200
     - 0.350, 0.200
     - 0.351, 0.200
   * - Slack
     - 0.295
     - 0.733
     - 0.733
     - 0.723

The clock side agrees. The flat run sees the H-tree ahead of the partition's pin, but it is common to launch and capture, and after the reconvergence credit both analyses charge the same 0.047 ns. Derates, setup time and uncertainty are equal. The difference is in the cell delays. The router's timer, in which the flat check ran, adds a multi-input switching term to a cell's table delay, which neither sign-off nor OpenSTA uses:

::

   flat check   0.1629  u_corr_sw/_26210_/Y (sg13g2_nor2b_1)    table 0.12294 + switching 0.03218, derated
   OpenSTA      0.1291  u_corr_sw/_26210_/Y (sg13g2_nor2b_1)
   flat check   0.2949  u_corr_sw/_26226_/X (sg13g2_mux2_1)     table 0.20756 + switching 0.07333, derated
   OpenSTA      0.2179  u_corr_sw/_26226_/X (sg13g2_mux2_1)

About twenty stages of the path come out slower, 0.44 ns in all. The term is not a property of the SW copy. All four copies share one netlist and one parasitics file, and their registers see the same relative clock arrivals, yet the flat check gave 0.295 ns in SW, 0.687 ns in NE and NW and 0.644 ns in SE. With the term off every copy reads 0.733 ns.

The rest of the 0.26 ns is the choice of path. Sign-off's worst path in the partition is another one (``second_negated`` to ``second_half[8]``, +0.552 ns), and on this path sign-off reads +0.723 ns. The flat check also read the flow's own nominal extraction, copied to all three corners, where sign-off extracts the slow corner with more capacitance (263.8 pF of wire in the partition against 245.1 pF). On sign-off's worst path the flat check therefore read 0.726 ns where sign-off reads 0.552 ns, so in that respect it was optimistic.

Fix
---

The partition's sign-off figure is the true one, and nothing in the constraints, the context budgets or the partition's tree needed to change. The flat check was moved onto sign-off's basis instead:

- The flat session times cells by their Liberty tables alone. The router's switching term is turned off in a hook of the flat design (the router's own command, in the tool folder).
- ``make signoff`` and ``make handoff`` run the flat checks with the parasitics that sign-off extracted for each level and corner (``FLAT_FROM=signoff``). That option had never run. It named sign-off's parasitics files by the short corner name and took the netlists from full sign-off runs only, so it now takes the flow's netlists and sign-off's file names.
- Sign-off's extraction has no net for a port or a partition input that drives nothing (``apb_paddr[0]``, ``apb_paddr[1]``, ``apb_penable`` and each partition's ``scan_mode``). The check's annotation test lets these through and still fails on a loaded net without parasitics. We saw it fail on a copy of the parasitics with the net of ``s_axis_tdata[24]`` removed, and on one with the partition's ``sym_valid`` port removed.

Before and after, on release 1.0's layout (whole-6), from the mean reference:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (flow's extraction, switching term)
     - After (sign-off's extraction, tables alone)
   * - Flat setup, func, slow
     - +0.295 ns, inside ``u_corr_sw``
     - +0.325 ns, ``s_axis_tdata[24]`` into the input register
   * - Flat hold, func, fast
     - +0.061 ns, ``m_axis_tdata[24]``
     - +0.034 ns, ``m_axis_tdata[24]``
   * - Flat setup, shift, slow
     - +1.201 ns
     - +0.983 ns
   * - Ports from the ``clk_sym`` pin, setup slow / hold fast
     - +0.560 / +0.136 ns
     - +0.476 / +0.113 ns

The figures after the fix are the flat figures from now on. The hold at the fast corner on ``m_axis_tdata[24]`` is the thinnest margin the flat check shows. It comes from the mean reference at an output port with a minimum output delay of 0 ns, where sign-off's own port item reads +0.127 ns.
