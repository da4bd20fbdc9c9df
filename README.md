# Supercell tau classifier

This repository holds one block of a Level-1 calorimeter trigger ASIC: the supercell tau
classifier for one phi quadrant, in IHP SG13G2 at 120.24 MHz (8.3167 ns, three compute cycles
per 40.08 MHz bunch crossing). Eight links of supercell Et are buffered and aligned in eight
512 x 32 two-port SRAMs, one row of 6 x 4 supercells a cycle is broadcast to six identical
classifier tiles, and the best four tau candidates of each crossing leave on the east edge. The
tile `tau_tile` is hardened once and placed six times in the top `tau_block`.

![Placed top level: SRAM banks in the west, six tiles around the spine](runs/images/block_place.png)

The specification is doc/specification.rst, the ports and registers are in doc/interface.rst,
and the design review is doc/design_review.rst. Run records are in runs/.

## Targets and results

Figures name the run that made them and the commit it ran on. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV, 250 ps setup and 50 ps hold uncertainty, scan flops and clock gates
in, unless the row says otherwise. Figures before routing are estimates: the block's rest on the
tile's abstract taken from its placement, and no level has been extracted yet.

| target | specification | result | run, commit |
|---|---|---|---|
| Clock, tile placed (slow, WNS) | 8.3167 ns, within 0.42 ns at placement | -0.01 ns, TNS -0.09 ns | runs/04, ff96cd7 |
| Clock, tile after the tree | met | -0.02 ns setup, +0.02 ns hold at fast | runs/04, ff96cd7 |
| Clock, tile on global routes | met | -0.01 ns, TNS -0.01 ns, hold +0.03 ns, no overflow | runs/07, 1f50567 |
| Clock, top placed (func mode, ideal clocks) | within 0.42 ns at placement | +0.81 ns | runs/05, 1f50567 |
| Clock, top on global routes | met | -1.73 ns (BIST read data multiplexer), overflow 879 | runs/06, 1f50567 |
| Latency, SRAM read address to candidate | at most 22 cycles | 19 cycles | bench workload, 190286f |
| Throughput | at least 6.0 seeds a cycle | 6.0 | bench workload, 190286f |
| Tile utilization (routed, as the plan defines it) | 54% | 54.8% on global routes; detailed routing not finished | runs/07, 1f50567 |
| Tile outline | near-square | die 860.16 x 865.62 um (aspect 0.994) | runs/04, ff96cd7 |
| Top outline | about 2:1 | 3889.92 x 1973.16 um (aspect 1.97) | scripts/check_floorplan.tcl on 1f50567 |
| Plain channels between tiles | at most 30 um | 29.76 um | same |
| Tile layers | signals Metal1 to Metal4, straps on Metal5 | signals Metal2 to Metal4, supply pins on Metal5 | same |
| Top layers | signals to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | signals Metal2 to Metal5, grid on TopMetal1 with Metal5 landings only | same |
| Cells, tile | about 18,000 | 21,819 synthesized (1,408 of them ties), 25,156 placed | runs/01, runs/04 |
| Cells, top's own logic | about 12,000 | 11,661 synthesized, 14,018 placed | runs/05, 1f50567 |
| Scan | full scan, 2 chains a tile, 16 at the top | tile 2 x 1,134 flip-flops; top 4 own chains and 12 tile chains | scripts/check_floorplan.tcl, scripts/scan_shift.py |
| Coverage | 90% of lines and branches | 99.8% of lines, 98.6% of branches | CI, 190286f |
| Mutants | 85% of 30, 70% of 20 in control | both bars passed | CI, 190286f |
| Static IR drop | 1.0% tile, 2.0% top | not measured yet | none |
| DC current density | technology LEF limits | not measured yet | none |

## What is closed and what is open

Closed: the specification with its latency table, the bit-exact model with its generated cases,
the whole RTL at full size with TREES = 4, the self-checking testbench (ten runs, all passing at
both levels), coverage and mutants in CI, constraints by mode for both levels, the flow through
placement at both levels within the timing target, the tile through its clock tree and global
routing, the scan shift and four-state simulations, and the floorplan check.

Open, and not signed off:

- Neither level has been through a whole `signoff run` yet, so no figure here is extracted or
  signed off, and signoff/pending is not yet written for them.
- The tile's detailed routing has not converged (run 07 held four Metal2 spacing markers at a
  gated clock's root net), so it has no routed database, GDS or routed views. The top reads the
  tile's abstract taken from its placement.
- The top misses setup on its global routes by 1.73 ns on the BIST read data multiplexer, which
  gathers the eight capture registers across both banks, and still overflows by 879 after 30
  iterations, mostly in the spine. Its clock tree, routing and hold repair are not written.
- The top's grid has no Metal5 straps over the standard-cell areas, where the plan has them,
  because pdngen could not join the rails under them (PDN-0179). TopMetal1 joins the tiles' straps
  and the SRAMs through Metal5 landings.
- The tile is above the estimate of 18,000 cells (21,819 synthesized, 1,408 of them ties); the
  function was neither padded nor cut.
- IR drop, DC current density, flat timing across the hierarchy and port register skew are not
  measured yet.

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
| `make tile-place`, `make tile-cts`, `make tile-grt`, `make tile-route` | the tile's stages, one database each |
| `make tile-abstract` | the tile's LEF and its Liberty at slow, fast and typical, one corner a session |
| `make block-floorplan`, `make block-place` | the top's stages on the tile's abstract |
| `make ci` | the checks above |

Each stage saves a database under build/ and reruns only when the content of its inputs changes.
`build/` may be a link to a cache folder; every result is rebuilt from the committed files.

Own scripts that stand beside the sign-off: scripts/scan_shift.py (a shift through every chain of
a level's netlist), scripts/xcheck.sh (a four-state Icarus run in which no control output may be
unknown after reset) and scripts/check_floorplan.tcl.

## Tools

The project needs these installed tools: Yosys (with read_slang), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 process kit under `$PDK_ROOT`. Sign-off is
the installed `signoff` command, configured in signoff/ for each level (`signoff run
signoff/tau_tile.toml`, then `signoff run signoff/tau_block.toml`); only its SIGNOFF PASS counts
as signed off. The project cannot install `signoff` itself, and CI stops with an error when it is
missing.
