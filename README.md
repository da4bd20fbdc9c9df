# Supercell tau classifier

This repository holds one block of a Level-1 calorimeter trigger ASIC: the supercell tau
classifier for one phi quadrant, in IHP SG13G2 at 120.24 MHz (8.3167 ns, three compute cycles
per 40.08 MHz bunch crossing). Eight links of supercell Et are buffered and aligned in eight
512 x 32 two-port SRAMs, one row of 6 x 4 supercells a cycle is broadcast to six identical
classifier tiles, and the best four tau candidates of each crossing leave on the east edge. The
tile `tau_tile` is hardened once and placed six times in the top `tau_block`.

![Routed top level of run 13: SRAM banks in the west, six tiles around the spine](runs/images/block_13_final.png)

![Routed and filled tile of run 12 after its ECO, grid straps on Metal4 and Metal5](runs/images/tile_12_final.png)

The specification is doc/specification.rst, the ports and registers are in doc/interface.rst,
and the design review is doc/design_review.rst. Run records are in runs/.

## Targets and results

Figures name the run that made them and the commit it ran on. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV, 250 ps setup and 50 ps hold uncertainty, scan flops and clock gates
in, unless the row says otherwise. Sign-off figures come from the installed `signoff` command.
Run 13 is `make signoff THREADS=8 TILE_FINAL_FROM=route SIGNOFF_RECORD=--record` at commit
2c0a8aa, which finished the tile from its route stage; the ECO stage of run 12 ran on the same
routed tile in a folder of its own, and its whole sign-off run is listed as well.

| target | specification | result | run, commit |
|---|---|---|---|
| Clock, tile (sign-off, setup and hold) | 8.3167 ns met, hold met at fast | route stage: setup -0.032 ns (1 of 4,639 endpoints, a configuration clock gate), hold +0.049 ns; after the ECO: setup +0.124 ns, hold +0.068 ns | runs/13 and runs/12 (ECO), 2c0a8aa |
| Clock, top (sign-off, func and bist) | met, hold met at fast | setup -0.144 ns (2 of 6,843 endpoints, read pointers), hold met in every mode | runs/13, 2c0a8aa |
| Tile DRC, LVS, antennas, routing | no violation | all pass, 0 router markers | runs/13, runs/12 (ECO) |
| Top DRC and LVS | no violation | DRC passes; LVS finds one Metal5 short (net5852 with net5891) over an SRAM | runs/13 |
| Top routing and antennas | no violation | 6 Metal2 spacing markers at tile pins, 1 Metal5 short over an SRAM, 13 antenna nets | runs/13 |
| Latency, SRAM read address to candidate | at most 22 cycles | 19 cycles | bench workload, runs/13 |
| Throughput | at least 6.0 seeds a cycle | 6.0 | bench workload, runs/13 |
| Tile utilization (routed, as the plan defines it) | 54% | 54.22% (scripts/tile_utilization.tcl, band 53.5% to 54.5%) | runs/13 and runs/12 (ECO) |
| Tile outline | near-square | die 867.36 x 873.18 um, core 857.76 x 858.06 um (aspect 0.993) | runs/12 |
| Top outline | about 2:1 | 3911.52 x 1988.28 um (aspect 1.97) | runs/13 |
| Plain channels between tiles | at most 30 um | 29.76 um | runs/13 |
| Tile layers | signals Metal1 to Metal4, straps on Metal5 | signals Metal2 to Metal4, supply pins on Metal5 | runs/12 |
| Top layers | signals to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | signals Metal2 to Metal5, grid on TopMetal1 with Metal5 landings only | runs/13 |
| Cells, tile | about 18,000 | 21,819 synthesized (1,408 of them ties), 26,945 routed | runs/01, runs/13 |
| Cells, top's own logic | about 12,000 | 11,661 synthesized, 19,367 routed (hold buffers and diodes included) | runs/05, runs/13 |
| Scan | full scan, 2 chains a tile, 16 at the top | tile 2 x 1,134 flip-flops; top 4 own chains and 12 tile chains; scripts/scan_shift.py passes on both final netlists | runs/13 |
| Coverage | 90% of lines and branches | block 99.8% of lines, 99.3% of branches; tile 99.4% and 98.4% | signoff coverage, runs/13 |
| Mutants | 85% of 30, 70% of 20 in control | block 30 of 30; tile 30 of 30 | signoff mutants, runs/13 |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.12%, top 0.135% | runs/13 |
| DC current density | technology LEF limits | tile within the limits; the top's check stops on a current segment with no Metal4 shape in the DEF | scripts/current_density.py, runs/13 |
| Power, bench workload | none set | tile 26.85 mW, top 268.5 mW with each tile at its own figure | runs/13 |

## RTL freeze

Commit 13604de is proposed as the RTL freeze. Its RTL is that of 4dd15a4 (the last functional
change) with a simulation-only change to the collector's spacing assertion, which now waits for
the first reset. The gate-level failures of run 10 were traced to that assertion and to the bench's
score cut in two runs, not to the RTL: the tile's `seed_valid` is the same in RTL and netlist at
every cycle from the first reset. The layout of runs 12 and 13 uses these outlines, derived in the
specification ("Measured size"):

- tile: die 867.36 x 873.18 um, core 857.76 x 858.06 um, 54.22% utilization on the routed tile;
- top: 3,911.52 x 1,988.28 um (aspect 1.97), 99.91 um logic channels and 29.76 um plain channels
  between tiles.

## What is closed and what is open

Closed: the specification with its latency table, the bit-exact model with its generated cases,
the whole RTL at full size with TREES = 4, the self-checking testbench (ten runs at the block and
two runs of the tile's own bench, all passing on RTL and on both levels' netlists), coverage and
mutants in CI, constraints by mode for both levels, both levels from RTL to a streamed GDS through
`make signoff`, the tile's ECO stage, the scan shift and four-state simulations, the floorplan
check, and the scripts for flat timing, clock insertion, routed utilization, current density and
IR maps.

