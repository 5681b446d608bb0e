# Hegemone-SFS

Hegemone-SFS is the start-of-superframe acquisition subsystem of a wideband DVB-S2X demodulator, in IHP SG13G2 at 150 MHz. It takes one timing-recovered symbol per cycle, tests every symbol position under eight frequency hypotheses, locks to the superframe's start field, pulses `sof_strobe` to the carrier loop and sends one 64-bit record per superframe with the lock state, position, hypothesis, score and the four format bits. It is built as four copies of one hardened correlator partition (`sfs_corr`, two hypotheses each) around a top (`sfs_top`), with 18 SRAM macros, two for each of the eight hypotheses and two in the top. The requirements' estimate of 26 macros assumed three hypotheses per partition.

![Routed top](doc/images/sfs_top_final.png)

The picture is the routed top of release 1.2 (run whole-10): the four partitions around the spine, the H-tree's trunk along the spine's centre line, the candidate table next to the channel and the header buffer at the east end. The stripes over the partitions are the top's TopMetal2 straps and the routing obstructions over the partitions' TopMetal2 fill. Pictures of the placed levels, the routed partition and the congestion maps are in `doc/images/`.

**Release 1.3 is commit 15e81f0, revision B of the top.** It adds a strobe mask, `CTRL.STROBE_MASK`, that holds `sof_strobe` low while it is set (interface specification, section Strobe mask), as a metal-only change of release 1.2's routed top through the ECO reserve: eight spare cells in three clusters, new wiring on Metal1 to Metal4 and Via1 to Via3 only, and no cell added, removed, moved or resized (specification, section Revision B). Release 1.2 is revision A and is rebuilt exactly; revision B's RTL, bench and model changes are patches in `eco/` that make applies to copies. `make signoff` ran as one command on a clean checkout and gave SIGNOFF PASS for the partition in all four contexts, for revision A's top and for revision B's top, whose frozen check found no change from Via4 up, in the base layers, the placement and the clock tree, with every own check passing on both tops (run whole-12). `make handoff` and `make release` passed on 15e81f0, revision B's top with the release bars and the record check too (runs handoff-11 and release-10). The strict antenna deck on revision B's GDS ran beside them (run antenna-1) and joined `make signoff` in a later commit, which with the other later commits changes no layout. The run record Revision B: the strobe mask by a metal-only change is the ECO note, and the run record Release 1.3 compares it with release 1.2.

