First bench run
===============

The testbench was written from the specification and run in Verilator under the sign-off command (``signoff run signoff/sfs_top.toml --only lock,design,bench``) on the RTL with two hypotheses per partition. Ten of twelve runs pass, with ``bench_symbols_per_cycle = 1`` and ``bench_strobe_latency_cycles = 19`` (limits: at least 1.0 and at most 24). The twelve runs take 26 s together against a limit of 40 s.

The runs ``resets`` and ``reset_sweep`` fail on one rule of the interface document: an APB access whose setup phase starts less than two ``clk_apb`` cycles after ``rst_sym_n`` is released must end with ``apb_pslverr``. The design completes such an access normally in two clock phases out of three:

::

    first access after rst_sym_n alone in traffic: release at 23042.036 ns, setup at 23057.300 ns, pslverr 0
    ERROR at 23197.300 ns: first access after rst_sym_n alone in traffic completed 15.3 ns after the release, expected pslverr
    ERROR at 12277.300 ns: sweep 0: 15 of 22 first accesses in the first cycle after rst_sym_n completed, expected pslverr

Both runs are listed in ``tb/pending`` while the cause is found. Every other reset check passes: each reset alone and together at the 80 ns minimum, in traffic, from random overlapping resets, swept over every ``clk_sym`` cycle of an APB write, and acquisition after each reset.

Cause and fix
-------------

A trace of the first access showed the slave answering with ``apb_pready`` and ``apb_pslverr`` during the setup phase. The bench's APB master drove ``apb_psel`` with a nonblocking assignment from a task resumed on the ``clk_apb`` edge, and the simulator showed that value to the design at the same edge. The master, which looks at ``apb_pready`` only from the end of the access phase, missed the answer, and the slave took the still-selected access a second time once the symbol domain was ready. The bench now drives the master's signals 1 ns after the edge.

With the race gone, a sweep of the setup phase from 0 to 160 ns after the release (1,280 accesses) found the design completing 86 accesses that started 29.4 to 39.5 ns after the release. Its ready flag could rise 27 ns after the release, two ``clk_sym`` edges and two ``clk_apb`` edges, which is earlier than the rule of two ``clk_apb`` cycles. One more flop now delays the flag on release only. The bench's ``reset_sweep`` gained a sweep of 28 phases across the second cycle after the release, which failed on the old RTL (10 of 28) and passes on the new.

.. list-table::
   :header-rows: 1

   * -
     - Before
     - After
   * - Runs passing
     - 10 of 12
     - 12 of 12
   * - Earliest normal completion after the release
     - 29.4 ns
     - 48.6 ns
   * - Twelve runs in Verilator
     - 26 s
     - 19.3 s (34 s under the sign-off command for the partition's configuration)
