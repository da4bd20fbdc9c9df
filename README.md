# Supercell tau classifier

This repository holds one block of a Level-1 calorimeter trigger ASIC: the supercell tau
classifier for one phi quadrant, in IHP SG13G2 at 120.24 MHz (8.3167 ns, three compute cycles
per 40.08 MHz bunch crossing). Eight links of supercell Et are buffered and aligned in eight
512 x 32 two-port SRAMs, one row of 6 x 4 supercells a cycle is broadcast to six identical
classifier tiles, and the best four tau candidates of each crossing leave on the east edge. The
tile `tau_tile` is hardened once and placed six times in the top `tau_block`.

![Routed top level of release 1.2 (run 26): SRAM banks in the west, six tiles around the spine](runs/images/block_26_final.png)

The specification is doc/specification.rst, the ports and registers are in doc/interface.rst,
and the design review is doc/design_review.rst. Run records are in runs/.
The notes for placing the block on the chip are in doc/integration.rst.

## Release 1.2

Release 1.2 is the design of commit 3e683ae, from which run 26 built it (runs/26). It is release
1.1's routed top with one change made as an ECO, the registered candidate port (specification,
"Candidate output registers"; eco/README.md):

- `cand_valid[3:0]` now leave the four `cand_filled` registers through buffers only, as
  `cand_data[127:0]` already did, so that one table of the block's Liberty views holds each
  candidate output. In release 1.1 the views were optimistic at `cand_valid` by up to 1.70 ns for
  hold at slow and 0.81 ns for setup at fast; in release 1.2 the worst optimism on the other side
  is 0.1 ps at `cand_valid[2]`. The port behaviour is unchanged cycle for cycle, and the latency
  stays 19 cycles.
- The RTL change is eco/registered_candidates.patch against the released rtl/, with its bench runs
  in eco/registered_candidates_tb.patch (`make eco-rtl`, `make eco-synth`). rtl/ stays release
  1.1's.
- The layout change is flow/tau_block/candidate_patch.tcl and candidate_eco.tcl on release 1.1's
  final top (`make candidate-final`, in build/tau_block_eco). It added 15 cells (six buf_8
  repeaters on the enable branch, five and2 gates, two clock buffers, a reset buffer and a buf_4
  on the enable term), removed 8 (the four and3 gates after the registers and the four tie cells
  on their reset pins), renamed the four registers for their new reset and moved no other cell.
  It routed 32 nets (15 new, 17 whose pins changed), the router moved the wires of 5 more to
  clear its markers, and 8 nets went with the removed cells: 45 nets in all, the sign-off's
  nets_rerouted. The frozen group counts cells_added 19 and cells_removed 12, the renamed
  registers on both sides, and cells_moved 0. The repair passes found nothing to repair.
- The tile, the top's outline, pins, pin order, grid and every other cell are those of release 1.1,
  which the sign-off's frozen table checks against the released database.

Run 26 signs release 1.2 off: SIGNOFF PASS on `tau_tile` (28 checks), on release 1.1's top
`tau_block` (30) and on the ECO's top `tau_block_eco` (31), PASS under the release bars on
`tau_block_eco` (32 checks, runs/reports/release_26.txt), and every own script of both tops passes, the ECO's views with
every candidate output in one table and its scan chains at release 1.1's lengths. The tag `v1.2`
is on the records commit (local only; there is no remote to push it to).

Release 1.1 is tagged `v1.1` (commit 1d99197, design of f174ef4, run 24), and release 1.0 `v1.0`
(commit 9e6ee78, design of a1b42ac, run 21). To build either, check out its tag in a fresh clone
and run `make signoff`. `make signoff` at release 1.2 builds release 1.1's layout first, signs it
off as `tau_block` and then builds and signs off the ECO as `tau_block_eco`, so release 1.1's top is
also rebuilt there.

## Release 1.1

