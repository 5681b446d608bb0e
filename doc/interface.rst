Hegemone-SFS interface
======================

This is what is seen at the ports and registers of ``sfs_top`` and of the correlator partition ``sfs_corr``. The function behind them is in the specification (Hegemone-SFS specification).

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_sym``
     - in
     - 1
     -
     - symbol clock, 150 MHz, root of the H-tree
   * - ``rst_sym_n``
     - in
     - 1
     - async
     - symbol-domain reset, active low
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk_sym``
     - a symbol is offered
   * - ``s_axis_tdata``
     - in
     - 32
     - ``clk_sym``
     - I in [15:0], Q in [31:16], two's complement
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk_sym``
     - high except while the symbol domain is in reset; no back-pressure
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk_sym``
     - a record is offered
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk_sym``
     - the record is taken
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk_sym``
     - record
   * - ``sof_strobe``
     - out
     - 1
     - ``clk_sym``
     - one-cycle pulse per start field passed in LOCK, unless ``CTRL.STROBE_MASK`` is set
   * - ``clk_apb``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk_sym``
   * - ``apb_presetn``
     - in
     - 1
     - async
     - APB-domain reset, active low
   * - ``apb_paddr``
     - in
     - 12
     - ``clk_apb``
     - byte address; bits [1:0] are ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``clk_apb``
     - APB3 controls
   * - ``apb_pwdata``
     - in
     - 32
     - ``clk_apb``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``clk_apb``
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - ``clk_apb``
     - ends the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - ``clk_apb``
     - the access failed and changed nothing, except a write ended by ``rst_sym_n`` (section Access in flight and first accesses)
   * - ``scan_en``
     - in
     - 1
     - static
     - shift enable; also the clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode; bypasses the reset synchronizers
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20 each
     - shift clock
     - 16 partition chains (4 per partition, NE first) and 4 top chains

All ports are on the west edge. The bus bits are placed in the front end's bit order, from ``s_axis_tdata[0]`` at the south.

Symbol stream
~~~~~~~~~~~~~

There is no back-pressure: the front end offers one symbol per cycle at most, and a symbol offered while ``s_axis_tready`` is low is lost. ``s_axis_tready`` rises on the third rising edge of ``clk_sym`` after ``rst_sym_n`` rises.

Records
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [63:62]
     - ``state``
     - lock state of the superframe: 0 SEARCH, 1 SELECT, 2 VERIFY, 3 LOCK
   * - [61]
     - ``pass``
     - LOCK: the score at p* passed ``TRACK_THRESH`` and the strobe was given, or masked by ``CTRL.STROBE_MASK``; 0 outside LOCK
   * - [60]
     - ``fmt_valid``
     - LOCK: the format field was captured and decoded; 0 outside LOCK
   * - [59:56]
     - ``fmt``
     - decoded format bits, 0 unless ``fmt_valid``
   * - [55:52]
     - ``hyp``
     - SEARCH and VERIFY: id of the best score; LOCK: ``hyp*`` after this superframe's update; SELECT: 0
   * - [51:32]
     - ``pos``
     - SEARCH and VERIFY: position of the best score; LOCK: the p* that was judged; SELECT: 0
   * - [31:24]
     - ``seq``
     - record count, from 0 for the first record after ``CTRL.ENABLE`` is set, modulo 256, dropped records included
   * - [23:0]
     - ``score``
     - SEARCH and VERIFY: best score; LOCK: score at p*; SELECT: W, the number of windows kept. Saturates at 2^24 - 1.

A SEARCH or VERIFY superframe with no score at all gives ``hyp``, ``pos`` and ``score`` of 0. A record stays on ``m_axis_tdata`` with ``m_axis_tvalid`` high until it is taken. A new record is accepted when ``m_axis_tvalid`` is low or ``m_axis_tready`` is high in the cycle it is produced; otherwise it is dropped (see ``STATUS.REC_DROP``). A record is produced one cycle before it first appears on the port with ``m_axis_tvalid`` high, when the port is empty. A record accepted in the cycle in which the record before it is taken appears one cycle later, after one cycle with ``m_axis_tvalid`` low. After a record that meets a full port, the next record is produced two cycles later at the earliest. Records are never reordered. A LOCK record is produced when its decode ends and waits for it in a four-deep queue, with any later records behind it. A record that finds that queue full is dropped in the same way.

Registers
---------

