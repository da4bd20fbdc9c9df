Tile through global routing
===========================

The global-route stage (``make tile-grt``, flow/tau_tile/grt.tcl) routes the tree stage's
database on Metal2 to Metal4 with the tile's layer adjustments (0.65, 0.15 and 0.15), repairs slew,
setup and hold on the global routes with incremental rerouting, and adds antenna diodes
(``sg13g2_antennanp``). Run 3 was its first run. Run 4 followed with the fixes below, from
synthesis on.

Run 3
-----

Setup closed to -0.14 ns (TNS -0.61 ns) with no overflow, and no antenna violation was left after
45 diodes. The cells then covered 55.0% of the core, against the 54% that the floorplan aims at,
because the floorplan had allowed 17% of the scan netlist's area for the tree, repair and diodes,
and 19.7% was used.

The detailed router (``make tile-route``) was started on run 3 to see whether the tile routes at
this density. It cleared most violations in the first iterations but was slow to finish, and was
stopped after 52 minutes in its tenth iteration:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.     Number of violations = 8784.
   [INFO DRT-0195] Start 2nd optimization iteration.     Number of violations = 2963.
   [INFO DRT-0195] Start 3rd optimization iteration.     Number of violations = 149.
   [INFO DRT-0195] Start 6th guides tiles iteration.     Number of violations = 46.
   [INFO DRT-0195] Start 9th guides tiles iteration.     Number of violations = 6.
   Viol/Layer      Metal2
   Metal Spacing        2
   Short                4

Fixes for run 4
---------------

- The floorplan allows 20% for the tree, repair and diodes. The core grew from 840.00 x 842.94 um
  to 850.56 x 850.50 um (die 860.16 x 865.62 um).
- Placement clocks the gates 0.7 ns early, as measured on the global routes of run 3 (0.66 ns on
  the worst configuration gate).
- The tree stage removes delay buffers from the column register's clock, one for each 0.1 ns that
  it lags the median register arrival. It removed one of 17 in run 4.

.. list-table::
   :header-rows: 1

   * - Slow corner, hold at fast
     - Run 3
     - Run 4
   * - Placement WNS / TNS (ns)
     - 0.03 / 0.00
     - -0.01 / -0.09
   * - Tree stage WNS / TNS (ns)
     - -0.06 / -0.10
     - -0.02 / -0.05
   * - Global routes before repair, WNS / TNS (ns)
     - -0.40 / -7.93
     - -0.64 / -21.08
   * - Global-route stage WNS / TNS (ns)
     - -0.14 / -0.61
     - -0.13 / -0.20
   * - Global-route stage hold (ns)
     - 0.01
     - 0.02
   * - Overflow
     - 0
     - 0
   * - Clock skew, report_clock_skew (ns)
     - 0.80
     - 0.70
   * - Mean clock arrival, slow / fast (ns)
     - 1.78 / 0.84
     - 1.87 / 0.88
   * - Cells
     - 26,460
     - 26,555
   * - Cell area (um2)
     - 389,768
     - 390,559
   * - Utilization
     - 55.0%
     - 54.0%

The skew figures include the 0.25 ns setup uncertainty. Usage on the global routes of run 4 was 59%
on Metal2, 38% on Metal3 and 25% on Metal4.

The tile's insertion delay, the mean clock arrival at its registers measured from the ``clk`` pin
with one corner loaded, is 1.87 ns at the slow corner, 1.24 ns at the typical corner and 0.88 ns at
the fast corner. 248 of the 271 hold buffers sit on ``row_data`` inputs, whose minimum input delay
of 0 counts from that mean.

Remaining misses
----------------

Seven endpoints miss, all by 0.13 ns or less, and six of them are configuration paths from the
ports. The worst ends at the gate of the K3 register, where a nor2_2 drives 0.113 pF of wire to the
gate, with a slew of 0.74 ns that also raises the gate's setup time to 0.35 ns:

.. code-block:: text

        1    0.113    0.737    0.581    9.154 ^ _36562_/Y (sg13g2_nor2_2)
                      0.740    0.041    9.195 ^ u_config.g_constant[3].u_constant.u_gate.u_cell/GATE (sg13g2_slgcp_1)
   ...
                                       -0.130   slack (VIOLATED)

A buffer beside the gate would close it. repair_timing did not insert one, so the next run should
limit wire length in repair_design (the net is about 650 um long).

The stage's electrical report lists seven outputs with a fanout of 9, where a diode is the ninth
load. The specification's fanout limit leaves diodes aside.

Not checked
-----------

- The detailed router has not finished on either run. On run 4 it was stopped during pin access,
  so there is no routed database, no extracted timing and no count of router violations for it.
  The stage's own check, which fails on any violation left by the router, has not yet been seen
  to fail.
- The placement report's fresh global route of run 4's database read -0.25 ns, against -0.13 ns in
  the stage, because it reroutes every net instead of keeping the stage's incremental routes.
- The pictures of the congestion map were drawn with a warning that the routing congestion heat
  map was not populated, and their colours were not compared with the congestion report.
- The tile's abstract has not been written from this database, and sign-off was not run.
