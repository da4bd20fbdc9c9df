Clean make signoff with the tile's ECO
=====================================

Run 14 is ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` in a fresh clone of commit 95069dd,
started on an empty build folder and left to run to its end. It synthesized both levels, took the
tile through every stage including its ECO, wrote the tile's views one corner a session, built the
block from its floorplan on them, streamed both levels, ran the whole ``signoff run`` on each and
then the own scripts, the scan shift of both final netlists and the four-state simulation. It took
204 minutes on 8 threads. The make target ended with an error, as it must while a level is not
signed off::

    signoff: failed: signoff:tau_tile signoff:tau_block own-checks

Tile
----

The routed tile met hold and missed setup by 0.037 ns before its ECO, which changed two cells and
routed the tile again twice (once for antennas). Sign-off then found setup +0.124 ns and hold
+0.068 ns. The level failed on two items only:

- ``parasitics``: net4856 again reads as partly extracted at every corner, as in runs 12 and 13.
  This run showed that the cause is the extractor, not the route (see run 15).
- ``slack``: the pending row for run 13's setup miss no longer fails, so the command asks for its
  removal.

Block
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Notes
   * - place
     - +0.62
     - -0.60
     - ideal clocks
   * - cts
     - -0.64
     - +0.03
     - 12 late leaves moved
   * - grt
     - -0.06
     - -0.14
     - overflow 683
   * - route
     - -0.23
     - -0.34
     - 8 markers, nominal extraction
   * - eco, before
     - -0.798
     - -0.275 / -0.219
     - scaled extraction, slow / fast
   * - eco, after
     - +0.082
     - +0.174 / -0.021
     - 399 cells, two whole-block routes, 16 antenna nets and 14 markers left

Sign-off met setup (+0.107 ns) and hold (+0.007 ns) in every mode. 22 groups passed, among them
equiv, crossings, parasitics, grid, ir (0.135%), power (268.9 mW), coverage (99.8% of lines,
99.3% of branches), gatesim, mutants and, for the first time, lvs, since no Metal5 short was left.
The misses:

.. code-block:: text

    routing    6 Metal2 spacing markers between net6864 and the tiles' obstructions at 2108.037, 914.400 um and three other tile corners
    antenna    16 nets, up to 428 against 200 (_00672_ on Metal3)
    clocks     port skew 0.678 ns against 0.5 at row_data[170]; clock slew 222.9 ps against 150 at typical
    electrical 8 SRAM pins up to 0.864 ns against 0.595 ns (u_sram3.u_macro/A_ADDR[1]); 334.9 fF against 300 fF at wire9293/X
    levels     the tile's report says FAIL
    lvs, slack the pending rows of run 13 no longer fail

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - flat_timing.tcl
     - setup +0.082 ns (func and bist, slow), hold -0.021 ns (fast, tile to top -0.009 ns), and the
       six copies of net4856 unannotated: FAIL
   * - clock_insertion.tcl
     - tile port registers spread 0.289 ns slow against 0.404: PASS; the top's port registers and
       tile ports spread 1.078 ns slow and 0.476 ns fast against 0.404 and 0.200: FAIL
   * - tile_utilization.tcl
     - 54.22%: PASS
   * - current_density.py
     - tile PASS; top stops on an SRAM's Metal4 bar (the script of 95069dd reads only the DEF). The
       script of 244b87c, which places the macros' supply pins, passes on this run's top: worst
       31.8% of the limit on a tile's Metal5 strap.
   * - scan_shift.py
     - tile 2 chains and block 16 chains: PASS
   * - xcheck.sh
     - no unknown control output in 79 cycles: PASS

Not run: the lock comparison (the clone stands outside the folder that holds the locked limits, so
the command marked it not applicable).

Reports: runs/reports/tile_14_signoff.txt, block_14_signoff.txt and own_checks_14.txt.
