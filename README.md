# Hegemone-SFS

Hegemone-SFS is the start-of-superframe acquisition subsystem of a wideband DVB-S2X demodulator, in IHP SG13G2 at 150 MHz. It takes one timing-recovered symbol per cycle, tests every symbol position under eight frequency hypotheses, locks to the superframe's start field, pulses `sof_strobe` to the carrier loop and sends one 64-bit record per superframe with the lock state, position, hypothesis, score and the four format bits. It is built as four copies of one hardened correlator partition (`sfs_corr`, two hypotheses each) around a top (`sfs_top`), with 18 SRAM macros, two for each of the eight hypotheses and two in the top. The requirements' estimate of 26 macros assumed three hypotheses per partition.

![Routed top](doc/images/sfs_top_final.png)

The picture is the routed top of commit 6ba6333 (run whole-1): the four partitions around the spine, the H-tree's trunk along the spine, the candidate table near the centre and the header buffer at the east end. Pictures of the placed levels and of the routed partition are in `doc/images/`.

The design is **signed off**: `make signoff` on a clean checkout of commit 6ba6333 (run whole-1) gave SIGNOFF PASS for the partition in all four placed contexts (ne, se, sw, nw) and for the top, and every own check passed. A second run on commit 8753801 (whole-2) gave the same verdicts and figures, and the antenna check of the assembled GDS that it added passed once its report path was fixed. Nothing is on the pending list. RTL is frozen (see the specification's section on RTL freeze).

Commit 4b0d42c (run regions-2) places each partition hypothesis in its own slice. The partition's whole sign-off gave SIGNOFF PASS in all four contexts on that layout, and every own check, flat timing and the antenna check of the assembled GDS included, passed on the top rebuilt around it. The top's own sign-off and `make signoff` from a clean checkout have not been run again since, so the top's sign-off figures below are still those of whole-1.

## Targets and results

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Cells | about 136,000 | 135,267 logic cells, 140,630 with buffers and ties (`HYP_PER_PART` = 2) | 092a8b8, synth-1 |
| Outline | at most 7 mm2, 1.3:1 | 2,908.32 x 2,237.76 um, 6.508 mm2, 1.300:1 | 25eb803, place-1 |
| Partition utilization | 63% at RTL freeze | 62.6% with scan flops before repair; 69.7% after tree, repair and hold cells | 25eb803, place-1; 4b0d42c, regions-2 |
| Setup, slow corner, sign-off extraction | met | partition +0.552 ns (all four contexts), top +0.060 ns | 4b0d42c, regions-2 (partition); 6ba6333, whole-1 (top) |
| Hold, fast corner, sign-off extraction | met | partition +0.120 ns, top +0.045 ns | 4b0d42c, regions-2 (partition); 6ba6333, whole-1 (top) |
| DRC and LVS, kit decks with the extra rules | no marker | partition clean in every context; top clean with the partitions as black boxes (24 min) | 4b0d42c, regions-2 (partition); 6ba6333, whole-1 (top) |
| Flat timing, both modes, slow and fast | met | func setup +0.003 ns, fast hold +0.060 ns, shift met; from the `clk_sym` pin setup +0.614 ns, hold +0.500 / +0.165 ns | 4b0d42c, regions-2 |
| H-tree taps | within 150 ps | 5, 3 and 2 ps at slow, typ and fast | 4b0d42c, regions-2 |
| Insertion delay | at most 5.1 ns (2.4 ns at the output registers) | 1.832 ns at most; output registers 1.629 to 1.664 ns | 4b0d42c, regions-2 |
| Skew | 0.6 ns in a partition, 0.8 ns across | 0.213 ns, 0.297 ns | 4b0d42c, regions-2 |
| SRAM clocks (R9) | 0 to 0.3 ns ahead of their registers | 0.116 to 0.191 ns at slow, 0.043 to 0.083 ns at fast, all 26 | 4b0d42c, regions-2 |
| Hold buffers | under 2% of cell area | partition 1.04%, top 1.56% | 4b0d42c, regions-2 |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.17% (ideal sources on its TopMetal1 pins), top 0.21% (on its TopMetal2 pins) | 4b0d42c, regions-2 (partition); 6ba6333, whole-1 (top) |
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
- Both levels through the clock trees, routing, fill and GDS, and the whole sign-off of every level from a clean checkout (runs/whole-signoff.rst, figures in runs/signoff.csv).
- Own checks: scan shift through all twenty chains of the routed netlists, four-state reset simulation, insertion delay, skew, SRAM clock rule, H-tree taps, utilization, hold-cell share, flat timing, and antennas across the partition edges in the assembled GDS.

Open:
- Thin margin at the top: flat setup +0.003 ns from `m_axis_tready`, a path inside the top that lost 16 ps when the top's tree followed the partitions' shorter latency.
- The top's sign-off and a clean-checkout `make signoff` with the partition's slice regions (runs/partition-regions.rst).
- The density rules have not been checked. Release runs (`--release`) were made only for the top and for the partition in context ne (both SIGNOFF PASS).
- The start field's scrambling sequence is the specification's own and has not been compared with that of the DVB-S2X edition the demodulator follows.
- In the channel between the partitions the top's TopMetal1 strap and fill cells reach up to 0.63 um beyond the north and south edges of the outline.
- The IR-drop figures take the top's TopMetal2 straps as ideal sources along their length. Fed only at both ends, they would add about 2.2% (an estimate in the integration notes).
- Thin margins at the top: flat setup +0.019 ns from `m_axis_tready`, hold from the pin +0.008 ns at the fast corner, hold cells at 1.91% of a 2% limit.
- The placer spreads each partition hypothesis over both sides of a memory row; a region per slice would remove the crossings that the tree and the ECO now work around.
- The kit's density rules are now part of DRC at both levels, and both levels' GDS carry metal and Activ fill (see the run record "Density rules and fill"). Every density rule passes but the partition's TopMetal2 minimum (TM2.c, 0.00% against 25%), since the top routes over the partitions on TopMetal2. The partition is therefore open, and at the top the command no longer takes it as a black box: the top's LVS stops on the partition and its DRC fails on off-grid pins inside the kit's memories. All three are in signoff/pending, so the whole sign-off above no longer stands as it was run.
- The fill is not extracted; its capacitance is estimated at up to 11% of the partition's and 16% of the top's wiring capacitance.
- Release runs (`--release`) were made only for the top and for the partition in context ne (both SIGNOFF PASS).

## Building and testing

The test command, which CI runs on a clean checkout through `.ci/run`, is

    bash .ci/run

It runs, in order: `make bench` (the sign-off command's lock, design, bench, coverage and mutant checks at both levels), `make synth` (both levels with their constraint checks), `make place` (floorplan, scan, grid, placement and the partition's abstract at both levels), `make check-floorplan`, `make early` (the sign-off command's early run on each level's placed DEF, the partition in all four contexts), `make equivalence` (each synthesized netlist against the RTL), `make routed` (both levels through the clock trees, routing, fill and GDS), `make sim` (a scan shift simulation through all twenty chains of the routed netlists, and a four-state reset simulation of the RTL and the synthesized netlists in which no control output may be unknown), `make signoff-routed` (the sign-off command's slack, electrical, clocks, placement, macros, grid, routing and antenna groups on both routed levels), `make equivalence-final` (each level's routed netlist against the RTL) and `make checks` (the own clock, utilization, hold-cell and flat timing checks). It ends with a line `N passed, N failed`.

`make signoff` is the whole sign-off, outside CI. From a clean checkout it builds both levels to GDS, runs the sign-off command in full on the partition in each of its four placed contexts and on the top, then the own checks, the simulations and the equivalence of the routed netlists. A failing run does not stop the later ones, and the target fails at the end if any of them failed. `make handoff` runs the own checks and the sign-off command's slack group on each level and context, and collects the hand-off in `build/handoff/`: both levels' GDS and netlists, sign-off's parasitics at each corner, the project's constraints with the partition's budgets, stand-alone constraints for each mode, context and corner, the partition's LEF abstract and Liberty views per corner, the H-tree script with its tap-arrival reports at each corner, and the flat timing reports. It fails unless a fresh timing session that reads only the hand-off reproduces sign-off's worst slacks with each stand-alone file (see Hand-off constraints in the [constraints notes](constraints/README.rst)).

`python3 model/gen_cases.py` regenerates the bench's cases in `tests/cases/` from the reference model.

## Tools

- `signoff`, the installed sign-off command, configured in `signoff/` for both levels. Only SIGNOFF PASS is signed off.
- The team's synthesis, place-and-route, simulation and equivalence programs, whose versions, command lines and roles are in [tools/](tools/README.rst).
- OpenROAD (pictures and the floorplan check), Verilator (the bench under the sign-off command) and Python 3 with numpy (the reference model).
- The IHP SG13G2 kit in `$PDK_ROOT`, with its standard cells and SRAM macros.
