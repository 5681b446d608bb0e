Hegemone-SFS specification
==========================

Hegemone-SFS finds the start of each DVB-S2X superframe in the stream of timing-recovered symbols of a wideband demodulator. It takes one symbol per cycle at up to 150 Mbaud, tests every symbol position under every frequency hypothesis, and pulses ``sof_strobe`` to the carrier loop on each start field it has locked to. Once per superframe it sends a 64-bit record with the lock state, the position, the hypothesis, the score and the four format bits.

The block is built in IHP SG13G2 at 150 MHz as two levels. ``sfs_corr`` is the correlator partition, hardened once and placed four times (``u_corr_nw``, ``u_corr_ne``, ``u_corr_sw``, ``u_corr_se``). ``sfs_top`` holds the input broadcast, the superframe counter and lock state machine, the cross-partition decision, the format decoder, the APB3 registers and the two top memories.

Ports, registers and record fields are given in the interface document (Hegemone-SFS interface). This document gives the function, the pipeline, the memories, the clocking and the floorplan.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Hypotheses per partition
     - ``sfs_pkg::HYP_PER_PART`` = 2 (range 1 to 3), set from the first synthesis
   * - Hypotheses in all, N
     - 4 x ``HYP_PER_PART``
   * - Superframe length
     - ``SF_LEN``, 1,024 to 1,048,575 symbols (612,540 at reset)
   * - Start field
     - 270 symbols: 14 padding symbols and 256 chips
   * - Format field
     - 450 symbols, four bits
   * - Segments per superframe
     - at most 256
   * - Verify windows
     - at most 16, 32 positions each

Signal model
------------

A received symbol is ``r(n) = s(n) exp(j 2 pi f n) + w(n)``, where ``f`` is the residual carrier in cycles per symbol. In the start and format fields every transmitted symbol is ``c (A + jA)`` with a chip ``c`` of +1 or -1.

Start field
~~~~~~~~~~~

The 14 padding symbols carry chip +1. Chip ``k`` (0 to 255) of the field is

``b(k) = parity(ROW & k) xor q(k)``, chip value ``1 - 2 b(k)``,

where ``parity(ROW & k)`` is entry (ROW, k) of the Sylvester Walsh-Hadamard matrix of order 256 and ``q`` is the field's scrambling sequence. ``q`` follows ``q(k+8) = q(k) xor q(k+3) xor q(k+5) xor q(k+7)`` from ``q(0) = 1`` and ``q(1..7) = 0``, and is ``sfs_pkg::SOSF_SCRAMBLE``. The scrambling breaks the repetition inside the Walsh-Hadamard rows. Without it, row 1 scores 98% of its peak two symbols off the peak. With it, at the reference model's amplitude of 64, the model finds no row whose noiseless metric exceeds 4% of its peak anywhere within 270 symbols of the peak (worst row 52, 3.8%), and a row scores at most 4.8% of its peak when row r+128 is sent (``sfs_model.py sidelobes``). Over all amplitudes of the 8-bit samples the worst are 4.7% (row 52, at amplitude 9 to 16) and 5.2% (row 86).

The first 128 chips are the field's first half ``a(i) = 1 - 2 b(i)``, and the last 128 its second half ``h(i) = 1 - 2 b(128 + i)``, for i = 0 to 127. Since ``b(128 + i) = parity(ROW[6:0] & i) xor ROW[7] xor q(128 + i)``, bit 7 of ``ROW`` negates the whole second half.

Format field
~~~~~~~~~~~~

Symbol ``k`` (0 to 449) of the format field carries chip ``1 - 2 parity(F & (k mod 16))``, where ``F`` is the four-bit format value. The 16 codewords are rows of the Walsh-Hadamard matrix of order 16, repeated. Any two of them agree on 24 to 26 of every 50 consecutive chips.

Function
--------

Input and scaling
~~~~~~~~~~~~~~~~~

A symbol is taken when ``s_axis_tvalid`` and ``s_axis_tready`` are both high. It is registered at the west edge, where the data register loads every cycle and the valid bit qualifies it, then scaled:

``y = sat127((x + 2^(S-1)) >>> S)`` for S > 0, ``y = sat127(x)`` for S = 0,

where ``x`` is I or Q, S is ``SCALE.SHIFT`` (0 to 8) and ``sat127`` limits to -127 to +127. The 8-bit I and Q go to the four partitions.

Derotator
~~~~~~~~~

Each hypothesis g (0 to N-1) has the frequency word

``F(g) = FREQ_BASE + (g - N/2) FREQ_STEP`` (mod 2^24),

in units of 2^-24 cycles per symbol. The reset step is 32,768, which is Rs/512. At Rs/512 the residual never exceeds Rs/1024, which turns the phase by 45 degrees across the 128 symbols between the two halves and keeps 71% of the metric. At Rs/256 the residual would reach 90 degrees and the metric would vanish.

The phase ``theta`` (24 bits) starts at 0 on each restart of the hypothesis and advances by ``F(g)`` after each symbol. For symbol n with phase ``theta(n)``, with ``p = theta(n)[23:18]``,

``cos_t(p) = round(63 cos(2 pi p / 64))``, ``sin_t(p) = round(63 sin(2 pi p / 64))``,

``u_i = I cos_t + Q sin_t``, ``u_q = Q cos_t - I sin_t``,

