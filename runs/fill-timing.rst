Timing with the metal fill
==========================

The GDS step adds metal fill to the stream of each level after the merge, so the routed database and sign-off's extraction never see it. Sign-off's timing therefore leaves out the capacitance between the signal wires and the fill, which the outline's estimate put at 10.6% of the net capacitance in the partition and 16.1% in the top. We now extract it. ``make fill-timing`` extracts each level again with its fill, and times both levels and the flat design with and without it. Run fill-1 ran the check at commit 32ecb8e on the layout of 7416b31 (release 1.1), from the build of run whole-9 and its sign-off runs of the top and of the partition in context NE.

Method
------

The fill is taken from the streamed GDS, not from a model of it:

- Every shape on the fill datatype (x/22) of Metal1 to Metal5, TopMetal1 and TopMetal2 is read flat, so the top also sees the fill that each copy of the partition carries. Pieces that are not rectangles are cut into rectangles. The partition gives 213,432 rectangles and the top 1,044,992.
- The level's final DEF is read over the technology, cell, memory and partition LEF, as sign-off reads it, and each rectangle is added as a stripe of VSS.
- The kit's OpenRCX rules extract the level with the cut resistances of the technology LEF (Cont 22, Via1 to Via4 20, TopVia1 4, TopVia2 2.2 ohm), which are the ones sign-off uses. OpenRCX counts a wire's capacitance to a supply stripe as ground capacitance, so each net's coupling to the fill lands in its ground capacitance.
- The kit's rules have one corner. Sign-off writes its slow, typical and fast files from one extraction with a capacitance unit of 1.12, 1 and 0.88 pF. The check copies that unit from sign-off's file of each corner, so both sets of files scale alike.

We chose the extraction over adding a per-net figure to sign-off's files, because the extractor then applies its own rules to the fill, with the fringe and the shielding of the neighbors that a separate figure would have to model again.

The router's own extraction gave 4.01% more net capacitance than sign-off's on the same partition layout (240.6 pF against 231.3 pF at the slow corner, and one more net), so OpenROAD extracts in the check. The level runs time in OpenROAD from fill-2 on, and the flat runs in the router's session with the Liberty tables alone, as the flat checks do (section Bounds, basis and limits).

Known answers
-------------

Every run of the check first shows that its basis is sign-off's.

- **Repeat without fill.** The same extraction without the fill must give sign-off's parasitics net by net, within 0.1%. In fill-1 all 34,239 partition nets and 26,868 top nets were equal to the last digit, with the same totals (206,560.8 fF and 265,664.3 fF, typical corner).
- **Repeat of sign-off's slack.** Each level run without fill must give the worst setup and hold slack of sign-off's report for the same mode and corner within 1 ps. Each context reads the parasitics and report of its own sign-off run (``CONTEXT_RUN_ne`` to ``CONTEXT_RUN_nw``, by default ``$(BUILD)/signoff/sfs_corr-<context>``), and the constraints must be the ones those runs read (``FILL_CONSTRAINTS``). In fill-2 all 20 level runs without fill repeated both figures to the fourth decimal.

