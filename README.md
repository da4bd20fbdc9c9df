# Supercell tau classifier

This repository holds one block of a Level-1 calorimeter trigger ASIC: the supercell tau
classifier for one phi quadrant, in IHP SG13G2 at 120.24 MHz (8.3167 ns, three compute cycles
per 40.08 MHz bunch crossing). Eight links of supercell Et are buffered and aligned in eight
512 x 32 two-port SRAMs, one row of 6 x 4 supercells a cycle is broadcast to six identical
classifier tiles, and the best four tau candidates of each crossing leave on the east edge. The
tile `tau_tile` is hardened once and placed six times in the top `tau_block`.

![The top of run 38, SRAM banks in the west and six tiles around the spine](runs/images/block_38.png)

The last release is 1.6 (tag `v1.6`, design commit 1c4b021, doc/releases.rst). Run 38 built it in
a fresh clone with one uninterrupted `make signoff` and signed both levels off, also under the
release bars (runs/38_release.rst). Both levels are laid out from the RTL, and the tile is release
1.5's, rebuilt from the same files. What changed from 1.5:

- the read side aligns once every link has counted 42 frame boundaries, not 41, so a link whose
  frame starts lead link 0's never reads a frame begun during a freeze (design review, finding 29);
- a reset keeps the SRAM pins still: every MEN pin falls at the assertion, BIST_EN falls at a clock
  edge inside the guard, and the writers' address and data pins move only at clock edges, so no
  word is written in reset (finding 30);
- the SRAM forcing in scan, release 1.5's metal-only ECO, is part of rtl/ and is synthesized with
  the top; the ECO's files stay in eco/ and run only at commit bbb2595;
- the top's last global route takes 50 congestion iterations, and Metal4 is blocked over the SRAMs
  (runs/35_block_route_overflow.rst), and a hold stage after the top's ECO stage mends the hold, slew
  and clock arrival misses that the ECO's passes leave (runs/37_hold_stage.rst).

The main line after release 1.6 differs from it in its antenna protection, the top's hold stage
and one bench case. The tile's abstract carries the antenna areas of the tile's pins, a diode
stands beside every cell that a tile input drives and beside every connected SRAM input, and the
top's hold stage keeps its clock moves within the fanout limit and delays the hold misses they leave
(runs/40_input_diodes.rst). Run 43 built it in a working folder, and run 44 ran the last hold stage
and the top's sign-off again on run 43's ECO database: the tile signed off, and the top passed
every sign-off check but `clocks`, which failed only on the pending row of run 43's slew miss and passed all 20 items when run again without it (115.66 ps of clock slew), with setup +0.383 ns and hold +0.024 ns at fast. Two own
checks miss and are listed in signoff/pending: the spare check, because the SRAM banks' shared ties
now drive diodes as well, and the stricter antenna deck, at 229.4 on an input inside `u_sram3`. The
main line is therefore not signed off and not released, and the table below is release 1.6's.

The history of releases 1.0 to 1.6 is in doc/releases.rst. The
specification is doc/specification.rst, the ports and registers are in doc/interface.rst, the notes
for placing the block on the chip are in doc/integration.rst, and the design review is
doc/design_review.rst. Run records are in runs/.

## Targets and results

Figures come from run 38, the release run of 1.6 (runs/38_release.rst), where the row names no other
run. Timing is at the slow corner (1.08 V, 125 C) with
5% OCV, 250 ps setup and 50 ps hold uncertainty, scan flops and clock gates in, unless the row says
otherwise. Sign-off figures come from the installed `signoff` command.

