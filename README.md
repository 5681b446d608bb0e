# Hegemone-SFS

Hegemone-SFS is the start-of-superframe acquisition subsystem of a wideband DVB-S2X demodulator, in IHP SG13G2 at 150 MHz. It takes one timing-recovered symbol per cycle, tests every symbol position under eight frequency hypotheses, locks to the superframe's start field, pulses `sof_strobe` to the carrier loop and sends one 64-bit record per superframe with the lock state, position, hypothesis, score and the four format bits. It is built as four copies of one hardened correlator partition (`sfs_corr`, two hypotheses each) around a top (`sfs_top`), with 18 SRAM macros, two for each of the eight hypotheses and two in the top. The requirements' estimate of 26 macros assumed three hypotheses per partition.

![Routed top](doc/images/sfs_top_final.png)

The picture is the routed top of commit 4fc175f (run whole-4): the four partitions around the spine, the H-tree's trunk along the spine, the candidate table near the centre and the header buffer at the east end. Pictures of the placed levels and of the routed partition are in `doc/images/`.

The design is **not signed off at present**. Runs whole-1 (6ba6333) and whole-2 (8753801) gave SIGNOFF PASS at every level. Since then each partition hypothesis has its own slice, the record output has a skid register and the input register loads every cycle (two RTL changes after the freeze, each with its reason in the specification), the top's TopMetal2 straps are 10 um wide and fed at their ends, and both levels carry fill with the kit's density rules turned on. On a clean checkout of 4fc175f (run whole-4) the partition passed every check in all four contexts but the kit's TopMetal2 density minimum (TM2.c), which it cannot meet because the requirements leave TopMetal2 to the top. The top's TopMetal2 wires now keep 5 um from the wide straps, and the wide-line markers of whole-3 (TM2.bR) are gone. The top ended SIGNOFF OPEN: while the partition is open, sign-off checks inside it from the top, where LVS stops and DRC found 8,192 off-grid Metal1 pins. Those lie inside the kit's memories in the partitions, which the command does not box at the top (a tool item on signoff/pending, with the own kit-memory check standing in). The own skew check failed in whole-4 by 2 ps on the memory clock rule at the fast corner; the tree stage now keeps a 0.03 ns lead (commit c3de384), and every own check passes on that layout. Open items are on signoff/pending and below (runs/whole-signoff.rst). RTL is frozen (see the specification's section on RTL freeze).

