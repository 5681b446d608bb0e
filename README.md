# Hegemone-SFS

Hegemone-SFS is the start-of-superframe acquisition subsystem of a wideband DVB-S2X demodulator, in IHP SG13G2 at 150 MHz. It takes one timing-recovered symbol per cycle, tests every symbol position under eight frequency hypotheses, locks to the superframe's start field, pulses `sof_strobe` to the carrier loop and sends one 64-bit record per superframe with the lock state, position, hypothesis, score and the four format bits. It is built as four copies of one hardened correlator partition (`sfs_corr`, two hypotheses each) around a top (`sfs_top`), with 18 SRAM macros, two for each of the eight hypotheses and two in the top. The requirements' estimate of 26 macros assumed three hypotheses per partition.

![Routed top](doc/images/sfs_top_final.png)

The picture is the routed top of release 1.5 (run whole-14): the four partitions around the spine, the H-tree's trunk along the spine's centre line, the candidate table next to the channel and the header buffer at the east end. The stripes over the partitions are the top's TopMetal2 straps and the routing obstructions over the partitions' TopMetal2 fill. Pictures of the placed levels, the routed partition and the congestion maps are in `doc/images/`.

**Release 1.5 is commit febfcb0, revision D of the top.** It mends one rule of revision C's APB handshake: an access that `rst_sym_n` refuses ends with `apb_pslverr` within two cycles of `clk_apb` again, whether it started with the interface idle or while the interface drained the previous acknowledge (interface specification, section Access in flight and first accesses; specification, section Clocks, resets and crossings; review table R59 and R60). `apb_pready` and `apb_pslverr` are the registered response or a refusal taken straight from `sym_ready_q`, which stays the only register on the ready synchronizer's output. The bench holds every refusal to the second edge, across accesses that start idle and while draining, and fails on revision C's RTL and on two planted faults. The flow lays the top out anew; the partition's layout is byte-identical to release 1.4's. `make signoff` ran as one command on a clean checkout of 7aaf0e6 and gave SIGNOFF PASS for the partition in all four contexts and for the top, with every own check passing (run whole-14); febfcb0 adds its figures to `runs/signoff.csv`. `make release` on a clean clone of febfcb0 gave SIGNOFF PASS with the release bars and the record check at every level and context (run release-13), and `make handoff` passed on it (run handoff-13). CI's command passed on 7aaf0e6 (run ci16) and on 7e92b09, which adds only records (run ci17). The run record Release 1.5 has the fault, what each check saw before and after, and every figure against release 1.4. Sign-off's crossing check still does not follow a reset through a register's clear; the pending list holds that as a `tool:` row, tried again on this release (run rdc-2), and the own check `make check-reset-crossing` stands in for it.