The table is that of revisions B and C (releases 1.3 and 1.4). Revision A (releases 1.0 to 1.2) has no ``STROBE_MASK``: a write ignores ``CTRL`` bit 1, and a read returns it as 0.

All registers are in the symbol domain and are reached through the APB handshake. An access to an address not listed, a write to a read-only register, and a write of a value out of range end with ``apb_pslverr`` and change nothing. Reads of unused bits return 0, and unused bits of a written value are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - see fields
     - [31:16] 0x5F5C, [15:8] N, [7:0] ``HYP_PER_PART``
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``, [1] ``STROBE_MASK``
   * - 0x008
     - ``STATUS``
     - RO, bit 3 W1C
     - 0
     - [1:0] state, [2] ``LOCKED``, [3] ``REC_DROP``, [4] ``HDR_BANK``, [5] ``HDR_VALID``, [11:8] miss count, [20:16] W
   * - 0x010
     - ``SF_LEN``
     - RW
     - 612,540
     - [19:0] superframe length, 1,024 to 1,048,575
   * - 0x014
     - ``VERIFY_CFG``
     - RW
     - 0x304
     - [3:0] ``N_VERIFY``, 1 to 15; [11:8] ``LOSS_LIMIT``, 1 to 15
   * - 0x018
     - ``LOCK_THRESH``
     - RW
     - 16,384
     - [31:0] threshold on the best VERIFY sum
   * - 0x01C
     - ``TRACK_THRESH``
     - RW
     - 2,048
     - [15:0] threshold on the score at p* in LOCK
   * - 0x020
     - ``ROW``
     - RW
     - 0
     - [7:0] Walsh-Hadamard row of the start field
   * - 0x024
     - ``HYP_EN``
     - RW
     - all ones
     - [N-1:0] one enable per hypothesis
   * - 0x028
     - ``SCALE``
     - RW
     - 8
     - [3:0] ``SHIFT``, 0 to 8
   * - 0x02C
     - ``FREQ_BASE``
     - RW
     - 0
     - [23:0] base frequency word
   * - 0x030
     - ``FREQ_STEP``
     - RW
     - 32,768
     - [23:0] step between hypotheses
   * - 0x034
     - ``LOCK_POS``
     - RO
     - 0
     - [19:0] p*, [27:24] ``hyp*``
   * - 0x038
     - ``DROP_COUNT``
     - RO
     - 0
     - [15:0] records dropped, saturating; cleared with ``REC_DROP``
   * - 0x400 to 0x7FC
     - ``CAND[k]``
     - RO
     - undefined
     - candidate table entry k at 0x400 + 4k
   * - 0x800 to 0xFFC
     - ``HDR[w]``
     - RO
     - undefined
     - header buffer word w: bits [31:0] at 0x800 + 8w, bits [63:32] at 0x804 + 8w

A write to ``STATUS`` is accepted, and only bit 3 acts. ``SF_LEN``, ``VERIFY_CFG``, ``LOCK_THRESH`` and ``TRACK_THRESH`` can be written only while ``CTRL.ENABLE`` is 0; a write while it is 1 ends with ``apb_pslverr``. ``ROW``, ``HYP_EN``, ``SCALE``, ``FREQ_BASE`` and ``FREQ_STEP`` can be written at any time.

``STATUS`` bit 2, ``LOCKED``, is 1 while the state is LOCK. W holds the count of the last SELECT scan until the next scan (0 after a stop), the miss count is 0 outside LOCK, and ``LOCK_POS`` keeps its last value. ``STATUS.HDR_BANK`` names the bank of the last kept capture and ``HDR_VALID`` says that there is one. Both change when a kept capture takes its last symbol. ``STATUS`` bits [1:0] read 0 while ``CTRL.ENABLE`` is 0.

Strobe mask
~~~~~~~~~~~

While ``CTRL.STROBE_MASK`` is 1, ``sof_strobe`` stays low. Nothing else changes: the state machine, the records with their ``pass`` bit, ``LOCK_POS``, ``STATUS`` and every other output behave exactly as with the bit at 0. ``STROBE_MASK`` resets to 0 with ``rst_sym_n``.

A write to ``CTRL`` sets ``ENABLE`` and ``STROBE_MASK`` together, from bits 0 and 1 of the written value. A write of ``ENABLE`` = 1 while it is already 1 changes nothing else: the state machine, the record count and the lock continue as before, and only the mask takes the new bit 1. A write of 0x2 stops the state machine and sets the mask, and a later write of 0x3 starts it with the mask already set.