Release 1.1 is the design of commit f174ef4, from which run 24 built both levels (runs/24). It
changes only the top's layout from release 1.0: the same RTL, tile, tile views, outline, pins, pin
order, macro places, budgets and margins.

- The top's grid now has horizontal Metal5 straps, one on every rail over the SRAM banks, in the
  logic channels and in the margins, and one pair along each edge of the spine, each stacked onto
  its rail and joined to the TopMetal1 straps at every crossing (specification, "Layers and power
  grid"; runs/22). The straps relieve the logic channels. The worst drop of the top, now in the
  spine, goes from 0.262% to 0.209%.
- The synchronized reset reaches the tiles and the top's registers through a planned tree, with a
  `buf_4` beside each tile's `rst_n` pin, the drive at which the tile's views are characterized
  (specification, "Reset tree"). Flat recovery into the tiles goes from +0.081 ns to +2.606 ns.
- The top's ECO repairs output hold 0.05 ns stricter than sign-off, the offset of the flat reading's
  reference register. Flat hold goes from +0.012 ns to +0.043 ns.

Run 24 signed release 1.1 off: SIGNOFF PASS on both levels, PASS under the release bars on the
same databases, and every own script passed. Run 22 rebuilt release 1.0 from its tag on the current
machine with every figure of run 21 repeated, and runs 25 and 26 rebuilt release 1.1's top with every
figure of run 24 repeated before the ECO.

The hand-off views are GDS, LEF, Liberty at slow, fast and typical, netlists with and without
supply pins, SPEF at slow and fast, the SDC of each mode and the timing reports. The block's GDS
holds the tile's and the SRAMs' layouts, not references to them. Release 1.2's top views are
written by `make candidate-views` under build/views_eco/tau_block, with the tile's views of
`make views` (build/views/tau_tile).

## Targets and results

Every figure below comes from run 26, `make signoff THREADS=8 SIGNOFF_RECORD=--record` in a fresh
clone of commit 3e683ae on an empty build folder, uninterrupted (runs/26), unless the row names
another run. The top's rows are those of release 1.2's top (`tau_block_eco`); release 1.1's top
(`tau_block`), which the same run built and signed off first, repeated run 24. Timing is at the
slow corner (1.08 V, 125 C) with 5% OCV, 250 ps setup and 50 ps hold uncertainty, scan flops and
clock gates in, unless the row says otherwise. Sign-off figures come from the installed `signoff`
command.

| target | specification | result |
|---|---|---|
| Clock, tile (sign-off, setup and hold) | 8.3167 ns met, hold met at fast | setup +0.066 ns, hold +0.037 ns; SIGNOFF PASS |
| Clock, top (sign-off, func, shift and bist) | met, hold met at fast | setup +0.200 ns, hold +0.032 ns at fast, removal of `rst_n` +0.065 ns at fast in shift; the ECO's enable branch +0.69 ns; SIGNOFF PASS |
| Top clock tree (sign-off) | port skew at most 0.5 ns, clock slew at most 150 ps at typical | port skew 0.322 ns; clock slew 69.2 ps |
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
| Cells, tile | about 18,000 | 21,819 synthesized (1,408 of them ties, runs/01), 26,681 placed |
| Cells, top's own logic | about 12,000 | 11,647 synthesized (11,683 for the patched RTL), 19,069 placed |
| Scan | full scan, 2 chains a tile, 16 at the top | tile 2 x 1,134 flip-flops; top 4 own chains and 12 tile chains; scripts/scan_shift.py passes on both final netlists, and on release 1.2's top with release 1.1's chain lengths |
| Coverage | 90% of lines and branches | block 99.8% of lines, 99.3% of branches (the same on the patched RTL); tile 99.4% and 98.4% |
| Mutants | 85% of 30, 70% of 20 in control | block, tile and the patched block 100% |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.105%, top 0.209% (0.262% in release 1.0) |
| DC current density | technology LEF limits | both levels within the limits, worst 35.8% of the limit at the top (scripts/current_density.py) |
| Flat timing across the hierarchy | met in every mode | setup +0.200 ns, hold +0.036 ns at fast, recovery into the tiles +2.504 ns at slow, removal +0.355 ns at fast; every net annotated whole (scripts/flat_timing.tcl) |
| Port register insertion across the hierarchy | within 0.5 ns of the top's mean (specification) | 0.313 ns at slow, 0.241 ns at fast (scripts/clock_insertion.tcl) |
| Timing views against the layouts | never optimistic | both levels pass (scripts/compare_views.tcl), the tile's `rst_n` recovery and removal included; one table holds every candidate output of release 1.2's top, whose other side is optimistic by at most 0.1 ps (`cand_valid[2]`); release 1.1's views failed that check by up to 1.70 ns |
| Power, bench workload | none set | tile 26.13 mW, top 263.7 mW with each tile at its own figure |

## RTL freeze

Commit 13604de is proposed as the RTL freeze. Its RTL is that of 4dd15a4 (the last functional
change) with a simulation-only change to the collector's spacing assertion, which now waits for
the first reset. The gate-level failures of run 10 were traced to that assertion and to the bench's
score cut in two runs, not to the RTL: the tile's `seed_valid` is the same in RTL and netlist at
every cycle from the first reset. The layouts of runs 12 to 21 use these outlines, derived in the
specification ("Measured size"):

- tile: die 867.36 x 873.18 um, core 857.76 x 858.06 um, 54.22% utilization on the routed tile;
- top: 3,911.52 x 1,988.28 um (aspect 1.97), 99.91 um logic channels and 29.76 um plain channels
  between tiles.

## What is closed and what is open

Closed: the specification with its latency table, the bit-exact model with its generated cases,
the whole RTL at full size with TREES = 4, the self-checking testbench (ten runs at the block and
two runs of the tile's own bench, all passing on RTL and on both levels' netlists), coverage and
mutants in CI, constraints by mode for both levels, both levels from RTL to a streamed GDS through
one uninterrupted `make signoff` with both ECO stages, the hand-off views of both levels
(`make views`) with their comparison against the layouts, the scan shift and four-state
simulations, the floorplan check, and the scripts for flat timing, clock insertion, routed
utilization, current density and IR maps. Both levels and release 1.2's top are signed off in
run 26 within the outlines fixed at RTL freeze, and every own script passes. Release 1.1 closed the
layer target of the top's grid (Metal5 and TopMetal1) and the drive of the tiles' `rst_n` pins
(runs/22 and 24). Release 1.2 closed the block's views at `cand_valid[3:0]`, which one table now
holds, by a scripted ECO on release 1.1's routed top with its own sign-off, frozen table,
equivalence proof, views and checks (runs/26). The top's
setup into the SRAM capture registers, its input hold, the removal of `rst_n` in shift mode and
its port skew, which failed in run 17, were closed by the fixes of runs/19 and 20, and the tiles'
clock insertion by the clock trims of runs/20.

Open and known weak:

- The tile is above the estimate of 18,000 cells (21,819 synthesized, 1,408 of them ties); the
  function was neither padded nor cut.
- Release 1.2's patch is written on nets that the layout already has (`output_valid`'s D input
  for `final_valid && keep`), not copied gate by gate from the resynthesized netlist, whose cone
  rebuilds about 80 gates of the discard term; sign-off's equivalence check proves the layout
  against that netlist. `output_valid` stays as a register that only the scan chain and the
  collector's simulation check read, so that no chain changes length.