| target | specification | result |
|---|---|---|
| Clock, tile (sign-off, func, shift and capture) | 8.3167 ns met, hold met at fast | setup +0.041 ns, hold +0.035 ns; SIGNOFF PASS (28 checks, figures recorded), and PASS under `--release` (29 checks) |
| Clock, top (sign-off, func, shift, bist and capture) | met, hold met at fast | setup +0.120 ns, hold +0.045 ns at fast (+0.080 ns at slow); SIGNOFF PASS with 30 checks, every mode and corner, and PASS under `--release` (31 checks) |
| Top clock tree (sign-off) | port skew at most 0.5 ns in func and bist (1.2 ns in shift and capture), clock slew at most 150 ps at typical | port skew 0.446 ns, clock slew 123.5 ps |
| Tile DRC, LVS, antennas, routing | no violation | all pass |
| Top DRC, LVS, antennas, routing | no violation | all pass; 0 router markers; a stricter copy of the kit's antenna deck flags one net beyond what may stand (Open) |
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
| Cells, top's own logic | about 12,000 | 11,985 synthesized by the project's script (11,971 as the sign-off counts them); 17,333 placed cells in the final top, spares and ties included |
| Spare groups | none set; the plan's groups for metal-only fixes | tile 36 on a 6 x 6 grid; top 8 macro groups (with six nor2b each) and 14 plain; inventories in doc/spares; scripts/check_spares.tcl passes on both final databases and fails on doctored copies |
| Release 1.5's metal-only ECO | SRAMs quiet in scan, only metal and vias changed | replaced by the forcing in rtl/; its files run at commit bbb2595 (eco/README.md) |
| Scan | full scan, 2 chains a tile, 16 at the top; shift and capture timed | tile 2 x 1,134 flip-flops; top 4 own chains and 12 tile chains; scripts/scan_shift.py passes on the final netlists |
| SRAMs in scan | not accessed, contents kept (finding 19) | scripts/scan_run.py on the final top: 0 of 108,912 pin-edge checks failed, 4,096 words read back after load, capture, unload and the reset that ends scan; it fails on copies with u_sram0's A_MEN or u_sram7's B_BIST_EN not forced |
| Coverage | 90% of lines and branches | block 99.8% of lines, 99.3% of branches; tile 99.4% and 98.4% |
| Mutants | 85% of 30, 70% of 20 in control | default draw: block 100% and tile 100%; tests/proof/ proofs each proven on release 1.6's RTL when run alone |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.108%, top 0.210% |
| DC current density | technology LEF limits | both levels within the limits, worst 36.0% of the limit at the top (scripts/current_density.py) |
| Flat timing across the hierarchy | met in every mode | in all four modes setup +0.120 ns, hold +0.032 ns at fast; every net annotated whole (scripts/flat_timing.tcl) |
| Port register insertion across the hierarchy | within 0.5 ns of the top's mean (specification) | 0.436 ns at slow, 0.369 ns at typical, 0.307 ns at fast (scripts/clock_insertion.tcl) |
| Timing views against the layouts | never optimistic | both levels pass within 0.5 ps, and one table holds every candidate output (scripts/compare_views.tcl) |
| Power, bench workload | none set | tile 26.24 mW, top 265.0 mW with each tile at its own figure |

## What is closed and what is open

Closed:

- The specification with its latency table, the bit-exact model with its generated cases, the
  whole RTL at full size with TREES = 4, and the self-checking testbench (twelve runs at the block
  and two of the tile's own bench, passing on RTL and on both levels' netlists), with coverage and
  mutants in CI.
- Both levels from RTL to a streamed GDS in one uninterrupted `make signoff`, with their hand-off
  views, signed off within the outlines fixed at RTL freeze (run 28 for release 1.3, run 32 for
  release 1.4, run 34 for release 1.5 with its ECO top, run 38 for release 1.6).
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
- Release 1.6: alignment after 42 counted boundaries, a reset that keeps the SRAM pins still, and
  the forcing in rtl/ with the top laid out again (runs/35_block_route_overflow.rst to
  runs/38_release.rst, design review findings 29 and 30).

Open, in short (doc/releases.rst lists every known weakness with its figure and run, under
"Known weaknesses"):

- The top's thinnest margins in run 38: hold +0.045 ns at fast, flat hold +0.032 ns, port skew
  0.446 ns and the latest tile port register 0.436 ns from the mean at slow, both against 0.5 ns.
  The hold stage moved `enable_q`'s clock onto a chain of 19 buffers to get there.
- Draws of mutants beyond the default one leave survivors that no bench case at the ports
  reaches. tests/proof/ proves each of them equivalent at the ports from reset, most only with the
  scan inputs low; on release 1.6's RTL each proof passed when run alone.
- A pattern must still treat each macro's `B_DOUT` as unknown unless it knows the last read before
  scan, and the read capture registers loaded from it (integration notes, Scan). The scan run used
  one seed with idle functional inputs at the capture edge.
- The testbench cannot read the macro pins (the sign-off's design check rejects references into the
  design), so the MEN rule at a reset and the still address pins are checked by the SRAM wrapper's
  assertions in RTL runs, and at gate level only around scan by the scan run. A reset within a
  macro's setup or hold time of an edge can leave the one word written at that edge undefined.