``x4 = sat7((u + 512) >>> 10)`` for each of ``u_i`` and ``u_q``, where ``sat7`` limits to -7 to +7. No entry of the table lies on a half.

Correlators and metric
~~~~~~~~~~~~~~~~~~~~~~

Each hypothesis keeps the last 128 derotated samples ``x4(n-127) .. x4(n)`` and forms two complex sums, one against each half of the field:

``Ca(n) = sum a(i) x4(n - 127 + i)``, ``Cb(n) = sum h(i) x4(n - 127 + i)``, i = 0 to 127.

Each sum has 12-bit I and Q and is rounded to 8 bits, ``C8 = sat127((C + 4) >>> 3)``. ``Ca8(n)`` is written to the hypothesis' delay memory and read back 128 symbols later. The metric is the real part of the differential product, clamped at zero:

``P(n) = Re(conj(Ca8(n-128)) Cb8(n)) = Ia8(n-128) Ib8(n) + Qa8(n-128) Qb8(n)``, ``m(n) = max(P(n), 0)``.

``m(n)`` peaks on the last symbol of the start field. A residual frequency error turns into a fixed phase between the halves and costs ``cos`` of that phase. Since each half has its own chips, the sign between the halves is part of the row, so row 133 does not score under row 5.

A hypothesis restarts on reset, on every configuration write to its partition (row, enables or frequencies), and when it is enabled. A restart sets its phase to 0 and its fill count to 0. ``m(n)`` is valid only for the 256th and later symbols after the last restart, and only while the hypothesis is enabled. A symbol still in the partition's pipeline when a restart takes effect loses its metric as well. An invalid metric is never used: it reads as no score.

Scores and the peak chain
~~~~~~~~~~~~~~~~~~~~~~~~~

Each hypothesis gives one score per symbol. Outside VERIFY the score is ``m(n)`` and is present when ``m(n)`` is valid. In VERIFY the score is the hypothesis' updated sum (below), present at window positions while the hypothesis is enabled, and absent elsewhere.

The partition takes the largest present score of its hypotheses (ties to the lower index) and compares it with the score arriving from the previous partition on the peak chain. The chain runs NE, SE, SW, NW and then into the top's decision, and the partitions have ``part_id`` 0, 1, 2 and 3 in that order. Hypothesis j of partition ``part_id`` is global hypothesis ``g = part_id HYP_PER_PART + j``, which is also its 4-bit id. At each hop the incoming score wins if the local one is absent, or if it is larger, or equal with a lower id. The top therefore receives, for each symbol, the largest score over all hypotheses and the lowest id that reaches it.

Superframe counter and lock state machine
-----------------------------------------

When ``CTRL.ENABLE`` changes from 0 to 1, the next symbol taken is position 0 of a SEARCH superframe. Positions count symbols taken, modulo ``SF_LEN``. Clearing ``CTRL.ENABLE`` stops the state machine at once, with no record for the superframe in progress. A stop also cancels a LOCK record that waits for its decode. The partitions keep running.

Positions in this section are those of the symbols whose scores arrive at the decision. The decision sees them in order, one per symbol, at a fixed delay. State changes take effect at superframe boundaries, and all ties between positions go to the earlier one.

SEARCH
~~~~~~

SEARCH lasts one superframe. The superframe is cut into segments of ``L = (SF_LEN + 255) >> 8`` positions, segment k holding positions ``kL`` to ``kL + L - 1``, and the last segment ending with the superframe. There are ``K = ceil(SF_LEN / L)`` segments (at most 256). At the end of each segment the best score in it is written to candidate table entry k, as the position, the id and the compressed score. A segment with no score writes zero. The compressed score of ``m`` is 0 for ``m = 0``, else ``{e, t}`` with ``e = floor(log2 m) + 1`` in four bits and ``t`` the four bits below the leading one (padded with zeros). It is monotonic in ``m``.

SELECT
~~~~~~

SELECT lasts one superframe, during which the table is scanned once, entries 0 to K-1 in order. Each entry with a nonzero compressed score has the window start ``ws = min(max(p - 16, 0), SF_LEN - 32)`` and the window ``ws`` to ``ws + 31``. A list of at most 16 kept candidates, in position order, is built:

- If the entry's window overlaps that of the last kept candidate (window starts less than 32 apart), the entry replaces it if its score is larger, and is dropped otherwise.
- Else, if fewer than 16 are kept, it is appended.
- Else, if its score is larger than the smallest kept score, the kept candidate with the smallest score (the earliest of equals) is removed and the entry is appended. Otherwise it is dropped.

Since entries arrive in position order, a new entry can overlap only the last kept candidate, so the kept windows never overlap. The number kept is W. The scan takes about K + 4 cycles, which is why ``SF_LEN`` has its minimum of 1,024. If W = 0 the next superframe is SEARCH, else VERIFY.

VERIFY
~~~~~~

VERIFY lasts ``N_VERIFY`` superframes. Window k (0 to W-1, in position order) gives its 32 positions the sum addresses ``32k + (p - ws_k)``. At each window position every enabled hypothesis adds its metric (0 if invalid) to its own sum for that address, starting from 0 in the first VERIFY superframe:

``S_g(a) = (first ? 0 : S_g(a)) + m_g(n)``.

A disabled hypothesis adds 0, so its sums also start from 0 in the first VERIFY superframe.