Open, and not signed off (each is a row of signoff/pending with its figure):

- The tile of run 13 misses setup by 0.032 ns at one configuration clock gate, because
  `make signoff` finished it from its route stage to leave time for the top. Its ECO stage meets
  setup and hold on the same routed tile (run 12), and `make signoff` without
  `TILE_FINAL_FROM=route` uses it.
- One tile net (`net4856`) reads as open in sign-off's extraction while LVS passes. Its Metal2
  route holds a 5 nm jog off the track that the detailed router left.
- The top misses setup by 0.144 ns on two read-pointer paths, whose launching leaf clock buffer
  sits behind a long wire and clocks 0.94 ns after the mean; the same tree gives port skew of
  0.75 ns against 0.5 at an ingress register and 291 ps of clock slew against 150 at the typical
  corner. Seven SRAM address pins see up to 1.19 ns of slew against their 0.6 ns limit.
- The top keeps 6 Metal2 spacing markers where a net passes a tile's pin-edge corner, one Metal5
  short over an SRAM, and 13 antenna nets.
- The top's grid has no Metal5 straps over the standard-cell areas, where the plan has them,
  because pdngen could not join the rails under them (PDN-0179). TopMetal1 joins the tiles' straps
  and the SRAMs through Metal5 landings.
- The tile is above the estimate of 18,000 cells (21,819 synthesized, 1,408 of them ties); the
  function was neither padded nor cut.
- Two tile mutants (row input valid never reset, node valid stuck at 1) are seen only by the
  tile's own bench, because the collector's row tags hide them at the block's ports. A channel read
  pointer mutant of the block is equivalent at the ports. The threshold tests expose about half of
  the single threshold-bit flips.
- The freeze and BIST runs of the bench now pass every seed score (no minimum-score cut), because
  some tree draws left too few candidates above their old cuts. The cut is still exercised by the
  reset and links runs, the vector runs and the tile's own bench.
- The own scripts on run 13: flat timing across both levels gives setup -0.268 ns (func and bist,
  the top's read pointers) and hold -0.052 ns at the fast corner (an ingress register clocked late
  against the input's reference), and fails as well on the six copies of the tile net that
  sign-off's extraction leaves open; clock insertion passes on the tile (port registers spread
  0.291 ns slow against 0.409) and fails on the top (1.338 ns); routed utilization passes at
  54.22%; current density passes on the tile and stops on the top at a Metal4 current segment
  that it finds no shape for (scripts/current_density.py reads only the DEF's own shapes).

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it needs
(scripts/install_tools.sh). It runs the model's self-test, the testbench at both levels
(`signoff run --only lock,design,bench`), coverage and mutants at the block, the tile's flow
through placement (whose placement stage fails on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed
tile and on the block's netlist, and scripts/check_floorplan.tcl, which holds the placed tile and
the block's floorplan to the floorplan and scan targets. It takes about 20 minutes on 15 cores.

| target | what it builds |
|---|---|
| `make synth-tile`, `make synth-block` | Yosys netlists under build/synth |
| `make tile-place`, `make tile-cts`, `make tile-grt`, `make tile-route`, `make tile-eco`, `make tile-final` | the tile's stages, one database each, and its GDS |
| `make tile-abstract` | the tile's LEF and its Liberty at slow, fast and typical, one corner a session |
| `make block-place`, `make block-cts`, `make block-grt`, `make block-route`, `make block-eco`, `make block-final` | the top's stages on the tile's views, and its GDS |
| `make signoff` | both levels rebuilt to GDS, the sign-off command on each, and the own scripts |
| `make ci` | the checks above |

`TILE_FINAL_FROM=route` finishes the tile from its route stage, without the ECO, and
`ALLOW_ROUTE_MARKERS=1` keeps a block route that has markers. `make signoff` sets the second,
because sign-off's own routing and DRC checks judge the markers. `SIGNOFF_RECORD=--record` makes
both sign-off runs write their figures to runs/signoff.csv, which the record check of later runs
compares with; commit the file after such a run. The tile's ECO stage routes the whole tile again
(about 55 minutes on 8 threads), because the router cannot start on a routed database here
(DRT-1010). `ABSTRACT_STAGE=place` builds the
top on views of the placed tile, written to build/tau_tile/abstract_place.

Each stage saves a database under build/ and reruns only when the content of its inputs changes.
`build/` may be a link to a cache folder; every result is rebuilt from the committed files.

Own scripts that stand beside the sign-off: scripts/scan_shift.py (a shift through every chain of
a level's netlist), scripts/xcheck.sh (a four-state Icarus run in which no control output may be
unknown after reset), scripts/check_floorplan.tcl, scripts/flat_timing.tcl (both levels' final
netlists in sta with each tile's parasitics by path, every mode, slow and fast),
scripts/clock_insertion.tcl (insertion delay and spread at port registers),
scripts/tile_utilization.tcl (the routed tile against 54%) and scripts/current_density.py (the ir
check's current files against the technology LEF's DCCURRENTDENSITY). `make own-checks` runs the
last four, each to its end, and fails if any failed. scripts/ir_map.py draws the ir check's voltage
file as a picture.

## Tools

The project needs these installed tools: Yosys (with read_slang), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 process kit under `$PDK_ROOT`. Sign-off is
the installed `signoff` command, configured in signoff/ for each level (`signoff run
signoff/tau_tile.toml`, then `signoff run signoff/tau_block.toml`); only its SIGNOFF PASS counts
as signed off. The project cannot install `signoff` itself, and CI stops with an error when it is
missing.