## Targets and results

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Cells | about 136,000 | 135,267 logic cells, 140,630 with buffers and ties (`HYP_PER_PART` = 2) | 092a8b8, synth-1 |
| Outline | at most 7 mm2, 1.3:1 | 2,908.32 x 2,237.76 um, 6.508 mm2, 1.300:1 | 25eb803, place-1 |
| Partition utilization | 63% at RTL freeze | 62.6% with scan flops before repair; 69.7% after tree, repair and hold cells | 25eb803, place-1; 4b0d42c, regions-2 |
| Setup, slow corner, sign-off extraction | met | partition +0.552 ns (all four contexts), top +0.437 ns | 4fc175f, whole-4 |
| Hold, fast corner, sign-off extraction | met | partition +0.120 ns, top +0.082 ns | 4fc175f, whole-4 |
| DRC and LVS, kit decks with the extra rules and density | no marker | partition: LVS clean, DRC clean but TM2.c (TopMetal2 density 0% of 25%, pending) in every context; top: TM2.bR clean; 8,192 off-grid pins inside the partitions' renamed copies of a kit memory (stream fixed in 3f14029, not yet re-run) and LVS stopped on the open partition | 4fc175f, whole-4 |
| Flat timing, both modes, slow and fast | met | func setup +0.295 ns, fast hold +0.071 ns, shift met; from the `clk_sym` pin setup +0.687 ns, hold +0.427 / +0.143 ns (slow / fast) | 4fc175f, whole-4 (own checks on the flow's extraction) |
| H-tree taps | within 150 ps | 4, 3 and 2 ps at slow, typ and fast | 4fc175f, whole-4 |
| Insertion delay | at most 5.1 ns (2.4 ns at the output registers) | 1.848 ns at most; output registers 1.684 to 1.715 ns | 4fc175f, whole-4 |
| Skew | 0.6 ns in a partition, 0.8 ns across | 0.213 ns, 0.217 ns (0.323 ns across at c3de384) | 4fc175f, whole-4; c3de384, route-5 |
| SRAM clocks (R9) | 0 to 0.3 ns ahead of their registers | whole-4: 0.016 to 0.191 ns at slow, but -0.002 to 0.083 ns at fast (two top memories 1 and 2 ps late, a miss); at c3de384: 0.120 to 0.204 ns at slow, 0.031 to 0.083 ns at fast, all 26 clock pins of the 18 macros | 4fc175f, whole-4; c3de384, route-5 |
| Hold buffers | under 2% of cell area | partition 1.04%, top 1.08% (1.22% at c3de384) | 4fc175f, whole-4; c3de384, route-5 |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.17% (on its TopMetal1 pins); top 0.41% / 0.34% with the TopMetal2 straps fed at both ends only | 4fc175f, whole-4 |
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
- Both levels through the clock trees, routing, fill and GDS; the whole sign-off of every level from a clean checkout at 6ba6333 and 8753801 (runs/whole-signoff.rst), and of the partition at c0e8b8f and 4fc175f with the one open density item.
- Each hypothesis placed in its own slice (runs/partition-regions.rst); the record output's skid register, the input register and the ladder of input delay cells, which took the top's flat setup from +0.019 to +0.104 ns and the hold from the pin from +0.008 to +0.189 ns (runs/top-ports.rst); the TopMetal2 straps fed at both ends, with a routing keep-out along their edges for the kit's wide-line spacing (TM2.bR clean in whole-4); the GDS inside its outline.
- Own checks: scan shift through all twenty chains of the routed netlists, four-state reset simulation, insertion delay, skew, SRAM clock rule, H-tree taps, utilization, hold-cell share, flat timing, antennas across the partition edges in the assembled GDS, and the kit's memories in both GDS files equal to the kit's layout.

Open:
- The partition cannot meet the kit's TopMetal2 density minimum (TM2.c, 0.00% against 25%): the requirements have partitions use Metal1 to Metal5 and TopMetal1 and leave TopMetal2 to the top, whose straps and wires run over them; the assembled top reaches 35.97% (run fill-2). While that row is open the sign-off command does not take the partition as a black box at the top: the top's LVS stops on the partition, and its levels check is open (signoff/pending).
- The top's DRC in whole-4 found 8,192 off-grid Metal1 pins, all inside the partitions' instances of the kit's one-port memory. The top's GDS stream had given those a renamed copy of the memory; commit 907e168 keeps one copy of each kit cell, but a DRC run of the top on the new GDS (without the extra rules, probe drc-6) found the same 8,192 markers: the sign-off command boxes only the memories that the top places itself and checks inside those in the partitions. This is listed as a tool item on signoff/pending, and the own kit-memory check (`make check-kit-cells`), which shows every memory in both GDS files equal to the kit's layout, stands in.
- No whole sign-off has run on the current commit, whose top differs from whole-4's in its tree stage (memory lead, commit c3de384) and GDS stream; only the top's DRC without the extra rules and its LVS (probe drc-6) and the routed groups of CI have read it. Release runs (`--release`) of whole-4 failed at every level: the partition on TM2.c, the top on the off-grid pins. Release 1.0 has not been made.
- The fill is not extracted; its capacitance is estimated at up to 11% of the partition's and 16% of the top's wiring capacitance (runs/density-fill.rst), against flat setup +0.295 ns and fast hold +0.068 ns at c3de384.
- The stand-alone hand-off constraints reproduced sign-off's slacks on the whole-3 layouts (`make handoff` in run whole-3); `make handoff` on whole-4 stopped on the failed skew check and was not repeated. With the PDK's newer cell Liberty, setup is missed by up to 0.12 ns in the partition; sign-off and the flow use the platform's.
- The start field's scrambling sequence is the specification's own and has not been compared with that of the DVB-S2X edition the demodulator follows.

## Building and testing

The test command, which CI runs on a clean checkout through `.ci/run`, is

    bash .ci/run

It runs, in order: `make bench` (the sign-off command's lock, design, bench, coverage and mutant checks at both levels), `make synth` (both levels with their constraint checks), `make place` (floorplan, scan, grid, placement and the partition's abstract at both levels), `make check-floorplan`, `make early` (the sign-off command's early run on each level's placed DEF, the partition in all four contexts), `make equivalence` (each synthesized netlist against the RTL), `make routed` (both levels through the clock trees, routing, fill and GDS), `make sim` (a scan shift simulation through all twenty chains of the routed netlists, and a four-state reset simulation of the RTL and the synthesized netlists in which no control output may be unknown), `make signoff-routed` (the sign-off command's slack, electrical, clocks, placement, macros, grid, routing and antenna groups on both routed levels), `make equivalence-final` (each level's routed netlist against the RTL) and `make checks` (the own clock, utilization, hold-cell, flat timing and kit-memory checks). It ends with a line `N passed, N failed`.

`make signoff` is the whole sign-off, outside CI. From a clean checkout it builds both levels to GDS, runs the sign-off command in full on the partition in each of its four placed contexts and on the top, then the own checks, the simulations and the equivalence of the routed netlists. A failing run does not stop the later ones, and the target fails at the end if any of them failed. `make handoff` runs the own checks and the sign-off command's slack group on each level and context, and collects the hand-off in `build/handoff/`: both levels' GDS and netlists, sign-off's parasitics at each corner, the project's constraints with the partition's budgets, stand-alone constraints for each mode, context and corner, the partition's LEF abstract and Liberty views per corner, the H-tree script with its tap-arrival reports at each corner, and the flat timing reports. It fails unless a fresh timing session that reads only the hand-off reproduces sign-off's worst slacks with each stand-alone file (see Hand-off constraints in the [constraints notes](constraints/README.rst)).

`python3 model/gen_cases.py` regenerates the bench's cases in `tests/cases/` from the reference model.

## Tools

- `signoff`, the installed sign-off command, configured in `signoff/` for both levels. Only SIGNOFF PASS is signed off.
- The team's synthesis, place-and-route, simulation and equivalence programs, whose versions, command lines and roles are in [tools/](tools/README.rst).
- OpenROAD (pictures and the floorplan check), Verilator (the bench under the sign-off command) and Python 3 with numpy (the reference model).
- The IHP SG13G2 kit in `$PDK_ROOT`, with its standard cells and SRAM macros.