The updated sum is the hypothesis' score at that position, and the chain brings the best one to the top. In each VERIFY superframe the top keeps the best score and its position and id. At the end of the last, if that score is at least ``LOCK_THRESH``, the block enters LOCK with ``p* =`` that position and ``hyp* =`` that id; otherwise it returns to SEARCH. With no score in the last VERIFY superframe the block returns to SEARCH.

LOCK
~~~~

In LOCK the scores are metrics again, and the sums are idle. At position p* of each superframe the top compares the score at p* with ``TRACK_THRESH``:

- Pass (score present and at least ``TRACK_THRESH``): ``sof_strobe`` pulses, the miss count clears, and ``hyp*`` takes the id that won the chain at p*, so that a drifting carrier carries the locked hypothesis along.
- Miss: the miss count rises by one. When it reaches ``LOSS_LIMIT`` the block returns to SEARCH at the next boundary, and no further strobe is given meanwhile. After that miss there is no further judgement, and so no record, before the boundary.

Once the score at p*+1 is in, the three scores at p*-1, p* and p*+1 give a direction. An absent score reads as 0. p*-1 is the symbol before p*, across a boundary if need be, and reads as 0 if it belonged to a superframe that was not LOCK. It is left if ``m(p*-1) > m(p*)`` and ``m(p*-1) >= m(p*+1)``, right if ``m(p*+1) > m(p*)`` and ``m(p*+1) > m(p*-1)``, and none otherwise. If the direction is the same as the one from the previous LOCK superframe, and not none, p* moves one position that way (modulo ``SF_LEN``) and the stored direction clears. Otherwise the stored direction becomes this one. A one-symbol slip therefore moves p* within two superframes. A left move from position 0 takes p* to ``SF_LEN - 1``, which is judged again before the next boundary. A right move from ``SF_LEN - 1`` takes p* to 0, which has just passed, so the next superframe has no judgement.

Header capture and format decoder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The strobe comes about 19 symbols into the format field, so the capture cannot wait for it. In LOCK the 450 scaled symbols from position p*+1 on are written to the header buffer, four to a word, in the bank that the last kept capture did not use (bank 1 for the first capture after reset). In the first LOCK superframe the capture is made only when p* is 32 or more, because the decision to lock is made about 18 symbols into that superframe. The capture is kept only if the strobe at p* passed, and is then decoded. A capture that a stop cuts short is not kept, and a kept capture whose record a stop cancels stays kept.

The decoder derotates the 450 symbols with ``F(hyp*)``, the phase starting at 0 on the first one:

``v_i = I cos_t + Q sin_t``, ``v_q = Q cos_t - I sin_t``, ``y = (v + 32) >>> 6``,

with the derotator's table. For each codeword F it adds the chip-weighted symbols over nine blocks of 50,

``X(F, b) = sum c_F(k) y(k)``, k = 50b to 50b + 49,

takes ``|X| = max(|XI|, |XQ|) + (min(|XI|, |XQ|) >> 1)`` for each block, and adds the nine. The largest total gives the four format bits (ties to the lower value). A residual of Rs/1024 turns 0.05 of a cycle in a block, so block magnitudes lose almost nothing where a coherent sum over the whole field would lose most of its amplitude.

Records
~~~~~~~

SEARCH, SELECT and VERIFY give one record at the end of each superframe. LOCK gives one record for each judgement at p*, which is one per superframe unless p* has just moved across the boundary. A LOCK record is produced when its decode ends, or at the judgement when nothing is decoded. The decode takes about 640 cycles after the last captured symbol, so a LOCK record can follow the next superframe's boundary. Records wait in a four-deep queue so that they leave in order. Each record carries a sequence number that counts records produced since ``CTRL.ENABLE`` was set. A record that finds ``m_axis_tvalid`` high and ``m_axis_tready`` low in that cycle is dropped, sets ``STATUS.REC_DROP`` and counts in ``DROP_COUNT``. A record produced while the port is full waits one cycle in a skid register, where the registered ``m_axis_tready`` of its cycle decides whether it follows or is dropped, and no record is produced while it waits. The fields are in the interface document.

Pipeline and strobe latency
---------------------------

Cycle 0 is the edge at which the last start-field symbol is taken into the input register. The strobe latency is the number of cycles from that edge to the edge after which ``sof_strobe`` is high. Every stage after the input register moves each cycle and carries a valid bit, so gaps in ``s_axis_tvalid`` never delay the strobe. The correlators' sample registers shift, and the phases advance, only on valid symbols.

.. list-table::
   :header-rows: 1

   * - Station
     - Level
     - Cycles
     - Total
   * - Input register (west edge)
     - top
     - 0
     - 0
   * - Scale and broadcast register
     - top
     - 1
     - 1
   * - Partition input register
     - partition
     - 1
     - 2
   * - Derotator
     - partition
     - 2
     - 4
   * - Correlators
     - partition
     - 4
     - 8
   * - Differential product (delay memory read early)
     - partition
     - 2
     - 10
   * - Clamp
     - partition
     - 1
     - 11
   * - Accumulate (sum read early)
     - partition
     - 1
     - 12
   * - Local peak
     - partition
     - 1
     - 13
   * - Peak chain, NE, SE, SW, NW
     - partitions
     - 4
     - 17
   * - Decision
     - top
     - 1
     - 18
   * - Strobe register at its pin
     - top
     - 1
     - 19

