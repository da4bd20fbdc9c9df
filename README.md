# Supercell tau classifier

This repository holds one block of a Level-1 calorimeter trigger ASIC: the supercell tau
classifier for one phi quadrant, in IHP SG13G2 at 120.24 MHz (8.3167 ns, three compute cycles
per 40.08 MHz bunch crossing). Eight links of supercell Et are buffered and aligned in eight
512 x 32 two-port SRAMs, one row of 6 x 4 supercells a cycle is broadcast to six identical
classifier tiles, and the best four tau candidates of each crossing leave on the east edge. The
tile `tau_tile` is hardened once and placed six times in the top `tau_block`.

![Routed top level of release 1.3 before the candidate ECO (run 28): SRAM banks in the west, six tiles around the spine](runs/images/block_28_final.png)

The current release is 1.3 (tag `v1.3`). It keeps release 1.2's layout, release 1.1's top with the
registered candidate port added as an ECO, and adds the capture cycle of scan to the sign-off of
both levels as a fourth mode, `capture`. The history of releases 1.0 to 1.3, with their commits,
tags, runs and how to build each again, is in doc/releases.rst. The specification is
doc/specification.rst, the ports and registers are in doc/interface.rst, the notes for placing the
block on the chip are in doc/integration.rst, and the design review is doc/design_review.rst. Run
records are in runs/.

## Targets and results

Every figure below comes from run 28, `make signoff THREADS=8 SIGNOFF_RECORD=--record` in a fresh
clone of commit 4f763e9 on an empty build folder, uninterrupted (runs/28_release.rst), unless the
row names another run. The top's rows are those of release 1.3's top (`tau_block_eco`). Release
1.1's top (`tau_block`), which the same run built and signed off first, repeated run 24. Run 28
repeats every figure that run 26 recorded, and run 27 had rebuilt run 26's netlists and DEFs byte
for byte. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV, 250 ps setup and 50 ps hold
uncertainty, scan flops and clock gates in, unless the row says otherwise. Sign-off figures come
from the installed `signoff` command.

| target | specification | result |
|---|---|---|
| Clock, tile (sign-off, func, shift and capture) | 8.3167 ns met, hold met at fast | setup +0.066 ns, hold +0.037 ns; capture setup +20.250 ns, hold +0.037 ns; SIGNOFF PASS, and PASS under `--release` |
| Clock, top (sign-off, func, shift, bist and capture) | met, hold met at fast | setup +0.200 ns, hold +0.032 ns at fast, removal of `rst_n` +0.065 ns at fast in shift and capture; capture setup +16.299 ns; SIGNOFF PASS, and PASS under `--release` |
| Top clock tree (sign-off) | port skew at most 0.5 ns in func and bist (1.2 ns in shift and capture), clock slew at most 150 ps at typical | port skew 0.313 ns in func and bist, 0.322 ns in shift and capture; clock slew 69.2 ps |
| Tile DRC, LVS, antennas, routing | no violation | all pass |
| Top DRC, LVS, antennas, routing | no violation | all pass; 0 global-route overflow and 0 router markers |
| ECO of release 1.2 (sign-off frozen and goals) | ports, pins, pin order, outline, TopMetal1 and TopVia1 unchanged; no other cell moved | frozen passes; 15 cells added and 4 registers renamed (19 added in the count), 8 removed (12), 0 moved, 45 nets rerouted; equivalence with the patched RTL's netlist proved |
| Slew, capacitance, fanout | kit and macro limits | both levels pass |
| Latency, SRAM read address to candidate | at most 22 cycles | 19 cycles (bench workload) |
| Throughput | at least 6.0 seeds a cycle | 6.0 (bench workload) |
| Tile utilization (routed, as the plan defines it) | 54% | 53.78% (scripts/tile_utilization.tcl, band 53.5% to 54.5%) |
| Tile outline | near-square | die 867.36 x 873.18 um, core 857.76 x 858.06 um (aspect 0.993) |
| Top outline | about 2:1 | 3,911.52 x 1,988.28 um (aspect 1.97) |
| Plain channels between tiles | at most 30 um | 29.76 um |
| Tile layers | signals Metal1 to Metal4, straps on Metal5 | signals Metal2 to Metal4, supply pins on Metal5 |
| Top layers | signals to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | signals Metal2 to Metal5, grid of horizontal Metal5 and vertical TopMetal1 straps |
| Cells, tile | about 18,000 | 21,819 synthesized with 1,408 ties (specification, "Measured size"; run 28 records 22,733), 26,681 placed |
| Cells, top's own logic | about 12,000 | 11,647 synthesized (11,683 for the patched RTL), 19,069 placed |
| Scan | full scan, 2 chains a tile, 16 at the top; shift and capture timed | tile 2 x 1,134 flip-flops; top 4 own chains and 12 tile chains; scripts/scan_shift.py passes on both final netlists, and on release 1.3's top with release 1.1's chain lengths; `scan_enable` around the capture edge +14.760 ns setup, +0.232 ns hold (hand-off reports) |
| Coverage | 90% of lines and branches | block 99.8% of lines, 99.3% of branches (the same on the patched RTL); tile 99.4% and 98.4% |
| Mutants | 85% of 30, 70% of 20 in control | default draw: block, tile and the patched block 100%; second draw 86.7%, third draw 96.7% by the bench, and 100% of both with the survivors proven equivalent, most in functional mode only (runs/reports/mutant_draws_13.txt, tests/proof/) |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.105%, top 0.209% (0.262% in release 1.0, run 21) |
| DC current density | technology LEF limits | both levels within the limits, worst 35.8% of the limit at the top (scripts/current_density.py) |
| Flat timing across the hierarchy | met in every mode | in all four modes setup +0.200 ns, hold +0.036 ns at fast, recovery into the tiles +2.504 ns at slow, removal +0.355 ns at fast; every net annotated whole (scripts/flat_timing.tcl) |
| Port register insertion across the hierarchy | within 0.5 ns of the top's mean (specification) | 0.313 ns at slow, 0.269 ns at typical, 0.241 ns at fast (scripts/clock_insertion.tcl) |
| Timing views against the layouts | never optimistic | both levels pass (scripts/compare_views.tcl), the tile's `rst_n` recovery and removal included; one table holds every candidate output of release 1.2's top, whose other side is optimistic by at most 0.1 ps (`cand_valid[2]`); release 1.1's views failed that check by up to 1.70 ns on run 24's databases |
| Power, bench workload | none set | tile 26.13 mW, top 263.7 mW with each tile at its own figure |

