Both levels through make signoff
================================

Run 13 is ``make signoff THREADS=8 TILE_FINAL_FROM=route SIGNOFF_RECORD=--record`` in a fresh work
tree at commit 2c0a8aa, on the routed tile of run 12. It finished the tile from its route stage,
wrote the tile's views one corner a session, built the block from its floorplan on them, streamed
both levels, ran the whole ``signoff run`` on each with ``--record``, and then the own scripts. The
tile's synthesis was taken over from the main work folder with an unchanged content hash, and the
tile's stages up to routing are those of run 12. The block's tree stage ran three times, since the
first two tries of a change to it failed (below). Sign-off took about 25 minutes for the tile and
46 minutes for the block with 8 cores.

Block build
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Notes
   * - place
     - +0.32
     - -0.60
     - hold on ideal clocks; every port buffered
   * - cts
     - -0.01
     - +0.03
     - tile latency 1.785 ns slow, 0.782 ns fast; 19 late leaves moved
   * - grt
     - -0.43
     - -0.36
     - overflow 697; 1,974 diodes at the tiles' pins; setup and hold repair stopped short
   * - route
     - -0.54
     - -0.26
     - 8 iterations, 7 markers, nominal extraction
   * - eco, before
     - -1.168
     - -0.178 / -0.151
     - scaled extraction, slow / fast
   * - eco, after
     - -0.268
     - +0.090 / +0.028
     - 378 cells added or resized, two whole-block routes, 13 antenna nets and 14 markers left

The tree stage's first try split every clock wire at 250 um against the clock slew that run 11
found. It put 73 buffers on 36 trunk nets after the tree had been balanced, and the collector was
then clocked at 4.85 ns against 1.59 ns at a tile's pin. Global routing's hold repair failed on it
(DPL-0036 for two hold buffers), and the split was taken out. A second try of the early-leaf pull
moved the clock gates' leaves and drove a leaf from its own net (1,445 unclocked pins), and it now
moves only leaves that clock flip-flops alone.

The block's worst paths run from the link writers' state into the read pointers. Their launching
leaf, ``clkbuf_leaf_19_clk_regs``, is one the tree stage drove again from a distant net, and its
input wire makes it 0.77 ns slow, so that it clocks 0.94 ns after the mean:

.. code-block:: text

     4   31.3095    0.0787    0.7670    4.0821 ^ clkbuf_leaf_19_clk_regs/X (sg13g2_buf_8)
     1    0.127    1.698    1.657    7.522 ^ _09517_/Y (sg13g2_nor4_2)
                                    -0.268   slack (VIOLATED)

The late-leaf pull chooses a source by its arrival at placement and a distance penalty of 0.5 ns a
millimetre, which underrates the routed wire. It needs the wire's own delay, or a smaller reach,
before the next block run.

Sign-off
--------

The tile's run ended in SIGNOFF FAIL only on rows of signoff/pending that it had closed
(``electrical:port_buffers``, ``gatesim`` and ``record``, which the run wrote), with ``slack`` and
``parasitics`` open. It passed 22 groups, among them drc, lvs, routing, antenna, grid, ir
(0.124%), power (26.85 mW), clocks (skew 0.353 ns, port skew 0.176 ns, clock slew 61 ps), equiv,
rtl, crossings, bench, coverage (99.4% of lines, 98.4% of branches), gatesim (20 of 20 from every
start) and mutants (30 of 30):

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.031718 ns (at least 0), cfg_address[2] to
        u_config.g_tree[0].g_node[6].u_threshold.u_gate.u_cell/GATE; 1 of 4639 endpoints miss
   fail slow_1p08V_125C: 1 of 27063 loaded nets have no or partial parasitics: net4856
   figures: ... cell_area_um2=3.9904e+05 power_mw=26.853 setup_slack_ns=-0.031718 hold_slack_ns=0.049086

The ECO stage of run 12 meets that setup miss on the same routed tile. The pending rows now carry
both figures, and the stale rows are gone.

.. image:: images/tile_13_ir_vdd.png