The counts are for NE. The top delays the broadcast by 0, 1, 2 and 3 cycles for NE, SE, SW and NW, together with the configuration writes, so that each hop compares scores of the same symbol. The strobe latency is therefore 19 cycles against a limit of 24, and the five spare cycles are kept for repeater stations that the spine may need. The top knows which position each arriving score belongs to from a marker that it sends through its own 17-stage delay line beside the partitions.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Kit macro
     - Count
     - Access
   * - Delay memory
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - one per hypothesis
     - ``Ca8(n)`` written at ``w`` and read at ``w - 128`` on every symbol
   * - Sum memory
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - one per hypothesis
     - two sums a word, one read and one write per two window positions
   * - Header buffer
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1
     - two banks of 113 words, one write per four captured symbols, then 113 reads
   * - Candidate table
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 1
     - one write per segment, K reads in SELECT

With two hypotheses per partition the subsystem holds 18 macros, four in each partition and the two top memories. The requirements' estimate of 26 macros assumed three hypotheses per partition.

Each macro sits behind a wrapper (``sfs_ram_dp256x16``, ``sfs_ram_sp256x64``, ``sfs_ram_sp256x32``) that ties the BIST pins off and ``A_DLY``/``B_DLY`` to 1. At the slow corner the read data leaves the macro 5.2 ns after its clock, 5.5 ns with the 5% derate, which leaves about 0.6 ns for the capture register's setup and the uncertainty. Read data therefore goes straight into a register next to the macro. In the partition the slice regions keep the registers there, and at the top the placement moves each read register under its pin after global placement, because the output can drive only 64 fF. At the fast corner the data inputs need about 0.4 ns of hold, so each SRAM is clocked no later than the registers that drive and capture it, and at most 0.3 ns earlier.

Sum memory port
~~~~~~~~~~~~~~~

The sum memory has one port and needs one read and one write per two window positions. A fixed read lead and write lag would collide at rates below one symbol per cycle or after a gap in ``s_axis_tvalid``, so the port is given out by free cycle. Since the windows are in position order, the words are read in address order 0, 1, 2 and so on in every VERIFY superframe after the first. One prefetch register holds the next word, read as soon as the previous word has been taken. One write-back buffer holds the last completed word until the port is free. A read goes first when both want the port. A word is never read again in the same superframe, so no read can see a word that is still waiting in the write-back buffer.

APB reads of memories
~~~~~~~~~~~~~~~~~~~~~

APB can read the candidate table and the header buffer. Hardware accesses have priority, so an APB read waits for a cycle in which the macro is free, and returns the word as stored in that cycle. The longest wait is the SELECT scan, about K + 4 cycles of ``clk_sym``.

Clocks, resets and crossings
----------------------------

``clk_sym`` (150 MHz) clocks everything but the APB interface, which runs on ``clk_apb`` (50 MHz, asynchronous). In scan shift both run at 25 MHz. Each hypothesis has one clock gate (``sg13g2_slgcp_1`` behind ``sfs_clock_gate``), enabled by its enable bit, with ``scan_en`` as its test enable. It gates the hypothesis' derotator, sample registers, correlators, delay memory and metric. The phase, the fill count and the sums stay on the free clock, so that a restart always takes effect.

Each reset has a synchronizer in its own domain (asynchronous assertion, release on the second edge), bypassed by ``scan_mode``. The partitions take ``rst_n`` from the top's symbol-domain synchronizer.

All registers are in the symbol domain. An APB access is one four-phase request and acknowledge handshake: the APB side holds address, data and direction while its request is up, the symbol domain acts on the synchronized request and raises its acknowledge with the read data held, and the APB side completes the access on the synchronized acknowledge and drops its request. A new request waits until the acknowledge is low. The symbol domain's synchronized reset is also synchronized into the APB domain, asserting at once, so the APB side knows when the symbol domain is in reset. Each reset's effect and its minimum length are given in the interface document.

Either reset can come at any time during a handshake, so no register takes, as data, a value from the other domain that that domain's reset can change while it is taken:

- The ready synchronizer's output, which the symbol reset clears at once, reaches the APB state machine only through one ``clk_apb`` register, ``sym_ready_q``, so every register of the state machine sees one value.
- A symbol reset refuses an access that the APB side has taken (WAIT), or has seen at an edge while it settles or drains, straight from ``sym_ready_q``: ``apb_pready`` and ``apb_pslverr`` are the registered response or this refusal, so they rise as ``sym_ready_q`` falls, at the first ``clk_apb`` edge after the assertion, and the master samples them at the second. The refused access leaves WAIT at the next edge without a registered response, and ``apb_prdata`` is zero outside a registered response.
- ``req`` is low in every state but WAIT.
- The request words have no reset and are loaded only as ``req`` rises, so an APB reset that clears ``req`` leaves them as the symbol side may still take them.
- The acknowledge words (read data and error) have no reset and are loaded only as ``ack`` rises, so a symbol reset that clears ``ack`` leaves them as the APB side may still take them.
- A memory read whose request drops while it waits behind the hardware still ends in MEMORY, so that no pending read is left for a later access, but raises no ``ack`` and returns to IDLE, where a new request is taken.