- **Constructed cases.** A 100 um Metal2 wire of 0.2 um width between two ports (the victim) is extracted three times in each case: alone, with a signal net of the case's shape, and with a VSS stripe of the same shape. In case *beside* the shape is a 1 um wide Metal2 wire at the fill's 0.42 um space. The stripe must add what the signal neighbor adds, within 1%, and between half and twice the parallel-plate figure (Metal2 0.49 um thick in an oxide of relative permittivity 4.1, as the kit's typical interconnect stack gives them). In cases *over* and *under* the shape is a 2 um wide plate centred over the victim on Metal3 or under it on Metal1. The stack puts 0.54 um of oxide between Metal2 and each of them. The stripe must add at least the parallel-plate figure of the victim's width and at most the victim's whole capacitance to a lone plane at 0.54 um, from the formula of Sakurai and Tamaru. It must also add no less than the signal plate.

Figures of the cases in run fill-2 (fF), the same as when the cases were first run alone:

.. list-table::
   :header-rows: 1

   * - Case
     - Alone
     - Signal shape
     - Grounded shape
     - Added by the stripe
     - Plate figure
     - Lone plane
   * - beside, Metal2 at 0.42 um
     - 8.171
     - 12.532
     - 12.523
     - 4.352
     - 4.235
     -
   * - over, Metal3 plate
     - 8.171
     - 8.171
     - 11.184
     - 3.013
     - 1.344
     - 11.494
   * - under, Metal1 plate
     - 8.171
     - 8.171
     - 11.777
     - 3.606
     - 1.344
     - 11.494

The grounded plates are counted. OpenRCX books a supply shape on the next layer as a plane over or under the wire wherever the shape covers the wire's centre line, at the full width of the wire. A 0.1 um wide stripe on the centre line gave the same 11.184 fF as the 2 um plate, and a 1 um stripe that covered a quarter of the wire's width but not its centre line added nothing. The signal plates add nothing at all. The extractor counts no coupling between two signal wires that run in one direction on different layers, so the fill must stay drawn as ground, and drawing it as signal nets would lose the fill above and below every wire. Crossing wires are counted either way. Forty Metal3 wires of 0.2 um across the victim at 2 um pitch added 0.731 fF as signals and 0.731 fF as stripes, and forty Metal1 wires added 0.815 and 0.875 fF (a probe, not part of the check).

The earlier case with the stripe moved to Metal4 kept the victim at 8.171 fF because the stripe lay 0.42 um to the side of the wire and not over it. A shape on another layer that misses the wire's centre line adds nothing, on Metal3 as on Metal4, and neither ``-cc_model`` nor ``-context_depth`` changed that. A Metal4 plate straight over the wire, with no Metal3 between, adds 0.858 fF.

The cases at other spaces (not part of the check) give 2.270 fF added at 0.70 um and 1.264 fF at 1.00 um beside the wire, so the coupling falls faster than the plate term. At 1.5 um the stripe adds 0.564 fF, under half the plate figure, so the band of case *beside* is meant for the fill's own space only.

The level runs of fill-1 read the partition's functional setup at the fast corner 0.041 ns below sign-off, on ``chain_out_valid``. The port budgets count from the mean register arrival through the helper that the SDC sources, and the helper has two branches. In OpenSTA it places the budget at the mean latency itself. In the router's timer it names a reference register near the mean, and the timer then takes that register's early latency for a setup capture. Timed again in both tools on fill-1's files, the capture reference reads 0.463 ns plus 0.008 ns of pessimism removal in the router, where OpenSTA reads 0.511 ns:

.. code-block:: text

   router   0.463  7.129  clock network delay (propagated)   history_q[372]  slack 1.730
   OpenSTA  0.511  7.177  clock network delay (propagated)   history_i[19]   slack 1.771

The level runs now time in OpenSTA, as the extraction already did, and give sign-off's 1.7707 ns. The flat runs stay in the router (see below).

Capacitance added
-----------------

Typical corner, from the check's comparison of each level's files:

.. list-table::
   :header-rows: 1

   * - Level
     - Nets
     - Without fill (pF)
     - With fill (pF)
     - Change
     - Clock nets
   * - sfs_corr
     - 34,239
     - 206.6
     - 232.8
     - +12.7%
     - +20.1% (617 nets)
   * - sfs_top
     - 26,868
     - 265.7
     - 288.9
     - +8.8%
     - +14.7% (893 nets)

The clock nets gain more than the others because their long runs on Metal3, Metal5 and TopMetal1 face fill along most of their length. The largest single gains are about 30 to 43 fF on long data nets of the partition (``net2627`` 215.0 to 257.7 fF) and of the top (``net348`` 106.4 to 141.6 fF). Both gains are below the outline's estimate, which was a parallel-plate bound on an earlier layout.

Slack
-----

Worst slack in ns, without the fill (sign-off's parasitics) and with it. The partition's four contexts give the same figures but for functional setup at the fast corner, where the port budgets differ (NE and SW 1.730 to 1.700, SE 1.750 to 1.720, NW 1.760 to 1.730). The flat figures count port delays from the mean register arrival, and the two rows marked "ports" from the clk_sym pin.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Setup
     - Setup, fill
     - Change
     - Hold
     - Hold, fill
     - Change
   * - sfs_corr (NE)
     - func
     - slow
     - 0.434
     - 0.346
     - -0.088
     - 0.343
     - 0.345
     - +0.002
   * - sfs_corr (NE)
     - func
     - fast
     - 1.730
     - 1.700
     - -0.030
     - 0.124
     - 0.120
     - -0.004
   * - sfs_corr (NE)
     - shift
     - slow
     - 1.242
     - 1.120
     - -0.122
     - 0.343
     - 0.345
     - +0.002
   * - sfs_corr (NE)
     - shift
     - fast
     - 2.915
     - 2.877
     - -0.038
     - 0.124
     - 0.120
     - -0.004
   * - sfs_top
     - func
     - slow
     - 0.408
     - 0.237
     - -0.171
     - 0.324
     - 0.335
     - +0.011
   * - sfs_top
     - func
     - fast
     - 2.218
     - 2.206
     - -0.012
     - 0.081
     - 0.084
     - +0.003
   * - sfs_top
     - shift
     - slow
     - 2.086
     - 1.993
     - -0.093
     - 0.324
     - 0.335
     - +0.011
   * - sfs_top
     - shift
     - fast
     - 3.800
     - 3.771
     - -0.029
     - 0.081
     - 0.084
     - +0.003
   * - flat
     - func
     - slow
     - 0.305
     - 0.237
     - -0.068
     - 0.212
     - 0.187
     - -0.025
   * - flat
     - func
     - fast
     - 2.171
     - 2.152
     - -0.019
     - 0.053
     - 0.044
     - -0.009
   * - flat
     - shift
     - slow
     - 1.116
     - 0.982
     - -0.134
     - 0.212
     - 0.187
     - -0.025
   * - flat
     - shift
     - fast
     - 3.400
     - 3.357
     - -0.043
     - 0.053
     - 0.044
     - -0.009
   * - flat, ports
     - func
     - slow
     - 0.570
     - 0.479
     - -0.091
     - 0.584
     - 0.544
     - -0.040
   * - flat, ports
     - func
     - fast
     - 2.099
     - 2.067
     - -0.032
     - 0.206
     - 0.194
     - -0.012

Every figure stays positive, so fill-1 passes. Total negative slack is zero in every run.

Clock tree
----------

The fill slows the whole tree by about the same amount, so its balance holds. Figures in ns, flat, without and with the fill:

.. list-table::
   :header-rows: 1

   * - Figure
     - Corner
     - Without fill
     - With fill
     - Limit
   * - H-tree taps (four partitions)
     - slow
     - 0.713 to 0.714
     - 0.744 to 0.745
     - within 0.150
   * - H-tree taps
     - typ
     - 0.446 to 0.447
     - 0.466
     - within 0.150
   * - H-tree taps
     - fast
     - 0.297 to 0.298
     - 0.309
     - within 0.150
   * - Skew in each partition
     - slow
     - 0.225
     - 0.215
     - 0.6
   * - Skew in each partition
     - fast
     - 0.135
     - 0.135
     - 0.6
   * - Skew of clk_sym across the subsystem
     - slow
     - 0.301
     - 0.321
     - 0.8
   * - Skew of clk_sym across the subsystem
     - fast
     - 0.148
     - 0.158
     - 0.8
   * - Insertion delay of clk_sym, latest pin
     - slow
     - 1.891
     - 1.970
     - 5.1
   * - Output registers' insertion delay
     - slow
     - 1.696 to 1.743
     - 1.749 to 1.797
     - 2.4

Where the fill costs slack
--------------------------

The top's functional setup at the slow corner loses the most, 0.171 ns. Without the fill its worst path runs from ``m_axis_tready`` through the input's delay cells (0.408 ns, 0.373 ns with the fill). With the fill a format decoder path takes over, ``u_fmt_decoder.s3_yi[1]`` to ``u_fmt_decoder.acc_i[14][14]``, whose slack falls from 0.485 to 0.237 ns. The clock arrives 0.067 ns later at the launch register and 0.062 ns later at the capture register, so nearly all of the 0.248 ns is data delay. The 26 nets of the path gain 26.2 fF at the slow corner (167.0 to 193.2 fF), most of it on a few long wires:

.. list-table::
   :header-rows: 1

   * - Net
     - Routing (um)
     - Without fill (fF)
     - With fill (fF)
   * - ``u_fmt_decoder.s3_yi[1]``
     - Metal3 156, Metal5 42, Metal2 22
     - 30.39
     - 37.69
   * - ``_08778_``
     - TopMetal1 143, Metal4 29, Metal5 27
     - 33.25
     - 39.84
   * - ``_11310_``
     - Metal3 99, Metal2 14
     - 15.87
     - 19.32
   * - ``_11309_``
     - Metal3 84, Metal2 10
     - 14.72
     - 17.34
   * - ``_02008_``
     - Metal3 110, Metal2 8
     - 18.00
     - 20.11

The cause is Metal3 fill at the kit's minimum space of 0.42 um along these long wires. On ``_08778_`` the fill beside its TopMetal1 run keeps 4 um away, so most of its gain is likely the Metal5 and TopMetal2 fill below and above it. The check does not split the gain by layer. The top still meets setup with 0.237 ns, but the fill is now the largest single term on its worst path, and the flow's setup margin of 0.1 ns at the top does not cover it.

The flat hold at the fast corner falls from 0.053 to 0.044 ns. It is the thinnest figure of the design with the fill.

Proposed fix
------------

Keep the fill further from the nets that set the margins, instead of from every wire. ``flow/fill.py`` already treats shapes on datatype 23 of a layer as a keep-out and grows it by the larger of the layer's space to drawn shapes and its space to the outline, which is 1.0 um on Metal1 to Metal5 and 4.0 um on the top metals. We propose that the GDS step write the routed shapes of the clock nets, and of every net on a path with less than 0.3 ns of setup slack in this check, onto datatype 23 of their layers before the fill runs. The constructed case gives an estimate of the gain. At 1.0 um the grounded stripe adds 1.264 fF per 100 um against 4.352 fF at 0.42 um, about 70% less, so the format decoder path would lose an estimated 0.07 ns instead of 0.248 ns. The marked nets cover a small part of each layer, but Metal2 and Metal3 need the minimum space to reach the 35% global density (see the run record Density rules and fill), so the density rules must be run again on both levels after the change. For nets like ``_08778_`` the keep-out would also have to reach the layers above and below the wire. The section Keep-out for clock and slow nets gives the change as it was made, with its density and its gain, which fell short of this estimate.

Bounds for hold and setup
-------------------------

Fill on a data net delays the data, which helps hold, and fill on the capture branch of a clock can flatter setup. The full fill therefore bounds neither check. The check builds two more sets of parasitics for each level and corner, net by net from sign-off's file and the file with fill:

- *clock*: fill on the clock nets, sign-off's parasitics on the data nets,
- *data*: fill on the data nets, sign-off's parasitics on the clock nets.

The clock nets are those that the tree builder marked as clock, less the two driver-only leaves of the top (623 nets in the partition, 904 in the top). The check traces every register clock pin back to the clock port through buffers, inverters and clock gates and fails if a net on the way is not marked. Hold is judged on the worst of sign-off, full fill and *clock*, and setup on the worst of sign-off, full fill and *data*. To keep the run time down the mixed sets are timed only in functional mode, slow and fast, for the partition in context NE, the top and the flat design. The other contexts differ only in their port budgets.

Run fill-2 (check at f1b7e4c, layout and constraints of 7416b31), worst slack in ns:

.. list-table::
   :header-rows: 1

   * - Run
     - Check
     - Sign-off
     - Full fill
     - Clock only
     - Data only
     - Bound
   * - sfs_corr (NE), func, slow
     - setup
     - 0.434
     - 0.347
     - 0.431
     - 0.350
     - 0.347
   * -
     - hold
     - 0.343
     - 0.345
     - 0.340
     - 0.364
     - 0.340
   * - sfs_corr (NE), func, fast
     - setup
     - 1.771
     - 1.742
     - 1.762
     - 1.751
     - 1.742
   * -
     - hold
     - 0.124
     - 0.120
     - 0.113
     - 0.128
     - 0.113
   * - sfs_top, func, slow
     - setup
     - 0.408
     - 0.238
     - 0.401
     - 0.242
     - 0.238
   * -
     - hold
     - 0.324
     - 0.335
     - 0.317
     - 0.342
     - 0.317
   * - sfs_top, func, fast
     - setup
     - 2.218
     - 2.207
     - 2.215
     - 2.209
     - 2.207
   * -
     - hold
     - 0.081
     - 0.084
     - 0.078
     - 0.086
     - 0.078
   * - flat, func, slow
     - setup
     - 0.305
     - 0.237
     - 0.277
     - 0.241
     - 0.237
   * -
     - hold
     - 0.212
     - 0.187
     - 0.187
     - 0.212
     - 0.187
   * - flat, func, fast
     - setup
     - 2.171
     - 2.152
     - 2.161
     - 2.162
     - 2.152
   * -
     - hold
     - 0.053
     - 0.044
     - 0.044
     - 0.053
     - 0.044
   * - flat ports, func, slow
     - setup
     - 0.570
     - 0.479
     - 0.510
     - 0.540
     - 0.479
   * -
     - hold
     - 0.584
     - 0.544
     - 0.526
     - 0.602
     - 0.526
   * - flat ports, func, fast
     - setup
     - 2.099
     - 2.067
     - 2.077
     - 2.089
     - 2.067
   * -
     - hold
     - 0.206
     - 0.194
     - 0.186
     - 0.214
     - 0.186

Setup is bounded by the full fill everywhere, so fill on a capture branch does not flatter it here. Hold is bounded by *clock* at both levels and at the flat ports, 0.005 to 0.018 ns below the full fill. The thinnest bound is the top's hold at the fast corner, 0.078 ns, against 0.081 ns in sign-off. In the flat design the clock-only set and the full fill give the same hold, 0.044 ns at the fast corner. All bounds are positive, so fill-2 passes.

The level runs with fill show the partition's fast functional setup at 1.742 ns in NE and SW, 1.762 ns in SE and 1.772 ns in NW. These replace the 1.700 to 1.730 ns of fill-1, which carried the offset above.

Slew and capacitance
~~~~~~~~~~~~~~~~~~~~

Every level run reports the pin with the least margin to its Liberty limit of slew and of capacitance, and fails on a violation. At the slow corner with the fill:

.. list-table::
   :header-rows: 1

   * - Level
     - Worst slew (ns)
     - Limit (ns)
     - Worst capacitance (fF)
     - Limit (fF)
   * - sfs_corr
     - 0.386 (sign-off 0.371)
     - 0.595
     - 8.07 (sign-off 7.95)
     - 64
   * - sfs_top
     - 0.245 (sign-off 0.236)
     - 0.595
     - 45.97 (sign-off 45.07)
     - 64

Both worst pins are memory inputs and outputs, as in sign-off, and no pin is over its limit.

New parts seen to fail
~~~~~~~~~~~~~~~~~~~~~~

- The repeat of sign-off's slack, with the constraints of the current checkout on the layout of 7416b31, whose chain budgets have since grown by 0.18 ns: ``setup 1.5907 ns, sign-off 1.7707 ns``.
- The clock nets, on a copy of the partition's DEF without the clock mark on ``clknet_leaf_0_clk_sym``: ``clknet_leaf_0_clk_sym, on the clock path of cfg_addr_q[0]$_DFF_PN0_/CLK``. A first version that checked only the nets at the register pins passed this copy and was replaced.
- The mixed sets, given the partition's sign-off file and the top's file with fill: ``... differ in their header or name map``, and given a clock list with a net that no file holds: ``1 clock nets have no parasitics, first no_such_clock_net``. In the first run of fill-2 the same check stopped on the top's two driver-only clock leaves (``clknet_leaf_484_htree_top_net``), which are now left out of the list.
- The bounds, on a copy of the top's logs with the clock-only hold set to -0.012 ns: ``hold WNS bound -0.012 ns from the clock set``.
- The limits, on the partition's slow file with a capacitance unit of 9 pF: ``remap5371/A 12.71 ns, limit 2.507 ns`` and ``...prefetch[19]$_DFF_PN0_/Q 2240 fF, limit 600 fF``.

Run time
--------

Wall time of fill-1, four threads per job, on a machine shared with other runs:

.. list-table::
   :header-rows: 1

   * - Step
     - sfs_corr
     - sfs_top
   * - fill rectangles from the GDS
     - 2 s
     - 8 s
   * - extraction without fill (repeat)
     - 10 s
     - 11 s
   * - extraction with fill
     - 21 s
     - 51 s

The whole check, with 40 level runs, 12 flat runs and 12 clock checks, took 223 s, and its largest process (the top's extraction with fill) peaked at 0.97 GB. The partition's extraction with fill peaked at 0.53 GB in a trial before fill-1. The Makefile does not include the check yet, so fill-1 ran as ``make -f Makefile -f scripts/fill_timing.mk fill-timing`` in a build folder that holds copies of whole-9's final views and sign-off parasitics.

Failure on bad input
--------------------

Each part of the check was seen to fail:

- A stream whose TopMetal2 fill was removed from the partition's top cell: ``FAIL: cannot run: ... has no fill of sfs_corr's own on TopMetal2``. A missing stream fails in the same way.
- A missing fill file (the check's first run, in which the folder of the fill rectangles was not made): ``FAIL: cannot run: no fill shapes at build/checks/fill/shapes/sfs_corr.fill``, and every run that needed the files failed after it.
- The repeat against sign-off, on the router's own extraction of the partition: ``FAIL _23218_ differs by 223.226%, more than 0.100%``.
- The constructed case with the stripe moved to Metal4: ``grounded fill gives 8.171 fF, the signal neighbor 12.532 fF``.
- Case *over* with the plate moved 1.05 um to the side, so that it covers a quarter of the wire's width but not its centre line (``CASE_OFFSET=1.05``): ``grounded Metal3 fill adds 0.000 fF, outside 1.344 to 11.494 fF``.
- Negative slack, on a copy of the top's slow file with a capacitance unit of 9 pF: ``FAIL setup, sfs_top, mode func, slow corner``, worst slack -28.134 ns.
- A net without parasitics, on a copy of the top's fast file without ``_08778_``: ``FAIL: cannot run: 1 drivers have no parasitics, first _26873_/Y``.
- The table, given a run with no logs: ``FAIL level/sfs_top_func_warm: no log ...``.

Release 1.2
-----------

``make signoff`` ran the check on release 1.2's layout (run whole-10, commit 5687e29), which holds the ECO reserve and the keep-out of the fill from clock and slow nets, and every part passed in 777 s. The repeat without fill equalled sign-off's parasitics net by net, and every level run without fill equalled its context's sign-off slack. The fill added 11.37% to the partition's net capacitance (13.89% on its 678 clock nets) and 8.27% to the top's (11.15% on 818 clock nets).

.. list-table:: Worst slack in ns, func mode, run whole-10
   :header-rows: 1

   * - Run
     - Check
     - No fill
     - All fill
     - Data only
     - Clock only
     - Bound
   * - Partition (ne), slow
     - setup / hold
     - +0.653 / +0.329
     - +0.454 / +0.352
     - +0.466 / +0.353
     - +0.660 / +0.328
     - +0.454 / +0.328
   * - Partition (ne), fast
     - setup / hold
     - +1.611 / +0.128
     - +1.601 / +0.130
     - +1.605 / +0.131
     - +1.607 / +0.124
     - +1.601 / +0.124
   * - Top, slow
     - setup / hold
     - +0.429 / +0.288
     - +0.216 / +0.326
     - +0.221 / +0.324
     - +0.425 / +0.303
     - +0.216 / +0.288
   * - Top, fast
     - setup / hold
     - +2.272 / +0.085
     - +2.267 / +0.085
     - +2.269 / +0.088
     - +2.270 / +0.083
     - +2.267 / +0.083
   * - Flat, slow
     - setup / hold
     - +0.428 / +0.199
     - +0.215 / +0.188
     - +0.220 / +0.200
     - +0.424 / +0.187
     - +0.215 / +0.187
   * - Flat, fast
     - setup / hold
     - +2.208 / +0.028
     - +2.199 / +0.023
     - +2.206 / +0.028
     - +2.202 / +0.023
     - +2.199 / +0.023
   * - Flat, ports from the pin, slow
     - setup / hold
     - +0.604 / +0.462
     - +0.514 / +0.414
     - +0.571 / +0.471
     - +0.548 / +0.405
     - +0.514 / +0.405
   * - Flat, ports from the pin, fast
     - setup / hold
     - +2.129 / +0.166
     - +2.098 / +0.148
     - +2.119 / +0.169
     - +2.108 / +0.146
     - +2.098 / +0.146

Shift mode and the other three contexts passed with all fill as well (partition shift setup +1.143 ns at the slow corner). With all fill the H-tree's taps lie within 0.003 ns at the slow corner and 0.001 ns at the fast one, the skew is 0.252 ns in each partition and 0.326 ns for ``clk_sym`` across the subsystem at the slow corner (0.123 and 0.189 ns at the fast one), and ``clk_sym`` reaches its last pin 2.031 ns after the edge. The top's setup loses 0.213 ns to the fill, more than in fill-3 (0.138 ns), because its worst path now runs on other wires. The keep-out spares the clock nets, and the rest of the loss is on data nets beyond the keep-out's reach and on the layers above and below them.

What it leaves out
------------------

- The fill is floating in silicon and grounded here. Grounded fill overstates a net's own capacitance to the fill, which in silicon couples in series through the piece to its other neighbors. It also hides the coupling between two switching nets through a shared piece, which sign-off's timing does not count for any wire.
- Activ fill is left out, since it carries no net and lies under Metal1.
- Each level sees only its own wires. The top's wires over a partition see the partition's fill but not its wires, and the partition's extraction sees neither the top's TopMetal2 wires and straps above it nor the top's fill in the channels.
- At the top, the level runs time the partitions through their timing views, which were written without fill. The flat runs read both levels' new files and cover this.
- The kit's rules run without a density model, as in sign-off.
- In the constructed case OpenRCX books the signal neighbor's coupling as ground capacitance, so the case compares totals only.
- Fill on the next layer that lies beside a wire, and does not cover its centre line, adds nothing in OpenRCX. Its fringe to the wire is missed, so the extraction understates the fill on the layers above and below. The size of this term is not known, since the kit has no field solver deck and we have not estimated it.
- The signal plate of cases *over* and *under* is written with a non-default width of 2 um, but the extractor gave it the resistance of a 0.2 um wire, so it may see the layer's default width. It lies on the victim's centre line either way.
- Sign-off's own extraction has the same blind spot for signal wires: two signal wires that run in one direction on different layers (Metal2 under Metal4 with no Metal3 between) do not couple in it. The check does not measure how often this occurs.
- Fill that covers a wire's centre line is booked as a plane over the whole width of the wire, even where the piece is narrower or reaches only part of the wire. The fill pieces are about 1 to 3 um wide against wires of 0.2 to 0.3 um, so this is a small error of either sign.
- The flat runs still time in the router, so their port budgets come from the helper's reference register. Their port figures may read up to about 0.04 ns below what OpenSTA would give, as the level runs did. Sign-off has no flat figure to repeat, so this is not checked.
- The mixed sets cover functional mode only, and the partition only in context NE. Shift mode and the other three contexts are bounded by sign-off's parasitics and the full fill alone.
- A mixed set takes each net's whole block from one file, coupling entries included. The clock and data nets are split by the tree builder's marks, checked only along the paths from register clock pins.
- The repeat of sign-off's slack is only as good as the constraints given. A build whose sign-off read other constraints than the checkout needs ``FILL_CONSTRAINTS`` set to a copy of them, as fill-2 did with those of 7416b31.
- The whole check took 822 s in fill-2, mostly the 68 level and flat runs one after another. Each level run took about 13 s in OpenSTA, against an estimated 3 s in the router in fill-1.
- The typical corner is timed for the H-tree taps only.
- In fill-1 ``make signoff`` did not yet call the check, and the keep-out was not made. Both are in place from release 1.2 on.

Keep-out for clock and slow nets
--------------------------------

Commit 4ab5f2e makes the fix proposed above. The finish stage of each level writes a list of nets beside its final DEF, from its own timing on its own extraction in the functional mode. A net is listed when its driver lies in the network of a clock, or when the worst setup path through its driver has less than 0.7 ns of slack. The GDS step then keeps the Metal2 and Metal3 fill 1.0 um from the wires of the listed nets, instead of the kit's 0.42 um. The wires are found by the net name that the DEF reader puts on every routed shape of the merged stream, so no marker layer is drawn and only the fill changes in the GDS.

The threshold comes from fill-1, in which the fill took at most 0.248 ns from a path. A path with 0.7 ns or more without fill should then keep about 0.45 ns with it, above the worst slack of either level without fill (0.408 and 0.434 ns). This is an estimate, because a path's loss follows its wires, not its slack. The clock nets are taken from the timer's clock network, which gives the same nets as the clock nets of the database in both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Nets listed
     - Clock nets
     - Slow nets
     - Metal2 keep-out shapes
     - Metal3 keep-out shapes
   * - sfs_corr
     - 1,387
     - 623
     - 764
     - 6,911
     - 3,928
   * - sfs_top
     - 1,192
     - 906
     - 286
     - 5,590
     - 3,226

Two leaf nets of the top's tree (``clknet_leaf_484_htree_top_net`` and ``clknet_leaf_485_htree_top_net``) have no wire at all. In the final DEF each connects only the output of its own leaf buffer and has no load, which is a fault of the top's tree outside this change. The fill stops when more than 1% of the listed nets have no wire, which catches names that do not match the stream.

Runs
~~~~

We copied the build of run whole-9 (layout of 7416b31), ran the finish stage of both levels again to write the lists, and rebuilt both GDS files with the keep-out. The final DEF, netlist and parasitics of both levels came out byte for byte the same as whole-9's. The check then ran twice at 4ab5f2e, as fill-2 on whole-9's GDS and as fill-3 on the new GDS. Fill-2 gives fill-1's figures with fill to the last digit, but for the partition's functional setup at the fast corner, whose port budgets have changed since fill-1 (NE and SW 1.550 to 1.520 ns, SE and NW 1.650 to 1.620 ns in both runs).

Figures with fill in ns, slow corner and functional mode unless stated, with the figure without fill for reference:

.. list-table::
   :header-rows: 1

   * - Figure
     - Without fill
     - fill-2
     - fill-3
   * - sfs_corr, capacitance added
     -
     - +12.71%
     - +12.26%
   * - sfs_corr, capacitance added on 617 clock nets
     -
     - +20.14%
     - +15.95%
   * - sfs_top, capacitance added
     -
     - +8.75%
     - +8.48%
   * - sfs_top, capacitance added on 893 clock nets
     -
     - +14.69%
     - +11.72%
   * - sfs_corr setup
     - 0.434
     - 0.346
     - 0.351
   * - sfs_corr setup, shift
     - 1.242
     - 1.120
     - 1.160
   * - sfs_corr hold, slow and fast
     - 0.343, 0.124
     - 0.345, 0.120
     - 0.343, 0.120
   * - sfs_top setup
     - 0.408
     - 0.237
     - 0.270
   * - sfs_top setup, shift
     - 2.086
     - 1.993
     - 1.993
   * - sfs_top hold, slow and fast
     - 0.324, 0.081
     - 0.335, 0.084
     - 0.335, 0.084
   * - flat setup
     - 0.305
     - 0.237
     - 0.258
   * - flat setup, shift
     - 1.116
     - 0.982
     - 0.982
   * - flat hold, slow and fast
     - 0.212, 0.053
     - 0.187, 0.044
     - 0.189, 0.045
   * - flat ports, setup slow and hold fast
     - 0.570, 0.206
     - 0.479, 0.194
     - 0.480, 0.192
   * - H-tree taps
     - 0.713 to 0.714
     - 0.744 to 0.745
     - 0.744 to 0.745
   * - skew in each partition
     - 0.225
     - 0.215
     - 0.216
   * - skew of clk_sym across the subsystem
     - 0.301
     - 0.320
     - 0.319
   * - insertion delay of clk_sym, latest pin
     - 1.891
     - 1.970
     - 1.968

Every figure stays positive in both runs, and both pass. The capacitance figures are at the typical corner.

What the keep-out gains
~~~~~~~~~~~~~~~~~~~~~~~

The gain is small. The top keeps 0.033 ns more setup slack, the flat design 0.021 ns and the partition 0.005 ns, against the 0.18 ns that the proposal estimated for the top. The top's worst path with fill is still in the format decoder, now from ``u_fmt_decoder.s3_chip[2]``, at 0.270 ns. The nets of fill-1's decoder path, slow corner:

.. list-table::
   :header-rows: 1

   * - Net
     - Without fill (fF)
     - fill-2 (fF)
     - fill-3 (fF)
   * - ``u_fmt_decoder.s3_yi[1]``
     - 30.39
     - 37.69
     - 35.22
   * - ``_08778_``
     - 33.25
     - 39.84
     - 39.86
   * - ``_11310_``
     - 15.87
     - 19.32
     - 17.80
   * - ``_11309_``
     - 14.72
     - 17.34
     - 16.81
   * - ``_02008_``
     - 18.00
     - 20.11
     - 20.08

No Metal2 or Metal3 fill now lies within 1.0 um of their Metal2 and Metal3 runs, yet they keep more than half of their gain, and ``_02008_`` nearly all of it. The check does not split the gain by layer, so we cannot yet say how much of the rest comes from fill beyond 1.0 um on the same layer (the constructed case gives 29% of the 0.42 um figure at 1.0 um) and how much from the Metal2 and Metal4 fill below and above the wire, which the keep-out does not reach. The clock nets gain a fifth less capacitance, but the taps and insertion delays move by at most 0.002 ns. We did not find which part of the tree's delay the fill sets. The next step is to split the added capacitance by the layer of the fill, and then to try the keep-out on the layers above and below the listed wires.

Density
~~~~~~~

The kit's density rules ran in the sign-off command's DRC (``--only drc``) on the new GDS of each level, as runs keep-1 (partition, context NE) and keep-2 (top). The earlier figures come from whole-9's sign-off runs of the old GDS. Both levels keep at least 4.4 points above the 35% minimum on Metal2 and Metal3.

.. list-table::
   :header-rows: 1

   * - Layer
     - Limits (%)
     - Partition, whole-9
     - Partition, keep-1
     - Top, whole-9
     - Top, keep-2
   * - Metal1
     - 35 to 60
     - 38.13
     - 38.13
     - 38.14
     - 38.14
   * - Metal2
     - 35 to 60
     - 41.39
     - 39.40
     - 41.89
     - 39.92
   * - Metal3
     - 35 to 60
     - 42.13
     - 40.96
     - 41.94
     - 40.85
   * - Metal4
     - 35 to 60
     - 38.03
     - 38.03
     - 38.25
     - 38.25

Only Metal2 and Metal3 change. The other layers (Activ 38.43% and 37.92%, GatPoly, Metal5, TopMetal1, TopMetal2) keep whole-9's figures. Keep-1 passed every DRC rule, density included, in 688 s:

::

    PASS  drc          3 of 3 items passed, 688 s

In keep-2 the density deck passed every rule, global and in every window, without a marker (611 s). The rest of the top's DRC was stopped after 20 minutes. Without a full sign-off run of the new partition GDS, the command checks inside the partitions, which took 6,144 s in the run recorded under Density rules and fill and failed there on the kit's memory pins. The top's other DRC rules on the new GDS are therefore unchecked.

Run time and checks
~~~~~~~~~~~~~~~~~~~

The lists take under a second in the finish stage, which ran in 4 s (partition) and 5 s (top) on four threads. The fill took 46 s on the partition and 52 s on the top (53 s and 56 s in whole-9), and the top's merge 166 s. A rebuild of the partition's GDS in another folder gave the same SHA-256 checksum. Fill-2 took 222 s and fill-3 242 s.

Each new check of the fill was seen to fail: a missing list, a list older than the DEF, a list without clock nets, and a list with escaped bus names, which stopped with ``687 of 1387 listed nets have no routed shape in the stream``.

Not run or unchecked
~~~~~~~~~~~~~~~~~~~~

- The top's GDS was built once, so its repeatability is not shown.
- The top's DRC beyond the density rules did not finish (see Density above).
- LVS was not run on the new GDS, in which only the fill on datatype 22 changed.
- The lists use the functional mode alone. Shift mode's setup keeps more than 0.98 ns with fill.
- The threshold of 0.7 ns was not varied, and no path above it was traced for its own loss.
- The make rules of the finish stage do not yet name the lists among their outputs. The fill stops on a missing or stale list instead.
