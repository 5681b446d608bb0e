# Hegemone-SFS

Hegemone-SFS is the start-of-superframe acquisition subsystem of a wideband DVB-S2X demodulator, in IHP SG13G2 at 150 MHz. It takes one timing-recovered symbol per cycle, tests every symbol position under eight frequency hypotheses, locks to the superframe's start field, pulses `sof_strobe` to the carrier loop and sends one 64-bit record per superframe with the lock state, position, hypothesis, score and the four format bits. It is built as four copies of one hardened correlator partition (`sfs_corr`, two hypotheses each) around a top (`sfs_top`), with 18 SRAM macros, two for each of the eight hypotheses and two in the top. The requirements' estimate of 26 macros assumed three hypotheses per partition.

![Routed top](doc/images/sfs_top_final.png)

The picture is the routed top of commit 18d204f, whose layout release 1.0 keeps (run whole-5): the four partitions around the spine, the H-tree's trunk along the spine's centre line, the candidate table near the centre and the header buffer at the east end. The stripes over the partitions are the top's TopMetal2 straps and the routing obstructions over the partitions' TopMetal2 fill. Pictures of the placed levels and of the routed partition are in `doc/images/`.

**Release 1.0 is commit 8169a39.** On a clean checkout of 54f093f, which differs from it only in the recorded figures (runs/signoff.csv), `make signoff` gave SIGNOFF PASS for the partition in all four contexts and for the top (run whole-5), and every own check, simulation and equivalence proof passed. On two clean checkouts of 8169a39, `signoff run --release` gave SIGNOFF PASS at every level and context (run release-6), and `make signoff` followed by `make handoff` passed again (run whole-6, see runs/release-1.0.rst). The pending list is empty. The step that closed the last items gives the partition floating TopMetal2 fill in the bands that the top's straps leave free, so that it meets the kit's TopMetal2 density minimum (TM2.c) on its own, and sign-off then takes it as a clean black box at the top (runs/release-1.0.rst). RTL is frozen (see the specification's section on RTL freeze).

## Targets and results

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Cells | about 136,000 | 135,267 logic cells, 140,630 with buffers and ties (`HYP_PER_PART` = 2) | 092a8b8, synth-1 |
| Outline | at most 7 mm2, 1.3:1 | 2,908.32 x 2,237.76 um, 6.508 mm2, 1.300:1 | 25eb803, place-1 |
| Partition utilization | 63% at RTL freeze | 62.6% with scan flops before repair; 69.7% after tree, repair and hold cells | 25eb803, place-1; 4b0d42c, regions-2 |
| Setup, slow corner, sign-off extraction | met | partition +0.552 ns (all four contexts), top +0.466 ns | 54f093f, whole-5 |
| Hold, fast corner, sign-off extraction | met | partition +0.120 ns, top +0.127 ns | 54f093f, whole-5 |
| DRC and LVS, kit decks with the extra rules and density | no marker | clean at both levels; TopMetal2 density 33.49% in the partition, 54.67% in the top; the partition a clean black box at the top | 54f093f, whole-5 |
| Flat timing, both modes, slow and fast | met | func setup +0.295 ns, fast hold +0.061 ns, shift met; from the `clk_sym` pin setup +0.560 ns, hold +0.394 / +0.136 ns (slow / fast) | 54f093f, whole-5 (own checks on the flow's extraction) |
| H-tree taps | within 150 ps | 4, 3 and 2 ps at slow, typ and fast | 54f093f, whole-5 |
| Insertion delay | at most 5.1 ns (2.4 ns at the output registers) | 1.870 ns at most; output registers 1.661 to 1.747 ns | 54f093f, whole-5 |
| Skew | 0.6 ns in a partition, 0.8 ns across | 0.213 ns, 0.368 ns | 54f093f, whole-5 |
| SRAM clocks (R9) | 0 to 0.3 ns ahead of their registers | 0.120 to 0.267 ns at slow, 0.043 to 0.121 ns at fast, all 26 clock pins of the 18 macros | 54f093f, whole-5 |
| Hold buffers | under 2% of cell area | partition 1.04%, top 1.21% | 54f093f, whole-5 |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.17% (on its TopMetal1 pins); top 0.40% / 0.34% (VDD / VSS) with the TopMetal2 straps fed at both ends only | 54f093f, whole-5 |
| Throughput | at least 1.0 symbol per cycle | 1.0 (bench `workload`) | bench at every landing |
| Strobe latency | at most 24 cycles | 19 cycles | bench at every landing |
| Coverage | 90% of lines and branches | 99.7% lines, 99.2% branches | bench at every landing |
| Mutants | 26 of 30, and 14 of 20 in control | top 29/30 and 19/20, partition 28/30 and 19/20 | bench at every landing |

The run table and the records of the runs that decided something are in [runs/](runs/runs.rst).

## Status

Closed:
- Specification, interface, review table (R1 to R15) and integration notes in [doc/](doc/), with the RTL freeze and its outline.
- Bit-exact reference model and its eighteen generated cases; every start-field row's sidelobes checked (worst 3.8% of the peak).
- Full RTL of both levels, proved equal to the synthesized netlists and to the routed netlists with their stitched chains.
- Self-checking top-level testbench, twelve runs, all passing, with coverage and mutants above their bars at both levels.
- Both levels through the clock trees, routing, fill and GDS, and the whole sign-off of every level and context from a clean checkout: SIGNOFF PASS in whole-1 (6ba6333), whole-2 (8753801) and whole-5 (54f093f) (runs/whole-signoff.rst, runs/release-1.0.rst).
- Each hypothesis placed in its own slice (runs/partition-regions.rst); the record output's skid register, the input register and the ladder of input delay cells (runs/top-ports.rst); the TopMetal2 straps fed at both ends, with a routing keep-out along their edges for the kit's wide-line spacing; the partition's own TopMetal2 fill between the lines of the top's straps; the GDS inside its outline.
- Own checks: scan shift through all twenty chains of the routed netlists, four-state reset simulation, insertion delay, skew, SRAM clock rule, H-tree taps, utilization, hold-cell share, flat timing, antennas across the partition edges in the assembled GDS, and the kit's memories in both GDS files equal to the kit's layout.
- Hand-off (`make handoff`, run whole-6 on 8169a39): 72 files, and a fresh timing session that reads only the hand-off reproduced sign-off's worst setup and hold slacks with each of the 30 stand-alone constraint files.

Open:
- The fill is not extracted; its capacitance was estimated at up to 11% of the partition's and 16% of the top's wiring capacitance before the partition had TopMetal2 fill (runs/density-fill.rst), against flat setup +0.295 ns and fast hold +0.061 ns (whole-5). The estimate was not repeated for the partition's TopMetal2 fill.
- With the PDK's newer cell Liberty, setup is missed by up to 0.12 ns in the partition; sign-off and the flow use the platform's (runs/handoff-constraints.rst).
- The start field's scrambling sequence is the specification's own and has not been compared with that of the DVB-S2X edition the demodulator follows.
- The lock check is not applicable in a clone outside the project's home, which has no locked copy to compare; `signoff lock` in the project's home gave LOCK PASS.

## Building and testing

The test command, which CI runs on a clean checkout through `.ci/run`, is

    bash .ci/run

It runs, in order: `make bench` (the sign-off command's lock, design, bench, coverage and mutant checks at both levels), `make synth` (both levels with their constraint checks), `make place` (floorplan, scan, grid, placement and the partition's abstract at both levels), `make check-floorplan`, `make early` (the sign-off command's early run on each level's placed DEF, the partition in all four contexts), `make equivalence` (each synthesized netlist against the RTL), `make routed` (both levels through the clock trees, routing, fill and GDS), `make sim` (a scan shift simulation through all twenty chains of the routed netlists, and a four-state reset simulation of the RTL and the synthesized netlists in which no control output may be unknown), `make signoff-routed` (the sign-off command's slack, electrical, clocks, placement, macros, grid, routing and antenna groups on both routed levels), `make equivalence-final` (each level's routed netlist against the RTL) and `make checks` (the own clock, utilization, hold-cell, flat timing and kit-memory checks). It ends with a line `N passed, N failed`.

`make signoff` is the whole sign-off, outside CI. From a clean checkout it builds both levels to GDS, runs the sign-off command in full on the partition in each of its four placed contexts and on the top, then the own checks, the simulations and the equivalence of the routed netlists. A failing run does not stop the later ones, and the target fails at the end if any of them failed. `make handoff` runs the own checks and the sign-off command's slack group on each level and context, and collects the hand-off in `build/handoff/`: both levels' GDS and netlists, sign-off's parasitics at each corner, the project's constraints with the partition's budgets, stand-alone constraints for each mode, context and corner, the partition's LEF abstract and Liberty views per corner, the H-tree script with its tap-arrival reports at each corner, and the flat timing reports. It fails unless a fresh timing session that reads only the hand-off reproduces sign-off's worst slacks with each stand-alone file (see Hand-off constraints in the [constraints notes](constraints/README.rst)).

`make release` runs the sign-off command's release bars (`--release`) on the partition in each context and then on the top, after the build; a release run also holds each run's main figures to `runs/signoff.csv`, which `make signoff SIGNOFF_RECORD=--record` writes.

`python3 model/gen_cases.py` regenerates the bench's cases in `tests/cases/` from the reference model.

## Tools

- `signoff`, the installed sign-off command, configured in `signoff/` for both levels. Only SIGNOFF PASS is signed off.
- The team's synthesis, place-and-route, simulation and equivalence programs, whose versions, command lines and roles are in [tools/](tools/README.rst).
- OpenROAD (pictures and the floorplan check), Verilator (the bench under the sign-off command) and Python 3 with numpy (the reference model).
- The IHP SG13G2 kit in `$PDK_ROOT`, with its standard cells and SRAM macros.
