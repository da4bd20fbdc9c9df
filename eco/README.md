# ECOs

The registered candidate port was made as an ECO on release 1.1's top and released as 1.2, and
release 1.3 kept it. From release 1.4 the port is part of the RTL (specification, Candidate output
registers), its bench runs are part of the top's bench, and the top is laid out with it from the
start. Releases 1.2 and 1.3 are rebuilt with the ECO flow of their own commits (Releases,
introduction). The rest of this file describes how a metal-only ECO is made on the release 1.4
base.

## Metal-only ECOs on the release 1.4 base

Release 1.4 is a base for fixes that change only the metal and via layers. Both levels carry spare
groups (doc/integration.rst, Spare cells), listed in the inventories in doc/spares. A fix is a
script on a copy of the released final database, and the sign-off of the patched layout compares it
with the release by its `[frozen]` group.

To make such a fix:

1. Change the RTL as a patch and synthesize the patched copy, so that the equivalence check has a
   netlist to prove the patched layout against. Leave every port that the fix depends on free in
   that check, including `scan_mode` where the fix concerns scan (design review, finding 22).
2. Choose spare cells near the logic from the inventory of the level, by role and distance.
3. On a copy of the final database, start an incremental global route, lift dont_touch on each
   spare and its tie net, move each used input from its tie to the logic net, connect the spare's
   output in place of the driver it replaces, and set dont_touch again. `start_reroute` and
   `route_touched` in flow/tau_block/eco_procs.tcl then destroy the wires of every touched net,
   end the global route and route those nets in detail, and name any neighbour that the router
   moved. Run `check_antennas` on the result. If a rerouted net breaks the antenna rule, connect
   the group's spare diode to it, since a new diode would change the base layers.
4. Stream the GDS and sign the patched layout off with a configuration of its own whose `[frozen]`
   table starts from the released final database and keeps `base_layers`, `placement`,
   `clock_tree`, `ports`, `pins`, `pin_order` and `outline`, with `cells_added`, `cells_removed`
   and `cells_moved` held at 0.
5. Write the used spares to a list, one name a line, and run scripts/check_spares.tcl against the
   release's inventory with `SPARE_USED` set to it. The check then passes only when exactly the
   listed spares are connected and every other spare is tied, unloaded and in place, and
   tests/spares/used_spares.sh shows it failing on a copy with one more spare connected.

## The SRAMs quiet in scan (release 1.5)

Release 1.5 is release 1.4's top with one metal-only ECO: each SRAM's A_MEN, B_MEN, A_BIST_EN,
B_BIST_EN, A_BIST_MEN and B_BIST_MEN pins are driven low while `scan_mode` is high (specification,
SRAMs in scan). The tile and every base layer of the top are release 1.4's.

The RTL change is eco/scan_quiet.patch, and its bench case `scan_quiet` is eco/scan_quiet_tb.patch.
`make eco-rtl` applies both to copies of rtl/ and tb/ under build/eco, `make eco-synth`
synthesizes the patched copy for the equivalence check, and CI runs the patched bench, its
coverage and tests/eco/forcing_mutants.py, which needs the `scan_quiet` run to fail with one pin
left without `scan_mode` and with the and-not made an or.

`make forced-pin-screen` times the 48 pins on the base before any wiring and estimates the cost of
each nor2b from the kit's tables. `make eco-final` runs eco/forcing.tcl on a copy of the base's
final database into build/tau_block_eco:

1. The spine group's buf_4 nearest the middle of the eight macro groups (`spare_9_buf`) takes the
   `scan_mode` net below the port that has a free load slot (`net353`) and drives the eight macro
   groups' buf_4s, each of which drives its group's six nor2b A pins.
2. Each nor2b takes its pin's present net on B_N and drives the pin alone.
3. The touched nets are routed again in an incremental route. A neighbour that the router moved
   and that then breaks the antenna rule is routed again from its own guides, and a net of the
   ECO that breaks it takes the nearest unused spare diode.
4. The stage names every routed and every moved net with its length, writes the used spares to
   build/tau_block_eco/used_spares.txt and streams the GDS.

signoff/tau_block_eco.toml signs the ECO top off against the same limits, with a `[frozen]` table
on the base's final database (ports, pins, pin order, outline, placement, base layers, clock tree
and the TopMetal1 grid) and goals of no cell added, removed or moved and at most 160 nets rerouted.
Its equivalence holds only `scan_enable`, so `scan_mode` is free (design review, finding 22).
`make eco-views` and `make eco-checks` write the ECO top's hand-off views and run the own scripts
on it, the spare check against the used list included, and `make scan-run` and
`make scan-run-negative` run the scan simulation on the ECO netlist and on the two netlists on which
it must fail. `make signoff` runs all of these after the base top. The ECO's first pass is recorded
in runs/33_forcing_eco.rst and the release run in runs/34_release.rst.
