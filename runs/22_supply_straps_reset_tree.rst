Metal5 straps and the reset tree
================================

Run 22 collects the trials for release 1.1 on a new machine of the same kind: release 1.0 built
again, three ways of laying the top's Metal5 straps, the drop of a placed top at several strap
pitches, and the planned reset tree up to the top's ECO.

Release 1.0 on this machine
---------------------------

``make signoff THREADS=8`` in a fresh clone of the release commit (tag ``v1.0``) on an empty build
folder ended with "every level passed sign-off and every own check passed" after 82 minutes. Every
figure equals run 21's: tile setup +0.066 ns and hold +0.037 ns, top setup +0.233 ns and hold
+0.051 ns, top drop 0.262%, power 263.55 mW, flat timing +0.081 / +0.012 ns. Its databases are the
"without straps" side of the comparisons below and in the release run.

Laying the Metal5 straps
------------------------

The plan asks for horizontal Metal5 straps at the top, each centred on a rail of its own net and
stacked onto it. Three ways were tried.

1. Straps in one grid with the rails (release 1.0's attempt). pdngen takes Metal5 as the layer
   above the Metal1 rails, finds every rail between two straps unjoined and stops with PDN-0179
   ("Unable to repair all channels"). A trial on the tile's floorplan with Metal1, Metal5 and
   TopMetal1 in one grid stopped the same way, with or without a Metal1 to Metal5 connection.
2. Straps laid by pdngen in passes of their own over the finished grid (``define_pdn_grid
   -existing``, Metal5 stripes and a Metal5 to TopMetal1 connection, the rest of the core closed by
   temporary Metal5 obstructions). Without ``-skip_trim`` pdngen removed every strap. With it, the
   pass over the banks and channels at a 30.24 um pitch lost 566 pieces as floating (PDN-0200),
   because a piece that meets TopMetal1 only through a rail's existing landing counts as unjoined,
   and the two passes along the spine's edges created no shape at all (PDN-0213). pdngen also never
   stacks a rail onto a strap that runs along it: a Metal1 to Metal5 connection between parallel
   shapes placed no via.
3. Straps drawn by the flow (flow/tau_block/pdn_straps.tcl). The pdngen grid is built as in
   release 1.0. Each strap line is then cut where it would come within Metal5 spacing of a shape of
   the other net or of a tile, each piece is joined to every TopMetal1 strap of its net that it
   crosses (through the rail's landing where one stands, through a two-cut via elsewhere), and each
   rail under a strap gets two-cut stacks up to Metal5. This one works: the grid stage's own check
   (no rail lost a stack, no strap covers a rail of the other net) and check_power_grid pass on
   both nets.

The check was seen to fail once: tests/pdn/strap_over_rail.tcl lays a VSS strap over the VDD rail
at y 502.74 um in the south bank's west channel and removes the VDD stack under it, and the check
reports the covered rail and the lost stack::

    strap_over_rail:   VDD rail at y 502.74 um lost its stack at x 292.30 um
    strap_over_rail:   VSS strap at y 502.74 um covers a VDD rail from x 270.00 to 350.00 um
    strap_over_rail: PASS: the rail check found 1 covered rails and 1 lost stacks

scripts/check_floorplan.tcl now requires Metal5 and TopMetal1 straps on both nets. On release
1.0's floorplan it fails::

    check block_supply_straps: VDD 0 on Metal5 and 59 on TopMetal1, VSS 0 and 57 against
    horizontal Metal5 and vertical TopMetal1 straps on VDD and VSS: FAIL

Strap pitch
-----------

The straps were drawn with the third method on release 1.0's globally routed top (the placement
is the same with or without them) and the drop was read with ``analyze_power_grid`` at the typical
corner, a uniform input activity of 0.1 and every TopMetal1 shape as a source. These are relative
figures. The sign-off drop uses the bench's activity and the block pins.

.. list-table::
   :header-rows: 1

   * - Straps (width, stack pitch)
     - Strap lines
     - Rail stacks
     - Worst drop VDD / VSS
   * - none
     - 0
     - 0
     - 1.63% / 1.27%
   * - every 60.48 um (2.0 um, 10.08 um)
     - 64
     - 5,740
     - 1.63% / 1.27%
   * - every 30.24 um (2.0 um, 10.08 um)
     - 122
     - 8,811
     - 1.63% / 1.27%
   * - every 15.12 um (2.0 um, 10.08 um)
     - 244
     - 16,702
     - 1.63% / 1.27%
   * - every 7.56 um (2.0 um, 10.08 um)
     - 483
     - 31,674
     - 0.64% / 0.67%
   * - every 7.56 um (1.2 um, 10.08 um)
     - 483
     - 32,061
     - 0.64% / 0.67%
   * - every 7.56 um (1.2 um, 20.16 um)
     - 483
     - 16,844
     - 0.64% / 0.67%

Without straps the worst VDD point is a rail in the south bank's west channel (x 356 um, y 487.6
um). Its only stack stands at the TopMetal1 strap at x 292.3 um, because the next one runs over
``u_sram5``, and the rail carries its cells' current 64 um to it. A strap helps only the rail under
it, so any pitch that leaves that rail without one leaves the worst drop where it was. With a strap
on every rail pair the worst point moves into the spine between the banks (x 560 um, y 1,047 um),
which keeps only its edge pairs. Width and stack pitch change nothing at this resolution, so the
flow uses 1.2 um straps, which take fewer Metal5 tracks, and a stack every 20.16 um, which closes
half the Metal2 and Metal4 tracks of stacks every 10.08 um.