- In release 1.2 the `enable` port carries a `buf_8` (12.7 fF at the pin in the slow view, 3.8 fF
  before), the four valid registers clock 0.33 ns before the top's mean at slow (within the 0.5 ns
  port skew; port skew 0.322 ns), and their reset buffer hangs on a trunk net of the reset tree,
  whose nearest load is 458 um away; flat recovery into the tiles fell from +2.606 ns to
  +2.504 ns with that load.
- The sign-off's frozen table refuses an exception that no kept group sees, so the ECO's added
  gates and repeaters are named only in the configuration's comments; placement and the clock tree
  are kept with the renamed registers, their clock buffers and the removed gates excepted, and the
  goals bound the cells added, removed and moved and the nets rerouted.
- Two tile mutants (row input valid never reset, node valid stuck at 1) are seen only by the
  tile's own bench, because the collector's row tags hide them at the block's ports. A channel read
  pointer mutant of the block is equivalent at the ports. The threshold tests expose about half of
  the single threshold-bit flips.
- The freeze and BIST runs of the bench now pass every seed score (no minimum-score cut), because
  some tree draws left too few candidates above their old cuts. The cut is still exercised by the
  reset and links runs, the vector runs and the tile's own bench.
- The detailed router crashed once (a segmentation fault in pin access, `drt::FlexPA`) in the ECO
  of a trial build (runs/19); no run of `make signoff` has met it.