The picture is the tile's worst VDD drop in each of 100 x 100 bins, from the ir check's voltage
file by ``scripts/ir_map.py`` (red at 1.49 mV, 0.124%).

The block's run passed 22 groups, among them drc (2,738 s), crossings, equiv and rtl (with the
new ``[[crossing]]`` and ``[[inserted]]`` entries), gatesim (20 of 20), bench, coverage (99.8% of
lines, 99.3% of branches), mutants, ir (0.135%), power (268.5 mW with each tile at its own 26.85
mW) and sdc. Hold is met in every mode and corner, and every port now meets a buffer, which closes
the port-buffer, output-hold and shift-mode removal misses of run 11. It failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup -0.144 ns in func and bist, 2 of 6,843 endpoints (read pointers)
   * - clocks
     - port skew 0.747 ns against 0.5, clock slew 291 ps against 150 at the typical corner, clock
       skew 1.256 ns
   * - electrical
     - slew 1.193 ns against 0.595 at ``u_sram5.u_macro/B_ADDR[5]`` and six more SRAM address pins,
       304.7 fF against 300 at one fanout buffer
   * - routing, lvs
     - 6 Metal2 spacing markers at the tiles' pin-edge corners, and one Metal5 short over an SRAM
       (``net5852`` with ``net5891``)
   * - antenna
     - 13 nets, up to a ratio of 621 against 200
   * - levels
     - the tile's report says FAIL

The routing markers at the tiles are where a net passes the corner of a tile's obstruction on the
pin edge, at the same place in every tile of a column pair. The tile of run 12 has no pin within
5 um of its sides, so the cause found in run 11 (a pin on the obstruction's edge) is not it; it
was not found in this run.

Own scripts
-----------

``make signoff`` ran the scan shift simulations (both pass: tile 2 chains, top 16 chains of
which 12 run through the tiles) and the four-state run (no unknown control output in 79 cycles).
Its own-checks step stopped at flat timing, which failed on the unannotated tile net before it
timed anything, and skipped the rest. Both were changed in commit 8fec10f: each script now
runs to its end, and flat timing reports its paths before it fails on such a net. ``make
own-checks`` then ran on the same databases:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - flat_timing.tcl, setup (slow)
     - func and bist -0.268 ns (TNS -1.015), top to tile +0.865 ns, tile to top +5.428 ns; shift
       +16.618 ns
   * - flat_timing.tcl, hold (fast)
     - -0.052 ns at ``g_link[0].u_writer.link_data[22]`` from its port, top to tile +0.726 ns, tile
       to top +0.019 ns
   * - flat_timing.tcl, annotation
     - 2,238 loads across tile edges partly annotated, as expected; the six copies of
       ``net4856`` unannotated, so every session fails
   * - clock_insertion.tcl
     - tile: port registers 1.786 to 2.077 ns slow (spread 0.291 ns against 0.409), pass at both
       corners; top: port registers and tile ports 2.554 to 3.892 ns slow (1.338 ns), fail
   * - tile_utilization.tcl
     - 54.22%, pass
   * - current_density.py
     - tile: pass; top: stops at line 159,466 of the VDD current file, a Metal4 segment at
       (65.98 to 103.78, 234.915) um that has no shape in the DEF

The flat hold miss compares the ingress register's clock (1.378 ns at fast) with the input's
reference, the mean arrival over every register of both levels (1.171 ns), which the block-level
run does not see because it reads the tiles as views. Both it and the clock insertion failure come
from the same spread of the top's leaves as the setup miss.

A reach of 200 um for the late-leaf pull was tried afterwards on run 13's placement (the tree and
global-route stages only, in a folder of their own). It moved 16 leaves instead of 19, and global
route read setup -1.15 ns (TNS -8.95) and hold -0.54 ns against run 13's -0.43 and -0.36 ns, so it
was not kept. The tree's leaf choice remains the first item of the block's closure.

After signoff/pending was rewritten, ``signoff run --only slack,electrical,parasitics`` on the tile
and ``--only slack,clocks,electrical,routing,antenna`` on the block, on the same databases, read
every listed miss as OPEN and nothing as FAIL. The lvs and levels rows were not checked that way.
