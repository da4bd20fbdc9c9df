Block routing inside the tile outline, hold ECO and antennas
============================================================

Run 09 took run 08's clock tree through global routing, detailed routing and the new ``eco``
stage, still on the placed tile's views (``TILE_ABSTRACT_DIR=build/tau_tile/abstract_place``). The
stages were run by hand with ``BLOCK_BUILD`` set to a folder of their own, so that the block's
default build folder kept run 08. The tile's latency is therefore still 0, and everything from the
tree on must run again on the routed tile's views.

The stage order is now place, cts, grt, route, eco and final. ``make block-eco`` builds the new
stage from ``route.odb``, and the final stage reads ``eco.odb``.

Routing inside the tile
-----------------------

All twelve markers of run 08 in ``u_tile2`` belonged to ``cfg_address[5]``. The tile's abstract
obstructs Metal1 to Metal5 only over its core and leaves three strips of its outline open:

.. code-block:: text

   SIZE 860.16 BY 865.62 ;
   ...
   OBS
     LAYER Metal5 ;
      RECT  1.82 0 855.36 858.28 ;

The strips are 1.82 um wide on the west edge, 4.8 um on the east edge and 7.34 um on the edge away
from the pins. The tile's supply straps end at 4.8 and 855.36 um, so the strips hold no pin. The
global router counted their tracks as capacity, and the detailed router took ``cfg_address[5]`` on
Metal3 into the west strip of ``u_tile2`` at x 2990.4 um, down it on Metal4 and then across the
obstruction and a ``VSS`` strap on Metal5 to x 3024.5 um. The pin of the net was not the cause. It
lies on the pin edge on the track grid (Metal2 at x 659.42 to 659.62 um) and the obstruction stops
at that edge.

The global-route stage now closes every open strip of a tile's outline with a routing obstruction
on each layer that the abstract obstructs, before it routes. It computes the strips from the
abstract, so a later abstract with other margins is handled as well. A strip that touches a signal
pin is left open and reported, since an obstruction there would make the pin unreachable. For run
09 it placed 90 obstructions (6 tiles, 5 layers, 3 strips each). The stage stops on a tile
orientation other than R0, MX, MY and R180, and was seen to do so on a tile turned R90 in a
scratch session:

.. code-block:: text

   FLOW ERROR: grt: u_tile0 stands R90, which the tile obstruction does not handle

The detailed router then left no marker over a tile:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10392.
   [INFO DRT-0199]   Number of violations = 1601.
   [INFO DRT-0199]   Number of violations = 1439.
   [INFO DRT-0199]   Number of violations = 36.
   [INFO DRT-0199]   Number of violations = 3.

   type                                     layer      area              count
   Short                                    Metal5     over an SRAM          3

Hold at the SRAM inputs
-----------------------

The new ``eco`` stage extracts the routed block and reads the parasitics once for each corner,
with capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one. Read that way, the
route stage's result missed hold at both corners, mostly at the SRAMs' ``A_DIN``, ``A_BIST_DIN``
and ``A_ADDR`` pins and at the ingress registers:

.. code-block:: text

   Routed block: setup 0.175 ns (TNS 0.000), hold -0.187 and -0.140 ns at slow and fast
   [INFO RSZ-0046] Found 180 endpoints with hold violations.
       final |       0 |     112 |            0 |    +0.0% |   0.051 |   0.000 | u_sram3.u_macro/A_ADDR[1]
   [INFO RSZ-0032] Inserted 112 hold buffers.

The stage repairs setup with the scan ports held (when setup misses) and hold with the ports free,
at a hold margin of 0.05 ns (``ECO_HOLD_MARGIN`` sets another). Every cell that existed before is
locked while the new ones are legalized, so only new cells move. The repair works on the data
side and may not break setup, so it does not cost the address counters their setup slack as the
0.3 ns clock margin of run 08 did.

The router cannot route a routed block again
--------------------------------------------

An ECO normally destroys the wires of the touched nets and routes only those. Here the router
could not read back its own wires. On run 08's routed block it stopped in its first iteration:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(3640.8, 907.2) end=(3641.28, 913.92), layer Metal2 on net net5309

Every failing net had a wire ending in a point with an extension at a tile pin, an SRAM pin or a
port. Destroying the named nets and trying again found 62, 50 and then 44 new nets. With all 3,970
wires that hold such a point destroyed, the router started from 208,314 markers (shorts and minimum
area on every layer) and was stopped. The stage therefore destroys every wire and routes the whole
block again on its guides, after an incremental global route of the touched nets. That costs about
as long as the route stage (20 iterations in about 25 minutes).

