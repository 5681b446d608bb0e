# Hegemone-SFS

Hegemone-SFS is the start-of-superframe acquisition subsystem of a wideband DVB-S2X demodulator, in IHP SG13G2 at 150 MHz. It takes one timing-recovered symbol per cycle, tests every symbol position under eight frequency hypotheses, locks to the superframe's start field, pulses `sof_strobe` to the carrier loop and sends one 64-bit record per superframe with the lock state, position, hypothesis, score and the four format bits. It is built as four copies of one hardened correlator partition (`sfs_corr`, two hypotheses each) around a top (`sfs_top`), with 18 SRAM macros, two for each of the eight hypotheses and two in the top. The requirements' estimate of 26 macros assumed three hypotheses per partition.

![Routed top](doc/images/sfs_top_final.png)

The picture is the routed top of release 1.1 (run whole-9): the four partitions around the spine, the H-tree's trunk along the spine's centre line, the candidate table next to the channel and the header buffer at the east end. The stripes over the partitions are the top's TopMetal2 straps and the routing obstructions over the partitions' TopMetal2 fill. Pictures of the placed levels, the routed partition and the congestion maps are in `doc/images/`.

**Release 1.1 is commit 5db9456.** It builds the compact outline, 2,682.72 x 2,063.88 um (5.537 mm2, release 1.0: 6.508 mm2), with the same RTL, function and targets. The whole sign-off of its layout gave SIGNOFF PASS for the partition in all four contexts and for the top, the release bars passed at every level and context, and the hand-off passed (runs whole-8, whole-9, release-8 and handoff-9, run record Release 1.1, which says which run covered which part on which commit). The spine was sized from the top's own needs instead of the aspect ratio, and the partition's memories were arranged afresh (the specification's Floorplan section, run record Compact outline). The pending list is empty. RTL is frozen (see the specification's section on RTL freeze).

**Release 1.0 is commit 8169a39**, the wide outline (run record Release 1.0). Check it out to build it exactly as released. The current scripts build the wide outline too, with `set outline wide` in `flow/settings.tcl`. Its partition and its top's floorplan are byte-identical to release 1.0's (run w1), and its top differs by the buffers that the 15% capacitance margin of the top's tree stage (commit 7416b31) adds. That build was not signed off, and its record check would fail, since runs/signoff.csv holds the compact outline's figures.

