Block clock tree, routing and stream
====================================

Run 08 took the block from placement to a streamed GDS for the first time, through the new stages
``cts``, ``route`` and ``final`` and a rewritten ``grt``. The stages now run place, cts, grt, route
and final in that order. The tile entered as its placed views (``make ABSTRACT_STAGE=place``), and
the final stage merged the tile's older test stream, so every figure here rests on a tile without
a clock tree and its routed views will move them.

Global routing
--------------

The global-route stage of run 06 took 64 minutes and was stopped. Its 30 congestion iterations took
16 minutes, and the incremental route after the repair ran on one thread for more than 45 minutes.
Each idea below was judged by a global route of the placed block, except the last three rows,
which are whole global-route stages.

More iterations did not help. With 30 the router took 20 minutes and sent the nets that crossed
the SRAMs around the banks, which cost 8.5 ns of setup. The overflow was then read net by net, and
three causes were found:

- ``scan_enable`` had 2,169 loads and a slew of 118 ns, because placement repaired with the scan
  ports held constant and left the net alone. It alone overflowed 74 gcells of the spine. Placement
  now frees the scan ports for ``repair_design``.
- In the south bank, the BIST read multiplexer and the BIST write broadcast were placed in both
  logic channels at the same height, and joined them straight across ``u_sram5`` and ``u_sram6``
  on Metal5 (``_13214_`` at x 836 um driven from x 353 um, ``A_BIST_DIN`` of ``u_sram6`` and
  ``u_sram7`` driven from the west channel). Over a macro the supply landings on its Metal4 bars
  close half of the Metal5 tracks, and a trial without them cut the overflow over the macros from
  923 to 237. The margin south of the south bank, where the BIST port enters, is now open to the
  placer, and that logic moved there.
- With half of Metal3 held back, the spine had too little capacity for the row broadcast, the seeds
  and the configuration bus, and the router ran about 120 nets along the tiles' pin rows, inside
  the tiles' obstruction. The global-route stage now keeps 70% of Metal3.

.. list-table::
   :header-rows: 1

   * - Global route
     - Iterations
     - Runtime
     - Overflow
     - South bank
     - Spine
   * - Placement of run 06's flow
     - 30
     - 20 min
     - 1,044
     -
     -
   * - Same placement
     - 3
     - 51 s
     - 2,050
     -
     -
   * - Same, supply landings over the SRAMs removed
     - 3
     - 48 s
     - 1,252
     -
     -
   * - ``scan_enable`` buffered
     - 5
     - 81 s
     - 1,671
     - 642
     - 786
   * - South margin open
     - 5
     - 62 s
     - 997
     - 282
     - 592
   * - Stage, Metal3 at 50%
     - 5
     - 14 min
     - 1,788
     -
     -
   * - Stage, clock tree without rules, Metal3 at 50%
     - 5
     - 8 min
     - 3,000
     -
     - 1,292
   * - Stage as committed, Metal3 at 70%
     - 5
     - 8 min
     - 758
     -
     - 211

.. figure:: images/block_08_congestion.png

   Run 08, congestion on the global routes of the committed stage.

The stage routes once for the estimates, repairs slew, setup and hold on them, legalizes and routes
again from the start, which takes under a minute. ``repair_antennas`` reroutes its nets with
``-allow_congestion``. Without it, its reroute of 585 nets ran on one thread for more than ten
minutes.

Clock tree
----------

The builder made one tree of 654 sinks while the SRAM and tile clock pins were on the net, ran no
delay balancing, and gated registers came 0.8 ns after free ones. ``clock.tcl`` therefore takes the
macros' clock pins off the net, builds the tree for registers and clock gates alone (the builder
then balanced the two with 50 delay buffers) and hangs the macros on it afterwards:

- Each SRAM's free clock pins get a buffer on its read gate's clock net, so they arrive with
  ``B_CLK``. The read gates are now placed beside their ``B_CLK`` pins. Left to the placer, the
  gate of ``u_sram5`` stood 230 um away, ``B_CLK`` had 1.1 ns of slew, and hold at ``B_ADDR``
  missed by 0.85 ns.
- Each tile's clock pin gets a buffer beside it, driven from the free tree net whose arrival is due
  the tile's own latency before the registers' mean. The latency is read from the tile's timing
  view (the mean of its minimum and maximum clock tree path). The placed views have no tree, so it
  is 0 in this run. A first version also picked nets behind clock gates, which would have stopped
  the tiles' configuration registers with ``enable_q``. The stage now fails on that, and was seen
  to fail on a copy without the filter (``clock: u_tile0/clk is clocked behind a clock gate``).
- Leaf clusters whose registers came more than 0.25 ns late are driven again from a better net. The
  builder had hung the collector's valid registers 0.9 ns late behind a long wire.

The clock nets have no non-default rule. The global router dropped it on the congested ones
anyway, and in the tile it caused markers that rerouting could not clear.

