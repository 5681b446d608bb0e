# Hegemone-SFS

Hegemone-SFS is the start-of-superframe acquisition subsystem of a wideband DVB-S2X demodulator, in IHP SG13G2 at 150 MHz. It takes one timing-recovered symbol per cycle, tests every symbol position under eight frequency hypotheses, locks to the superframe's start field, pulses `sof_strobe` to the carrier loop and sends one 64-bit record per superframe with the lock state, position, hypothesis, score and the four format bits. It is built as four copies of one hardened correlator partition (`sfs_corr`, two hypotheses each) around a top (`sfs_top`), with 26 SRAM macros.

![Placed top](doc/images/sfs_top_place.png)

The picture is the placed top of commit 25eb803 (run place-1): the four partitions around the spine, the candidate table near the centre and the header buffer at the east end.

The design is **not signed off**. It is placed at full size at both levels; clock trees, routing, GDS and the full sign-off runs are open.

## Targets and results

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Cells | about 136,000 | 135,267 logic cells, 140,630 with buffers and ties (`HYP_PER_PART` = 2) | 092a8b8, synth-1 |
| Outline | at most 7 mm2, 1.3:1 | 2,908.32 x 2,237.76 um, 6.51 mm2, 1.300:1 | 25eb803, place-1 |
| Partition utilization | 63% at RTL freeze | 62.6% at the floorplan, 65.2% placed | 25eb803, place-1 |
| Setup, slow corner, placed | WNS no worse than -0.33 ns | partition +0.469 ns in every context, top +0.112 ns (ideal clocks) | 25eb803, place-1 |
| Setup and hold, flat, extracted, both modes | met | not yet run | |
| H-tree taps | within 150 ps | not yet built | |
| Insertion delay | at most 5.1 ns (2.4 ns at the output registers) | not yet built | |
| Skew | 0.6 ns in a partition, 0.8 ns across | not yet built | |
| Hold buffers | under 2% of cell area | not yet built | |
| Static IR drop | 3% (2.0% partition, 1.0% top) | not yet run | |
| Throughput | at least 1.0 symbol per cycle | 1.0 (bench `workload`) | see the first bench record |
| Strobe latency | at most 24 cycles | 19 cycles (bench) | see the first bench record |

The run table and the records of the runs that decided something are in [runs/](runs/runs.rst).

## Status

Closed:
- Specification, interface and review table (R1 to R14) in [doc/](doc/).
- Bit-exact reference model and its eleven generated cases; every start-field row's sidelobes checked (worst 3.8% of the peak).
- Full RTL of both levels, proved equal to their synthesized netlists.
- Self-checking top-level testbench, twelve runs, all passing, with the figures above.
- Constraints by mode and level, the flow to placement at both levels, the floorplan check and the early sign-off of both levels.
- Scan shift simulation through all twenty chains of the placed netlists (19,927 flops, no wrong bit) and the four-state reset simulation (no control output unknown after any reset) on the RTL and the synthesized netlists.

Open (see `tb/pending` and the run records):
- Clock trees, the H-tree, routing, GDS, hand-off views, the full sign-off runs, flat timing and the own scripts for insertion delay, skew, taps and hold buffers.
- Coverage and mutants, and gate simulation under the sign-off command.

## Building and testing

The test command, which CI runs on a clean checkout through `.ci/run`, is

    bash .ci/run

It runs, in order: `make bench` (the sign-off command's lock, design and bench checks at both levels), `make synth` (both levels with their constraint checks), `make place` (floorplan, scan, grid, placement and the partition's abstract at both levels), `make check-floorplan`, `make early` (the sign-off command's early run on each level's placed DEF, the partition in all four contexts), `make equivalence` (each synthesized netlist against the RTL) and `make sim` (a scan shift simulation through all twenty chains of the placed netlists, and a four-state reset simulation of the RTL and the synthesized netlists in which no control output may be unknown). It ends with a line `N passed, N failed`.

`python3 model/gen_cases.py` regenerates the bench's cases in `tests/cases/` from the reference model.

## Tools

- `signoff`, the installed sign-off command, configured in `signoff/` for both levels. Only SIGNOFF PASS is signed off.
- The team's synthesis, place-and-route, simulation and equivalence programs, whose versions, command lines and roles are in [tools/](tools/README.rst).
- OpenROAD (pictures and the floorplan check), Verilator (the bench under the sign-off command) and Python 3 with numpy (the reference model).
- The IHP SG13G2 kit in `$PDK_ROOT`, with its standard cells and SRAM macros.