- The capture cycle of scan (`scan_mode` high, `scan_enable` low) is in no timed mode.
- The top's hold margin is thinner than in release 1.0: +0.031 ns from the input `link_data[135]`
  (+0.051 ns in run 21; +0.032 ns in release 1.2), and the removal of `rst_n` in shift mode +0.065 ns at fast
  (+0.278 ns). Both pass. The worst drop of the top now lies in the spine, which keeps only its
  edge pairs of Metal5 straps so that its broadcast tracks stay open.
- In a trial build (runs/22) the top's ECO aborted once in its third pass with RSZ-0074 inside
  `repair_design`, after a clock trim; the ECO of the release runs did not meet it, and it was not
  traced.
- A second draw of mutants (`signoff run --only mutants --seed 2`, beyond the default draw that is
  the bar) caught 24 of 30 on the block (80%, under the 85% bar of the default draw) and 95% in
  control; it was run again on 2026-12-22 with the same result. Its survivors have no test yet:
  7, `u_bist.read_request` stuck at 1 in the SRAM read enable; 15, `enable_q` never reset;
  16, `u_collector.crossing_open` inverted; 20, `u_read.read_enable` stuck at 1 at `B_MEN` of
  `u_sram7`; 26, a tile leaf value register never reset (`u_tile3`); 31,
  `u_collector.u_merge.old_ahead[10]` stuck at 0 in the merge order; and 98 (control),
  `u_read.read_valid` stuck at 1. By reasoning, not proof, 16 may be equivalent at the ports:
  `crossing_open` only keeps rows 1 and 2 that arrive without their row 0 after a clear from the
  output, and every clear also clears alignment, after which reads restart at a row 0.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it needs