Assertions in the RTL state that ``req`` is high only in WAIT, that both sets of words change only as their handshake starts, and that a refusal is never also a registered response, and every run of the bench checks them. The bench's reset sweeps test the memory read and the refusal's timing at the ports. The own check ``check-reset-crossing`` holds the first in the routed top, since sign-off's crossing check does not follow a reset through a register's clear.

Clock tree budget
~~~~~~~~~~~~~~~~~

Port delays in the SDC count from the mean clock arrival at the port registers, as the sign-off limits define them. The front end and the carrier loop see the ``clk_sym`` pin, though, so we also hold the output registers to at most 2.4 ns of insertion delay at the slow corner, and every other register and SRAM within 0.8 ns of them. The strobe then leaves within 3.17 ns of the pin's edge and the records within 3.47 ns. The H-tree and the partitions' trees are built to this budget, which is tighter than the 5.1 ns insertion limit, and our own flat timing script times the ports from the pin.

The same reference applies to the inputs. The front end launches its data from the pin's edge with no minimum delay, and the input registers are clocked about 2 ns later at the slow corner, so a symbol can change before they have taken it. The input paths (``s_axis_*``, ``m_axis_tready``) therefore carry enough delay to meet hold against the pin's edge at both corners, and setup still has several nanoseconds to spare because the inputs arrive at most 2.7 ns after the edge.

Floorplan
---------

The outline is a 1.3:1 rectangle of at most 7 mm2. The partitions sit in a 2x2 array, mirrored, around a cross-shaped spine, with plain channels of at most 40 um between them. NW is placed in R0, NE in MY, SW in MX and SE in R180, so that in R0 the spine-facing edge is south and the inner edge is east.

Two outlines can be built, chosen by the setting ``outline`` of the flow's settings. The compact outline (from release 1.1) recovers the empty rows of release 1.0's spine with the same function, RTL and targets. The wide outline is release 1.0's and is described after it.

Compact outline
~~~~~~~~~~~~~~~

The sizes follow from the spine that the top needs and from 63% partition utilization, as the floorplan scripts derive them.

*The spine.* We size it from the top's own needs in the routed top of release 1.0 (run whole-6, profile by ``scripts/report_spine.tcl``), not from the aspect ratio:

- Cells. The top's cells take 465,270 um2 after the clock tree and repair. At 60% of the spine's rows, about 10 points below the partition's final 69.7% because the spine also carries the broadcast, the results and the peak chain, they need about 775,000 um2 of rows. Less the two memories with their pin bands and halos (about 160,000 um2), a die about 2,680 um wide gives this at a spine of 349 um.
- Wires. The densest cut across the spine is at the candidate table's west end, where 689 signal wires cross on the horizontal layers (Metal3 398, Metal5 291). They pass above and below the table, which with its pin band and halos takes 131 um of the spine's height. At the global router's adjusted capacity on Metal3 and Metal5 (0.7 and 0.85 of a track every 0.42 um, 3.69 tracks per um together) and 85% use, they need 220 um, so the spine needs at least 351 um.
- Pins. The top's 228 ports at 0.84 um take 191 um of the west edge.
- H-tree and straps. The trunk and the two arms share one TopMetal2 gap between straps (27.8 um) at the middle of the spine, and TopMetal1 stubs drop from the arms to the taps. The straps must fall on the partitions' strap lines in both rows, which holds when the spine is 22.68 um plus a whole number of 37.8 um steps (see the grid below).

The first strap-line height above 351 um is 362.88 um (96 rows), which we take. The 325.08 um below it would leave the rows about 66% full.

The first placements of the top at 362.88 um (runs compact-1 and whole-7) bore this out. The placer spread the top's logic along the spine, no 100 um strip of it was more than 65% full (68% after the tree and repairs), and the top routed with no violation.

*The partition.* With the spine fixed, the die follows from the aspect ratio and the partition's core from 63% utilization beside the memories, 1,104,500 um2 for two slices. The height is snapped to rows and the width then taken again from the aspect ratio, rounded down so that the spine stays at 96 rows.

.. list-table::
   :header-rows: 1

   * - Item
     - Compact
     - Wide (release 1.0)
   * - Partition
     - 1,321.44 x 850.50 um (1.124 mm2)
     - 1,434.24 x 786.24 um (1.128 mm2)
   * - Partition utilization, scan flops, before repairs
     - 62.9%
     - 62.6%
   * - Channel
     - 39.84 um
     - 39.84 um
   * - Spine
     - 362.88 um
     - 665.28 um
   * - Die
     - 2,682.72 x 2,063.88 um, 5.537 mm2, 1.300:1
     - 2,908.32 x 2,237.76 um, 6.508 mm2, 1.300:1

*Memories in the partition.* At 1,321 um the width no longer holds a slice's two memories (419.95 um and 784.48 um with a 20 um gap) beside a 200 um column, and an earlier cut that left only 71 um beside such a row for the 315 nets between the slices overflowed in global routing by up to 202%. The memories are therefore arranged so that the row between the slices holds one memory only:

