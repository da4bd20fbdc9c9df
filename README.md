# Supercell tau classifier

This repository holds one block of a Level-1 calorimeter trigger ASIC: the supercell tau
classifier for one phi quadrant, in IHP SG13G2 at 120.24 MHz (8.3167 ns, three compute cycles
per 40.08 MHz bunch crossing). Eight links of supercell Et are buffered and aligned in eight
512 x 32 two-port SRAMs, one row of 6 x 4 supercells a cycle is broadcast to six identical
classifier tiles, and the best four tau candidates of each crossing leave on the east edge. The
tile `tau_tile` is hardened once and placed six times in the top `tau_block`.

![The release 1.5 top (run 34), SRAM banks in the west and six tiles around the spine, with the forcing ECO's scan_mode tap in red, its branch to the macro groups in yellow and the forced pin nets in cyan](runs/images/block_34_forcing.png)

The current release is 1.5 (tag `v1.5`, design commit bbb2595, run 34). It is release 1.4's routed
top with one metal-only ECO, and release 1.4's tile. What changed from 1.4:

- every SRAM's A_MEN, B_MEN, A_BIST_EN, B_BIST_EN, A_BIST_MEN and B_BIST_MEN pin is driven by its
  signal and not `scan_mode`, so the macros are not accessed in scan and keep their contents
  (design review, finding 19);
- the RTL change is eco/scan_quiet.patch, with its bench case in eco/scan_quiet_tb.patch, applied by
  make to copies of rtl/ and tb/ under build/eco; rtl/ and tb/ stay release 1.4's, the source of
  the base layout;
- the layout change is eco/forcing.tcl on a copy of the base top's final database: the 48 spare
  nor2b gates of the macro groups, nine spare buf_4 and three spare diodes, with only metal and via
  wiring changed, signed off by signoff/tau_block_eco.toml with a `[frozen]` table on the base;
- the hand-off views of the top are the ECO top's (build/views_eco), and a gate-level scan run
  (scripts/scan_run.py) shows the macros quiet and their contents kept through load, capture and
  unload.

The history of releases 1.0 to 1.5 is in doc/releases.rst. The
specification is doc/specification.rst, the ports and registers are in doc/interface.rst, the notes
for placing the block on the chip are in doc/integration.rst, and the design review is
doc/design_review.rst. Run records are in runs/.

## Targets and results

Every figure below comes from run 34, `make signoff THREADS=8 SIGNOFF_RECORD=--record` in a fresh
clone of commit bbb2595 on an empty build folder, uninterrupted (runs/34_release.rst), unless the
row names another run. Top figures are those of the ECO top, the released one. Its tile and base
top repeat every figure of run 32 (release 1.4). Timing is at the slow
corner (1.08 V, 125 C) with 5% OCV, 250 ps setup and 50 ps hold uncertainty, scan flops and clock
gates in, unless the row says otherwise. Sign-off figures come from the installed `signoff`
command. Release 1.4's figures are in runs/32_release.rst.

| target | specification | result |
|---|---|---|
| Clock, tile (sign-off, func, shift and capture) | 8.3167 ns met, hold met at fast | setup +0.041 ns, hold +0.035 ns; SIGNOFF PASS, and PASS under `--release` |
| Clock, top (sign-off, func, shift, bist and capture) | met, hold met at fast | setup +0.248 ns, hold +0.054 ns at fast, removal of `rst_n` +0.240 ns at fast in shift; SIGNOFF PASS, and PASS under `--release` (the base top: +0.228 ns, +0.051 ns, SIGNOFF PASS) |
| Top clock tree (sign-off) | port skew at most 0.5 ns in func and bist (1.2 ns in shift and capture), clock slew at most 150 ps at typical | port skew 0.336 ns in func and bist, 0.391 ns in shift and capture; clock slew 122.7 ps |
| Tile DRC, LVS, antennas, routing | no violation | all pass |
| Top DRC, LVS, antennas, routing | no violation | all pass; 0 router markers |
| Slew, capacitance, fanout | kit and macro limits | both levels pass |
| Latency, SRAM read address to candidate | at most 22 cycles | 19 cycles (bench workload) |
| Throughput | at least 6.0 seeds a cycle | 6.0 (bench workload) |
| Tile utilization (routed, as the plan defines it) | 54% | 54.04% (scripts/tile_utilization.tcl, band 53.5% to 54.5%); 48.02% placed and 54.0% before routing |
| Tile outline | near-square, frozen at RTL freeze | die 867.36 x 873.18 um, core 857.76 x 858.06 um (aspect 0.993), taken as numbers by the floorplan |
| Top outline | about 2:1, frozen at RTL freeze | 3,911.52 x 1,988.28 um (aspect 1.97), checked by the floorplan |
| Plain channels between tiles | at most 30 um | 29.76 um |
| Tile layers | signals Metal1 to Metal4, straps on Metal5 | signals Metal2 to Metal4, supply pins on Metal5 |
| Top layers | signals to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | signals Metal2 to Metal5, grid of horizontal Metal5 and vertical TopMetal1 straps |
| Cells, tile | about 18,000 | 22,733 synthesized (883 mapper buffers and 1,411 ties among them); 24,840 placed and 26,449 routed without fill, with 421 shared ties and 720 spare cells |
| Cells, top's own logic | about 12,000 | 11,683 synthesized from rtl/ (11,619 from the patched copy); 16,931 routed without fill, with 995 shared ties and 504 spare cells, 60 of them used by the ECO |
| Spare groups | none set; the plan's groups for metal-only fixes | tile 36 on a 6 x 6 grid; top 8 macro groups (with six nor2b each) and 14 plain; inventories in doc/spares; scripts/check_spares.tcl passes on both final databases and fails on doctored copies |
| Metal-only ECO | SRAMs quiet in scan, only metal and vias changed | 48 nor2b gates, 9 buf_4 and 3 diodes of the spares wired; 0 cells added, removed or moved, 153 nets rerouted (at most 160), no marker, no antenna violation; the 48 pins had at least 0.425 ns of room in the screen on the base |
| Scan | full scan, 2 chains a tile, 16 at the top; shift and capture timed | tile 2 x 1,134 flip-flops; top 4 own chains and 12 tile chains; scripts/scan_shift.py passes on both final netlists with the spare flops counted apart and release 1.4's chain lengths |
| SRAMs in scan | not accessed, contents kept (finding 19) | scripts/scan_run.py on the ECO top: 0 of 108,912 pin-edge checks failed, 4,096 words read back right after load, capture and unload; it fails on release 1.4's netlist and on a copy with one nor2b made an or2 |
| Coverage | 90% of lines and branches | block 99.8% of lines, 99.3% of branches; tile 99.4% and 98.4% |
| Mutants | 85% of 30, 70% of 20 in control | default draw: block and tile 100%; second and third draws 86.7% and 96.7% by the bench on release 1.3's RTL, 100% with the survivors proven equivalent (tests/proof/) |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.109%, top 0.210% |
| DC current density | technology LEF limits | both levels within the limits, worst 37.4% of the limit at the top (scripts/current_density.py) |
| Flat timing across the hierarchy | met in every mode | in all four modes setup +0.248 ns, hold +0.017 ns at fast; every net annotated whole (scripts/flat_timing.tcl) |
| Port register insertion across the hierarchy | within 0.5 ns of the top's mean (specification) | 0.384 ns at slow, 0.300 ns at typical, 0.242 ns at fast (scripts/clock_insertion.tcl) |
| Timing views against the layouts | never optimistic | both levels pass within 0.5 ps, and one table holds every candidate output (scripts/compare_views.tcl) |
| Power, bench workload | none set | tile 26.24 mW, top 264.4 mW with each tile at its own figure |

## What is closed and what is open

Closed:

- The specification with its latency table, the bit-exact model with its generated cases, the
  whole RTL at full size with TREES = 4, and the self-checking testbench (twelve runs at the block
  and two of the tile's own bench, passing on RTL and on both levels' netlists), with coverage and
  mutants in CI.
- Both levels from RTL to a streamed GDS in one uninterrupted `make signoff`, with their hand-off
  views, signed off within the outlines fixed at RTL freeze (run 28 for release 1.3, run 32 for
  release 1.4, run 34 for release 1.5 with its ECO top).
- Release 1.1 closed the top grid's layers and the drive of the tiles' `rst_n` pins, release 1.2
  the block's views at `cand_valid[3:0]` by a scripted ECO, and release 1.3 timed the capture
  cycle of scan as the mode `capture` (doc/releases.rst).
- Release 1.4: the registered candidate port in rtl/, shared ties, spare groups at both levels
  with their inventory and check, the frozen outlines taken as numbers, and a metal-only trial on
  the new top (runs/29_spare_base.rst to runs/32_release.rst, design review findings 21 to 25).
  Runs 30 and 31 built the same base and missed on the view check and the clock insertion check;
  run 32 passes both.
- Release 1.5: the macros quiet in scan by a metal-only ECO on release 1.4's top, with the pin
  screen before wiring, an equivalence with `scan_mode` free, the used-spare check and the scan
  run (runs/33_forcing_eco.rst and runs/34_release.rst, design review findings 19, 22 and 26 to
  28).

Open, in short (doc/releases.rst lists every known weakness with its figure and run, under
"Known weaknesses"):

- The global-route stage still places the east tiles' clock pins late (0.22 and 0.39 ns at slow
  on the route stage's parasitics), and the top's ECO brings them within 0.18 ns by driving both
  tiles' buffers from one trunk net. No earlier free clock net lies within 700 um of them.
- Draws of mutants beyond the default one leave survivors that no bench case at the ports
  reaches. tests/proof/ proves each of them equivalent at the ports from reset, most only with the
  scan inputs low. On the 1.4 RTL `make prove` passes, and `make prove-negative` shows that the
  four proofs in `func` mode still find a counterexample for a mutant that reaches `cand_valid`.
- Flat hold is +0.017 ns at `scan_out[1]`, where the top's own sign-off gives +0.100 ns. Flat
  timing refers the outputs to the register nearest the whole hierarchy's mean, a register of
  `u_tile1` clocked 0.083 ns later at fast than the top's own reference (runs/32_release.rst).
- A pattern must still treat each macro's `B_DOUT` as unknown unless it knows the last read before
  scan, and the read capture registers loaded from it (integration notes, Scan). The scan run used
  one seed with idle functional inputs at the capture edge.
- The ECO's router moved 37 neighbouring nets, three clock nets and a reset branch among them, and
  routed the `scan_mode` tap net (`net353`) again whole, so the spine's wires to two tiles moved too.
- The kit's antenna deck made stricter flags the input gate of `row_data[169]` in `u_tile3` at a
  ratio of 253 on release 1.4's top and on the ECO top, above the 220 that may stand; it is not
  fixed (runs/34_release.rst).
- The tile is above the estimate of 18,000 cells.

## Building and testing

The test command is `make ci`. `.ci/run` installs what it needs (scripts/install_tools.sh) and
then calls it. It runs:

- the model's self-test;
- the testbench at both levels (`signoff run --only lock,design,bench`), and coverage and mutants
  at the block;
- the bench and coverage on the copies patched with the SRAM forcing (signoff/tau_block_eco.toml),
  and tests/eco/forcing_mutants.py, which needs the `scan_quiet` run to fail with one pin left
  without `scan_mode` and with the forcing made an or;
- the tile's flow through placement, whose placement stage fails on an unconstrained endpoint, a
  constraint that matches nothing, an illegal macro or an unconnected supply;
- `signoff run --early` on the placed tile and on the block's netlist;
- scripts/check_floorplan.tcl, which holds the placed tile and the block's floorplan to the
  floorplan, grid and scan targets, and tests/pdn/strap_over_rail.tcl, which lays a Metal5 strap
  over a rail of the other net and expects the grid stage's rail check to fail;
- the spare tests of tests/spares on the placed tile: scripts/check_spares.tcl on doctored copies
  (a spare connected, a ninth load on a tie, a spare moved, an input untied, broken references),
  and the chain check, the stage's constraint check and scripts/scan_shift.py on a spare flop
  renamed without its prefix, each of which must fail.

On a clean clone of commit 34e1f64 it took 15.4 minutes on 15 cores with an empty HOME (2026-12-24). The main make targets are these:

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
| `make release-checks` | `signoff run --release` on the tile and the ECO top, on the databases of `make signoff` |
| `make prove` | the equivalence proofs of surviving mutants in tests/proof/, outside CI |
| `make spare-check` | the spare inventories of both levels and scripts/check_spares.tcl against the placement's inventory, with doctored copies (part of `make own-checks`) |
| `make eco-rtl`, `make eco-synth` | the copies of rtl/ and tb/ with eco/scan_quiet.patch and eco/scan_quiet_tb.patch under build/eco, and the patched netlist |
| `make forced-pin-screen` | the timing screen of the 48 forced SRAM pins on the base top |
| `make eco-final` | the forcing ECO on a copy of the base top's final database, under build/tau_block_eco |
| `make eco-signoff`, `make eco-views`, `make eco-checks` | the ECO top's sign-off, its hand-off views under build/views_eco, and the own scripts on it |
| `make scan-run`, `make scan-run-negative` | the scan run on the ECO top (`SCAN_RUN_NETLIST`), and its negative run on a copy with one forcing gate made an or2 and on release 1.4's top |
| `make spare-distance` | each tile spare group's distance to the nearest logic cell |
| `make ci` | the checks above |

`make signoff` rebuilds both levels to GDS, applies the ECO to the base top, runs the `signoff`
command on the tile, the base top and the ECO top, writes the hand-off views, runs the own scripts
and the scan runs and excerpts the worst paths. It fails at the end if any step failed,
and only SIGNOFF PASS counts. The tile's sign-off runs beside the top's build. These variables change
it:

| variable | effect |
|---|---|
| `THREADS` | threads of each tool (4 by default, 8 in the release runs) |
| `TILE_SIGNOFF_THREADS` | threads of the tile's sign-off beside the top's build (6 by default) |
| `ECO_SIGNOFF_THREADS` | threads of the ECO and its sign-off beside the base top's sign-off (6 by default) |
| `SIGNOFF_RECORD=--record` | the sign-off runs write their figures to runs/signoff.csv, which the record check of later runs compares with; commit the file after such a run |
| `ALLOW_ROUTE_MARKERS=1` | keeps a block route that has markers, for a first look; `make signoff` leaves it off, so a route or ECO with markers stops the run |
| `TILE_FINAL_FROM=route` | finishes the tile from its route stage, without the ECO |
| `ABSTRACT_STAGE=place` | builds the top on views of the placed tile (build/tau_tile/abstract_place) |

Each stage saves a database under build/ and reruns only when the content of its inputs changes.
build/ may be a link to a cache folder, and every result is rebuilt from the committed files.

The hand-off views are GDS, LEF, Liberty at slow, fast and typical, netlists with and without
supply pins, SPEF at slow and fast, the SDC of each mode and the timing reports. The block's GDS
holds the tile's and the SRAMs' layouts, not references to them. Release 1.5's top views are
the ECO top's, which `make eco-views` writes under build/views_eco beside a copy of the tile's.
Releases 1.2 and 1.3 wrote their top's views from the ECO's layout, with the flow of their own
commits (doc/releases.rst).

The own scripts stand beside the sign-off:

| script | what it checks |
|---|---|
| scripts/scan_shift.py | a shift through every chain of a level's netlist |
| scripts/scan_run.py | a load, capture and unload of the top with the SRAMs filled, which requires every SRAM's MEN pins low and BIST_EN pins steady at each scan edge, the arrays unchanged and every word read back through the BIST port |
| scripts/xcheck.sh | a four-state Icarus run in which no control output may be unknown after reset |
| scripts/check_floorplan.tcl | the floorplans against the floorplan, grid and scan targets |
| scripts/flat_timing.tcl | both levels' final netlists in sta, every mode at slow and fast, with each tile's parasitics and the nets across the tiles' edges joined by scripts/stitch_spef.py |
| scripts/clock_insertion.tcl | insertion delay at port registers across the hierarchy |
| scripts/compare_views.tcl | each level's Liberty views timed against its own layout, per mode, at slow and fast |
| scripts/tile_utilization.tcl | the routed tile against 54% |
| scripts/current_density.py | the ir check's current files against the technology LEF's DCCURRENTDENSITY |
| scripts/ir_map.py | draws the ir check's voltage file as a picture |
| scripts/spare_inventory.tcl, scripts/check_spares.tcl | the spare inventory of a level, and its check: every group present, inputs tied, outputs unloaded, no tie above eight loads, no spare moved, and with a fix's used list exactly the listed spares connected |
| scripts/forced_pin_screen.py | the forced SRAM pins' slack on the base with the nor2b's cost from the kit's tables |
| scripts/spare_distance.tcl | each tile spare group's distance to the nearest logic cell |
| scripts/mark_nets.py | draws chosen routed nets on a picture of the level |
| scripts/mark_spares.py | frames the spare groups on a picture of the level |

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