(scripts/install_tools.sh). It runs the model's self-test, the testbench at both levels
(`signoff run --only lock,design,bench`), the same on release 1.2's patched RTL and bench
(signoff/tau_block_eco.toml), coverage and mutants at the block, the tile's flow
through placement (whose placement stage fails on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed
tile and on the block's netlist, scripts/check_floorplan.tcl, which holds the placed tile and
the block's floorplan to the floorplan, grid and scan targets, and tests/pdn/strap_over_rail.tcl,
which lays a Metal5 strap over a rail of the other net and expects the grid stage's rail check to
fail. On a clean clone it took 8 minutes on 15 cores (2026-12-22).

| target | what it builds |
|---|---|
| `make synth-tile`, `make synth-block` | Yosys netlists under build/synth |
| `make tile-place`, `make tile-cts`, `make tile-grt`, `make tile-route`, `make tile-eco`, `make tile-final` | the tile's stages, one database each, and its GDS |
| `make tile-abstract` | the tile's LEF and its Liberty at slow, fast and typical, one corner a session |
| `make block-place`, `make block-cts`, `make block-grt`, `make block-route`, `make block-eco`, `make block-final` | the top's stages on the tile's views, and its GDS |
| `make signoff` | both levels rebuilt to GDS, the sign-off command on each, the hand-off views and the own scripts, then release 1.2's ECO with its sign-off, views and checks |
| `make views` | the hand-off views of both levels from their final databases, under build/views |
| `make eco-rtl`, `make eco-synth` | release 1.2's patched RTL and bench copies under build/eco, and the patched RTL's netlist |
| `make candidate-patch`, `make candidate-eco`, `make candidate-final` | release 1.2's ECO on release 1.1's final top, under build/tau_block_eco |
| `make candidate-views`, `make candidate-checks` | release 1.2's top views under build/views_eco, and its own checks |
| `make view-check` | scripts/compare_views.tcl on the tile's abstract and the block's views |
| `make ci` | the checks above |

`TILE_FINAL_FROM=route` finishes the tile from its route stage, without the ECO, and
`ALLOW_ROUTE_MARKERS=1` keeps a block route that has markers, for a first look. `make signoff`
leaves it off (`SIGNOFF_ROUTE_MARKERS=0`), so a route or ECO with markers stops the run.
`SIGNOFF_RECORD=--record` makes both sign-off runs write their figures to runs/signoff.csv, which
the record check of later runs compares with; commit the file after such a run. The tile's ECO
stage reroutes only the nets whose pins changed, on the route stage's parasitics: extracting in the
same session rewrites every wire in a form that the installed router misreads (DRT-1010, runs/16).
The top's ECO does the same, and extracts its repaired database in a child session for the repair
on the detailed routes. `ABSTRACT_STAGE=place` builds the top on views of the placed tile, written
to build/tau_tile/abstract_place. `make signoff` runs the tile's sign-off beside the top's build
(`TILE_SIGNOFF_THREADS`, 6 by default).

Both levels' final stages add one straight segment over the wire runs of any net that the
extractor leaves in pieces (flow/split_nets.tcl, from the previous stage's SPEF), which adds no
shape, and fail after writing if a net still extracts in pieces. The extractor drops a segment
that starts where a Via1 and a Via2 stack (runs/15).

Each stage saves a database under build/ and reruns only when the content of its inputs changes.
`build/` may be a link to a cache folder; every result is rebuilt from the committed files.

Own scripts that stand beside the sign-off: scripts/scan_shift.py (a shift through every chain of
a level's netlist), scripts/xcheck.sh (a four-state Icarus run in which no control output may be
unknown after reset), scripts/check_floorplan.tcl, scripts/flat_timing.tcl (both levels' final
netlists in sta with each tile's parasitics by path and the nets across the tiles' edges joined by
scripts/stitch_spef.py, every mode, slow and fast), scripts/clock_insertion.tcl (insertion delay
at port registers across the hierarchy), scripts/compare_views.tcl (each level's Liberty views
timed against its own layout, per mode, at slow and fast),
scripts/tile_utilization.tcl (the routed tile against 54%) and scripts/current_density.py (the ir
check's current files against the technology LEF's DCCURRENTDENSITY). `make own-checks` runs the
last five, each to its end, and fails if any failed. scripts/ir_map.py draws the ir check's voltage
file as a picture. After `make signoff`, tests/views/doctored_reset_arc.sh shortens the recovery
of `rst_n` in a copy of the tile's slow view and expects scripts/compare_views.tcl to fail there.

## Tools

The project needs these installed tools: Yosys (with read_slang), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 process kit under `$PDK_ROOT`. Sign-off is
the installed `signoff` command, configured in signoff/ for each level (`signoff run
signoff/tau_tile.toml`, then `signoff run signoff/tau_block.toml`); only its SIGNOFF PASS counts
as signed off. The project cannot install `signoff` itself, and CI stops with an error when it is
missing.
