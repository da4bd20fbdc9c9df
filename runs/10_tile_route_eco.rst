Tile detailed routing and the routing ECO
=========================================

Run 10 routed the tile in detail from the global routes of run 07 (``make tile-route``, 8 threads,
the route stage as in b22fff9) and then tried the new ECO stage on the routed database. The
placement, tree and global routes are those of run 07.

Detailed routing
----------------

The router reached the same four Metal2 spacing markers as in run 07 after 16 iterations and held
them through iteration 20. The route stage now keeps them for the ECO stage instead of rerouting in
the same session, because the reroute of run 07, with the tree's spacing rule removed, brought back
the same markers at the same places. A third attempt in this run mirrored the two cells under the
markers in the same session and still got the same four markers back, at coordinates where the
mirrored cells no longer had pins, which shows that the router does not see a change to the
database within its session.

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:_05152_ net:clknet_0_u_config.g_tree\[2\].g_node\[5\].u_feature_select.u_gate.gated_clk
       bbox = (649.5400, 514.8200) - (649.8200, 515.0650) on Layer Metal2
   violation type: Metal Spacing
       srcs: net:net4931 net:clknet_0_u_config.g_tree\[2\].g_node\[5\].u_feature_select.u_gate.gated_clk
       bbox = (650.0200, 515.6150) - (650.3000, 516.3000) on Layer Metal2

The clock net is the root of one configuration register's gated clock. Its global route gave it
only Metal1 and Metal2 in the gcell column from x 648 to 655.2 um, so it has to cross a row of
abutting o21ai_1 cells vertically on Metal2, on the track at their shared edge, between the output
pin of ``_31720_`` and the input pin of ``_31722_``.

The first antenna round found two violations and inserted two diodes. ``repair_antennas`` then
returned true although it found nothing, so the stage ran two more rounds of 8 iterations each,
about 25 minutes in all. The ECO stage now lets ``check_antennas`` decide each round. The route
stage still has the old loop, and will be corrected with its next run.

.. list-table::
   :header-rows: 1

   * - Detailed routing, run 10
     - Figure
   * - Run time (8 threads)
     - 2 h 08 min, of which about 85 min for the first 20 iterations
   * - Markers left
     - 4 (listed 16 times over the three antenna rounds)
   * - Wire length
     - 1,143,194 um (Metal2 320,577, Metal3 535,025, Metal4 287,591)
   * - Vias
     - 175,785
   * - Antenna diodes added
     - 2
   * - Utilization
     - 54.8%

The route stage's own timing report is not meaningful: it is made right after
``extract_parasitics``, which does not annotate the timer, so its wires carry no capacitance.

ECO stage
---------

The ECO stage extracts the routed tile with the kit's rules, scales capacitance by 1.12 at the slow
corner and 0.88 at the fast one, and measured:

.. code-block:: text

   Routed tile: setup -0.080 ns, hold -0.022 ns
   Routing left 16 markers on 3 nets
   ECO: clknet_0_u_config.g_tree\[2\].g_node\[5\].u_feature_select.u_gate.gated_clk loses rule CTS_NDR_36
   ECO: mirrored _31720_ _31722_
   ECO: 6 cells added or resized

The setup miss is at the clock gate of a threshold register (``u_config.g_tree[0].g_node[5]``,
GATE pin). Repair resized three cells to +0.048 ns on its estimate and inserted three hold buffers.
The detailed router of the new session then stopped while reading the routed database:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(439.68, 0.42) end=(438.72, 151.2), layer Metal3 on net seed_data[12]
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(719.04, 0.42) end=(718.56, 0.84), layer Metal2 on net seed_data[29]

Both nets end on output pins of the south edge. Their wires in route.odb decode into horizontal and
vertical segments only, and destroying the wires of every port net before the incremental global
route did not remove the error. The same error stopped the block's ECO on wires that end at macro
and port pins with extension points (runs/09_block_eco.rst), where the nets named changed with each
retry and only a reroute of every wire from the guides got past it. For the tile that is a whole
detailed route again, about 85 minutes, so the ECO was stopped.

First pass without the ECO
--------------------------

The final stage can now take the routed tile directly (``make TILE_FINAL_FROM=route
tile-abstract``). It filled every one of 398,700 sites and streamed the GDS, and the views were
written from it one corner a session:

.. code-block:: text

   Fill: every one of 398700 sites covered
   Wrote build/tau_tile/final.gds: 54 cells, 8 via cells, top tau_tile
   Die 860.16 x 865.62 um, core 850.56 x 850.50 um
   Cell utilization: 54.8%

The views give the tile's clock insertion as 1.45 to 1.97 ns at the slow corner and 0.63 to
0.87 ns at the fast one (``min_clock_tree_path`` and ``max_clock_tree_path`` of ``clk``). This
tile keeps the four markers and the misses measured above (setup -0.080 ns, hold -0.022 ns on the
extraction of the ECO stage). The layout is ``runs/images/tile_10_final.png``.

Not done: the ECO has not completed, so the markers and both misses stand in the streamed tile.

First whole sign-off run
------------------------

``signoff run signoff/tau_tile.toml -j 8`` on this tile (commit 4c9b2b8 for the configuration)
took 22 minutes and ended ``SIGNOFF FAIL``: 23 checks passed, among them drc, lvs, routing,
antenna, grid, ir, power, clocks, equiv, crossings, coverage and mutants, and gatesim,
parasitics, slack, electrical and record failed. Each failure is a row of signoff/pending.

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
           fail slow_1p08V_125C: 1 of 26944 loaded nets have no or partial parasitics (unrouted or open?): net2187
   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 47 ports meet logic with no buffer or pad between: cfg_address[0], ...
   FAIL  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.016546 ns (at least 0), cfg_address[0] to u_config.g_tree[1].g_node[2].u_feature_select.u_gate.u_cell/GATE
   FAIL  gatesim      0 of 20 items passed
           fail synth/test=workload: fails from ones: %Error: tau_collector.sv:166: Assertion failed in tau_block_tb.dut.u_collector: cand_valid repeated within three enabled cycles
   SIGNOFF FAIL tau_tile (not signed off): 23 passed; failed: gatesim, parasitics, slack, electrical, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Tile, run 10
   * - Setup slack, func, slow
     - -0.017 ns (1 of 4,639 endpoints)
   * - Hold slack
     - +0.007 ns
   * - Static IR drop
     - 0.12% on VDD and on VSS (limit 1.0%)
   * - Power
     - 26.8 mW on the workload
   * - Wire length
     - 1,138,000 um
   * - Cell area
     - 396,690 um2

The four Metal2 markers of the route stage break no rule of the kit's deck: they are the tree's
double-spacing rule, and drc passed. The worst setup path is kept in
runs/reports/tile_signoff_setup_worst.txt. The input budget of 5.5 ns leaves cfg_address[0] 1.6 ns
to a clock gate's enable, through two weak buffers and a nor2_1 that drives 35 fF at a 0.46 ns
slew. The gate-level failures from an all-ones start have not been traced.

scripts/current_density.py on the run's current files passed, with Metal1 at 19.5% of its limit
(VSS) and every other layer under 6%. scripts/tile_utilization.tcl measured 54.84% and failed
against its band. Flat timing and clock insertion were not run, because the top has not been
through a sign-off run.
