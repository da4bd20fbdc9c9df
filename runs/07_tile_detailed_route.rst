Tile detailed routing
=====================

Run 07 took the clock-tree database of run 04 through global routing again, with
``repair_design`` now limited in wire length (setup -0.01 ns and TNS -0.01 ns at the slow corner,
hold +0.03 ns at the fast corner, no overflow, 54.8% cell utilization), and then started the
detailed router with 8 threads (``make tile-route``, flow/tau_tile/route.tcl as committed in
1f50567). The router cleared the first passes quickly and
then held four markers:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.   Number of violations = 8768.
   [INFO DRT-0195] Start 1st optimization iteration.   Number of violations = 3073.
   [INFO DRT-0195] Start 3rd optimization iteration.   Number of violations = 318.
   ...
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0267] cpu time = 00:54:47, elapsed time = 00:07:10

The stage then removed the wires of the nets with markers and routed them again, twice, and the
same four markers came back each time:

.. code-block:: text

   Reroute round 2: 4 violations on 3 nets: _05152_ {clknet_0_u_config.g_tree\[2\].g_node\[5\].u_feature_select.u_gate.gated_clk} net4931
   violation type: Metal Spacing
       srcs: net:_05152_ net:clknet_0_u_config.g_tree\[2\].g_node\[5\].u_feature_select.u_gate.gated_clk
       bbox = (649.5400, 514.8200) - (649.8200, 515.0650) on Layer Metal2

Every marker pairs the root net of one configuration clock gate with a neighbouring signal, on
Metal2 between two adjacent cell pins. The tree gives its root nets a non-default rule of double
spacing, which cannot be met between pins that close. The route stage now takes the rule off a
net with markers before routing it again. That run was started at 21:12 and had not finished when
this record was written, so the tile still has no clean routed database, and final.tcl and gds.py
have not run.

.. list-table::
   :header-rows: 1

   * - Run 07, Metal2 to Metal4
     - Figure
   * - Markers after 20 iterations
     - 4 (Metal2 spacing)
   * - Markers after two rounds of rerouting the marked nets
     - 4
   * - Router time to the first 4 markers
     - about 60 minutes on 8 threads

Not checked: antennas on the detailed routes, timing on the routed database, the routed
utilization.
