# Supercell tau classifier

This repository holds one block of a Level-1 calorimeter trigger ASIC: the supercell tau
classifier for one phi quadrant, in IHP SG13G2 at 120.24 MHz (8.3167 ns, three compute cycles
per 40.08 MHz bunch crossing). Eight links of supercell Et are buffered and aligned in eight
512 x 32 two-port SRAMs, one row of 6 x 4 supercells a cycle is broadcast to six identical
classifier tiles, and the best four tau candidates of each crossing leave on the east edge. The
tile `tau_tile` is hardened once and placed six times in the top `tau_block`.

![Routed top level of release 1.1 (run 24): SRAM banks in the west, six tiles around the spine](runs/images/block_24_final.png)

The specification is doc/specification.rst, the ports and registers are in doc/interface.rst,
and the design review is doc/design_review.rst. Run records are in runs/.
The notes for placing the block on the chip are in doc/integration.rst.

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

Run 24 signs the design off: SIGNOFF PASS on both levels, PASS under the release bars on the same
databases, and every own script passes. `make signoff` rebuilds it from a clean checkout and
`make views` writes its hand-off views under build/views.

Release 1.0 is tagged `v1.0` (commit 9e6ee78, design and flow files of a1b42ac, run 21). To build
it, check out that tag in a fresh clone and run `make signoff`. Run 22 rebuilt it that way on the
current machine with every figure of run 21 repeated.

The hand-off views are GDS, LEF, Liberty at slow, fast and typical, netlists with and without
supply pins, SPEF at slow and fast, the SDC of each mode and the timing reports. The block's GDS
holds the tile's and the SRAMs' layouts, not references to them.

## Targets and results

Every figure below comes from run 24, `make signoff THREADS=8 SIGNOFF_RECORD=--record` in a fresh
clone of commit f174ef4 on an empty build folder, uninterrupted (runs/24), unless the row names
another run. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV, 250 ps setup and 50 ps hold
uncertainty, scan flops and clock gates in, unless the row says otherwise. Sign-off figures come
from the installed `signoff` command.

| target | specification | result |
|---|---|---|
| Clock, tile (sign-off, setup and hold) | 8.3167 ns met, hold met at fast | setup +0.066 ns, hold +0.037 ns; SIGNOFF PASS |
| Clock, top (sign-off, func, shift and bist) | met, hold met at fast | setup +0.200 ns, hold +0.031 ns at fast, removal of `rst_n` +0.065 ns at fast in shift; SIGNOFF PASS |
| Top clock tree (sign-off) | port skew at most 0.5 ns, clock slew at most 150 ps at typical | port skew 0.363 ns; clock slew 69.2 ps |
| Tile DRC, LVS, antennas, routing | no violation | all pass |
| Top DRC, LVS, antennas, routing | no violation | all pass; 0 global-route overflow and 0 router markers |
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
| Cells, top's own logic | about 12,000 | 11,647 synthesized |
| Scan | full scan, 2 chains a tile, 16 at the top | tile 2 x 1,134 flip-flops; top 4 own chains and 12 tile chains; scripts/scan_shift.py passes on both final netlists |
| Coverage | 90% of lines and branches | block 99.8% of lines, 99.3% of branches; tile 99.4% and 98.4% |
| Mutants | 85% of 30, 70% of 20 in control | block and tile 100% |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.105%, top 0.209% (0.262% in release 1.0) |
| DC current density | technology LEF limits | both levels within the limits, worst 35.8% of the limit at the top (scripts/current_density.py) |
| Flat timing across the hierarchy | met in every mode | setup +0.201 ns, hold +0.043 ns at fast, recovery into the tiles +2.606 ns at slow, removal +0.355 ns at fast; every net annotated whole (scripts/flat_timing.tcl) |
| Port register insertion across the hierarchy | within 0.5 ns of the top's mean (specification) | 0.314 ns at slow, 0.241 ns at fast (scripts/clock_insertion.tcl) |
| Timing views against the layouts | never optimistic | both levels pass (scripts/compare_views.tcl), the tile's `rst_n` recovery and removal included, `cand_valid[3:0]` excepted as the integration notes say |
| Power, bench workload | none set | tile 26.13 mW, top 263.6 mW with each tile at its own figure |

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
utilization, current density and IR maps. Both levels are signed off in run 24 within the outlines
fixed at RTL freeze, and every own script passes. Release 1.1 closed the layer target of the top's
grid (Metal5 and TopMetal1) and the drive of the tiles' `rst_n` pins (runs/22 and 24). The top's
setup into the SRAM capture registers, its input hold, the removal of `rst_n` in shift mode and
its port skew, which failed in run 17, were closed by the fixes of runs/19 and 20, and the tiles'
clock insertion by the clock trims of runs/20.

Open and known weak:

- The tile is above the estimate of 18,000 cells (21,819 synthesized, 1,408 of them ties); the
  function was neither padded nor cut.
- The block's Liberty views cannot hold `cand_valid[3:0]` in one table; the integration notes tell
  you to time them from the netlist and SPEF. Release 1.2 is to register that port by an ECO on
  release 1.1's routed top. Its RTL and bench patches are in eco/ (eco/README.md), and on the
  patched copies the bench, coverage and the default mutant draw pass (`signoff run
  signoff/tau_block_eco.toml --only lock,design,bench`, `--only coverage`, `--only mutants`). The
  layout ECO, its sign-off with a frozen table and its views are not done, and its equivalence has
  not run. The patch drops the `output_valid` register, which the layout ECO must account for so
  that no scan chain changes length (design review, finding 17).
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
  (+0.051 ns in run 21), and the removal of `rst_n` in shift mode +0.065 ns at fast
  (+0.278 ns). Both pass. The worst drop of the top now lies in the spine, which keeps only its
  edge pairs of Metal5 straps so that its broadcast tracks stay open.
- In a trial build (runs/22) the top's ECO aborted once in its third pass with RSZ-0074 inside
  `repair_design`, after a clock trim; the ECO of the release runs did not meet it, and it was not
  traced.
- A second draw of mutants (`signoff run --only mutants --seed 2`, beyond the default draw that is
  the bar) caught 24 of 30 on the block (80%, under the 85% bar of the default draw). Mutants 7,
  15, 16, 20, 26, 31 and 98 of that draw survive; they have no test yet.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it needs
(scripts/install_tools.sh). It runs the model's self-test, the testbench at both levels
(`signoff run --only lock,design,bench`), coverage and mutants at the block, the tile's flow
through placement (whose placement stage fails on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed
tile and on the block's netlist, scripts/check_floorplan.tcl, which holds the placed tile and
the block's floorplan to the floorplan, grid and scan targets, and tests/pdn/strap_over_rail.tcl,
which lays a Metal5 strap over a rail of the other net and expects the grid stage's rail check to
fail. It takes about 20 minutes on 15 cores.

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
file as a picture. After `make signoff`, tests/views/doctored_reset_arc.sh shortens the recovery
of `rst_n` in a copy of the tile's slow view and expects scripts/compare_views.tcl to fail there.

## Tools

The project needs these installed tools: Yosys (with read_slang), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 process kit under `$PDK_ROOT`. Sign-off is
the installed `signoff` command, configured in signoff/ for each level (`signoff run
signoff/tau_tile.toml`, then `signoff run signoff/tau_block.toml`); only its SIGNOFF PASS counts
as signed off. The project cannot install `signoff` itself, and CI stops with an error when it is
missing.