- The kit's antenna deck passes on the top of release 1.6, but a stricter copy (`make
  antenna-strict`), which counts a diode only from the metal that joins it to the gate, flags the
  gate behind `u_tile0`'s `row_data[38]` there at 239.5, above the 220 that may stand against the
  limit of 200. On the main line's top of run 43 no tile input is flagged, and the worst gate is an
  input inside `u_sram3` at 229.4, whose diode joins the net only through Metal3 under a 160 um
  Metal2 wire of the top (signoff/pending, the same in run 44). The router picks the layer that joins a diode, so a
  diode beside a gate does not bound the ratio on the layers below it.
- On the main line's top of run 43 the shared ties of the SRAM banks drive 12 pins each against 8
  (scripts/check_spares.tcl), because the global-route stage puts a diode beside every connected
  SRAM input, tied ones too (signoff/pending).
- The tile is above the estimate of 18,000 cells.

## Building and testing

The test command is `make ci`. `.ci/run` installs what it needs (scripts/install_tools.sh) and
then calls it. It runs:

- the model's self-test;
- the testbench at both levels (`signoff run --only lock,design,bench`), and coverage and mutants
  at the block;
- tests/scan/forcing_mutants.py on the block's bench, which needs the `scan_quiet` run to fail
  with one SRAM pin left without `scan_mode` and with the forcing made an or;
- the tile's flow through placement, whose placement stage fails on an unconstrained endpoint, a
  constraint that matches nothing, an illegal macro or an unconnected supply;
- `signoff run --early` on the placed tile and on the block's netlist;
- scripts/check_floorplan.tcl, which holds the placed tile and the block's floorplan to the
  floorplan, grid and scan targets, and tests/pdn/strap_over_rail.tcl, which lays a Metal5 strap
  over a rail of the other net and expects the grid stage's rail check to fail;
- the spare tests of tests/spares on the placed tile: scripts/check_spares.tcl on doctored copies
  (a spare connected, a ninth load on a tie, a spare moved, an input untied, broken references),
  and the chain check, the stage's constraint check and scripts/scan_shift.py on a spare flop
  renamed without its prefix, each of which must fail;
- scripts/check_input_diodes.tcl on the placed tile, which has no input diodes yet and must fail.

On a clean clone of commit 3e0cdf8 it took 18.1 minutes on 15 cores with an empty HOME (2026-12-26); alone it took about 15 minutes at commit 34e1f64. The main make targets are these:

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
| `make spare-check` | the spare inventories of both levels and scripts/check_spares.tcl against the placement's inventory, with doctored copies (part of `make own-checks`) |
| `make scan-run`, `make scan-run-negative` | the scan run on the top's final netlist (`SCAN_RUN_NETLIST`), and its negative runs on two copies in which one SRAM pin is no longer forced |
| `make spare-distance` | each tile spare group's distance to the nearest logic cell |
| `make antenna-strict` | the kit's antenna deck made stricter (`signoff help closing`) on the top's GDS, about 20 minutes, summarized by scripts/antenna_report.py, which fails above a ratio of 220 |
| `make ci` | the checks above |

`make signoff` rebuilds both levels to GDS, runs the `signoff` command on the tile and the top,
writes the hand-off views, runs the own scripts and the scan runs and excerpts the worst paths. It fails at the end if any step failed,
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
holds the tile's and the SRAMs' layouts, not references to them. Releases 1.2, 1.3 and 1.5 wrote
their top's views from an ECO's layout, with the flow of their own commits (doc/releases.rst).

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
| scripts/spare_distance.tcl | each tile spare group's distance to the nearest logic cell |
| scripts/mark_spares.py | frames the spare groups on a picture of the level |
| scripts/check_input_diodes.tcl | every cell that a tile input drives abuts a diode on that net |
| scripts/antenna_report.py | lists the gates of an antenna deck's report by ratio, and fails above the ratio that may stand |

`make own-checks` runs flat timing, clock insertion, the view check, utilization, current
density, the spare check and the input diode check, each to its end, and fails if any failed. After `make signoff`,
tests/views/doctored_reset_arc.sh shortens the recovery of `rst_n` in a copy of the tile's slow
view and expects scripts/compare_views.tcl to fail there.

## Tools

The project needs these installed tools: Yosys (with read_slang), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 process kit under `$PDK_ROOT`. Sign-off is
the installed `signoff` command, configured in signoff/ for each level (`signoff run
signoff/tau_tile.toml`, then `signoff run signoff/tau_block.toml`); only its SIGNOFF PASS counts
as signed off. The project cannot install `signoff` itself, and CI stops with an error when it is
missing.
