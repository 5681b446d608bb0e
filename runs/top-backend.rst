Top back end
============

The top was taken from placement through its H-tree, its own trees, routing and fill to a GDS with the four partitions merged in, three times. Each build used the partition's views of its time.

H-tree
------

The H-tree's buffers are placed by script: one at the west edge, the root at the die centre, two arm buffers, a tap buffer beside each partition's clock pin and a fifth branch for the top's own registers. The trunk lies in a free TopMetal2 gap near the middle of the spine and the stubs to the taps on TopMetal1. With OpenROAD's clock layer range alone the router pushed 0.4 to 1.0 mm of the trunk and root down to Metal5, so a hook now holds those nets on the top metals. The top's own branch is delayed by five or six balance stages to the partitions' latency as their views give it, capped so that the output registers stay under 2.4 ns.

Builds
------

.. list-table::
   :header-rows: 1

   * -
     - top-1
     - top-2
     - top-3
   * - Change
     - first routed top
     - hold of the symbol inputs repaired against the ``clk_sym`` pin (R15)
     - setup margin 0.1 ns, input delays protected, port buffers held, ``m_axis_tready`` padded branch by branch
   * - Setup WNS, flow, slow (ns)
     - +0.322
     - +0.011
     - +0.092
   * - Setup, sign-off, slow (ns)
     - +0.292
     - -0.054 (``s_axis_tvalid`` into ``in_valid``)
     - +0.082
   * - Hold, sign-off, fast (ns)
     - +0.077
     - +0.059
     - +0.045
   * - Sign-off electrical
     - pass (after ``buffer_ports``)
     - fail: ``rst_sym_n`` meets logic with no buffer
     - pass
   * - Router DRC
     - 0
     - 0
     - 0
   * - Hold cells, top
     - 0.67%
     - 1.31%
     - 1.91%
   * - Hold from the pin, slow / fast (ns)
     - -1.45 / -0.68
     - ``m_axis_tready`` -1.408 / -0.647, ``s_axis_*`` met
     - +0.151 / +0.008
   * - Taps (spread, slow)
     - 8 ps
     - 5 ps
     - 4 ps
   * - Output registers (ns)
     - 2.028 to 2.079
     - 2.080 to 2.097
     - 2.003 to 2.032

In top-2 the setup repairs, which do not see the hold check from the pin, removed the delay cells that the pin-referenced hold repair had added, and each stage added new ones. A setup repair had also split the ``rst_sym_n`` net and hung the synchronizer's first stage on the port. The flow's estimate read 0.065 ns more slack than sign-off's extraction, so the finish stage's ECO, which then ran only below 0 ns, never ran.

Results of top-3
----------------

The sign-off command's slack, electrical, clocks, placement, macros, grid, routing and antenna groups pass on the final layout (setup +0.082 ns at slow, hold +0.045 ns at fast, clock latency 1.765 ns, skew 0.053 ns), and LVS passes 12 of 12 items with the partition's GDS merged in. Our own checks pass: taps within 3 ps at every corner, insertion 1.906 to 2.146 ns with the output registers at 2.003 to 2.032 ns, skew 0.229 ns across the subsystem and 0.208 ns within a partition, the SRAMs 0.100 to 0.136 ns ahead of their registers, hold cells 1.91% in the top and 1.32% in the partition, and flat timing across the hierarchy in both modes at both corners (func slow setup +0.019 ns, fast hold +0.051 ns) and from the pin (setup +0.302 ns, hold +0.151 / +0.008 ns).

Margins are thin in three places: flat setup of +0.019 ns from ``m_axis_tready`` into ``m_axis_tdata[49]``, fast hold from the pin of +0.008 ns on ``s_axis_tvalid``, and a hold-cell share of 1.91% against the 2% limit. The window on ``m_axis_tready`` is set by the logic behind it. Registering ``m_axis_tready`` with a one-record skid register would need padding on one register instead of 82, for about 65 flops, and would change the interface's drop rule.

The kit's DRC deck with its extra rules had not finished on the top after an hour and gave no verdict. IR drop and power were not run on the top.

Whole sign-off run
------------------

The top's whole run without DRC (``--only`` every other check, ``--record``) first could not read the final netlist, because a net and a cell of the H-tree shared one name; the nets of inserted buffers now take a suffix. On the rebuilt layout (commit "Top back end: nets of inserted clock and port buffers take a suffix") 27 checks passed, among them slack, electrical, clocks, LVS, IR drop, power, gate simulation, mutants and levels. It failed structure (``apb_paddr[1:0]`` and ``apb_penable`` unread) and crossings (84 unlisted). Both pass since their entries were written in the configuration with reasons. DRC was not run to its end. It ran to its end, clean, in the whole sign-off from a clean checkout (run whole-1).
