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
5. Run scripts/check_spares.tcl against the release's inventory. It fails on exactly the spares
   that the fix used (an input that is no longer tied or an output with a load) and on nothing
   else, and the record of the fix lists them.

`make forcing-trial` rehearses this on the final top of a build. eco/forcing_trial.tcl wires the six
nor2b gates of the macro group farthest from the `scan_mode` net into that SRAM's MEN, BIST_MEN and
BIST_EN nets (Y is the pin's own net and not `scan_mode`), routes the 15 touched nets, and
eco/forcing_trial.toml runs the frozen, routing and antenna groups against the base. The trial is
not a release, since the RTL holds no forcing. Its results are recorded in runs/29_spare_base.rst,
runs/31_release.rst and runs/32_release.rst, the last on release 1.4's own top.
