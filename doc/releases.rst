========
Releases
========

The supercell tau classifier is released as a tagged commit of this repository. Each release is
built and signed off by one uninterrupted ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` in a
fresh clone of its design commit, on an empty build folder. The run's record is committed under
runs/, and the release tag is placed on that records commit. The tags are annotated and exist only
in the local repository, because it has no remote, so a fresh checkout may not have them. Set them
again on the records commits with ``git tag -a``:

.. list-table::
   :header-rows: 1

   * - Tag
     - Design commit
     - Records commit
     - Run
   * - ``v1.0``
     - a1b42ac
     - 9e6ee78
     - 21
   * - ``v1.1``
     - f174ef4
     - 1d99197
     - 24
   * - ``v1.2``
     - 3e683ae
     - 23a85e2
     - 26
   * - ``v1.3``
     - 4f763e9
     - 233c2ec
     - 28
   * - ``v1.4``
     - 7716017
     - ca7bff8
     - 32
   * - ``v1.5``
     - bbb2595
     - d8b9fcd
     - 34
   * - ``v1.6``
     - 1c4b021
     - 02c615a
     - 38

To build a release again, clone the repository afresh, check out the release tag (or the design
commit) and run ``make signoff`` on an empty build folder:

.. code-block:: sh

    git clone REPOSITORY tau_release
    cd tau_release
    git checkout v1.6
    make signoff THREADS=8

The run ends with ``signoff: every level passed sign-off and every own check passed``. Leave out
``SIGNOFF_RECORD=--record`` when you rebuild. The sign-off's record check then compares the
rebuilt figures with those that the release run wrote to runs/signoff.csv.

Releases 1.2 and 1.3 are rebuilt from their own commits. Their top is release 1.1's top with the
registered candidate port added as an ECO, and the flow that builds it (the patched copies of the
RTL and the bench, the ECO's layout stages and the sign-off configuration ``tau_block_eco``) exists
only in those commits. From release 1.4 the port is part of rtl/ and is laid out with the rest of
the top. To rebuild release 1.2 or 1.3, check out its design commit from the table (3e683ae or
4f763e9) in a fresh clone and run ``make signoff``, which builds and signs off the tile, release
1.1's top and the ECO on that top. The tags ``v1.2`` and ``v1.3``, where they are set, mark the
records commits, which carry the same flow.

Main line after release 1.6
===========================

The main line differs from release 1.6 in its antenna protection, the top's hold stage and one bench
case, and none of it is released.

- The tile's abstract (flow/tau_tile/abstract.tcl), the LEF that the top is built with, carries the
  gate area and the drivers' diffusion area of the tile's pins, as the hand-off LEF does. Antenna
  diodes are left out of both, because the router may join a diode through a metal above the pin's
  (run 40). Run 39 signed off the first of these tops (runs/39_tile_antenna_areas.rst).
- The tile's global-route stage pads each cell that a tile input drives and puts an antenna diode
  in the gap, 294 in all, and scripts/check_input_diodes.tcl checks them in ``make own-checks``. The
  top's global-route stage puts a diode just outside the halo beside each connected SRAM input.
- The top's hold stage gives a clock net new loads only up to 8, lets late registers within 50 um
  share a delay chain, stands each chain beside the pin it taps, and lists the hold misses again
  after its clock moves (runs 40 to 43).
- ``model_extremes`` has three crossings whose weighted total, core and wide sums set bit 18 with
  bits 17 to 15 low. Each saturation that looked at bits 17 and 16 alone passed every bench case
  before, and each fails ``model_extremes`` now, at the block's bench and at the tile's.
- ``make antenna-strict`` runs the stricter copy of the kit's antenna deck on the top's GDS.

Run 43 built the main line in a working folder (runs/40_input_diodes.rst). The tile signed off with
setup +0.131 ns and hold +0.028 ns. The top failed ``clocks`` on one pin, 161.39 ps of clock slew at
typical against 150 ps, whose net the hold stage had filled to 8 loads, and the spare check failed,
because the SRAM banks' shared ties drive the diodes beside the tied SRAM inputs as well (12 pins
against 8). Run 44 ran the hold stage of commit 54758c1, which gives a net a new chain only below 6
loads, on run 43's ECO database, and the top's sign-off on the result: 28 checks passed, and ``clocks`` failed only on the pending row of run 43's slew miss and passed all 20 items when run again without it, with setup
+0.383 ns, hold +0.024 ns at fast and port skew 0.398 ns. The stricter antenna deck no longer
flags a tile input. Its worst gate is an input inside ``u_sram3`` at 229.4, above the 220 that may
stand, because the diode beside the pin joins only through Metal3 under a 160 um Metal2 wire of the
top. That and the spare check stand in signoff/pending, and the own scripts did not run on run 44's
database.

Release 1.6
===========

Release 1.6 is the design of commit 1c4b021. Run 38 built it in a fresh clone and signed it off
(run record "Release 1.6 run", runs/38_release.rst), and the run is recorded in the commit that
carries the tag ``v1.6``. Run 35 was the first layout of its RTL and stopped in detailed routing
(runs/35_block_route_overflow.rst), run 36, a release attempt of commit 4131b42, failed the top's
sign-off on the items that the hold stage now mends (runs/36_release_attempt.rst), and run 37
developed the hold stage in a working build (runs/37_hold_stage.rst). Commit 1c4b021 differs from
run 37's commit 86f096e in comments and documents only.

What changed
------------

Release 1.6 mends two faults of the RTL and lays the top out again from its floorplan (design
review, findings 29 and 30). The tile is release 1.5's, rebuilt from the same files.

- Alignment waits until every link has counted 42 frame boundaries, not 41, so a link whose frame
  starts lead link 0's never reads a frame begun during a freeze. Candidates return 42 crossings
  (126 cycles) after a resume, a BIST exit or a reset at the earliest.
- A reset keeps the SRAM pins still. ``A_MEN`` is held low by ``reset_n_sync``, the BIST requests
  clear at the assertion, and the BIST mode registers, the writers' location and framing and the
  ingress framing bits clear at clock edges in reset. BIST_EN therefore falls at an edge inside the
  guard, and no address or data pin of a macro moves at the assertion. No SRAM word is written in
  reset (specification, Reset).
- The SRAM forcing of release 1.5 is part of rtl/ and tb/, so the top is synthesized with it and
  no ECO is built. Its patches, script, make file and sign-off configuration stay in eco/ and run
  at bbb2595 (eco/README.md).
- New bench cases in the ``freeze`` and ``bist`` runs fail on release 1.5's RTL and pass here. The
  SRAM wrapper's guard check reads the pins and runs in reset, and a new check fails when
  ``A_ADDR`` or ``A_DIN`` move between clock edges.
- The top's last global route takes 50 congestion iterations and Metal4 is blocked over the SRAMs
  (run 35), and a hold stage between the top's ECO and final stages mends the hold, slew and clock
  arrival misses that the ECO's passes leave (run 37).
- The scan run runs on the top's own netlist, with negative runs on two copies in which one SRAM
  pin is no longer forced.

Results
-------

Run 38 took 3 hours 48 minutes, and the release bars 18 minutes more. It gives SIGNOFF PASS on ``tau_tile`` (28
checks) and ``tau_block`` (30) in every mode, PASS under ``--release`` on both (29 and 31
checks), and every own script and the scan run pass. It repeats run 37's figures: the top has setup
+0.120 ns, hold +0.045 ns at fast, port skew 0.446 ns and clock slew 123.5 ps, flat timing
+0.120 ns and +0.032 ns, and its latest tile port register 0.436 ns from the mean at slow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (run 38)
     - Release 1.5 (run 34, ECO top)
   * - Top setup, hold
     - +0.120 ns, +0.045 ns
     - +0.248 ns, +0.054 ns
   * - Removal of ``rst_n``, shift, fast
     - +0.276 ns
     - +0.240 ns
   * - Top port skew, clock slew
     - 0.446 ns, 123.5 ps
     - 0.336 ns, 122.7 ps
   * - Port registers from the top's mean, slow
     - 0.436 ns
     - 0.384 ns
   * - Flat timing setup, hold
     - +0.120 ns, +0.032 ns
     - +0.248 ns, +0.017 ns
   * - Top's placed cells, power
     - 17,333, 265.0 mW
     - 16,931, 264.4 mW
   * - Scan run: MEN pin-edges high, words lost
     - 0, 0
     - 0, 0

Release 1.5
===========

Release 1.5 is the design of commit bbb2595. Run 34 built it and signed it off (run record
"Release 1.5 run", runs/34_release.rst), and the run is recorded in the commit that carries the
tag ``v1.5``. Run 33 made the ECO's first pass on run 32's top (runs/33_forcing_eco.rst).

What changed
------------

Release 1.5 is release 1.4's tile and routed top with one metal-only ECO, which keeps every SRAM
quiet in scan (design review, findings 19, 22 and 26 to 28).

- Each of the six enable pins of every macro is driven by its signal and not ``scan_mode``
  (specification, SRAMs in scan). The RTL change is eco/scan_quiet.patch and its bench case
  ``scan_quiet`` eco/scan_quiet_tb.patch, which ``make eco-rtl`` applies to copies of rtl/ and
  tb/. rtl/ and tb/ stay release 1.4's, because they are the source of the base layout.
- eco/forcing.tcl wires the macro groups' 48 nor2b gates, nine spare buf_4 (one on the spine
  feeding one in each macro group) and three spare diodes on a copy of the base top's final
  database, and routes only the touched nets (eco/README.md). No cell is added, removed or moved.
- signoff/tau_block_eco.toml signs the ECO top off with a ``[frozen]`` table on the base and an
  equivalence that holds only ``scan_enable``. ``make signoff`` builds the base, applies the ECO and
  signs off the tile, the base top and the ECO top, and the top's hand-off views are the ECO top's.
- New own scripts: the pin screen (scripts/forced_pin_screen.py), the scan run
  (scripts/scan_run.py, with tests/scan/scan_run_negative.py), the used-spare check
  (``SPARE_USED`` in scripts/check_spares.tcl, tests/spares/used_spares.sh) and the spare distance
  table (scripts/spare_distance.tcl). CI runs the patched bench, its coverage and the forcing
  mutants.

Results
-------

Run 34 took 96 minutes, and the release bars 9 more. It gives SIGNOFF PASS on ``tau_tile`` (28
checks), the base ``tau_block`` (30) and ``tau_block_eco`` (31) in every mode, and PASS under
``--release`` on the tile (29) and the ECO top (32), and every own script and the scan run pass.
The tile and the base top repeat run 32.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (run 34, ECO top)
     - Release 1.4 (run 32)
   * - Top setup, hold
     - +0.248 ns, +0.054 ns
     - +0.228 ns, +0.051 ns
   * - Removal of ``rst_n``, shift, fast
     - +0.240 ns
     - +0.240 ns
   * - Top port skew, func and shift, slow
     - 0.336 ns, 0.391 ns
     - 0.336 ns, 0.390 ns
   * - Port registers from the top's mean, slow
     - 0.384 ns
     - 0.384 ns
   * - Flat timing setup, hold
     - +0.248 ns, +0.017 ns
     - +0.228 ns, +0.017 ns
   * - Least setup slack at a forced SRAM pin, slow
     - +0.473 ns (``u_sram3`` A_BIST_MEN)
     - +0.693 ns
   * - Cells added, removed, moved; nets rerouted
     - 0, 0, 0; 153
     -
   * - Scan run: MEN pin-edges high, words lost
     - 0, 0
     - 5,871, 1,796 (fails)

Release 1.4
===========

Release 1.4 is the design of commit 7716017. Run 32 built it and signed it off (run record
"Release 1.4 run", runs/32_release.rst), and the run is recorded in the commit that carries the
tag ``v1.4``. Runs 30 and 31 built the same base from commits f551ef8 and 659be79. Both signed
off in every mode and under the release bars, but each missed on one own script, the view check
in run 30 and the clock insertion check in run 31 (runs/30_release.rst, runs/31_release.rst).
Run 29 was the first build of the base (runs/29_spare_base.rst).

What changed
------------

Release 1.4 lays both levels out again as a base for metal-only fixes. Its function is release
1.3's, and the outlines, pins, pin order, macro places, grid, straps and reset tree plan are kept.

- The registered candidate port is part of rtl/ and tb/, and the top is laid out with it. Release
  1.3's ECO flow on release 1.1's top left the main line, and releases 1.2 and 1.3 are rebuilt from
  their own commits (above).
- Tie cells are shared after placement, each serving at most eight pins that lie close together:
  the tile goes from 1,411 ties to 421, the top from 3,328 to 995.
- Spare groups stand at both levels, 36 on a 6 x 6 grid in the tile and 22 at the top, eight of
  them beside the macros' pin edges with six nor2b gates each for the forcing of MEN and BIST_EN
  (integration notes, Spare cells). scripts/spare_inventory.tcl writes their inventory from each
  final database (doc/spares), and scripts/check_spares.tcl checks it in ``make own-checks``.
  Scan stitching, the repairs and the project's chain and constraint checks leave the spares out.
- Both floorplans take the outlines fixed at RTL freeze as numbers and stop on any other.
- The top's placement puts the 128 ``cand_data`` registers level with their pins (run 31), and
  the top's ECO removes fanout buffers that only antenna diodes called for and trims the tiles'
  clock pins in both directions (run 32).
- ``make forcing-trial`` wires one macro group's nor2b gates into its SRAM's enable nets on a copy
  of the final top and checks that the base layers hold. Release 1.5's ECO replaced it, and the
  forcing itself is that release (design review, finding 22).

Results
-------

Run 32 took 82 minutes, and the release bars 7 more. It gives SIGNOFF PASS on ``tau_tile``
(28 checks) and ``tau_block`` (30) in every mode, and PASS under ``--release`` (29 and 31) on the
same databases, and every own script passes. The tile repeats every figure that runs 30 and 31 recorded.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 32)
     - Release 1.3 (run 28)
   * - Tile setup, hold
     - +0.041 ns, +0.035 ns
     - +0.066 ns, +0.037 ns
   * - Top setup, hold
     - +0.228 ns, +0.051 ns
     - +0.200 ns, +0.032 ns
   * - Removal of ``rst_n``, shift, fast
     - +0.240 ns
     - +0.065 ns
   * - Top port skew, func, slow
     - 0.336 ns
     - 0.313 ns
   * - Port registers from the top's mean, slow
     - 0.384 ns
     - 0.313 ns
   * - Flat timing setup, hold
     - +0.228 ns, +0.017 ns
     - +0.200 ns, +0.036 ns
   * - Tile utilization, routed
     - 54.04%
     - 53.78%
   * - Top cell area
     - 297,663 um2
     - 312,155 um2

Release 1.3
===========

Release 1.3 is the design of commit 4f763e9. Run 28 built it and signed it off (run record
"Release 1.3 run", runs/28_release.rst). The run is recorded in the commit that carries the tag
``v1.3``. Run 27 built the same design from commit a2d2d29 and passed sign-off with the same
figures, but its release bars were cut off when the machine was shut down
(runs/27_release.rst). Commit 4f763e9 differs from a2d2d29 only in documents, run records,
the proofs of tests/proof/ and the Makefile's ``prove`` target, none of which ``make signoff``
reads.

What changed
------------

Release 1.3 changes no cell, wire or net. The RTL, the tile, the top's outline, pins, pin order,
grid and reset tree, and the candidate ECO are those of release 1.2. Run 27 rebuilt them with
netlists and DEFs byte for byte those of run 26, and run 28 repeats every figure that both
recorded. What changed is how the design is judged and
documented:

- The capture cycle of scan is timed as a fourth mode, ``capture``, at both levels
  (constraints/tau_tile_capture.sdc and tau_block_capture.sdc: ``scan_mode`` high, ``scan_enable``
  and ``bist_enable`` low, 40 ns, every port at 40% of the period, ``rst_n`` timed through the
  synchronizer's bypass). The specification's limits bind it, all three sign-off configurations
  time it, and so do flat timing, the view calibration and the view check. The tile's views came
  out byte for byte as before with it. The flow's repairs already free both scan ports and time
  ``rst_n`` as in shift, so every capture path was bounded in the layout stages.
- The hand-off reports of ``capture`` time the edges of ``scan_enable`` with its case analysis
  lifted, and every report gives the worst slack of each port group. Clock insertion is measured at
  the typical corner too. scripts/path_excerpts.py writes the worst setup and hold path of each
  level, mode and corner after ``make signoff`` (runs/reports/paths_*_28.txt).
- The capture mode was reviewed (design review, findings 19 and 20). The integration notes now
  give the entry, capture and exit sequences of scan, and say that the SRAM macros take no part in
  a pattern.
- The bench gained cases for the survivors of the second and third mutant draws, and tests/proof/
  proves every survivor that the bench does not catch equivalent at the block's ports from reset
  (``make prove``), most of them in functional mode (Known weaknesses, Verification). The threshold tests' figure is counted on the model (409 of 448
  single threshold-bit flips).
- The README is short, and the history of releases is here.

Results
-------

Run 28 took 115 minutes, and the release bars 10 more. It gives SIGNOFF PASS on ``tau_tile`` (28 checks), on release 1.1's top
``tau_block`` (30) and on the ECO's top ``tau_block_eco`` (31), each in four modes (three at the
tile), and every own script of both tops passes. The release bars passed on ``tau_tile`` and
``tau_block_eco`` on the same databases (runs/reports/release_28.txt). Every figure that run 26
measured is repeated. The new figures are those of the capture mode:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Tile
     - Top (``tau_block_eco``)
   * - capture setup, slow
     - +20.250 ns
     - +16.299 ns
   * - capture hold, fast
     - +0.037 ns
     - +0.032 ns (input ``link_data[135]``, as in ``func``)
   * - capture hold, slow
     - +0.204 ns
     - +0.144 ns
   * - capture removal of ``rst_n``, fast
     - timed as in ``func`` (the tile's ``rst_n`` is synchronous)
     - +0.065 ns at the synchronizer, as in ``shift``
   * - ``scan_enable`` with its case analysis lifted, hand-off reports of ``capture``
     - +19.675 ns setup at slow, +0.182 ns hold at fast
     - +14.760 ns setup at slow, +0.232 ns hold at fast
   * - flat timing in ``capture`` (scripts/flat_timing.tcl)
     - with the top
     - setup +16.235 ns at slow, hold +0.036 ns at fast

Capture adds no path that ``func`` and ``shift`` do not already bound. Its hold checks are those of
``func`` on the same clock tree and gates, and of ``shift`` at the scan data pins, which the timer
checks in both modes. Its one path of its own, ``rst_n`` through the bypass to the reset pins, is
timed in ``shift`` with the same budget.

Release 1.2
===========

Release 1.2 is the design of commit 3e683ae. Run 26 built it and signed it off (run record
"Release 1.2 run", runs/26_release.rst). The run is recorded in commit 23a85e2, which carries the
tag ``v1.2``.

What changed
------------

Release 1.2 is release 1.1's routed top with one change made as an ECO, the registered candidate
port (specification, "Candidate output registers"). The four ``cand_filled`` registers now drive
``cand_valid[3:0]`` through buffers only, as the registers of ``cand_data[127:0]`` already did, so
one table of the block's Liberty views holds each candidate output. The port behaviour is unchanged
cycle for cycle, and the latency stays 19 cycles. The tile, the top's outline, pins, pin order,
grid and every other cell are those of release 1.1. The sign-off's frozen table checks them against
the released database.

The RTL change is eco/registered_candidates.patch against the released rtl/, and its two bench
runs are eco/registered_candidates_tb.patch against tb/. ``make eco-rtl`` applies both to copies
under build/eco, and ``make eco-synth`` synthesizes the patched RTL. rtl/ itself stays release
1.1's. The layout change is made by flow/tau_block/candidate_patch.tcl and
flow/tau_block/candidate_eco.tcl on release 1.1's final top (``make candidate-final``, in
build/tau_block_eco). Its steps are listed in eco/README.md of the release's commits, which hold
these files and targets. In run 26 it changed the top as follows:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Run 26
   * - Cells added
     - 15: six buf_8 repeaters on the enable branch, five and2 gates, two clock buffers, a reset
       buffer and a buf_4 on the enable term
   * - Cells removed
     - 8: the four and3 gates after the registers and the four tie cells on their reset pins
   * - Cells renamed
     - the four valid registers, for their new reset
   * - Cells moved
     - none
   * - Nets routed
     - 32 (15 new, 17 whose pins changed), plus 5 whose wires the router moved to clear its markers
   * - Nets removed
     - 8, with the removed cells
   * - Frozen counts (sign-off)
     - cells_added 19 and cells_removed 12 (the renamed registers count on both sides),
       cells_moved 0, nets_rerouted 45
   * - Repair passes
     - nothing to repair

Results
-------

Run 26 took 103 minutes. It gives SIGNOFF PASS on ``tau_tile`` (28 checks), on release 1.1's top
``tau_block`` (30) and on the ECO's top ``tau_block_eco`` (31). The release bars (``--release``)
were run afterwards on the ECO's databases and passed with 32 checks
(runs/reports/release_26.txt). Every own script of both tops passes. The ECO's views hold every
candidate output in one table, and its scan chains keep release 1.1's lengths. The tile and release
1.1's top repeat run 24, down to the netlist of that top's ECO stage, which is byte for byte run
24's.

.. list-table::
   :header-rows: 1

   * - Figure of the top
     - Release 1.1 (run 24)
     - Release 1.2 (run 26)
   * - views at ``cand_valid``, optimism on the other side
     - up to 1.70 ns for hold at slow, 0.81 ns for setup at fast
     - at most 0.1 ps (``cand_valid[2]``, fast)
   * - setup, slow (sign-off)
     - +0.200 ns
     - +0.200 ns
   * - hold, fast (sign-off)
     - +0.031 ns
     - +0.032 ns (input ``link_data[135]``)
   * - port skew, slow (sign-off)
     - 0.363 ns
     - 0.322 ns
   * - flat timing, hold at fast
     - +0.043 ns
     - +0.036 ns
   * - flat recovery into a tile, slow
     - +2.606 ns
     - +2.504 ns
   * - cells placed
     - 19,062
     - 19,069
   * - power on the workload
     - 263.6 mW
     - 263.7 mW

The release 1.1 figure at ``cand_valid`` comes from scripts/compare_views.tcl with every candidate
output held to one table on run 24's databases (runs/reports/views_one_table_24.txt). The enable
branch met setup by +0.69 ns in the trial that preceded run 26 on run 24's databases.

Run 25 was the same command on commit 34eb293. It rebuilt release 1.1 exactly, but its sign-off of
``tau_block_eco`` stopped six checks for want of the patched bench copy, which ``make signoff`` did
not make. Commit 3e683ae makes ``eco-rtl`` ahead of the ECO in ``make signoff``.

Release 1.2's top views are written by ``make candidate-views`` under build/views_eco/tau_block.
The tile's views are those of ``make views`` (build/views/tau_tile).

Building
--------

Check out ``v1.2`` (commit 23a85e2) in a fresh clone and run ``make signoff``. At this release,
``make signoff`` builds release 1.1's layout first and signs it off as ``tau_block``. It then builds
the ECO on that top and signs it off as ``tau_block_eco``, with its views and own checks, so
release 1.1's top is rebuilt on the way.

Release 1.1
===========

Release 1.1 is the design of commit f174ef4. Run 24 built both levels and signed them off (run
record "Release 1.1 run", runs/24_release.rst). The run is recorded in commit 1d99197, which
carries the tag ``v1.1``.

What changed
------------

Release 1.1 changes only the top's layout from release 1.0. The RTL, the tile and its views, the
outline, pins, pin order, macro places, budgets and margins are those of release 1.0.

- The top's grid has horizontal Metal5 straps, one on every rail over the SRAM banks, in the logic
  channels and in the margins, and one pair along each edge of the spine. Each strap is stacked
  onto its rail and joined to the TopMetal1 straps at every crossing (specification, "Layers and
  power grid"). The trials are recorded in runs/22_supply_straps_reset_tree.rst.
- The synchronized reset reaches the tiles and the top's registers through a planned tree, with a
  ``buf_4`` beside each tile's ``rst_n`` pin. That is the drive at which the tile's views are
  characterized (specification, "Reset tree").
- The top's ECO repairs output hold 0.05 ns stricter than sign-off, which is the offset of the flat
  reading's reference register.

.. list-table::
   :header-rows: 1

   * - Figure of the top
     - Release 1.0 (run 21)
     - Release 1.1 (run 24)
   * - static drop, VDD / VSS
     - 0.213% / 0.262%
     - 0.209% / 0.202%
   * - worst drop in the logic channels, VDD / VSS
     - 2.56 / 3.14 mV
     - 0.97 / 1.37 mV
   * - flat recovery into a tile, slow
     - +0.081 ns
     - +2.606 ns
   * - flat timing, setup / hold
     - +0.081 / +0.012 ns
     - +0.200 / +0.043 ns
   * - setup, slow (sign-off)
     - +0.233 ns
     - +0.200 ns
   * - hold, fast (sign-off)
     - +0.051 ns
     - +0.031 ns (input ``link_data[135]``)
   * - removal of ``rst_n``, shift, fast (sign-off)
     - +0.278 ns
     - +0.065 ns
   * - port skew, slow (sign-off)
     - 0.355 ns
     - 0.363 ns
   * - cells placed
     - 19,009
     - 19,062

With the straps, the worst drop of the top moved into the spine, which keeps only its edge pairs of
straps (runs/22_supply_straps_reset_tree.rst).

Results
-------

Run 24 took 79 minutes. Both levels give SIGNOFF PASS (tile 28 checks, top 30), and every own
script passed. The release bars were run afterwards on the same databases and passed (tile 29
checks, top 31, runs/reports/release_24.txt).

Run 23 was the same command on commit 111eabe. The tile was signed off and every own script passed,
but the top's drc failed with 48 TV1.a and 48 TV1.b faults over the SRAMs, where a strap's own via
had been put on a crossing that already had one. Commit f174ef4 adds a strap's via only where the
grid has no TopVia1 cut within the cut spacing.

Runs 25 and 26 rebuilt release 1.1's top from later commits, with every figure of run 24 repeated.

Building
--------

Check out ``v1.1`` (commit 1d99197) in a fresh clone and run ``make signoff``, which builds and
signs off the tile and the top. Note that the tag's commit also carries the registered candidate
port's patches, merged after run 24 (commit 4d68a2e). They add ``make eco-rtl`` and
``make eco-synth`` and let synthesis read another RTL folder and register names, and their commits
state that the release netlist is unchanged.

Release 1.0
===========

Release 1.0 is the design of commit a1b42ac. Run 21 built both levels and signed them off (run
record "Release run", runs/21_release.rst). The run is recorded in commit 9e6ee78, which carries
the tag ``v1.0``.

What changed
------------

Release 1.0 is the first release. Both levels are built from RTL to a streamed GDS with both ECO
stages in one ``make signoff``, within the outlines fixed at RTL freeze. From run 20 only the top's
ECO stage changed: it trims the clock arrivals, with 18 buffers in front of the six tiles' clock
pins and one beside each of ``macro_write_data[5]``, ``macro_read_address[4]`` and
``g_link[6].u_writer.address[4]`` (runs/20_clean_signoff.rst). This brought the clock insertion
across the hierarchy from 0.636 ns, which failed, to 0.355 ns at slow.

.. list-table::
   :header-rows: 1

   * - Figure (run 21)
     - Tile
     - Top
   * - setup, slow (sign-off)
     - +0.066 ns
     - +0.233 ns
   * - hold, fast (sign-off)
     - +0.037 ns
     - +0.051 ns
   * - removal of ``rst_n``, shift, fast
     -
     - +0.278 ns
   * - port skew, slow / clock slew, typical
     -
     - 0.355 ns / 67.6 ps
   * - clock insertion across the hierarchy, slow / fast
     -
     - 0.355 / 0.267 ns
   * - flat timing, setup / hold
     -
     - +0.081 / +0.012 ns
   * - static drop, VSS
     -
     - 0.262%
   * - power on the workload
     -
     - 263.6 mW
   * - cells placed
     - 26,681
     - 19,009

Results
-------

Run 21 took 80 minutes. Both levels give SIGNOFF PASS (tile 28 checks, top 30), and every own
script passes. The release bars were run afterwards on the same databases and passed (tile 29
checks, top 31, runs/reports/release_21.txt).

Run 22 rebuilt release 1.0 from its tag on a new machine of the same kind in 82 minutes, and every
figure equals run 21's.

Building
--------

Check out ``v1.0`` (commit 9e6ee78) in a fresh clone and run ``make signoff``.

RTL
===

Releases 1.0 to 1.3 are built from the RTL of commit 13604de, which was proposed as the RTL
freeze. rtl/ did not change up to release 1.3. Its RTL is that of commit 4dd15a4, the last
functional change, with one simulation-only change: the collector's spacing assertion now waits for
the first reset. The gate-level failures of run 10 were traced to that assertion and to the bench's
score cut in two runs, not to the RTL. The tile's ``seed_valid`` is the same in RTL and netlist at
every cycle from the first reset. Releases 1.2 and 1.3 keep their RTL change as a patch in eco/ and
leave rtl/ as it is. After release 1.3 the patch and its two bench runs are applied to rtl/ and
tb/, as the base of release 1.4.

Every layout from run 12 on uses the outlines derived in the specification ("Measured size"):

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
   * - ``tau_tile``
     - die 867.36 x 873.18 um, core 857.76 x 858.06 um (54.22% utilization on the routed tile of
       run 12)
   * - ``tau_block``
     - 3,911.52 x 1,988.28 um (aspect 1.97), with 99.91 um logic channels and 29.76 um plain
       channels between the tiles

Flow workarounds
================

The tile's ECO stage reroutes only the nets whose pins changed, on the route stage's parasitics.
To avoid DRT-1010, it must not extract in the same session, because extraction rewrites every wire
in a form that the installed router misreads (runs/16_views_tree_routing.rst). The top's ECO does
the same, and extracts its repaired database in a child session for the repair on the detailed
routes.

The extractor drops a segment that starts where a Via1 and a Via2 stack
(runs/15_tile_signoff_block_tree.rst). Both levels' final stages therefore add one straight
segment over the wire runs of any net that the extractor leaves in pieces (flow/split_nets.tcl,
from the previous stage's SPEF). This adds no shape. The stage fails after writing if a net still
extracts in pieces.

Known weaknesses
================

The following weaknesses of the current release are known. None of them fails sign-off.

Size and margins
----------------

- The tile is above the estimate of 18,000 cells, and the function was neither padded nor cut.
  The project's synthesis script gave 22,687 cells in runs/01_tile_trees.rst, 1,408 of them tie
  cells, and runs 26 to 34 record 22,733 synthesized cells (runs/signoff.csv), which the
  specification ("Measured size") gives.
- The thinnest margins of release 1.6 (run 38): the tile's setup +0.041 ns at slow, the top's hold
  +0.045 ns at fast, flat hold +0.032 ns, the port skew 0.446 ns and the latest tile port register
  0.436 ns from the top's mean at slow, both against 0.5 ns. All pass.
- The worst drop of the top lies in the spine, which keeps only its edge pairs of Metal5 straps so
  that its broadcast tracks stay open (runs/22_supply_straps_reset_tree.rst). It is 0.210% in runs
  32, 34, 37 and 38, against the 2.0% target.

Release 1.6
-----------

- The testbench cannot read the macro pins, because the sign-off's design check rejects references
  into the design under test and the netlist runs have no wrapper. The MEN rule around BIST_EN and
  the still address and data pins at a reset are checked by the SRAM wrapper's assertions in the RTL
  runs only, and at gate level by the scan run, which checks the pins around scan alone. The
  ``bist`` run's reset case tells the mended reset from release 1.5's at the ports only with a pulse
  inside one cycle and ``bist_enable`` held high, because after a longer reset both write a zero
  word at word 0 (release 1.5 in reset, release 1.6 at edge R + 1).
- A reset asserted within a macro's setup or hold time of an edge can leave one word undefined, the
  one that port A or a BIST write writes at that edge (specification, Reset). ``bist_enable_q``,
  ``bist_mode`` and ``bist_mode_d`` have no asynchronous reset, so after power-up ``rst_n`` must be
  low across at least one rising edge of ``clk``.
- A pattern must treat each macro's ``B_DOUT`` as unknown unless it knows the last read before
  scan, and the capture registers loaded from it. BIST_EN can follow a pattern bit when
  ``scan_mode`` falls, with every MEN pin low, until the second edge in reset clears it.
- The scan run uses one seed and idle functional inputs at the capture edge, checks the macro pins
  at clock edges only, and compares ``scan_out`` only on the top's four chains. The bench's forcing
  mutants that drop ``scan_mode`` from a BIST pin alone change nothing at the ports and are caught
  only by the wrapper's pin assertion.
- ``scan_quiet`` takes the place of ``candidate_reset`` in the bench's list of twelve runs, the most
  that the sign-off accepts, and ends by running the ``candidate_reset`` case.
- The kit's antenna deck finds no violation in the top's GDS of run 37, which run 38 repeats. A
  stricter copy of it (``signoff help closing``), which counts a diode only on the layers that join
  it to the gate, flags two nets in run 38's GDS. The gate behind ``u_tile0``'s ``row_data[38]``
  (the input of a hold delay cell at the tile's edge) reads 239.5 on Metal2, above the 220 that may
  stand against the limit of 200: the top's wire runs some 128 um on Metal2 from the pin, and the
  net's two diodes join it only through higher layers. ``u_sram6``'s ``A_DIN[24]`` reads 218.6 on
  Metal4, within what may stand. The tile's abstract gives no gate area for its inputs, so the
  sign-off's antenna check leaves them out (its note names the tile's inputs) and the top's repair
  cannot see the first net. ``check_antennas`` gives the second 197.9, because it leaves out the
  3.9 um2 of Metal2 that the macro's LEF states inside the pin. The main line's abstract carries
  the tiles' gate areas (run 39), and there the deck finds ``u_tile0``'s ``row_data[149]`` at 226.7,
  of which about 71 is the tile's own Metal2 from the pin to its hold delay cell, which
  ``check_antennas`` leaves out in the same way.

Release 1.4
-----------

- The view check failed in run 30 on four ``cand_data`` edges (0.6 to 0.7 ps against 0.5 ps),
  because the data registers stood far from their pins, and clock insertion failed in run 31
  (0.592 ns against 0.5 ns), because ``u_tile5``'s pin came late. Both were fixed in the flow, and
  run 32 passes both. Runs 30 and 31 are not releases.
- The global-route stage still chooses the tiles' clock sources on placement estimates and leaves
  both east tiles late (0.22 and 0.39 ns on the route stage's parasitics in run 32). The top's ECO
  brings them to 0.18 ns late by driving both buffers from one trunk net, ``net7688``, because no
  other free clock net within 700 um is early enough. Port registers then reach 0.384 ns from the
  top's mean at slow, with 0.116 ns left against the 0.5 ns bound.
- Flat hold at the outputs is +0.017 ns at fast, where the top's sign-off gives +0.100 ns. Flat
  timing refers outputs to a register of ``u_tile1`` that is clocked 0.083 ns after the top's own
  reference register at fast. The top's ECO repairs output hold 0.05 ns stricter than its
  constraints, which covers most of that difference.
- After the ties were shared, the top's placement stage once took every tied pin for an
  unconstrained endpoint. The stage check now propagates the constants again first. The cause
  inside the timer was not traced (runs/29_spare_base.rst).
- tests/proof/ was written for release 1.3's RTL. On release 1.6's RTL every proof of ``make prove``
  was run on its own and proven; the whole target did not finish within 20 minutes beside the other
  runs of that day. The ``u_sram7`` mutant's cell now takes in the gates that feed only that cell,
  because ``B_MEN`` passes the forcing gate, and ``enable_reset`` requires ``framed`` clear once the
  reset has ended, since it now clears at a clock edge in reset. ``make prove-negative`` still finds
  its counterexample on ``cand_valid``.
- Four tile groups of the north row (30, 31, 34 and 35) stand 34 to 117 um from the nearest logic
  cell, in the parts of the core that the placer left nearly empty, as the regular grid puts them
  (integration notes, Spare cells).

Release 1.2 ECO
---------------

- The patch is written on nets that the layout already has (``output_valid``'s D input for
  ``final_valid && keep``). It is not copied gate by gate from the resynthesized netlist, whose
  cone rebuilds about 80 gates of the discard term. The sign-off's equivalence check proves the
  layout against that netlist in run 26.
- ``output_valid`` stays as a register that only the scan chain and the collector's simulation
  check read, so that no chain changes length.
- From run 26 the ``enable`` port carries a ``buf_8``, which raises the pin's capacitance in the
  slow view from 3.8 fF to 12.7 fF. The records of release 1.2 said that the four valid registers
  clock 0.33 ns before the top's mean at slow. Read with sta on run 28's final database and
  parasitics without derates, they clock at 3.317 ns, 5 ps after the mean of 3.312 ns, and the
  port skew in ``func`` is 0.313 ns (``g_link[0].u_writer.link_data[20]``).
- The valid registers' reset buffer hangs on a trunk net of the reset tree
  (``reset_trunk_1_net``), whose nearest load is 458 um away. With that load, flat recovery into
  the tiles fell from +2.606 ns (run 24) to +2.504 ns (run 26).
- The sign-off's frozen table refuses an exception that no kept group sees, so the ECO's added
  gates and repeaters are named only in the configuration's comments. Placement and the clock tree
  are kept with the renamed registers, their clock buffers and the removed gates excepted, and the
  goals bound the cells added, removed and moved and the nets rerouted (runs/26_release.rst).

Verification
------------

- Two tile mutants (row input valid never reset, node valid stuck at 1) are seen only by the
  tile's own bench, because the collector's row tags hide them at the block's ports
  (commit 978387a).
- A channel read pointer mutant of the block is equivalent at the ports (survivor 93 in
  runs/11_block_signoff.rst).
- The threshold tests of ``model_extremes`` expose 409 of the 448 single threshold-bit flips
  (91.3%, one inversion of each of the 16 bits of the 7 node thresholds of the 4 trees), counted
  with tests/cases/threshold_flips.py on the model. The edge-threshold phases alone expose 384
  (85.7%). The other 39 flips leave every candidate of that run unchanged in the model.
- The freeze and BIST runs of the bench pass every seed score (no minimum-score cut), because some
  tree draws left too few candidates above their old cuts (commit 13604de). The cut is still
  exercised by the reset and links runs, the vector runs and the tile's own bench.
- No simulation applies a capture edge. The scan shift testbench holds ``scan_enable`` high, and
  the equivalence proofs hold scan off.
- The SRAM macros run in scan with MEN and BIST_EN taken from scan flops, without the guard cycles
  around BIST_EN that the macro's datasheet asks for (design review, finding 19). The RTL is kept,
  and the integration notes (Scan) tell you to treat the macros as black boxes in a pattern.
- Every sign-off mode holds ``scan_enable`` and ``scan_mode`` by case analysis. The edges of
  ``scan_enable`` around the capture edge are timed only in the hand-off reports of ``capture``
  (design review, finding 20).
- Draws of mutants beyond the default one, which is the bar and catches 30 of 30 at both levels,
  leave survivors that no bench case at the ports reaches (runs/reports/mutant_draws_13.txt). The
  second draw (``--seed 2``) caught 24 of 30 with release 1.2's bench and 26 of 30 (86.7%) with
  release 1.3's, and 19 of 20 in control. The third (``--seed 3``) caught 24 of 30 as it first
  came out and 29 of 30 with release 1.3's cases, and 18 of 20 in control. tests/proof/
  (``make prove``, outside CI) proves every remaining survivor equivalent at every output port
  from reset, so with the proofs counted both draws stand at 30 of 30 and 20 of 20 in control.
  Most of the proofs hold only under the specification's condition for functional operation:

  .. list-table::
     :header-rows: 1

     * - Mutant
       - Change
       - Proof holds with
     * - 16 (second draw)
       - ``u_collector.crossing_open`` inverted
       - every input sequence
     * - 97 (third draw, control)
       - ``framed`` stuck at 1 in the unframe term of link 6
       - every input sequence
     * - 15 (second draw), 100 (third draw, control)
       - ``enable_q`` never reset
       - ``scan_enable`` low (``scan_mode`` free)
     * - 98 (second draw, control)
       - ``u_read.read_valid`` stuck at 1, one stale row ahead of row 0
       - ``scan_enable`` and ``scan_mode`` low
     * - 7 and 20 (second draw)
       - extra SRAM reads in BIST and at ``B_MEN`` of ``u_sram7``
       - ``scan_enable`` and ``scan_mode`` low
     * - 3 (third draw)
       - ``new_over_old[15]`` stuck at 0 in the merge
       - ``scan_enable`` and ``scan_mode`` low

  The proofs of 98, 7 and 20 rest on a row window lemma of the tile (a row's seeds depend only on
  that row and its neighbours of the same crossing), which ``make prove`` proves on two tiles, in
  part by a structural check of the tile's later stages rather than by induction. The proof of 3
  rests on a lemma proven on six tiles that no two neighbouring tiles send a seed for one row.
  With ``scan_enable`` high, 15 and 100 are visible at ``cand_data`` while ``cand_valid`` is low,
  and an 8-step bounded check that was not kept found mutant 20 at ``bist_read_data`` in a
  sequence that toggles ``scan_mode`` every cycle. No
  mode of the specification allows either, but a chip scan pattern sees these registers through
  the chains, which no proof models. Every proof covers the RTL only, with both copies powering up
  alike, and each block runner was seen to fail on a mutant that is not equivalent. On
  2026-12-23 ``make prove`` gave PROVEN in all nine of its runs, in 16 minutes on one core.

- The proofs of mutants 16 and 97 remove the tiles, and with them every register that only the
  tiles read, such as ``row_data``. They hold because those mutants change nothing that the tiles
  receive, which is argued in tests/proof/README.md and not checked by the proof. The later
  proofs keep and compare the tiles' inputs.

Tools
-----

- The detailed router crashed once with a segmentation fault in pin access
  (``drt::FlexPA::genInstRowPattern``) in the ECO of a trial build
  (runs/19_top_timing_fixes.rst). No run of ``make signoff`` has met it, and the crash was not
  reproduced or reduced.
- In a trial build (runs/22_supply_straps_reset_tree.rst) the top's ECO aborted once in its third
  pass with RSZ-0074 inside ``repair_design``, after a clock trim. The ECO of the release runs did
  not meet it, and it was not traced.

Not checked
-----------

- In runs 26 and 28 the sign-off's drc checked no density on the tile or on either top, and the release
  bars did not run the kit's extra rules, which they leave out above 10,000 cells.
- The top's antenna check of run 26 does not cover the inputs of ``tau_tile``, because the tile's
  LEF has no ANTENNAGATEAREA.
- The tile's views were compared with its layout at slow and fast, not typical (run 24).
- The drop figures are the sign-off's static analysis on the bench workload. No dynamic drop was
  computed (run 24).
