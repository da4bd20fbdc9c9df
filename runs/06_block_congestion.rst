Block congestion at the SRAM banks
==================================

The first placements of the block overflowed the global router by about 18,000 after four
iterations, most of it over the SRAM macros. The cause was wiring that had to cross a macro, where
Metal1 to Metal4 are obstructed and only Metal5 is free, so no wire can turn north or south there.
Every comparison below is a global route of two congestion iterations on one placement, with the
block's layer adjustments (0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5), and the overflow is split
by the region in which it lies.

Cause
-----

The congestion report listed Metal5 edges over the macros with no capacity left, and the nets on
them were link words and short nets of tie cells:

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:link_data[169] net:link_data[255]
       comment: capacity:0 usage:2 overflow:2
       bbox = (172.8000, 576.0000) - (180.0000, 583.2000) on Layer -

Three things put wires across the macros:

- The link pins stood level with their bank, so all 34 wires of every link crossed one to three
  macros on their way into the logic channel.
- The placer filled the areas beyond each bank, the west margin and the gap before the tiles,
  from where a cell reaches its channel only across a macro.
- About 200 pins of each macro are tied (four byte masks, the data inputs of the port that never
  writes and DLY). The placer left their 1,616 tie cells 170 to 290 um from their pins on average.
  Those of ``u_sram0`` stood in the spine at x 490 um, and most ties of the macros whose pins face
  west stood on the far side of the macro.

The supply vias between the TopMetal1 straps and the macros' Metal4 bars land on Metal5. On the
first placement, deleting them all removed 4,146 of 20,630 (Metal5 from 5,831 to 2,979), so they
are a smaller part and were kept.

Fixes
-----

- Links 0 to 3 enter on the west edge north of the north bank and links 4 to 7 south of the south
  bank, and run beside the bank into the outer end of their channel. The BIST port enters under the
  two south logic channels.
- Hard placement blockages cover the areas beyond the banks, the west margin beside them and the
  gap between the banks and the tiles. The outer ends of the channels stay open.
- place_setup.tcl puts every tie cell of an SRAM pin in the row level with its pin, next to the
  capture flops, and holds it FIRM through placement.
- With the ties in place the logic channels route at 100 um, which also brings them back inside
  the floorplan check's 60 to 100 um. The block is 40 um narrower (3855.36 x 1950.48 um).

.. list-table::
   :header-rows: 1

   * - Placement
     - Channel (um)
     - Overflow
     - Over macros
     - Channels
     - Spine
   * - Trial, ingress level with the banks
     - 120
     - 20,630
     - 13,629
     - 2,886
     - 1,918
   * - Ingress beside the banks, routability mode
     - 120
     - 12,228
     - 8,191
     - 1,757
     - 1,821
   * - Ingress beside the banks
     - 120
     - 16,020
     - 10,860
     - 1,871
     - 2,521
   * - Blockages beside the banks
     - 120
     - 11,662
     - 7,668
     - 1,620
     - 1,964
   * - Blockages, narrower channels
     - 100
     - 20,142
     - 14,153
     - 3,085
     - 2,017
   * - Ties beside their pins
     - 120
     - 2,456
     - 885
     - 68
     - 1,446
   * - Ties beside their pins, narrower channels
     - 100
     - 2,956
     - 1,056
     - 83
     - 1,477

The ties also shortened the routed wire: the global router's demand fell from 477,299 to 367,808
track units.

Result
------

The committed flow (100 um channels, the east macro of each pair rounded down to the site grid,
so the channels are 99.91 um) was run from a clean ``build/tau_block`` through ``make block-grt``
with 30 congestion iterations. The global route took 15 minutes and left 879 overflows, 786 of them
over the macros and their pin edges, 19 in the logic channels and 19 in the spine:

.. code-block:: text

   Metal2          164915         71632           43.44%             0 /  1 / 23
   Metal3          311735        143045           45.89%             2 /  0 / 363
   Metal4          408380        108703           26.62%             1 /  3 / 205
   Metal5          558902        137017           24.52%             3 /  1 / 288
   Total          1443932        460397           31.88%             6 /  5 / 879

The trial placement had 17,865 after four iterations. The floorplan check passes on this floorplan.
That run then stopped while drawing (``GUI-0013``, an unknown display control), and make removed
its database. The pictures in ``build/tau_block/images`` were drawn from the same placement after a
global route without congestion iterations, by the drawing steps as now committed.

Not done: the supply vias over the macros were left as they are, and the remaining overflow over
the macros was not traced net by net. The figures rest on the tile's placed abstract, which
obstructs Metal1 to Metal5 over the whole tile, so the top cannot route over a tile on Metal5
between its straps.