Each register write is applied at one rising edge of ``clk_sym``, edge E, at which the register takes its new value. The interface takes an access at the rising edge of ``clk_apb`` that ends its setup phase, provided that edge comes at least eight ``clk_apb`` cycles after the latest of the previous access's ``apb_pready``, an abandoned access (for a ``CAND`` or ``HDR`` read abandoned while it waits for its memory, the end of that wait), and the release of either reset. An access that starts sooner is taken at the first ``clk_apb`` edge at which the interface is idle again, which the ports do not show. In RTL simulation E is then the fourth rising edge of ``clk_sym`` strictly after that ``clk_apb`` edge, counted at the ports. In silicon, and in a netlist simulation with the clock trees' delays, the two trees' insertion delays and the synchronizer move it to the third, fourth or fifth edge. The mask acts on the strobe register's input, so a strobe that rises at edge E or earlier is governed by the value before the write, and one that would rise at edge E + 1 or later by the value written. A write that sets the mask therefore suppresses every strobe from edge E + 1 on, and one that clears it lets every strobe from edge E + 1 on through. A write of 0x0 stops the state machine at E as well, so no strobe follows it. The ``pass`` bit of a LOCK record is set whenever the strobe is given or masked.

A write of ``CTRL`` that meets ``rst_sym_n`` follows the rule of section Access in flight: it either takes effect before the reset and is then cleared by it, or not at all, so ``CTRL`` reads 0 after the reset either way.

Candidate table entry
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:24]
     - compressed score ``{e, t}``, 0 for a segment without a score
   * - [23:20]
     - id
   * - [19:0]
     - position

Header buffer word
~~~~~~~~~~~~~~~~~~

Bank b (0 or 1) holds captured symbol ``4i + s`` of its field in word ``128b + i``, bits ``[16s + 15 : 16s]``, as ``{Q, I}`` of the scaled symbol (8 bits each). Word ``128b + 112`` holds symbols 448 and 449 in its low half and zeros above.

Writes while running
~~~~~~~~~~~~~~~~~~~~

Edge E is the edge at which a write is applied (section Strobe mask). A write to ``ROW``, ``HYP_EN``, ``FREQ_BASE`` or ``FREQ_STEP`` takes effect between two symbols, the same two in every partition, and restarts every hypothesis, so no metric is valid for the next 255 symbols. The symbol taken at edge E + 1 is the last before the restart, so the one taken at E + 2 is derotated at phase 0 and is the first of the 256. A write to ``SCALE`` applies from the symbol taken at edge E on. Clearing ``CTRL.ENABLE`` stops the state machine in the cycle the write is applied. Changing it from 0 to 1 makes the first symbol taken after edge E position 0 of SEARCH, and a write of 1 while it is 1 changes nothing.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_sym_n``
     - 80 ns, four cycles of ``clk_apb``
     - Clears the whole symbol domain and the partitions: registers to their reset values, state machine stopped, pipelines empty, ``s_axis_tready``, ``m_axis_tvalid`` and ``sof_strobe`` low. Memory contents are kept but not used until rewritten. The APB side takes the reset at its next ``clk_apb`` edge and ends every access that needs the symbol domain with ``apb_pslverr``.
   * - ``apb_presetn``
     - 80 ns, four cycles of ``clk_apb``
     - Clears the APB interface and its side of the handshake, with ``apb_pready`` and ``apb_pslverr`` low. The registers, the state machine and the streams keep running.

Both lengths cover the two-stage synchronizers in both domains and every handshake step but a read's wait for its memory, which the symbol domain ends on its own. The resets can be asserted and released in any order.