## What is closed and what is open

Closed:

- The specification with its latency table, the bit-exact model with its generated cases, the
  whole RTL at full size with TREES = 4, and the self-checking testbench (ten runs at the block
  and two of the tile's own bench, passing on RTL and on both levels' netlists), with coverage and
  mutants in CI.
- Both levels from RTL to a streamed GDS in one uninterrupted `make signoff`, with their hand-off
  views, signed off in run 28 within the outlines fixed at RTL freeze, and every own script passing.
- Release 1.1 closed the top grid's layers (Metal5 and TopMetal1) and the drive of the tiles'
  `rst_n` pins (runs/22_supply_straps_reset_tree.rst, runs/24_release.rst). Release 1.2 closed
  the block's views at `cand_valid[3:0]`, which one table now holds, by a scripted ECO with its
  own sign-off (runs/26_release.rst). Release 1.3 timed the capture cycle of scan as the mode
  `capture` at both levels, in sign-off, flat timing and the views, and it adds no path that
  `func` and `shift` do not already bound (runs/28_release.rst).

Open, in short (doc/releases.rst lists every known weakness with its figure and run, under
"Known weaknesses"):

- Draws of mutants beyond the default one leave survivors that no bench case at the ports
  reaches. tests/proof/ proves each of them equivalent at the ports from reset, two for every input
  and the rest only with the scan inputs low, as in functional operation (doc/releases.rst, Known
  weaknesses).
- The top's hold (+0.032 ns) and the removal of `rst_n` in shift and capture (+0.065 ns) pass with
  thinner margins than in release 1.0 (+0.051 ns and +0.278 ns, run 21).
- The SRAM macros run in scan with MEN and BIST_EN from scan flops (design review, finding 19), so
  a pattern must treat them as black boxes. No simulation applies a capture edge, and the edges of
  `scan_enable` are timed only in the hand-off reports.
- The tile is above the estimate of 18,000 cells.

## Building and testing

The test command is `make ci`. `.ci/run` installs what it needs (scripts/install_tools.sh) and
then calls it. It runs:

- the model's self-test;
- the testbench at both levels (`signoff run --only lock,design,bench`), and coverage and mutants
  at the block;
- the tile's flow through placement, whose placement stage fails on an unconstrained endpoint, a
  constraint that matches nothing, an illegal macro or an unconnected supply;
