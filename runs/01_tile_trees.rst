Tile size against TREES
=======================

The tile's cell count was measured at its first synthesis for every accepted number of trees, to
choose TREES nearest the planned 18,000 cells a tile. The RTL was that of commit 0ba0665 with the
parameter changed on the Yosys command line (read_slang, synth, dfflibmap and abc against the
typical Liberty, flat). "Buffered" adds the buffers that OpenROAD's repair_design inserted on a
rough placement at a maximum fanout of 12.

.. list-table::
   :header-rows: 1

   * - TREES
     - Cells
     - Flip-flops
     - Clock gates
     - Area (mm2, typical)
     - Buffered cells
   * - 3
     - 15,836
     - 2,061
     - 81
     - 0.251
     - 17,516
   * - 4
     - 17,264
     - 2,265
     - 103
     - 0.276
     - 19,312
   * - 5
     - 18,646
     - 2,470
     - 125
     - 0.301
     - 20,992
   * - 6
     - 19,928
     - 2,674
     - 147
     - 0.327
     - 22,708

TREES = 4 is nearest 18,000 and is the tile's default. A tree costs about 1,400 cells rather than
the planned 950, mostly in its seven 16-bit 8:1 feature multiplexers and comparators, with about
204 flip-flops and 22 clock gates for its configuration.

The project's own synthesis script (flow/synth.tcl) on the same RTL gives 22,687 cells, of which
1,408 are tie cells that hold the reset pins of flip-flops without a reset, because every flip-flop
of the kit has a reset pin. Tie cells are counted apart in the size figures.
