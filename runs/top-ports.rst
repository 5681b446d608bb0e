Top ports and supply straps
===========================

Run whole-2 (8753801) left the top's ports with the thinnest margins of the design: flat setup +0.019 ns from ``m_axis_tready`` to ``u_record_out.drop_count[14]``, hold from the ``clk_sym`` pin +0.008 ns at the fast corner on ``s_axis_tvalid``, and hold cells at 1.91% of the cell area against 2%. The builds below were made from working copies of 12d523c with the changes named in each column, through the top's whole flow and the own checks (flat timing reads the flow's extraction). The last column is the committed result.

Causes
------

- ``m_axis_tready`` was the enable of 82 registers (``m_axis_tdata``, ``drop_count``, ``rec_drop``, ``m_axis_tvalid``). Each branch needed delay cells for hold from the pin, and those cells sat on paths with 0.7 to 1.2 ns of setup:

  ::

     3.000    5.086 v input external delay
     0.624    5.857 v hold7289/X (sg13g2_dlygate4sd3_1)
     ...
     0.019   slack (MET)      u_record_out.m_axis_tdata[49]

- ``s_axis_tvalid`` was the enable of the 32 data registers of the input register, so its hold cells sat on a stem shared by 33 paths and on each branch.
- The hold repair pads in whole delay cells. Asked for 0.05 ns, it gave 0.09 to 0.22 ns at the fast corner, and each 0.01 ns of hold costs the inputs about 0.024 ns of setup, because the delay cells are about 2.4 times slower at the slow corner.
- The window that the budgets leave is fixed: 2.7 ns of maximum input delay counted from the mean clock arrival and 0 ns of minimum delay counted from the pin. A pure delay path has about 0.44 ns of slow-corner setup to share with 2.4 times its fast-corner hold.

Fixes
-----

- A skid register in the record output takes a record that is produced against a full port, and ``m_axis_tready`` of that cycle, registered, decides whether it follows or is dropped. The acceptance rule of the interface specification (section Records) is kept. A record accepted in the cycle that the port is taken now appears one cycle later, after a cycle with ``m_axis_tvalid`` low, and the specification and the testbench's ``apb`` run cover it. ``m_axis_tready`` now reaches two registers.
- The input register takes ``s_axis_tdata`` every cycle and ``in_valid`` qualifies it, so each input port meets one register and ``s_axis_tvalid`` is no enable. Every later stage reads the symbol only with its valid bit, and the testbench drives random data while ``s_axis_tvalid`` is low.
- After the hold repair from the pin, each new delay cell is stepped down the delay ladder (``dlygate4sd3``, ``sd2``, ``sd1``, ``buf_1``) while every hold check through it keeps the margin at both corners. The margin is now 0.13 ns.

Builds
------

.. list-table::
   :header-rows: 1

   * -
     - whole-2
     - skid, margin 0.05
     - skid, margin 0.12
     - skid, data every cycle, margin 0.05
     - skid, rows, margin 0.05
     - skid, rows, ladder, margin 0.13
     - skid, rows, ladder, data every cycle, margin 0.13, wide straps
   * - Setup WNS, flow, slow (ns)
     - +0.092
     - +0.336
     - +0.107
     - +0.120
     - +0.002
     - +0.158
     - +0.240
   * - Flat setup, slow (ns)
     - +0.019
     - +0.224
     - +0.004
     - +0.016
     - -0.078
     - +0.086
     - +0.171
   * - Worst flat setup path
     - ``m_axis_tready``
     - ``s_axis_tdata[30]``
     - ``s_axis_tvalid``
     - ``s_axis_tdata[26]``
     - ``s_axis_tvalid``
     - ``s_axis_tvalid``
     - ``m_axis_tready`` into ``skid_taken``
   * - Hold from the pin, fast (ns)
     - +0.008
     - +0.090
     - +0.115
     - +0.181
     - +0.222
     - +0.141
     - +0.141
   * - Hold cells, top
     - 1.91%
     - 1.04%
     - 1.17%
     - 1.11%
     - 1.39%
     - 1.28%
     - 1.23%

The margin of 0.12 ns without the ladder moved delay onto ``s_axis_tvalid``'s shared stem and cost 0.22 ns of setup for 0.025 ns of hold. Taking the data every cycle alone did not widen the window, since the enable's gates also count toward hold, but with the ladder it leaves pure delay paths that land on the margin. The row change (the channel's first and last rows taken out) moved the repair's result by 0.3 ns, which showed how coarse it was.

Supply straps
-------------

No metal lies above TopMetal2, so the chip can meet the top's straps only at the west and east edges. Sign-off's default feeds a block over the whole length of its pins, which read 0.21% of drop in run whole-2. With the feed points at both ends of each strap (``scripts/power_sources.py`` writes them from the final DEF into the top's sign-off configuration) and the partitions' measured power, the 2.2 um straps dropped 1.22% (VDD) and 1.03% (VSS), over the top's 1.0% share. The TopMetal2 straps are now 10 um wide at the same pitch, which also brings TopMetal2's density from about 6% to 26%, above the kit's 25% minimum.