## Targets and results

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Cells | about 136,000 | 135,267 logic cells, 140,630 with buffers and ties (`HYP_PER_PART` = 2) | 092a8b8, synth-1 |
| Outline | at most 7 mm2, 1.3:1; own goal 5.7 mm2 | 2,682.72 x 2,063.88 um, 5.537 mm2, 1.300:1 | 7416b31, whole-9 |
| Partition utilization | 63% at RTL freeze | 62.9% with scan flops before repair; 69.4% after tree, repair and hold cells | 7416b31, whole-9 |
| Setup, slow corner, sign-off extraction | met | partition +0.434 ns (all four contexts), top +0.408 ns | f4eaf70, whole-8; 7416b31, whole-9 |
| Hold, fast corner, sign-off extraction | met | partition +0.124 ns, top +0.081 ns | f4eaf70, whole-8; 7416b31, whole-9 |
| DRC and LVS, kit decks with the extra rules and density | no marker | clean at both levels; TopMetal2 density 33.92% in the partition, 56.78% in the top; the partition a clean black box at the top | f4eaf70, whole-8; 7416b31, whole-9 |
| Flat timing, both modes, slow and fast | met | func setup +0.305 ns, fast hold +0.053 ns, shift met; from the `clk_sym` pin setup +0.570 ns, hold +0.584 / +0.206 ns (slow / fast) | 7416b31, whole-9 (own checks on sign-off's extraction) |
| H-tree taps | within 150 ps | 1 ps at slow, typ and fast | 7416b31, whole-9 |
| Insertion delay | at most 5.1 ns (2.4 ns at the output registers) | 1.891 ns at most; output registers 1.696 to 1.743 ns | 7416b31, whole-9 |
| Skew | 0.6 ns in a partition, 0.8 ns across | 0.225 ns, 0.301 ns | 7416b31, whole-9 |
| SRAM clocks (R9) | 0 to 0.3 ns ahead of their registers | 0.083 to 0.215 ns at slow, 0.016 to 0.101 ns at fast, all 26 clock pins of the 18 macros | 7416b31, whole-9 |
| Hold buffers | under 2% of cell area | partition 1.10%, top 1.03% | 7416b31, whole-9 |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.14% (on its TopMetal1 pins); top 0.38% / 0.33% (VDD / VSS) with the TopMetal2 straps fed at both ends only | f4eaf70, whole-8; 7416b31, whole-9 |
| Throughput | at least 1.0 symbol per cycle | 1.0 (bench `workload`) | bench at every landing |
| Strobe latency | at most 24 cycles | 19 cycles | bench at every landing |
| Coverage | 90% of lines and branches | 99.7% lines, 99.2% branches | bench at every landing |
| Mutants | 26 of 30, and 14 of 20 in control | top 29/30 and 19/20, partition 28/30 and 19/20 | bench at every landing |

The run table and the records of the runs that decided something are in [runs/](runs/runs.rst).

## Status

Closed:
- Specification, interface, review table (R1 to R20) and integration notes in [doc/](doc/), with the RTL freeze, both outlines and the review of the compact floorplan.
- Bit-exact reference model and its eighteen generated cases; every start-field row's sidelobes checked (worst 3.8% of the peak).
- Full RTL of both levels, proved equal to the synthesized netlists and to the routed netlists with their stitched chains.
- Self-checking top-level testbench, twelve runs, all passing, with coverage and mutants above their bars at both levels.
- Both levels through the clock trees, routing, fill and GDS, and the whole sign-off of every level and context from a clean checkout: SIGNOFF PASS in whole-1, whole-2, whole-5 and whole-6 (wide outline), and for the compact outline the partition in whole-8 and the top in whole-9.
- The compact outline (run record Compact outline): the spine sized from the top's cells and wires, slice 0's memories split between the row between the slices and the spine-facing edge, and the flat check on sign-off's basis (run record Flat path inside a partition).
- Own checks: scan shift through all twenty chains of the routed netlists, four-state reset simulation, insertion delay, skew, SRAM clock rule, H-tree taps, utilization, hold-cell share, flat timing, antennas across the partition edges in the assembled GDS, and the kit's memories in both GDS files equal to the kit's layout.
- Hand-off (`make handoff`, run handoff-9 on 5db9456): 72 files, and a fresh timing session that reads only the hand-off reproduced sign-off's worst setup and hold slacks with each of the 30 stand-alone constraint files.

Open:
- The fill is not extracted; its capacitance was estimated at up to 11% of the partition's and 16% of the top's wiring capacitance in the wide outline, before the partition had TopMetal2 fill (run record Density rules and fill). The estimate was not repeated for the compact outline.
- With the PDK's newer cell Liberty, setup is missed by up to 0.12 ns in the partition (wide outline); sign-off and the flow use the platform's (run record Hand-off constraints).
- The start field's scrambling sequence is the specification's own and has not been compared with that of the DVB-S2X edition the demodulator follows.
- `make signoff` has not run as one command on a checkout of release 1.1's layout. Its parts ran on three commits that build that layout, whole-8 for the partition's four contexts, whole-9 for the partition in ne, the top and every own check, and release-8 for the release bars (run record Release 1.1).
- The first repeater on `sof_strobe` was estimated for release 1.0's `sg13g2_buf_2` port buffer; release 1.1 drives the pin with an `sg13g2_buf_1`, and the estimate was not repeated (integration notes, Carrier loop).
- The lock check is not applicable in a clone outside the project's home, which has no locked copy to compare; `signoff lock` in the project's home gave LOCK PASS.

## Building and testing

The test command, which CI runs on a clean checkout through `.ci/run`, is

    bash .ci/run

It runs, in order: `make bench` (the sign-off command's lock, design, bench, coverage and mutant checks at both levels), `make synth` (both levels with their constraint checks), `make place` (floorplan, scan, grid, placement and the partition's abstract at both levels), `make check-floorplan`, `make early` (the sign-off command's early run on each level's placed DEF, the partition in all four contexts), `make equivalence` (each synthesized netlist against the RTL), `make routed` (both levels through the clock trees, routing, fill and GDS), `make sim` (a scan shift simulation through all twenty chains of the routed netlists, and a four-state reset simulation of the RTL and the synthesized netlists in which no control output may be unknown), `make signoff-routed` (the sign-off command's slack, electrical, clocks, placement, macros, grid, routing and antenna groups on both routed levels), `make equivalence-final` (each level's routed netlist against the RTL) and `make checks` (the own clock, utilization, hold-cell, flat timing and kit-memory checks). It ends with a line `N passed, N failed`.

`make signoff` is the whole sign-off, outside CI. From a clean checkout it builds both levels to GDS, runs the sign-off command in full on the partition in each of its four placed contexts and on the top, then the own checks, the simulations and the equivalence of the routed netlists. Its flat timing reads the parasitics that those sign-off runs extracted. The outline that every target builds is the setting `outline` in `flow/settings.tcl` (compact, or wide for release 1.0's outline); make passes it to the top's sign-off. A failing run does not stop the later ones, and the target fails at the end if any of them failed. `make handoff` runs the own checks and the sign-off command's slack group on each level and context, and collects the hand-off in `build/handoff/`: both levels' GDS and netlists, sign-off's parasitics at each corner, the project's constraints with the partition's budgets, stand-alone constraints for each mode, context and corner, the partition's LEF abstract and Liberty views per corner, the H-tree script with its tap-arrival reports at each corner, and the flat timing reports. It fails unless a fresh timing session that reads only the hand-off reproduces sign-off's worst slacks with each stand-alone file (see Hand-off constraints in the [constraints notes](constraints/README.rst)).

`make release` runs the sign-off command's release bars (`--release`) on the partition in each context and then on the top, after the build; a release run also holds each run's main figures to `runs/signoff.csv`, which `make signoff SIGNOFF_RECORD=--record` writes.

`python3 model/gen_cases.py` regenerates the bench's cases in `tests/cases/` from the reference model.

## Tools

- `signoff`, the installed sign-off command, configured in `signoff/` for both levels. Only SIGNOFF PASS is signed off.
- The team's synthesis, place-and-route, simulation and equivalence programs, whose versions, command lines and roles are in [tools/](tools/README.rst).
- OpenROAD (pictures and the floorplan check), Verilator (the bench under the sign-off command) and Python 3 with numpy (the reference model).
- The IHP SG13G2 kit in `$PDK_ROOT`, with its standard cells and SRAM macros.