.. list-table::
   :header-rows: 1

   * - Sink group
     - Sinks
     - Slow (ns)
     - Fast (ns)
     - Routed, slow
     - Routed, fast
   * - Free registers
     - 580
     - 3.14
     - 1.59
     - 2.91
     - 1.29
   * - Gated registers
     - 1,539
     - 3.15
     - 1.69
     - 2.84
     - 1.29
   * - SRAM free clock pins
     - 24
     - 3.12
     - 1.59
     - 2.91
     - 1.29
   * - SRAM ``B_CLK``
     - 8
     - 3.17
     - 1.61
     - 2.95
     - 1.31
   * - Tile clock pins
     - 6
     - 3.05
     - 1.72
     - 2.65
     - 1.25

The first two columns are mean arrivals on the placement estimates of the tree stage, the last two
after routing and extraction. The spread of the free registers fell from 1.09 to 0.45 ns at the
slow corner. With ``TILE_CLOCK_LATENCY="slow 1.87 fast 0.88"``, the routed tile's figures, a trial
hung the tile pins at 1.38 and 0.87 ns, which puts the tiles' registers at 3.25 and 1.75 ns against
the registers' 3.19 and 1.61 ns.

Hold was repaired with the scan ports free, 681 buffers after the tree and 223 more on the global
routes. Setup repair holds the scan ports low, since ``scan_enable`` timed at 8.3 ns drew 1,200
moves on the tiles' scan enables.

Antennas
--------

The global-route stage puts 1,966 ``sg13g2_antennanp`` beside the tiles' input pins and beside the
gates that the tiles' outputs drive. ``repair_antennas`` then found 449 violations, inserted 340
jumpers and 169 diodes in four rounds, and left none.

Detailed routing
----------------

The router ran 8 iterations on 4 threads in 20 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10830.
   [INFO DRT-0199]   Number of violations = 1832.
   [INFO DRT-0199]   Number of violations = 1292.
   [INFO DRT-0199]   Number of violations = 65.
   [INFO DRT-0199]   Number of violations = 16.

Sixteen shorts were left, so the stage ran with ``ALLOW_ROUTE_MARKERS=1``:

.. list-table::
   :header-rows: 1

   * - Type
     - Layer
     - Area
     - Count
   * - Short
     - Metal5
     - over ``u_sram6``
     - 4
   * - Short
     - Metal3, Metal4, Metal5
     - inside ``u_tile2`` at x 2991 to 3025 um
     - 12

The twelve in ``u_tile2`` belong to one net, ``cfg_address[5]`` to tiles 1, 2, 4 and 5. The router
ran a piece of it inside the tile's west edge, from y 864 to 907 um, across the tile's Metal5 supply
strap. The four over ``u_sram6`` are signal against signal on Metal5, where the landings leave few
tracks.

Timing is read from the extracted SPEF. Extraction alone does not annotate the timer, and an
earlier report read with zero wire capacitance, so the stage now writes the SPEF and reads it back.
The tile's route stage has the same gap.

.. list-table::
   :header-rows: 1

   * - Block
     - Run 06
     - Run 08
   * - Global-route stage runtime
     - 64 min, stopped
     - 8 min
   * - Overflow
     - 879
     - 758
   * - Setup WNS / TNS at global route (ns)
     - -1.73 / -9.52
     - -0.07 / -0.09
   * - Setup WNS / TNS routed (ns)
     -
     - +0.16 / 0
   * - Hold WNS routed, slow / fast (ns)
     -
     - -0.23 / -0.07
   * - Markers
     -
     - 16
   * - Antenna violations routed
     -
     - 21 nets

Final stage
-----------

The final stage removes the placement blockages, which the filler otherwise leaves empty, fills all
995,328 sites, and streams ``final.gds`` with ``flow/tau_block/gds.py`` from the DEF, the kit's
cells, the kit's SRAM and the tile's stream. It fails when the tile's stream is missing or holds no
``tau_tile``, and was seen to do both. Run 08 took it with ``TILE_GDS`` set to the tile's test stream:

.. code-block:: text

   Fill: every one of 995328 sites covered
   Tile tau_tile: 860.16 x 865.62 um, 70473 instances
   Wrote build/tau_block/final.gds: 244 cells, 20 via cells, top tau_block

The stream holds the 6 tiles and 8 SRAMs under ``tau_block``, wires on Metal1 to Metal5, the grid on
TopMetal1 and nothing on TopMetal2.

.. figure:: images/block_08_final.png

   Run 08, the routed block without fill, Metal1 and the supply nets.

Not checked
-----------

- Hold at the SRAMs' A-side inputs misses by up to 0.23 ns at the slow corner and 0.07 ns at the
  fast one on the extracted routes. A trial with 0.3 ns more hold margin at the SRAM clock pins
  added 685 buffers and left the address counters 0.77 ns short of setup, so it was dropped.
- Antenna violations after detailed routing (21 nets) are not repaired. The diodes of the tiles'
  nets stand within 42 um of a gate or tile pin of their net, but whether they protect the tiles'
  gates can only be judged on the merged stream with a stricter copy of the kit's antenna deck.
- The stream holds the tile's older test layout, and the tile's clock latency is 0. Everything from
  the tree on must run again on the routed tile's views.
- No sign-off run was made on the block, and the shift and BIST modes were not timed.