**Release 1.2 is commit c5bf6ae**, revision A. It keeps release 1.1's compact outline, 2,682.72 x 2,063.88 um (5.537 mm2), its RTL, function and targets, and adds an ECO reserve of spare cells at both levels, timing with the metal fill's capacitance and a keep-out of the fill from clock and slow nets, timing with the PDK's newer cell Liberty, the partition's peak-chain budgets derived from the placed hops, and the first repeater's distance for the strobe's actual port buffer. `make signoff` ran as one command on a clean checkout of c5bf6ae and gave SIGNOFF PASS for the partition in all four contexts and for the top, the record check included, with every own check passing (run whole-11, which repeated the recorded run whole-10 of 5687e29, the same flow inputs). `make handoff` and `make release` passed on c5bf6ae (runs handoff-10 and release-9). The run record Release 1.2 has the runs and every figure against release 1.1. The pending list is empty. RTL is frozen (see the specification's section on RTL freeze).

Check out c5bf6ae to build release 1.2 alone. **Release 1.1 is commit 5db9456**, the same outline without the reserve, the fill checks or the new chain budgets (run record Release 1.1). **Release 1.0 is commit 8169a39**, the wide outline (run record Release 1.0). Check out either commit to build it exactly as released. The current scripts still build the wide outline with `set outline wide` in `flow/settings.tcl`, with the reserve and the new budgets, but that build was neither run nor signed off, and its record check would fail, since runs/signoff.csv holds the compact outline's figures.

## Targets and results

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Cells | about 136,000 | 135,267 logic cells, 140,630 with buffers and ties (`HYP_PER_PART` = 2) | 092a8b8, synth-1 |
| Outline | at most 7 mm2, 1.3:1; own goal 5.7 mm2 | 2,682.72 x 2,063.88 um, 5.537 mm2, 1.300:1 | 5687e29, whole-10 |
| Partition utilization | 63% at RTL freeze | 62.9% with scan flops before repair, 64.3% with the ECO reserve; 71.6% after tree, repair and hold cells | 5687e29, whole-10 |
| Setup, slow corner, sign-off extraction | met | partition +0.653 ns (all four contexts), top +0.429 ns | 5687e29, whole-10 |
| Hold, fast corner, sign-off extraction | met | partition +0.128 ns, top +0.085 ns | 5687e29, whole-10 |
| DRC and LVS, kit decks with the extra rules and density | no marker | clean at both levels; TopMetal2 fill 33.92% of the partition (release 1.1's top reached 56.78% with its straps, and the fill on TopMetal2 is unchanged); the partition a clean black box at the top | 5687e29, whole-10 |
| Flat timing, both modes, slow and fast | met | func setup +0.428 ns, fast hold +0.028 ns, shift met; from the `clk_sym` pin setup +0.604 ns, hold +0.462 / +0.166 ns (slow / fast) | 5687e29, whole-10 (own checks on sign-off's extraction) |
| H-tree taps | within 150 ps | 4, 3 and 2 ps at slow, typ and fast | 5687e29, whole-10 |
| Insertion delay | at most 5.1 ns (2.4 ns at the output registers) | 1.962 ns at most; output registers 1.746 to 1.802 ns | 5687e29, whole-10 |
| Skew | 0.6 ns in a partition, 0.8 ns across | 0.268 ns, 0.312 ns | 5687e29, whole-10 |
| SRAM clocks (R9) | 0 to 0.3 ns ahead of their registers | 0.098 to 0.256 ns at slow, 0.044 to 0.099 ns at fast, all 26 clock pins of the 18 macros | 5687e29, whole-10 |
| Hold buffers | under 2% of cell area | partition 1.14%, top 0.90% | 5687e29, whole-10 |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.19% / 0.15% (VDD / VSS, on its TopMetal1 pins); top 0.39% / 0.34% with the TopMetal2 straps fed at both ends only | 5687e29, whole-10 |
| Timing with the metal fill (own check) | met | bounds: partition +0.454 / +0.124 ns, top +0.216 / +0.083 ns, flat +0.215 / +0.023 ns (setup / fast hold) | 5687e29, whole-10 |
| Timing with the PDK's cell Liberty 0.1.4 (own check) | met | partition +0.419 / +0.104 ns, top +0.157 / +0.061 ns, flat +0.157 / +0.001 ns (setup / fast hold) | 5687e29, whole-10 |
| ECO reserve | the specification's section ECO reserve | 35 clusters in the partition, 30 at the top, 2.16% and 2.23% of the cell area, every register within 179 um of a cluster | 5687e29, whole-10 |
| Revision B: metal-only change | spare cells only; Via4 and above, base layers, placement and clock tree unchanged | 0 cells added, removed, moved or resized; 8 spare cells used; 27 nets rerouted (goal 27); sign-off's frozen check: 0 changes on Via4 to TopMetal2 | 94f6cfb, whole-12 |
| Revision B: timing | met, as revision A | setup +0.429 ns, hold +0.085 ns, equal to revision A; the change's paths at least +0.864 ns setup, +0.294 ns hold | 94f6cfb, whole-12 |
| Throughput | at least 1.0 symbol per cycle | 1.0 (bench `workload`) | bench at every landing |
| Strobe latency | at most 24 cycles | 19 cycles | bench at every landing |
| Coverage | 90% of lines and branches | 99.7% lines, 99.2% branches | bench at every landing |
| Mutants | 26 of 30, and 14 of 20 in control | top 29/30 and 19/20, partition 28/30 and 19/20 | bench at every landing |

The run table and the records of the runs that decided something are in [runs/](runs/runs.rst).

## Status

Closed:
- Revision B (release 1.3): the strobe mask specified, reviewed (R36 to R53), patched into copies of the RTL, bench and model, made by the ECO stage through the reserve, proved equal to the patched RTL (the project's equivalence and sign-off's), and signed off with its own configuration and every own check (run whole-12; run record Revision B: the strobe mask by a metal-only change).
- The unloaded leaf buffers of the top's tree seen in release 1.1: the memory clock step's cause found and recorded (run record Release 1.3); release 1.2 has none.
- Specification, interface, review table (R1 to R53) and integration notes in [doc/](doc/), with the RTL freeze, both outlines, the ECO reserve and the reviews of the compact floorplan, the reserve and the fill check's method.
- Bit-exact reference model and its eighteen generated cases; every start-field row's sidelobes checked (worst 3.8% of the peak).
- Full RTL of both levels, proved equal to the synthesized netlists and to the routed netlists with their stitched chains and spare cells.
- Self-checking top-level testbench, twelve runs, all passing, with coverage and mutants above their bars at both levels.
- Both levels through the clock trees, routing, fill and GDS, and the whole sign-off of every level and context from a clean checkout as one command: SIGNOFF PASS in whole-10 and whole-11 (release 1.2), and earlier in whole-1, whole-2, whole-5, whole-6 (wide outline), whole-8 and whole-9 (compact outline, in parts).
- The compact outline (run record Compact outline) and the flat check on sign-off's basis (run record Flat path inside a partition).
- ECO reserve (specification, section ECO reserve): 35 clusters of spare cells in the partition and 30 in the top's spine, their flops on the clock trees and the scan chains, checked in the placed and routed layouts.
- Timing with the metal fill (run record Timing with the metal fill): both levels and the flat design, with bounds for hold and setup, and the fill kept 1.0 um from clock and slow nets on Metal2 and Metal3.
- Timing with the PDK's newer cell Liberty (run record Timing with the PDK's newer cell Liberty): every slack positive on release 1.1's and release 1.2's layouts.
- Peak-chain budgets from the placed hops, one set for both outlines, and a check of every hop against the layout (constraints notes, section Peak chain).
- The first repeater on `sof_strobe` for the layout's `sg13g2_buf_1`: within 200 um of the pin (integration notes, section Carrier loop).
- Own checks: scan shift through all twenty chains of the routed netlists, four-state reset simulation of the RTL, the synthesized and the routed netlists, insertion delay, skew, SRAM clock rule, H-tree taps, utilization with and without the reserve, hold-cell share, the reserve in the routed layouts, flat timing, timing with the fill and with the newer Liberty, chain hops, the strobe's first repeater, antennas across the partition edges in the assembled GDS, and the kit's memories in both GDS files equal to the kit's layout.
- Hand-off (`make handoff`): the GDS, netlists, parasitics, constraints and views of both levels, and a fresh timing session that reads only the hand-off reproduced sign-off's worst setup and hold slacks with each stand-alone constraint file (run handoff-11 on 15e81f0: 105 files, 33 of them revision B's, and 36 stand-alone constraint files, 6 of them revision B's).

Open:
- The start field's scrambling sequence is the specification's own and has not been compared with that of the DVB-S2X edition the demodulator follows.
- The memory clock step of the top's tree stage leaves a leaf buffer without a load when it moves a memory up the tree (release 1.1 had two). Release 1.2 and 1.3 are frozen and have none; the fix is left for a later revision's flow (run record Release 1.3).
- Revision B: no timed netlist simulation checks the write's edge in silicon (third to fifth `clk_sym` edge), no capture patterns check the reused flop's capture, and its frozen check compares with revision A rebuilt in the same run, not with a checksum of release 1.2's masks.
- A change wider than five clusters, a magnitude compare or a new partition port is beyond the ECO reserve. Revision B used 8 of the top's 600 spare cells.
- The fill check models the fill as grounded, leaves out sideways fringe to fill on the layers above and below a wire, and does not extract the coupling between the levels (run record Timing with the metal fill, What it leaves out).
- With the PDK's newer cell Liberty the flat hold at the fast corner on the record ports is +0.001 ns in revision A and +0.006 ns in revision B (+0.028 ns with the platform's Liberty, which sign-off reads).
- The wide outline was not built or signed off with release 1.2's or 1.3's scripts.

## Building and testing

The test command, which CI runs on a clean checkout through `.ci/run`, is

    bash .ci/run

It runs, in order: `make bench` (the sign-off command's lock, design, bench, coverage and mutant checks at both levels), `make synth` (both levels with their constraint checks), `make place` (floorplan, scan, grid, placement and the partition's abstract at both levels), `make check-floorplan`, `make early` (the sign-off command's early run on each level's placed DEF, the partition in all four contexts), `make equivalence` (each synthesized netlist against the RTL), `make routed` (both levels through the clock trees, routing, fill and GDS), `make sim` (a scan shift simulation through all twenty chains of the routed netlists, and a four-state reset simulation of the RTL, the synthesized and the routed netlists in which no control output may be unknown), `make signoff-routed` (the sign-off command's slack, electrical, clocks, placement, macros, grid, routing and antenna groups on both routed levels), `make equivalence-final` (each level's routed netlist against the RTL), `make eco` (revision B's bench on its patched sources, the ECO stage on the routed top, and its netlist proved equal to the patched RTL) and `make checks` (the own clock, utilization, hold-cell, flat timing, spare-cell and kit-memory checks). It ends with a line `N passed, N failed`. It took 32 minutes on a clean clone of 15e81f0, release 1.3, on a machine busy with its release runs (run ci14, 12 passed).

`make signoff` is the whole sign-off, outside CI. From a clean checkout it builds both levels to GDS, runs the sign-off command in full on the partition in each of its four placed contexts side by side, with the simulations, the equivalence of the routed netlists and the antenna check beside them, then on revision A's top and, beside it, on revision B's top, which the ECO stage made from revision A's routed top during the partition's runs, then the own checks of revision A and of revision B, among them the timing with the metal fill (`make fill-timing`), with the PDK's newer cell Liberty (`make liberty-timing`), the chain hops (`make chain-hops`) and the strobe's first repeater (`make strobe-repeater`). Its flat timing reads the parasitics that those sign-off runs extracted. It took 89 minutes in run whole-12. A run whose clone lies beside the project's locked files (`../shared`) judges the lock check; elsewhere it is not applicable. The outline that every target builds is the setting `outline` in `flow/settings.tcl` (compact, or wide for release 1.0's outline); make passes it to the top's sign-off. A failing run does not stop the later ones, and the target fails at the end if any of them failed. `make handoff` runs the own checks and the sign-off command's slack group on each level and context, and collects the hand-off in `build/handoff/`: both levels' GDS and netlists, sign-off's parasitics at each corner, the project's constraints with the partition's budgets, stand-alone constraints for each mode, context and corner, the partition's LEF abstract and Liberty views per corner, the H-tree script with its tap-arrival reports at each corner, and the flat timing reports, with revision B's top, netlist, parasitics and stand-alone constraints in `build/handoff/revb/`. It fails unless a fresh timing session that reads only the hand-off reproduces sign-off's worst slacks with each stand-alone file (see Hand-off constraints in the [constraints notes](constraints/README.rst)).

`make release` runs the sign-off command's release bars (`--release`) on the partition in its four contexts side by side and then on both tops, after the build; a release run also holds each run's main figures to `runs/signoff.csv`, which `make signoff SIGNOFF_RECORD=--record` writes.

`python3 model/gen_cases.py` regenerates the bench's cases in `tests/cases/` from the reference model.

## Tools

- `signoff`, the installed sign-off command, configured in `signoff/` for both levels. Only SIGNOFF PASS is signed off.
- The team's synthesis, place-and-route, simulation and equivalence programs, whose versions, command lines and roles are in [tools/](tools/README.rst).
- OpenROAD (pictures and the floorplan check), Verilator (the bench under the sign-off command) and Python 3 with numpy (the reference model).
- The IHP SG13G2 kit in `$PDK_ROOT`, with its standard cells and SRAM macros.