- `signoff run --early` on the placed tile and on the block's netlist;
- scripts/check_floorplan.tcl, which holds the placed tile and the block's floorplan to the
  floorplan, grid and scan targets, and tests/pdn/strap_over_rail.tcl, which lays a Metal5 strap
  over a rail of the other net and expects the grid stage's rail check to fail.

On a clean clone of the release 1.3 records it took 10 minutes on 15 cores (2026-12-23). The main make targets are these:

| target | what it builds |
|---|---|
| `make synth-tile`, `make synth-block` | Yosys netlists under build/synth |
| `make tile-place` ... `make tile-final` | the tile's stages (place, cts, grt, route, eco, final), one database each, and its GDS |
| `make tile-abstract` | the tile's LEF and Liberty at slow, fast and typical |
| `make block-place` ... `make block-final` | the top's stages on the tile's views, and its GDS |
| `make views` | the hand-off views of both levels under build/views |
| `make own-checks`, `make view-check` | the own scripts on the built levels, or the view check alone |
| `make signoff` | every level rebuilt and signed off, with views, own scripts and path excerpts |
| `make path-excerpts RUN=N` | the worst setup and hold path of each level, mode and corner under runs/reports/ |
| `make release-checks` | `signoff run --release` on the tile and the top, on the databases of `make signoff` |
| `make prove` | the equivalence proofs of surviving mutants in tests/proof/, outside CI |
| `make ci` | the checks above |

`make signoff` rebuilds both levels to GDS, runs the `signoff` command on each, writes the hand-off
views, runs the own scripts and excerpts the worst paths. It fails at the end if any step failed,
and only SIGNOFF PASS counts. The tile's sign-off runs beside the top's build. These variables change
it:

| variable | effect |
|---|---|
| `THREADS` | threads of each tool (4 by default, 8 in the release runs) |
| `TILE_SIGNOFF_THREADS` | threads of the tile's sign-off beside the top's build (6 by default) |
| `SIGNOFF_RECORD=--record` | the sign-off runs write their figures to runs/signoff.csv, which the record check of later runs compares with; commit the file after such a run |
| `ALLOW_ROUTE_MARKERS=1` | keeps a block route that has markers, for a first look; `make signoff` leaves it off, so a route or ECO with markers stops the run |
| `TILE_FINAL_FROM=route` | finishes the tile from its route stage, without the ECO |
| `ABSTRACT_STAGE=place` | builds the top on views of the placed tile (build/tau_tile/abstract_place) |

Each stage saves a database under build/ and reruns only when the content of its inputs changes.
build/ may be a link to a cache folder, and every result is rebuilt from the committed files.

The hand-off views are GDS, LEF, Liberty at slow, fast and typical, netlists with and without
supply pins, SPEF at slow and fast, the SDC of each mode and the timing reports. The block's GDS
holds the tile's and the SRAMs' layouts, not references to them. Releases 1.2 and 1.3 wrote their
top's views from the ECO's layout, with the flow of their own commits (doc/releases.rst).

The own scripts stand beside the sign-off:

| script | what it checks |
|---|---|
| scripts/scan_shift.py | a shift through every chain of a level's netlist |
| scripts/xcheck.sh | a four-state Icarus run in which no control output may be unknown after reset |
| scripts/check_floorplan.tcl | the floorplans against the floorplan, grid and scan targets |
| scripts/flat_timing.tcl | both levels' final netlists in sta, every mode at slow and fast, with each tile's parasitics and the nets across the tiles' edges joined by scripts/stitch_spef.py |
| scripts/clock_insertion.tcl | insertion delay at port registers across the hierarchy |
| scripts/compare_views.tcl | each level's Liberty views timed against its own layout, per mode, at slow and fast |
| scripts/tile_utilization.tcl | the routed tile against 54% |
| scripts/current_density.py | the ir check's current files against the technology LEF's DCCURRENTDENSITY |
| scripts/ir_map.py | draws the ir check's voltage file as a picture |

`make own-checks` runs flat timing, clock insertion, the view check, utilization and current
density, each to its end, and fails if any failed. After `make signoff`,
tests/views/doctored_reset_arc.sh shortens the recovery of `rst_n` in a copy of the tile's slow
view and expects scripts/compare_views.tcl to fail there.

## Tools

The project needs these installed tools: Yosys (with read_slang), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 process kit under `$PDK_ROOT`. Sign-off is
the installed `signoff` command, configured in signoff/ for each level (`signoff run
signoff/tau_tile.toml`, then `signoff run signoff/tau_block.toml`); only its SIGNOFF PASS counts
as signed off. The project cannot install `signoff` itself, and CI stops with an error when it is
missing.