- Slice 1's delay and sum memories sit in a row along the north (outer) edge, from the west edge, in R0 with their pins down into slice 1. Nothing crosses that edge, so the row needs no column beside it.
- Slice 0's sum memory stands alone in the row between the slices, against the west edge, in R0 with its pins down into slice 0. East of it a passage 525 um wide carries symbols up and scores down between the slices and the pins.
- Slice 0's delay memory sits in the outer (west) half of the spine-facing edge, in MX so that its pins face up into slice 0. The partition's pins are in the inner half of that edge, so the two do not meet. Its clock pin, at the middle of the edge, lies 236 um east of the memory.
- The row between the slices is placed so that both bands hold the same free area, about 350,000 um2 each.

The memories' LEF allows R0, MX, MY and R180 (symmetry X and Y) and the rotations, which would turn the memories' Metal4 supply pins across the partition's grid. We use R0 and MX only. We weighed two other arrangements. Both of slice 0's memories on the spine-facing edge (1,224 um) would cover the pins' half of the edge. Slice 1's delay memory in the middle row instead of slice 0's sum memory would leave a wider passage (about 880 um) but put a memory 420 um from its own slice's logic behind the row.

*Regions.* Each hypothesis is placed in its own slice for the first placement. Slice 0's region is its band less the delay memory and its pin band, slice 1's the band between the middle row and the north row. A region is cut back from its inner end where the band holds more than the slice's cells at the partition's utilization. At 62.9% each slice needs about 353,000 um2 and its band has about 350,000 um2, so neither is cut back, and the shared logic (about 61,600 um2) takes the passage and the strip east of the north row, beside the pins.

*The top.* The candidate table sits in the spine next to the channel and the header buffer at the spine's east end, both in the spine's middle rows with their pins down, which leaves 111 um of the spine below the pin band and 123 um above the memory. The top's ports span 191 um of the west edge at the spine's centre.

The spine's hops shrink with the spine. Pin to pin, a peak-chain crossing of the spine is 523 um (826 um in the wide outline), the channel hop 228 to 540 um (341 to 652 um), and the farthest symbol pin lies 1,980 um from the ports at the middle of the west edge, counted along x and y (2,301 um). The constraints' chain budgets are derived from the routed lengths of these hops, at the longer of the two outlines (Hegemone-SFS constraints, Peak chain).