Global route with and without the straps
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Layer resource (global route)
     - Release 1.0
     - With straps
   * - Metal2
     - 318,866
     - 300,847
   * - Metal3
     - 426,043
     - 417,743
   * - Metal4
     - 429,393
     - 416,144
   * - Metal5
     - 638,504
     - 492,742
   * - overflow
     - 0
     - 0

The straps and their stacks take 23% of the Metal5 resource, and the stacks 6% of Metal2 and 3% of
Metal4. Global routing ended with no overflow on every layer, with Metal5 used at 21.4% (16.6%
without the straps).

Reset tree
----------

Release 1.0 drove the tiles' ``rst_n`` through the buffers that timing-driven placement and
repair left on the synchronized reset: 72 buffers, ``buf_1`` stages among them. The placement stage
now removes them and builds the tree of the specification (section "Reset tree"): 83 buffers over
6 tile pins and 433 pins of the top's own logic, kept from later repair. At placement, at slow with
ideal clocks::

    u_tile0/rst_n (tau_tile)                5.241    1.443    3.798 (MET)
    u_tile1/rst_n (tau_tile)                5.241    1.887    3.354 (MET)
    u_tile2/rst_n (tau_tile)                5.241    2.208    3.034 (MET)
         1    0.043    0.090    0.195    2.207 ^ reset_u_tile2_buffer/X (sg13g2_buf_4)

Every tile pin sees a 0.090 ns edge from its ``buf_4``, the drive that the views assume. The view
comparison (scripts/compare_views.tcl) now requires and prints the recovery and removal of the
tile's ``rst_n``. On release 1.0's tile the layout and the view agree (recovery 1.380 ns and removal
1.341 ns at slow, 0.410 and 0.592 ns at fast). tests/views/doctored_reset_arc.sh makes the slow
recovery 0.2 ns shorter in a copy of the view, and the comparison fails there::

    compare_views tau_tile: FAIL: func slow: setup optimistic by 0.2000 ns at rst_n rise, 0.2000 ns beyond what is allowed

Trial build of the top
----------------------

The top was built once with the straps and the tree, on this session's tile (which equals run 21's),
stage by stage from the floorplan in the project folder, and signed off. Its first ECO aborted in
the third pass: after a clock trim had put a buffer beside ``macro_read_address[4]``,
``repair_design`` stopped with RSZ-0074 ("Failed to build tree from global routes for pin
'_10319_/Y' and net '_01731_' ... found route to 1 pins, expected 3") and the tool ended on an
uncaught exception. The ECO was run again after its repairs began to treat every output 0.05 ns
stricter for hold (flow/tau_block/eco.tcl, "Repair output hold for the flat reading"), and its three
passes then ended clean. The abort was not traced further and was not met again.

The sign-off of that build failed only its drc check::

    FAIL  drc          3 of 4 items passed, 1180 s
            fail rule/M5.b: 24 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 um.' at (65.50, 562.59)
            in tau_block, (141.10, 562.59) in tau_block, (65.50, 1409.30) in tau_block and 21 more

Every place is a crossing of a VDD TopMetal1 strap with a VDD Metal5 strap over an SRAM, where
pdngen's Metal5 patch of the macro grid's stack ends at y 562.55 um and the strap starts at 562.62
um. The two are the same net and touch through the via's own Metal5, so the 0.07 um between them is
a notch. The flow now fills such a gap over the width of the landing, and reads the landings by
their real Metal5 shapes instead of the via's outline. A diagnostic read of the Metal5 shapes with
KLayout (a merged region's space and notch at 0.21 um) found the same 24 places on that build's DEF
and none on the floorplan with the fill. Every other check passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21
     - Trial build
   * - setup, slow / hold, fast (sign-off)
     - +0.233 / +0.051 ns
     - +0.201 / +0.031 ns (hold from the input ``link_data[135]``)
   * - static drop, VDD / VSS (sign-off)
     - 0.213% / 0.262%
     - 0.21% / 0.20%
   * - flat timing, setup / hold
     - +0.081 / +0.012 ns
     - +0.201 / +0.043 ns
   * - flat recovery into a tile, slow
     - +0.081 ns (``u_tile2``)
     - +2.606 ns (``u_tile2``)
   * - flat removal into a tile, fast
     - not read
     - +0.355 ns (``u_tile0``)
   * - clock insertion across the hierarchy, slow / fast
     - 0.355 / 0.267 ns
     - 0.314 / 0.241 ns
   * - view comparison, both levels
     - PASS
     - PASS

The flat recovery into ``u_tile2`` rose by 2.5 ns. The same path on release 1.0 rebuilt here and
on the trial, in ns from the clock's edge at the port, at slow::

                                         release 1.0     trial
    u_reset_sync.stage[1] Q                  3.933       3.907
    last top buffer before the tile pin      7.916       5.753   (fanout8605 buf_1 / reset_u_tile2_buffer buf_4)
    u_tile2/input286 (tile's input buffer)   8.554       5.953
    u_tile2/constant_k[54] RESET_B          10.951       8.320

Release 1.0 reached the pin through two ``buf_4`` and two ``buf_1`` stages of 1.100 and 1.417 ns,
and the slow edge at the pin cost the tile's own input buffer 0.638 ns, where the views assume the
edge of a ``buf_4`` (0.200 ns in the trial).
