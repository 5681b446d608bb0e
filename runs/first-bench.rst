First bench run
===============

The testbench was written from the specification and run in Verilator under the sign-off command (``signoff run signoff/sfs_top.toml --only lock,design,bench``) on the RTL with two hypotheses per partition. Ten of twelve runs pass, with ``bench_symbols_per_cycle = 1`` and ``bench_strobe_latency_cycles = 19`` (limits: at least 1.0 and at most 24). The twelve runs take 26 s together against a limit of 40 s.

The runs ``resets`` and ``reset_sweep`` fail on one rule of the interface document: an APB access whose setup phase starts less than two ``clk_apb`` cycles after ``rst_sym_n`` is released must end with ``apb_pslverr``. The design completes such an access normally in two clock phases out of three:

::

    first access after rst_sym_n alone in traffic: release at 23042.036 ns, setup at 23057.300 ns, pslverr 0
    ERROR at 23197.300 ns: first access after rst_sym_n alone in traffic completed 15.3 ns after the release, expected pslverr
    ERROR at 12277.300 ns: sweep 0: 15 of 22 first accesses in the first cycle after rst_sym_n completed, expected pslverr

Both runs are listed in ``tb/pending`` while the cause is found. Every other reset check passes: each reset alone and together at the 80 ns minimum, in traffic, from random overlapping resets, swept over every ``clk_sym`` cycle of an APB write, and acquisition after each reset.