Wide outline (release 1.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sizes follow from the first synthesis at two hypotheses (see the run record of the first synthesis), as the floorplan scripts derive them:

- The partition's width is set by one slice's memory row (the delay memory, 419.95 um, then the sum memory, 784.48 um, with their gaps) and the 200 um inner column, which gives 1,434.24 um. Its height is set by 63% utilization of the area left beside the memories, which gives 786.24 um for two slices.
- The die is two partitions and the 40 um channel wide, 2,908.32 um, and 1.3 times less tall, 2,237.76 um (6.51 mm2). The spine takes the height that the partitions leave, 665.28 um.
- With three hypotheses the same derivation gave 7.58 mm2, over the limit, which is the area risk of R7.

An earlier cut that sized the partitions for 1.3:1 at the plan's 260 um spine left only 71 um beside the memory row for the 315 nets that cross it, and global routing overflowed by up to 202%. The spine is therefore taller than the plan's, and the top's logic fills only about a quarter of it.

- Inside a partition each hypothesis has a horizontal slice, slice 0 next to the spine. The slice's sum memory and delay memory sit in a row along its outer side, pins facing the slice's logic. An inner column about 200 um wide carries symbols up and scores down.
- Each hypothesis is placed in its own slice. Its region is the band below its memory row and, for the cells that the band cannot hold at the partition's 62.6% utilization, a stretch of the inner column beside it. A hypothesis has about 222,100 um2 of cells with scan flops and its band about 318,400 um2, so each region takes 185.22 um of the column: slice 0 from the pin edge up, slice 1 from the top of its memory row down. The 408 um of column between the stretches hold the shared logic (configuration, local peak, chain hop and the port registers, about 61,600 um2).

Both outlines
~~~~~~~~~~~~~

- Each hypothesis' clock gate stands at the centre of the registers that it clocks.
- The partition's pins lie on its spine-facing edge, in the inner half. The clock pin is at the middle of that edge, where the H-tree tap lands.
- The top's west end holds the ports, the input, record and strobe registers and the APB logic. The candidate table, the lock state machine, the decision and the H-tree root are near the centre. The header buffer and the format decoder sit in the east half on the broadcast bus.
- Every wide interface leaves by the west edge in the front end's bit order.

The partitions route on Metal1 to Metal5 and have their supply straps on TopMetal1. Their grid is Metal1 rails, Metal5 straps across the SRAMs' Metal4 supply pins, and the TopMetal1 straps (2.2 um wide, 75.6 um pitch). The top adds TopMetal2 straps over the whole die, 10 um wide at the same pitch, VDD and VSS in turn 37.8 um apart. In every partition's own frame, whichever way the copy is mirrored, they fall on the same lines: 26.46 um plus whole multiples of 37.8 um from the partition's spine-facing edge. The lines of the south and north rows meet one pattern across the spine when the spine is 2 x 26.46 um short of a whole number of 37.8 um steps, that is 22.68 um plus whole steps (665.28 um and 362.88 um both are). The pattern is then symmetric about the die's horizontal centre line, with the centre line midway between two straps, and its first strap lies 41.58 um (wide) or 30.24 um (compact) above the south edge. No metal lies above TopMetal2, so the chip can meet these straps only at the west and east edges. Fed from both ends over 2.9 mm (the wide die), 2.2 um straps would drop about 1.2% at the partitions' power, above the top's 1.0% share, and 10 um straps drop about 0.45%. Sign-off feeds the top at both ends of each strap. ``clk_sym`` runs on TopMetal2 along the spine to the H-tree root at the die centre, the two arms run on TopMetal2 in the same gap between straps, and TopMetal1 stubs drop from the arms to the four taps, in tracks that the top's grid leaves free.

Each level's GDS carries metal and Activ fill in its top cell, added after the merge, so the routed database and its extraction hold no fill. The partition fills Activ and Metal1 to TopMetal1 inside its outline. It also carries floating TopMetal2 fill, in bands between the lines of the top's straps, 4 um clear of a strap's edge and 4 um inside its outline, because the kit's global TopMetal2 density minimum (25%, TM2.c) is judged on each hardened block as well as on the assembled top. That fill is no routing and no grid: the partition's wires and supplies still end at Metal5 and TopMetal1, and TopMetal2's straps and wires remain the top's. The top keeps its TopMetal2 wires off the partition's fill with routing obstructions 1 um wider than each band, and its power-grid stage stops unless every strap lies on the lines in each partition's frame. The top fills its spine and channel on every layer, TopMetal2 included. Fill keeps off the memories on Metal1 to Metal4, and Activ fill keeps off every cell. GatPoly needs no fill, because the cells alone reach 19.6% in the partition and 22.5% in the assembled top against the kit's 15%.

ECO reserve
~~~~~~~~~~~

Both levels carry clusters of spare cells, so that a late functional change can be made in the metal layers alone. We size the reserve from the changes that this design is likely to need after tape-out:

- A status bit with its APB read path: one flop to hold it, an AND-OR gate into the read-data path and a NAND or NOR for the address decode. If the bit comes from the symbol clock, two more flops on ``clk_apb`` synchronize it.
- A changed compare of a few bits, such as a field test: an XOR or XNOR per changed bit and a NAND or NOR to merge them.
- A retimed strobe or a changed select: one or two flops, a 2:1 mux, and a buffer to drive the wire.

A cluster holds one such change with inverters for the polarity, and a delay cell for hold on a new short path. A larger change takes the cells of neighbouring clusters. A new equality compare of all 10 bits of a field needs 10 XOR or XNOR gates and 9 merging gates, which is five clusters, and a new magnitude compare is beyond the reserve. A change that needs a new partition port is not a metal-only change at the top, because the four copies share one layout.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per cluster
     - Use
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - scan flop with asynchronous reset, the design's only register
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - decode, merge
   * - ``sg13g2_inv_1``
     - 2
     - polarity
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - compare
   * - ``sg13g2_mux2_1``
     - 1
     - select, or an enable for a flop
   * - ``sg13g2_a21o_1``
     - 1
     - AND-OR into a read path
   * - ``sg13g2_buf_2``, ``sg13g2_buf_8``
     - 1 each
     - local and long wires
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - hold on a new short path, the hold cell of the flow
   * - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 1 and 4
     - ties, at most 7 loads each against the kit's fanout limit of 8

The clusters lie on a grid of tiles about 180 um square: the partition's core in 7 x 5 tiles of 187.4 x 168.6 um, and the top's spine, between the partitions' halos, in 15 x 2 tiles of 178.2 x 179.4 um. The top's cells all lie in the spine's horizontal band, because the channels between the partitions are blocked for cells. Each cluster stands at its tile's centre, or at the nearest spot in the tile clear of the memories, their halos and the keep-outs. The pitch keeps every register within 200 um of a cluster, measured as Manhattan distance to the cluster's centre. A change that runs from a register through a cluster to another register may then need up to 400 um of new wire, or 0.24 ns at the slow corner at the constraints' wire estimate of 0.6 ns/mm, plus the drive of the spare gate. That is small against the 6.666 ns period, and each new path must still be timed at both corners after the change.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Area
     - Share of the level's cell area
     - Farthest register
   * - Partition
     - 35: 14 in slice 0, 13 in slice 1, 8 in the shared logic
     - 700
     - 10,923 um2
     - 2.16%
     - 178.8 um
   * - Top
     - 30, along the whole spine
     - 600
     - 9,362 um2
     - 2.23%
     - 178.2 um

The figures come from run spare-2, a build of both levels with the reserve, and run whole-10 of release 1.2 built the same reserve in the same places. The shares are of the cell area at RTL freeze, the scan stage's layout, and the farthest register is measured in the placed layout. The partition's utilization target of 63% applies to the design's own cells, which fill 62.9% of the partition. With the reserve they fill 64.3%, and the outline stays as it is. The port registers lie on the partition's spine-facing edge, in the bottom row of tiles. At the top the clusters run from the ports and the APB logic at the west end, past the decision and the candidate table, to the header buffer and the format decoder at the east end, so the chain, strobe and decision logic is covered.

The flow fixes the clusters in the scan stage, ahead of the power grid and placement, so that the placer spreads the logic round them and RTL freeze counts them. Every spare cell, tie cell and tie net is named ``spare_r<row>c<column>_...`` after its tile, and the checks find them by that prefix. Every gate input is tied through the cluster's own tie cells, and every gate output is left open. A spare flop has its reset (``RESET_B``) on the tie-high cell and its data on a tie-low cell.

The spare flops are clocked and scanned like the design's own. In the placement stage each flop's clock pin is connected to a clock port's net before the trees are built, so the tree drives it as one of its sinks and a change needs no clock routing. A cluster's first flop takes the clock port of the nearest register, and its second the port of the nearest register of another clock within 200 um, or the first one's. In the partition every flop is on ``clk_sym``, ahead of the hypotheses' clock gates, so that it can serve any slice. A change that needs a gated register uses the mux as its enable. At the top the clusters near the APB logic at the west end (nine in run spare-2) have one flop on ``clk_apb``. The flops then join the scan chains of their clocks by place, like every other register, so a flop that a change puts to use remains testable: the change cuts its data pin from the tie and takes its output, and the chain stays as it is. A change that needs the reset moves ``RESET_B`` to the reset net of a neighbouring register.

The floorplan check counts the clusters in the placed and in the routed layout of each level, and fails unless there are 35 in the partition and 30 at the top, each with exactly this mix, every gate input and flop data and reset pin on a tie cell of its own cluster (the reset on the tie-high cell), at most 7 loads on a tie, each flop on a clock port's tree and on a chain, every other output open, and no register farther than 200 um from a cluster. A metal-only change that uses spare cells must update these figures with it.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Revision
     - Release
     - Change
     - Built by
   * - A
     - 1.0 to 1.2
     - the design as first signed off
     - the flow from the RTL
   * - B
     - 1.3
     - ``CTRL.STROBE_MASK`` (interface specification, section Strobe mask)
     - a metal-only change of revision A's routed top through the ECO reserve
   * - C
     - 1.4
     - the strobe mask in the RTL, and the APB handshake's reset crossings (section Clocks, resets and crossings)
     - the flow from the RTL, the top laid out anew
   * - D
     - 1.5
     - an access that ``rst_sym_n`` refuses ends within two cycles of ``clk_apb`` (section Clocks, resets and crossings)
     - the flow from the RTL, the top laid out anew

In RTL terms the strobe mask is three lines. ``sfs_regs`` holds the mask in a register that a write of ``CTRL`` loads from bit 1 of the write data, in the same cycle as ``ENABLE``, and returns it in bit 1 of a ``CTRL`` read. ``sfs_record_out`` registers ``strobe_pass && !strobe_mask`` as ``sof_strobe``. The partition is the same in every revision.

Revision B's ECO stage (``flow/eco_top.tcl``), its patches in ``eco/`` and its sign-off configuration stay in the tree, outside the build, and run at commit e5bf978. The ECO note in the run records describes its gates and method.

RTL freeze
----------

The RTL is frozen from the commit "Candidate table: take the read data into its register every cycle" on. The last changes before it were the ones that the first layouts, the bench and the reviews asked for: the APB ready flag delayed on release, and the read data of both top memories taken straight into their registers. From here on an RTL change needs a reason from a report, a review or a failing test, named in its commit. Revision C's change of the APB handshake is one, for reset faults found in the handshake after release 1.3 (design review table, R54 to R57), and revision D's is another, for the late refusal under ``rst_sym_n`` found after release 1.4 (R59 and R60).

Two changes have been made since, both at the top's ports and both for the flat timing of run whole-2, where ``m_axis_tready`` set the worst setup path (+0.019 ns) and the inputs' hold from the pin had 0.008 ns to spare:
- The record output takes a record that is produced against a full port into a skid register, and ``m_axis_tready`` of that cycle, registered, decides whether it follows or is dropped. ``m_axis_tready`` then reaches two registers instead of 82. The acceptance rule stays as the interface specification states it.
- The input register takes the symbol every cycle, and ``in_valid`` qualifies it, so that ``s_axis_tvalid`` is no longer the enable of 32 registers.

The outline that 63% partition utilization gives, at two hypotheses per partition:

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Partition
     - 1,434.24 x 786.24 um (1.128 mm2), 62.6% utilization with scan flops before the placer's repairs
   * - Channel between the partitions
     - 40 um
   * - Spine
     - 665.28 um tall, across the die
   * - Die
     - 2,908.32 x 2,237.76 um, 6.508 mm2, 1.300:1

At the end of the partition's back end, with the clock tree, timing repair and hold cells, the partition's cells fill 69.7% of its area outside the memories. The compact outline of release 1.1 keeps the partition's area (1,321.44 x 850.50 um, 62.9% with scan flops before repairs, 69.4% at the end, see Floorplan).

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
     - Where it is measured
   * - Cells
     - about 136,000 in all
     - first synthesis, which sets ``HYP_PER_PART``
   * - Partition utilization
     - 63% at RTL freeze
     - own script on the placed partition
   * - Outline
     - at most 7 mm2, 1.3:1
     - own script
   * - Static IR drop
     - 2.0% in the partition and 1.0% in the top
     - sign-off, each level
   * - H-tree taps
     - within 150 ps of each other
     - own H-tree report, every corner
   * - Insertion delay
     - at most 5.1 ns, and 2.4 ns at the output registers
     - own script, flat
   * - Skew
     - 0.6 ns within a partition, 0.8 ns across the subsystem
     - own script, flat
   * - Hold buffers
     - under 2% of cell area
     - own script
   * - Strobe latency
     - at most 24 cycles
     - bench (``FIGURE strobe_latency_cycles``)
   * - Throughput
     - one symbol per cycle
     - bench (``FIGURE symbols_per_cycle``)
