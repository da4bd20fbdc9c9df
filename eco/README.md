# ECOs

The registered candidate port was made as an ECO on release 1.1's top and released as 1.2, and
release 1.3 kept it. From release 1.4 the port is part of the RTL (specification, Candidate output
registers), its bench runs are part of the top's bench, and the top is laid out with it from the
start. Releases 1.2 and 1.3 are rebuilt with the ECO flow of their own commits (Releases,
introduction). The rest of this file describes how a metal-only ECO is made on a base with spare groups.

## Metal-only ECOs on a base with spares

Releases 1.4 and later are bases for fixes that change only the metal and via layers. Both levels carry spare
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

Release 1.5 was release 1.4's top with one metal-only ECO: each SRAM's A_MEN, B_MEN, A_BIST_EN,
B_BIST_EN, A_BIST_MEN and B_BIST_MEN pins driven low while `scan_mode` is high through the macro
groups' spare nor2b gates. From release 1.6 that function is part of rtl/ (specification, SRAMs in
scan) and the top is laid out with it, so the ECO is no longer built. Its files stay in this folder
and run only at their own commit, bbb2595 (tag `v1.5`):

| file | role at bbb2595 |
|---|---|
| eco/scan_quiet.patch, eco/scan_quiet_tb.patch | the RTL change and its bench case, applied to copies of rtl/ and tb/ |
| eco/forcing.tcl | the ECO on a copy of the base top's final database |
| eco/eco.mk | the make targets (`eco-final`, `eco-signoff`, `eco-views`, `eco-checks`, `forced-pin-screen`, `eco-spare-check`), included by the Makefile there |
| eco/tau_block_eco.toml, eco/tau_block_eco.json | the ECO top's sign-off configuration and design description (signoff/ and designs/ there) |

scripts/forced_pin_screen.py, scripts/forced_pins.tcl, scripts/eco_nets.py, scripts/mark_nets.py,
scripts/used_spares.tcl and flow/views/eco_image.tcl served the ECO and are not run by the build.
To rebuild release 1.5, check out bbb2595 in a fresh clone and run `make signoff` (doc/releases.rst).
The ECO's first pass is recorded in runs/33_forcing_eco.rst and its release run in
runs/34_release.rst.
