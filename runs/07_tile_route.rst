Tile detailed routing
=====================

Run 07 took the tile from placement through global routing with one change, and then through
detailed routing, which stopped twice on the same four Metal2 markers. Placement and the clock
tree came out exactly as in run 4 (25,156 and 26,489 cells).

Global routing
--------------

The repair on the global routes now splits nets longer than 400 um (``repair_design
-max_wire_length 400`` in flow/tau_tile/grt.tcl). It buffered 255 long nets with 313 buffers,
among them the 650 um net from the nor2_2 to the K3 register's clock gate, and the configuration
paths into the gates no longer miss. Timing repair then cleared every violating endpoint on its
own estimate, and one endpoint was left 15 ps short after the last incremental route:

.. code-block:: text

   [INFO RSZ-0037] Found 255 long wires.
   [INFO RSZ-0038] Inserted 313 buffers in 256 nets.
   ...
   Startpoint: core_sum[30]$_DFF_P_
   Endpoint: total[8]$_SDFF_PP1_ (rising edge-triggered flip-flop clocked by clk)
                                       -0.015   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Global-route stage, slow corner, hold at fast
     - Run 4
     - Run 07
   * - WNS / TNS (ns)
     - -0.13 / -0.20
     - -0.01 / -0.01
   * - Failing endpoints
     - 7
     - 1
   * - Hold (ns)
     - 0.02
     - 0.03
   * - Cells
     - 26,555
     - 26,837
   * - Cell area (um2)
     - 390,559
     - 396,680
   * - Utilization
     - 54.0%
     - 54.8%
   * - Antenna diodes
     - 46
     - 16
   * - Overflow
     - 0
     - 0

Usage on the global routes stayed at 59% on Metal2, 38% on Metal3 and 25% on Metal4. The
utilization counts every placed cell over the core of 850.56 x 850.50 um, fill left out, and is
0.8 points over the 54% that the outline was sized for.

Detailed routing
----------------

With 8 threads the router repeated run 3's course, and reached 6 violations in the stubborn-tiles
iteration 13 and 4 in iteration 16. After that each stubborn-tiles iteration took 7 to 15 minutes
without a change, so run 07a was stopped after 70 minutes in iteration 20 of 64:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.      Number of violations = 8768.
   [INFO DRT-0195] Start 3rd optimization iteration.      Number of violations = 318.
   [INFO DRT-0195] Start 13th stubborn tiles iteration.   Number of violations = 6.
   [INFO DRT-0195] Start 19th stubborn tiles iteration.   Number of violations = 4.

The stage was changed to stop the router at 20 iterations, destroy the wires of the nets named in
its violation report and route again. Run 07b did so and came back with the same four markers, all
at one place in row 134:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:_05152_ net:clknet_0_u_config.g_tree\[2\].g_node\[5\].u_feature_select.u_gate.gated_clk
       bbox = (649.5400, 514.8200) - (649.8200, 515.0650) on Layer Metal2
   violation type: Metal Spacing
       srcs: net:net4931 net:clknet_0_u_config.g_tree\[2\].g_node\[5\].u_feature_select.u_gate.gated_clk
       bbox = (650.0200, 515.6150) - (650.3000, 516.3000) on Layer Metal2

The clock net is the root of a feature-select register's gated clock, and carries the tree's
non-default rule (CTS_NDR_36, with 0.42 um Metal2 spacing, twice the layer's own). It passes
upright between the output of ``_31720_`` (o21ai_1, at 647.52 um) and an input of the abutting
``_31722_`` (o21ai_1, at 649.92 um), where the two pins leave no room for the doubled spacing.
Routing the three nets again cannot change that, since the cells stay in place.

Fix
---

In the rerouting round, a net named in the violation report also loses its non-default rule
before its wires are destroyed. This touches only the nets with markers, so the 253 other clock
nets keep the rule. Run 07c, with this fix, was started from the same global-route database.

Not checked
-----------

- Run 07c had not finished when this record was written, so the tile still has no routed
  database, no extracted timing and no count of antenna violations after detailed routing.
- The final stage (flow/tau_tile/final.tcl, fill, DEF and the GDS from flow/tau_tile/gds.py) was
  run only on a copy of the global-route database. It covered all 398,700 sites with fill, and the
  GDS held the 329 signal pins on Metal2 (10/2) with their labels (10/25) and the supply pins on
  Metal5 (67/2).
- On that copy, sign-off's logic checks (size, structure, equivalence, RTL match, crossings) and
  its placement and grid checks passed, and on the RTL its bench, coverage and mutant checks
  passed. No whole sign-off run has been made, and the tile's views are still those of the
  placement.
