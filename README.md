# Supercell tau classifier

This repository holds one block of a Level-1 calorimeter trigger ASIC: the supercell tau
classifier for one phi quadrant, in IHP SG13G2 at 120.24 MHz (8.3167 ns, three compute cycles
per 40.08 MHz bunch crossing). Eight links of supercell Et are buffered and aligned in eight
512 x 32 two-port SRAMs, one row of 6 x 4 supercells a cycle is broadcast to six identical
classifier tiles, and the best four tau candidates of each crossing leave on the east edge. The
tile `tau_tile` is hardened once and placed six times in the top `tau_block`.

![Routed top level of run 17: SRAM banks in the west, six tiles around the spine](runs/images/block_17_final.png)

The specification is doc/specification.rst, the ports and registers are in doc/interface.rst,
and the design review is doc/design_review.rst. Run records are in runs/.
The notes for placing the block on the chip are in doc/integration.rst.

## Targets and results

Every figure below comes from run 17, `make signoff THREADS=8 SIGNOFF_RECORD=--record` in a fresh
clone of commit ec531f1 on an empty build folder, uninterrupted (runs/17), unless the row names
another run. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV, 250 ps setup and 50 ps hold
uncertainty, scan flops and clock gates in, unless the row says otherwise. Sign-off figures come
from the installed `signoff` command. The tile is signed off (SIGNOFF PASS, and PASS under the
release bars); the top is not (SIGNOFF FAIL on slack and clocks).

