Release 1.1 run
===============

Run 24 is ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` in a fresh clone of commit f174ef4
under the project folder, on an empty build folder, left to run to its end. It rebuilt both levels
to GDS with both ECO stages, ran the whole ``signoff run`` on each, wrote the hand-off views of both
levels, and ran the own scripts, the scan shift of both final netlists and the four-state
simulation. It took 79 minutes and ended with::

    signoff: every level passed sign-off and every own check passed

Both levels give SIGNOFF PASS, within the frozen outlines, and every own script passes. The release
bars (``--release``) were run afterwards on the same databases and passed on both levels
(runs/reports/release_24.txt). Release 1.1 is built from this run.

Run 23
------

Run 23 was the same command on commit 111eabe. Both levels were built, the tile signed off and
every own script passed, but the top's sign-off failed drc::

    fail rule/TV1.a: 48 of '5.21. TV1.a : Min. and max. TopVia1 width: 0.42 um' at (972.28, 1440.02) ...
    fail rule/TV1.b: 48 of '5.21. TV1.b : Min. TopVia1 space: 0.42 um' at (141.52, 578.01) ...

Commit 111eabe had also begun to read the grid's landings by their Metal5 shapes, so that a strap
could tell a landing that ends short of it (the M5.b fault of runs/22). The test of whether a
crossing over an SRAM already had a via then looked only at the crossing's centre, missed 48
stacks of the macro grid that stand off it, and put a second TopVia1 array over each. Commit
f174ef4 adds a strap's own via only where no TopVia1 cut of the net lies within the cut spacing of
the crossing. A diagnostic read of the floorplan's TopVia1 shapes with KLayout found the 48 merged
cuts of run 23 and none with the fix. Where both were read, run 23's figures differ from run 24's by
at most 0.001 ns.

What changed from run 21
------------------------

The tile is unchanged and repeated run 21 exactly. The top's floorplan draws the Metal5 straps,
its placement plans the reset tree, and its ECO repairs output hold 0.05 ns stricter than
sign-off (runs/22). The ECO's three passes: the first left setup +0.201 ns and hold +0.008 ns on
the stricter outputs, the second repaired one capacitance miss and setup, and the third was clean.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21 (release 1.0)
     - Run 24 (release 1.1)
   * - setup, slow (sign-off)
     - +0.233 ns
     - +0.200 ns
   * - hold, fast (sign-off)
     - +0.051 ns
     - +0.031 ns (input ``link_data[135]``)
   * - removal of ``rst_n``, shift, fast (sign-off)
     - +0.278 ns
     - +0.065 ns
   * - port skew, slow (sign-off)
     - 0.355 ns
     - 0.363 ns
   * - clock slew, typical
     - 67.6 ps
     - 69.2 ps
   * - global-route overflow, router markers
     - 0, 0
     - 0, 0
   * - Metal5 resource in global routing
     - 638,504
     - 492,741
   * - static drop, top, VDD / VSS
     - 0.213% / 0.262%
     - 0.209% / 0.202%
   * - worst drop in the logic channels, VDD / VSS
     - 2.56 / 3.14 mV
     - 0.97 / 1.37 mV
   * - current density, top, worst share of the limit
     - 36.5%
     - 35.8% (a tile's Metal5 strap pin)
   * - flat timing, setup / hold
     - +0.081 / +0.012 ns
     - +0.200 / +0.043 ns
   * - flat recovery into a tile, slow / removal, fast
     - +0.081 ns / not read
     - +2.606 ns / +0.355 ns
   * - clock insertion across the hierarchy, slow / fast
     - 0.355 / 0.267 ns
     - 0.314 / 0.241 ns
   * - view comparison, both levels
     - PASS
     - PASS, with the tile's ``rst_n`` recovery and removal
   * - power on the workload, top
     - 263.6 mW
     - 263.6 mW
   * - cells placed at the top
     - 19,009
     - 19,062

The layout pictures are runs/images/block_24_final.png (signal wires), block_24_straps.png (supply
shapes on Metal5 and TopMetal1 only), block_24_straps_channel.png (the south bank's west channel
and the spine's edge) and the drop maps block_21_ir_vdd.png and block_24_ir_vdd.png.

Not checked
-----------

The tile's views were compared at slow and fast, not typical. The drop maps are the sign-off's
static analysis on the bench workload; no dynamic drop was computed.
