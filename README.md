# Supercell tau classifier

This repository holds one block of a Level-1 calorimeter trigger ASIC: the supercell tau
classifier for one phi quadrant, in IHP SG13G2 at 120.24 MHz (8.3167 ns, three compute cycles
per 40.08 MHz bunch crossing). Eight links of supercell Et are buffered and aligned in eight
512 x 32 two-port SRAMs, one row of 6 x 4 supercells a cycle is broadcast to six identical
classifier tiles, and the best four tau candidates of each crossing leave on the east edge. The
tile `tau_tile` is hardened once and placed six times in the top `tau_block`.

![Placed top level: SRAM banks in the west, six tiles around the spine](runs/images/block_place.png)

![Routed and filled tile of run 10, grid straps on Metal4 and Metal5](runs/images/tile_10_final.png)

The specification is doc/specification.rst, the ports and registers are in doc/interface.rst,
and the design review is doc/design_review.rst. Run records are in runs/.

## Targets and results

Figures name the run that made them and the commit it ran on. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV, 250 ps setup and 50 ps hold uncertainty, scan flops and clock gates
in, unless the row says otherwise. The tile's figures after routing come from the flow's own
extraction with capacitance scaled 1.12 at slow and 0.88 at fast. The top's latest figures rest on
the tile's views taken from its placement, which carry no clock tree.

| target | specification | result | run, commit |
|---|---|---|---|
| Clock, tile placed (slow, WNS) | 8.3167 ns, within 0.42 ns at placement | -0.01 ns, TNS -0.09 ns | runs/04, ff96cd7 |
| Clock, tile on global routes | met | -0.01 ns, TNS -0.01 ns, hold +0.03 ns, no overflow | runs/07, 1f50567 |
| Clock, tile routed (sign-off) | met, hold met at fast | setup -0.017 ns (1 endpoint), hold +0.007 ns | signoff run, runs/10, 4c9b2b8 |
| Tile routing | no violation | drc, lvs, routing and antenna pass; the router kept 4 markers of the tree's double-spacing rule | signoff run, runs/10 |
| Clock, top routed (func mode, extracted) | met, hold met at fast | setup +0.24 ns, hold +0.13 ns slow and -0.02 ns fast | runs/09, 4babe39 and later edits |
| Top routing | no violation | 2 Metal5 shorts over SRAMs, 9 antenna nets | runs/09, same |
| Latency, SRAM read address to candidate | at most 22 cycles | 19 cycles | bench workload, 978387a |
| Throughput | at least 6.0 seeds a cycle | 6.0 | bench workload, 978387a |
| Tile utilization (routed, as the plan defines it) | 54% | 54.8%, outside the script's band of 53.5% to 54.5% | scripts/tile_utilization.tcl on run 10 |
| Tile outline | near-square | die 860.16 x 865.62 um, core 850.56 x 850.50 um (aspect 0.994) | runs/10 |
| Top outline | about 2:1 | 3889.92 x 1973.16 um (aspect 1.97) | scripts/check_floorplan.tcl on 1f50567 |
| Plain channels between tiles | at most 30 um | 29.76 um | same |
| Tile layers | signals Metal1 to Metal4, straps on Metal5 | signals Metal2 to Metal4, supply pins on Metal5 | runs/10 |
| Top layers | signals to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | signals Metal2 to Metal5, grid on TopMetal1 with Metal5 landings only | runs/09 |
| Cells, tile | about 18,000 | 21,819 synthesized (1,408 of them ties), 26,839 routed | runs/01, runs/10 |
| Cells, top's own logic | about 12,000 | 11,661 synthesized, 18,426 routed (hold buffers and diodes included) | runs/05, runs/08 |
| Scan | full scan, 2 chains a tile, 16 at the top | tile 2 x 1,134 flip-flops; top 4 own chains and 12 tile chains | scripts/check_floorplan.tcl, scripts/scan_shift.py |
| Coverage | 90% of lines and branches | block 99.8% of lines, 99.3% of branches; tile 99.4% and 98.4% | signoff coverage, 978387a |
| Mutants | 85% of 30, 70% of 20 in control | block 30 of 30; tile 28 of 30 by the block's bench, 30 of 30 with the tile's own bench | signoff mutants, 978387a |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.12% on VDD and VSS; top not measured | signoff run, runs/10 |
| DC current density | technology LEF limits | tile within them, worst Metal1 at 19.5%; top not measured | scripts/current_density.py on runs/10 |