| target | specification | result |
|---|---|---|
| Clock, tile (sign-off, setup and hold) | 8.3167 ns met, hold met at fast | setup +0.066 ns, hold +0.037 ns; SIGNOFF PASS |
| Clock, top (sign-off, func, shift and bist) | met, hold met at fast | setup -0.135 ns (59 endpoints, SRAM read into the capture registers); hold -0.126 ns at slow (3 link inputs), removal -0.180 ns at slow and -0.018 ns at fast in shift (`rst_n`); func hold at fast +0.003 ns |
| Top clock tree (sign-off) | port skew at most 0.5 ns, clock slew at most 150 ps at typical | port skew 0.578 ns (1 of 506 port registers, `output_valid`); clock slew 134.9 ps |
| Tile DRC, LVS, antennas, routing | no violation | all pass |
| Top DRC, LVS, antennas, routing | no violation | all pass; 0 global-route overflow and 0 router markers before sign-off |
| Slew, capacitance, fanout | kit and macro limits | both levels pass |
| Latency, SRAM read address to candidate | at most 22 cycles | 19 cycles (bench workload) |
| Throughput | at least 6.0 seeds a cycle | 6.0 (bench workload) |
| Tile utilization (routed, as the plan defines it) | 54% | 53.78% (scripts/tile_utilization.tcl, band 53.5% to 54.5%) |
| Tile outline | near-square | die 867.36 x 873.18 um, core 857.76 x 858.06 um (aspect 0.993) |
| Top outline | about 2:1 | 3,911.52 x 1,988.28 um (aspect 1.97) |
| Plain channels between tiles | at most 30 um | 29.76 um |
| Tile layers | signals Metal1 to Metal4, straps on Metal5 | signals Metal2 to Metal4, supply pins on Metal5 |
| Top layers | signals to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | signals Metal2 to Metal5, grid on TopMetal1 with Metal5 landings only (missed, see below) |
| Cells, tile | about 18,000 | 21,819 synthesized (1,408 of them ties, runs/01), 26,681 placed |
| Cells, top's own logic | about 12,000 | 11,647 synthesized |
| Scan | full scan, 2 chains a tile, 16 at the top | tile 2 x 1,134 flip-flops; top 4 own chains and 12 tile chains; scripts/scan_shift.py passes on both final netlists |
| Coverage | 90% of lines and branches | block 99.8% of lines, 99.3% of branches; tile 99.4% and 98.4% |
| Mutants | 85% of 30, 70% of 20 in control | block and tile 100% |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.105%, top 0.230% |
| DC current density | technology LEF limits | both levels within the limits, worst 35.8% on a tile's Metal5 strap at the top (scripts/current_density.py) |
| Flat timing across the hierarchy | met in every mode | setup -0.135 ns (the top's capture path), hold -0.020 ns at fast in shift (`rst_n`); every net annotated whole (scripts/flat_timing.tcl) |
| Port register insertion across the hierarchy | within 0.5 ns of the top's mean (specification) | 0.578 ns at slow, 0.276 ns at fast (scripts/clock_insertion.tcl) |
| Power, bench workload | none set | tile 26.13 mW, top 263.7 mW with each tile at its own figure |

## RTL freeze

Commit 13604de is proposed as the RTL freeze. Its RTL is that of 4dd15a4 (the last functional
change) with a simulation-only change to the collector's spacing assertion, which now waits for
the first reset. The gate-level failures of run 10 were traced to that assertion and to the bench's
score cut in two runs, not to the RTL: the tile's `seed_valid` is the same in RTL and netlist at
every cycle from the first reset. The layouts of runs 12 to 17 use these outlines, derived in the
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
utilization, current density and IR maps. The tile is signed off: run 17's sign-off of `tau_tile`
gave SIGNOFF PASS, under the release bars too, and its own scripts pass. The top's antennas, its
routing (no overflow, no marker) and its clock slew were closed in run 17, so `make signoff` no
longer keeps router markers (`SIGNOFF_ROUTE_MARKERS=0`; run 17 had none to keep).

Open: the top is not signed off, and release 1.0 is not cut until it is. Each miss is a row of
signoff/pending with its figure.

- Setup into the SRAM capture registers misses by 0.135 ns at slow (59 endpoints, all behind
  `u_sram6`). The read access takes 6.94 ns of the period, and the read gate's branch and the
  capture registers' branch part at the clock root, so the derates act on both whole clock paths.
  The tree stage now hangs the read gates 0.3 ns ahead of the mean. Trials on run 17's placement
  gave +0.078 ns and, with the fixes below, +0.420 ns of setup in sign-off's timing group (runs/18).
- Hold at three link inputs misses by 0.126 ns at slow. The ECO read the port budgets before the
  routed parasitics, which referred them to a register 0.15 ns later than sign-off's. The ECO now
  reads them again with each set of parasitics; on run 17's route that gave +0.010 ns. In the
  combined trial one input ended 0.034 ns short, because the antenna rounds route link inputs again
  after the last hold check (runs/18).
- Removal of `rst_n` at the reset synchronizer misses by 0.180 ns in shift mode at slow (0.018 ns
  at fast; also in scripts/flat_timing.tcl). With `scan_mode` high `rst_n` is an ordinary input, but
  the ECO repairs hold only in the functional mode, where `rst_n` has no hold check. Not fixed yet.
- Port skew at `u_collector.output_valid` is 0.578 ns against 0.5 (also in
  scripts/clock_insertion.tcl). The tree builder hung it on a branch buffer 2.4 mm away. A buffer
  halfway along that wire (run 17) mended its edge but left it late; a copy of its nearest leaf
  (the current flow) left it 0.607 ns early in the combined trial, because that leaf was itself
  off the mean. Not fixed yet.
- The fixes above have not yet run together through a whole `make signoff`.
- The top's grid is TopMetal1 alone, not Metal5 and TopMetal1 as the layer target asks. The
  specification states the grid as built and why (PDN-0179). At the 75.6 um pitch the top's drop
  is 0.230% against its 2.0% and current density at most 35.8% of the limit (run 17).
- The tile is above the estimate of 18,000 cells (21,819 synthesized, 1,408 of them ties); the
  function was neither padded nor cut.
- Two tile mutants (row input valid never reset, node valid stuck at 1) are seen only by the
  tile's own bench, because the collector's row tags hide them at the block's ports. A channel read
  pointer mutant of the block is equivalent at the ports. The threshold tests expose about half of
  the single threshold-bit flips.
- The freeze and BIST runs of the bench now pass every seed score (no minimum-score cut), because
  some tree draws left too few candidates above their old cuts. The cut is still exercised by the
  reset and links runs, the vector runs and the tile's own bench.
- doc/integration.rst still quotes run 15 for insertion delays, port slacks, power, drop and its
  open items; its pins and straps are those of run 17's floorplan.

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
| `make signoff` | both levels rebuilt to GDS, the sign-off command on each, the hand-off views and the own scripts |
| `make views` | the hand-off views of both levels from their final databases, under build/views |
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
file as a picture.

## Tools

The project needs these installed tools: Yosys (with read_slang), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 process kit under `$PDK_ROOT`. Sign-off is
the installed `signoff` command, configured in signoff/ for each level (`signoff run
signoff/tau_tile.toml`, then `signoff run signoff/tau_block.toml`); only its SIGNOFF PASS counts
as signed off. The project cannot install `signoff` itself, and CI stops with an error when it is
missing.