Access in flight and first accesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``rst_sym_n`` asserted during an access: the access ends with ``apb_pslverr`` within two cycles of ``clk_apb``, unless its acknowledge had already crossed to the APB side. ``apb_pready`` and ``apb_pslverr`` rise after the first rising edge of ``clk_apb`` that follows the assertion, and the master samples them at the second. This holds whether the access started with the interface idle or while it still waited for the previous acknowledge to drop, and whether the assertion falls in the setup phase or later. In silicon an assertion within a setup time of a ``clk_apb`` edge can move both one edge later. An access whose acknowledge had crossed completes normally, and a read returns the register's value. A write either takes effect before the reset (and is then cleared by it) or not at all, and nothing of it is applied after the release. A write that the symbol domain acknowledged less than about two ``clk_apb`` cycles before the reset can end with ``apb_pslverr`` and still have taken effect.
- ``apb_presetn`` asserted during an access: the access is abandoned. A write that the symbol domain had already taken is applied once, to the register and with the value written, and never twice. No other register changes. The symbol domain drops its acknowledge when it sees the request gone. A read of ``CAND`` or ``HDR`` that still waits for its memory ends on the symbol side without an acknowledge, and delays the first access after the release by up to the rest of that wait (about K + 4 cycles of ``clk_sym`` during the SELECT scan).
- First access after ``rst_sym_n`` rises: an access whose setup phase is less than two ``clk_apb`` cycles after the release ends with ``apb_pslverr``. One that starts six or more ``clk_apb`` cycles after the release completes normally. In between, either can happen.
- First access after ``apb_presetn`` rises: the interface holds ``apb_pready`` low until its own synchronizer releases and any old acknowledge has dropped, then completes the access normally.
- First symbol after ``rst_sym_n`` rises: symbols are taken from the cycle ``s_axis_tready`` is high.

Access timing
~~~~~~~~~~~~~

A register access takes one ``clk_apb`` cycle for the setup phase, two to three ``clk_sym`` cycles for the request to cross, one ``clk_sym`` cycle to take it and one to act, and about three ``clk_apb`` cycles for the acknowledge to return. An access to ``CAND`` or ``HDR`` also waits for a free cycle of the macro, at most about 260 ``clk_sym`` cycles during the SELECT scan.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - APB read of ``CAND`` against a segment write or the SELECT scan
     - Hardware first. The APB read returns the word as stored in the cycle it is served.
   * - APB read of ``HDR`` against a capture write or the decoder
     - Hardware first, as above. The bank named by ``STATUS.HDR_BANK`` is not written until the next kept capture has ended.
   * - A register write and the state machine in the same cycle
     - The write is applied between two symbols; the state machine uses the new value from the next symbol.
   * - A record and a full output (``m_axis_tvalid`` high, ``m_axis_tready`` low)
     - The new record is dropped, ``STATUS.REC_DROP`` is set and ``DROP_COUNT`` counts it. The record on the port is kept.
   * - A record produced in the cycle in which the record on the port is taken
     - The new record is accepted. ``m_axis_tvalid`` is low for one cycle, then the new record is offered.
   * - ``STATUS`` W1C and a dropped record
     - The W1C clears ``REC_DROP`` and ``DROP_COUNT`` at edge E + 1. A drop counted at that edge wins: ``REC_DROP`` stays set and ``DROP_COUNT`` becomes 1.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_sym``, ``rst_n``
     - in
     - 1 each
     - clock tap; reset from the top's synchronizer
   * - ``sym_valid``, ``sym_i``, ``sym_q``
     - in
     - 1, 8, 8
     - scaled symbol
   * - ``ctl_state``
     - in
     - 2
     - 2 (VERIFY) in a VERIFY superframe, else 0
   * - ``ctl_win``, ``ctl_first``, ``ctl_addr``
     - in
     - 1, 1, 9
     - the symbol is in a window, first VERIFY superframe, sum address ``32k + offset``
   * - ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 4, 24
     - configuration write
   * - ``part_id``
     - in
     - 2
     - tied in the top: NE 0, SE 1, SW 2, NW 3
   * - ``chain_in_valid``, ``chain_in_score``, ``chain_in_id``
     - in
     - 1, 32, 4
     - best score so far for the same symbol, from the previous partition
   * - ``chain_out_valid``, ``chain_out_score``, ``chain_out_id``
     - out
     - 1, 32, 4
     - best score including this partition's, one cycle later
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - four chains

The control fields travel with the symbol they belong to. Every output is driven from a register, and every input is registered near its pin except ``chain_in_*``, which passes through the compare into the ``chain_out_*`` register in the same cycle. ``chain_out_valid`` is low when no hypothesis up to this partition has a score for the symbol. The chain's latency is fixed: the score of a symbol that the partition input register takes at edge t is in the ``chain_out_*`` register from edge t + 12.

Configuration addresses
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - Register
     - Reset
   * - 0
     - ``ROW`` [7:0]
     - 0
   * - 1
     - ``HYP_EN`` [N-1:0], the partition takes bits ``part_id HYP_PER_PART`` and up
     - all ones
   * - 2
     - ``FREQ_BASE`` [23:0]
     - 0
   * - 3
     - ``FREQ_STEP`` [23:0]
     - 32,768

Other addresses are ignored. Every write, whatever its address, restarts all the partition's hypotheses.