**Release 1.4 is commit f10f6f9**, revision C: revision B's strobe mask in the RTL and the APB handshake's reset crossings mended, the top laid out anew (run record Release 1.4). **Release 1.3 is commit 15e81f0**, revision B: the strobe mask as a metal-only change of release 1.2's routed top through the ECO reserve (run record Revision B: the strobe mask by a metal-only change). Its ECO stage (`flow/eco_top.tcl`, `eco/`, `signoff/sfs_top_revb.toml`) stays in the tree outside the build and CI, and runs at commit e5bf978. **Release 1.2 is commit c5bf6ae**, revision A, with the ECO reserve, the fill and newer-Liberty checks and the chain budgets from the placed hops (run record Release 1.2). **Release 1.1 is commit 5db9456**, the compact outline without the reserve (run record Release 1.1). **Release 1.0 is commit 8169a39**, the wide outline (run record Release 1.0). Check out a commit to build its release exactly. The current scripts still build the wide outline with `set outline wide` in `flow/settings.tcl`, but that build was neither run nor signed off, and its record check would fail, since runs/signoff.csv holds the compact outline's figures. RTL is frozen (see the specification's section on RTL freeze); the changes of revisions C and D name their reasons.

## Targets and results

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Cells | about 136,000 | 135,267 logic cells, 140,630 with buffers and ties (`HYP_PER_PART` = 2); 134,928 in all levels at release 1.5 | 092a8b8, synth-1; 7aaf0e6, whole-14 |
| Outline | at most 7 mm2, 1.3:1; own goal 5.7 mm2 | 2,682.72 x 2,063.88 um, 5.537 mm2, 1.300:1 | 7aaf0e6, whole-14 |
| Partition utilization | 63% at RTL freeze | 62.9% with scan flops before repair, 64.3% with the ECO reserve | 7aaf0e6, whole-14 |
| Setup, slow corner, sign-off extraction | met | partition +0.653 ns (all four contexts), top +0.373 ns | 7aaf0e6, whole-14 |
| Hold, fast corner, sign-off extraction | met | partition +0.128 ns, top +0.105 ns | 7aaf0e6, whole-14 |
| DRC and LVS, kit decks with the extra rules and density | no marker | clean at both levels; the partition a clean black box at the top | 7aaf0e6, whole-14 |
| Flat timing, both modes, slow and fast | met | func setup +0.274 ns, fast hold +0.056 ns, shift met; from the `clk_sym` pin setup +0.469 ns, hold +0.381 / +0.118 ns (slow / fast) | 7aaf0e6, whole-14 (own checks on sign-off's extraction) |
| H-tree taps | within 150 ps | 8 ps at slow, 5 ps at typ, 3 ps at fast | 7aaf0e6, whole-14 |
| Insertion delay | at most 5.1 ns (2.4 ns at the output registers) | 1.955 ns at most; output registers 1.763 to 1.785 ns | 7aaf0e6, whole-14 |
| Skew | 0.6 ns in a partition, 0.8 ns across | 0.268 ns, 0.346 ns | 7aaf0e6, whole-14 |
| SRAM clocks (R9) | 0 to 0.3 ns ahead of their registers | 0.112 to 0.256 ns at slow, 0.048 to 0.099 ns at fast, all 26 clock pins of the 18 macros | 7aaf0e6, whole-14 |
| Hold buffers | under 2% of cell area | partition 1.14%, top 1.04% | 7aaf0e6, whole-14 |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.19% / 0.15% (VDD / VSS, on its TopMetal1 pins); top 0.39% at most, with the TopMetal2 straps fed at both ends only | 7aaf0e6, whole-14 |
| Timing with the metal fill (own check) | met | bounds: partition +0.454 / +0.124 ns, top +0.234 / +0.101 ns, flat +0.233 / +0.056 ns (setup / fast hold) | 7aaf0e6, whole-14 |
| Timing with the PDK's cell Liberty 0.1.4 (own check) | met | partition +0.419 / +0.104 ns, top +0.202 / +0.080 ns, flat +0.202 / +0.034 ns (setup / fast hold) | 7aaf0e6, whole-14 |
| ECO reserve | the specification's section ECO reserve | 35 clusters in the partition, 30 at the top, 2.16% and 2.09% of the cell area, every register within 175 um of a cluster | 7aaf0e6, whole-14 |
| Throughput | at least 1.0 symbol per cycle | 1.0 (bench `workload`) | bench at every landing |
| Strobe latency | at most 24 cycles | 19 cycles | bench at every landing |
| Coverage | 90% of lines and branches | top 99.7% lines, 99.2% branches; partition 100% | 7aaf0e6, whole-14 |
| Mutants | 26 of 30, and 14 of 20 in control | top 29/30 and 19/20, partition 28/30 and 19/20 | 7aaf0e6, whole-14 |

The run table and the records of the runs that decided something are in [runs/](runs/runs.rst).

## Status

Closed:
- Revision D (release 1.5): an access refused under `rst_sym_n` ends within two `clk_apb` cycles again, idle or draining (R59, R60), with bench tests written from the interface specification that fail on revision C's RTL and on the faults `refusal_late` and `refusal_drain_late`; the top laid out anew and signed off at every level and context (run whole-14; run record Release 1.5).
- Revision C (release 1.4): the handshake's reset faults (R54 to R56, and R58 from the review of the repair) mended in the RTL, with assertions that fail on the old handshake and on four planted faults; the crossing waivers narrowed to their reasons (R57); bench tests of each reset alone across writes and reads, written from the interface specification; the top laid out anew and signed off at every level and context (run whole-13; run record Release 1.4).
- Revision B (release 1.3): the strobe mask specified, reviewed (R36 to R53) and made by the ECO stage through the reserve, signed off with its own configuration (run whole-12). Its tests now belong to the bench's patch, and its RTL to the sources.
- The unloaded leaf buffers of the top's tree seen in release 1.1: the memory clock step's cause found and recorded (run record Release 1.3); release 1.2 has none.
- Specification, interface, review table (R1 to R60) and integration notes in [doc/](doc/), with the RTL freeze, both outlines, the ECO reserve and the reviews of the compact floorplan, the reserve and the fill check's method.
- Bit-exact reference model and its eighteen generated cases; every start-field row's sidelobes checked (worst 3.8% of the peak).
- Full RTL of both levels, proved equal to the synthesized netlists and to the routed netlists with their stitched chains and spare cells.
- Self-checking top-level testbench, twelve runs, all passing, with coverage and mutants above their bars at both levels. The locked bench is `tb/sfs_tb.sv`; the tests of revisions B to D are in `tb/sfs_tb.patch`, which make applies to a copy in `build/tb/`, the bench that the design descriptions name.
- Both levels through the clock trees, routing, fill and GDS, and the whole sign-off of every level and context from a clean checkout as one command: SIGNOFF PASS in whole-14 (release 1.5), whole-13 (release 1.4), whole-12 (release 1.3), whole-10 and whole-11 (release 1.2), and earlier in whole-1, whole-2, whole-5, whole-6 (wide outline), whole-8 and whole-9 (compact outline, in parts).
- The compact outline (run record Compact outline) and the flat check on sign-off's basis (run record Flat path inside a partition).
- ECO reserve (specification, section ECO reserve): 35 clusters of spare cells in the partition and 30 in the top's spine, their flops on the clock trees and the scan chains, checked in the placed and routed layouts.
- Timing with the metal fill (run record Timing with the metal fill): both levels and the flat design, with bounds for hold and setup, and the fill kept 1.0 um from clock and slow nets on Metal2 and Metal3.
- Timing with the PDK's newer cell Liberty (run record Timing with the PDK's newer cell Liberty): every slack positive on release 1.1's and release 1.2's layouts.
- Peak-chain budgets from the placed hops, one set for both outlines, and a check of every hop against the layout (constraints notes, section Peak chain).
- The first repeater on `sof_strobe` for the layout's `sg13g2_buf_1`: within 200 um of the pin (integration notes, section Carrier loop).
- Own checks: the ready synchronizer's output reaching one `clk_apb` register alone (the reset crossing check), scan shift through all twenty chains of the routed netlists, four-state reset simulation of the RTL, the synthesized and the routed netlists, insertion delay, skew, SRAM clock rule, H-tree taps, utilization with and without the reserve, hold-cell share, the reserve in the routed layouts, flat timing, timing with the fill and with the newer Liberty, chain hops, the strobe's first repeater, antennas across the partition edges in the assembled GDS, and the kit's memories in both GDS files equal to the kit's layout.
- Hand-off (`make handoff`): the GDS, netlists, parasitics, constraints and views of both levels, and a fresh timing session that reads only the hand-off reproduced sign-off's worst setup and hold slacks with each stand-alone constraint file (run handoff-13 on febfcb0: 72 files, 30 stand-alone constraint files).

Open:
- Sign-off's crossing check does not follow a reset through a register's clear, so it passes release 1.3's handshake as it passes revisions C and D. Tried again with signoff 1.6d on revision D's top with the ready synchronizer's output planted unregistered (run rdc-2), it failed only on crossings from the pin `rst_sym_n` through a scan bypass that synthesis had built with a redundant term, and named none from the synchronizer. signoff/pending lists it as a `tool:` row; the own reset crossing check stands in (84 endpoints on that fault, 1 on revision D's top).
- No timed netlist simulation covers the handshake's reset races themselves, or the write's edge in silicon (third to fifth `clk_sym` edge). The races are covered by the rules that remove them, which the assertions and the own check hold.
- The start field's scrambling sequence is the specification's own and has not been compared with that of the DVB-S2X edition the demodulator follows.
- No capture patterns are made for a tester.
- A change wider than five clusters, a magnitude compare or a new partition port is beyond the ECO reserve. A tie net that the router chains from pin to pin (R28) is not checked.
- The fill check models the fill as grounded, leaves out sideways fringe to fill on the layers above and below a wire, and does not extract the coupling between the levels (run record Timing with the metal fill, What it leaves out).
- With the PDK's newer cell Liberty the flat hold at the fast corner is +0.025 ns (+0.049 ns with the platform's Liberty, which sign-off reads), and the top's setup +0.176 ns.
- Two mutants survive the bench at the top (29 of 30 and 19 of 20 caught, above the bars): `u_hdr_capture.decode_start` without its reset, and `u_fmt_decoder`'s compare of `words_asked` stuck at 1. No test catches them yet.
- The tree stage's memory clock step can leave a leaf buffer without a load when it moves a memory's clock up a level, as in revision C's top (`clkbuf_leaf_0_htree_top_net`, run record Release 1.4). Revision D's top has none (the fill check's clock-net list: without loads 0), but the step still does not remove such a buffer.
- The wide outline was not built or signed off with the scripts of release 1.2 or later.
- `make images CONGESTION=1` draws every picture as a heat map, because make passes a command-line variable to the environment of every command that it runs: call `make images` alone.

## Building and testing

The test command, which CI runs on a clean checkout through `.ci/run`, is

    bash .ci/run

It runs, in order: `make bench` (the sign-off command's lock, design, bench, coverage and mutant checks at both levels), `make synth` (both levels with their constraint checks), `make place` (floorplan, scan, grid, placement and the partition's abstract at both levels), `make check-floorplan`, `make early` (the sign-off command's early run on each level's placed DEF, the partition in all four contexts), `make equivalence` (each synthesized netlist against the RTL), `make routed` (both levels through the clock trees, routing, fill and GDS), `make sim` (a scan shift simulation through all twenty chains of the routed netlists, and a four-state reset simulation of the RTL, the synthesized and the routed netlists in which no control output may be unknown), `make signoff-routed` (the sign-off command's slack, electrical, clocks, placement, macros, grid, routing and antenna groups on both routed levels), `make equivalence-final` (each level's routed netlist against the RTL) and `make checks` (the own reset crossing, clock, utilization, hold-cell, flat timing, spare-cell and kit-memory checks). It ends with a line `N passed, N failed`. It took 53 minutes on a clean clone of 7e92b09, alone on the machine (run ci17, 11 passed), and 47 minutes on 7aaf0e6 beside the whole sign-off whole-14 (run ci16).

`make signoff` is the whole sign-off, outside CI. From a clean checkout it builds both levels to GDS, runs the sign-off command in full on the partition in each of its four placed contexts side by side, with the simulations, the equivalence of the routed netlists and the antenna check beside them, then on the top, then the own checks, among them the reset crossing check (`make check-reset-crossing`), the timing with the metal fill (`make fill-timing`), with the PDK's newer cell Liberty (`make liberty-timing`), the chain hops (`make chain-hops`) and the strobe's first repeater (`make strobe-repeater`). Its flat timing reads the parasitics that those sign-off runs extracted. It took 100 minutes in run whole-14. A run whose clone lies beside the project's locked files judges the lock check; elsewhere it is not applicable. The outline that every target builds is the setting `outline` in `flow/settings.tcl` (compact, or wide for release 1.0's outline); make passes it to the top's sign-off. A failing run does not stop the later ones, and the target fails at the end if any of them failed. `make handoff` runs the own checks and the sign-off command's slack group on each level and context, and collects the hand-off in `build/handoff/`: both levels' GDS and netlists, sign-off's parasitics at each corner, the project's constraints with the partition's budgets, stand-alone constraints for each mode, context and corner, the partition's LEF abstract and Liberty views per corner, the H-tree script with its tap-arrival reports at each corner, and the flat timing reports. It fails unless a fresh timing session that reads only the hand-off reproduces sign-off's worst slacks with each stand-alone file (see Hand-off constraints in the [constraints notes](constraints/README.rst)).

`make release` runs the sign-off command's release bars (`--release`) on the partition in its four contexts side by side and then on the top, after the build; a release run also holds each run's main figures to `runs/signoff.csv`, which `make signoff SIGNOFF_RECORD=--record` writes.

`python3 model/gen_cases.py` regenerates the bench's cases in `tests/cases/` from the reference model. `make build/tb/sfs_tb.sv` writes the bench, the locked `tb/sfs_tb.sv` with `tb/sfs_tb.patch` applied; every target that runs the bench makes it first.

## Tools

- `signoff`, the installed sign-off command, configured in `signoff/` for both levels. Only SIGNOFF PASS is signed off.
- The team's synthesis, place-and-route, simulation and equivalence programs, whose versions, command lines and roles are in [tools/](tools/README.rst).
- OpenROAD (pictures and the floorplan check), Verilator (the bench under the sign-off command) and Python 3 with numpy (the reference model).
- The IHP SG13G2 kit in `$PDK_ROOT`, with its standard cells and SRAM macros.