## RTL freeze

No commit is proposed as the RTL freeze yet. The tile's first whole sign-off run found that the
block's bench fails on the tile's gate-level netlists from an all-ones start and from one random
start (signoff/pending), which points to a register that the RTL leaves without a reset and the
valid chain depends on. Commit 4dd15a4, the last RTL change, becomes the candidate once that is
found to lie elsewhere, or its successor once it is fixed. The layout uses these outlines, derived
in the specification ("Measured size"):

- tile: die 860.16 x 865.62 um, core 850.56 x 850.50 um, 54.8% utilization on the routed tile;
- top: 3,889.92 x 1,973.16 um (aspect 1.97), 99.91 um logic channels and 29.76 um plain channels
  between tiles.

## What is closed and what is open

Closed: the specification with its latency table, the bit-exact model with its generated cases,
the whole RTL at full size with TREES = 4, the self-checking testbench (ten runs at the block and
two runs of the tile's own bench, all passing), coverage and mutants in CI, constraints by mode for
both levels, the tile through detailed routing, fill and a streamed GDS with its views at three
corners, the top through its clock tree, routing, a hold ECO, fill and a streamed GDS on the placed
tile's views, the scan shift and four-state simulations, the floorplan check, and the scripts for
flat timing, clock insertion, routed utilization and current density.

Open, and not signed off:

- Neither level has passed a whole `signoff run`. The tile's first whole run (on the tile of run
  10, without its ECO) failed gatesim, parasitics, slack, electrical and record, each listed in
  signoff/pending with its figure. The top has not yet been through a whole run.
- The block's bench fails on the tile's gate-level netlists from an all-ones start, and in two runs
  from a random start. The cause is not yet traced.
- The tile keeps four Metal2 spacing markers at one gated clock's root net, whose global route
  crosses a row of abutting cells on Metal2 with the tree's double-spacing rule, and misses setup by
  0.080 ns at a clock gate and hold by 0.022 ns. The ECO stage that mends both stops when the
  router, started in a new session on the routed database, reads skewed wires at port pins
  (DRT-1010). The likely fix is to drop the tree's spacing rule on the clock roots before detailed
  routing, which needs a new detailed route of the tile. Sign-off reads the setup miss as
  0.017 ns, and 47 of the tile's input ports are not buffered.
- The tile is at 54.8% on the routed tile, 0.8 points over the specification's 54%.
- The top's latest run rests on the placed tile's views and an older test stream of the tile. It
  is being rebuilt on the routed tile's views, whose clock insertion (1.45 to 1.97 ns slow, 0.63 to
  0.87 ns fast) its tree must allow for.
- The top's grid has no Metal5 straps over the standard-cell areas, where the plan has them,
  because pdngen could not join the rails under them (PDN-0179). TopMetal1 joins the tiles' straps
  and the SRAMs through Metal5 landings.
- The tile is above the estimate of 18,000 cells (21,819 synthesized, 1,408 of them ties); the
  function was neither padded nor cut.
- Two tile mutants (row input valid never reset, node valid stuck at 1) are seen only by the
  tile's own bench, because the collector's row tags hide them at the block's ports. A channel read
  pointer mutant of the block is equivalent at the ports. The threshold tests expose about half of
  the single threshold-bit flips.
- Flat timing, clock insertion and current density have run only on stand-ins (global routes,
  estimated parasitics), not on the sign-off parasitics of both routed levels.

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
because sign-off's own routing and DRC checks judge the markers. `ABSTRACT_STAGE=place` builds the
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
last four.

## Tools

The project needs these installed tools: Yosys (with read_slang), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 process kit under `$PDK_ROOT`. Sign-off is
the installed `signoff` command, configured in signoff/ for each level (`signoff run
signoff/tau_tile.toml`, then `signoff run signoff/tau_block.toml`); only its SIGNOFF PASS counts
as signed off. The project cannot install `signoff` itself, and CI stops with an error when it is
missing.