Antennas
--------

After the ECO's detailed route, ``check_antennas`` found 61 nets. ``repair_antennas`` then placed
70 diodes in two rounds on the detailed routes, the diodes' nets were routed globally, and the block
was routed again in detail:

.. code-block:: text

   [INFO GRT-0012] Found 61 antenna violations.
   [INFO GRT-0015] Inserted 70 diodes.
   [INFO GRT-0012] Found 1 antenna violations.
   [INFO GRT-0012] Found 0 antenna violations.

Nine nets were left, among them ``cfg_data[8]`` and ``row_data[9]``, which run from the spine to
the tiles. A further round costs another whole routing of the block and was not run.

Results
-------

Run 08 is read here on its own routes with the ECO's extraction and scaling, so both columns compare
alike. The route stage's own report, on nominal extraction, gave run 09 a setup slack of +0.53 ns
and a hold slack of -0.25 ns.

.. list-table::
   :header-rows: 1

   * - Block
     - Run 08
     - Run 09
   * - Overflow at global route
     - 758
     - 708
   * - Markers after the route stage
     - 16 (12 in ``u_tile2``)
     - 3 (none over a tile)
   * - Markers after the ECO
     -
     - 2
   * - Setup WNS / TNS, slow (ns)
     - -0.376 / -1.924
     - +0.240 / 0
   * - Hold WNS, slow / fast (ns)
     - -0.144 / -0.124
     - +0.132 / -0.019
   * - Antenna violations routed
     - 21 nets
     - 9 nets

The fast-corner miss of 0.019 ns is at ``u_sram5``, with 0.005 and 0.003 ns at ``u_sram7`` and
``u_sram6``, on paths from ``macro_write_data[27]``. The repair met them with its 0.05 ns margin,
and the two later routings of the whole block took the margin away.

The final stage read ``eco.odb`` and streamed the block with the tile's older test layout:

.. code-block:: text

   Fill: every one of 995328 sites covered
   Wrote build/tau_block_work/pass2/final.gds: 244 cells, 20 via cells, top tau_block

Clock arrivals
--------------

The ECO reports the mean clock arrival of each group of sinks on the extracted routes. Tile
registers are the tile's pin plus the tile's latency, which is 0 with the placed views.

.. list-table::
   :header-rows: 1

   * - Sink group
     - Sinks
     - Slow mean (ns)
     - Slow spread (ns)
     - Fast mean (ns)
     - Fast spread (ns)
   * - Free registers
     - 580
     - 2.985
     - 0.512
     - 1.259
     - 0.193
   * - Gated registers
     - 1,539
     - 2.956
     - 0.415
     - 1.281
     - 0.160
   * - Clock gates
     - 44
     - 2.527
     - 0.979
     - 1.090
     - 0.400
   * - SRAM free clock pins
     - 24
     - 3.003
     - 0.076
     - 1.295
     - 0.040
   * - SRAM ``B_CLK``
     - 8
     - 3.044
     - 0.077
     - 1.312
     - 0.040
   * - Tile clock pins
     - 6
     - 2.771
     - 0.170
     - 1.241
     - 0.051

The tree stage reads the tile's latency from the ``min_clock_tree_path`` and ``max_clock_tree_path``
of the tile's views and hangs each tile's clock pin that much ahead of the registers' mean. The
procedures that read the latency and group the sinks are shared by the tree and ECO stages in
``flow/tau_block/clock_groups.tcl``.

Not checked
-----------

- The routed tile's views were not written during this run, so the tree, the tile latency and
  every figure above still rest on the placed tile. The block must run again from the floorplan
  with ``TILE_ABSTRACT_DIR=build/tau_tile/abstract`` and ``TILE_GDS=build/tau_tile/final.gds``.
- Two Metal5 shorts over SRAMs stayed through 20 iterations, each between the same two nets in
  the route stage and after the ECO (``net6932`` and ``net4976`` over ``u_sram6``, ``net4678`` and
  ``net4679`` over ``u_sram7``). Their cause was not found. The stage kept them with
  ``ALLOW_ROUTE_MARKERS=1``.
- Hold misses by up to 0.019 ns at the fast corner, and 9 antenna nets are left. Both need a
  further round, and each round routes the whole block again.
- The electrical report lists fanout above 8 on six pins (20 on ``place5954/X``) and 0.31 pF on
  ``place5845/X`` against 0.30. Whether the fanout counts diodes was not checked.
- The stream again holds the tile's older test layout, and no sign-off run was made on the block.
