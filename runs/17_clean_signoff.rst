Clean make signoff with the routed top's fixes
==============================================

Run 17 is ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` in a fresh clone of commit ec531f1
under the project folder, on an empty build folder, left to run to its end. It rebuilt both levels
to GDS with both ECO stages, ran the whole ``signoff run`` on each (the tile's beside the top's
build), wrote the hand-off views of both levels, and ran the own scripts, the scan shift of both
final netlists and the four-state simulation. It took 137 minutes. The make target ended with::

    signoff: failed: signoff:tau_block own-checks

The tile passes its whole sign-off (SIGNOFF PASS). The top fails on ``slack`` and ``clocks``, and
flat timing, clock insertion and the view check fail with it. The top is therefore not signed off.
Both levels lie within the frozen outlines (tile 757,361 um2, top 7,777,197 um2).

Before the run
--------------

Two faults of the combined build in runs/16 were fixed first, each tried on that build's databases.

The top's ECO stopped in legalization (DPL-0036) on ``hold8763``, a hold buffer on
``u_tile1/scan_out[1]``. The repair had put it beside the tile's pin, in the blocked channel between
``u_tile1`` and ``u_tile2``, 420 um from either end. The legalizer's default reach is 100 rows
(378 um), so no free site was in reach. The ECO now legalizes with a reach of 450 um along the
channel and 240 um across it, which moved the buffer to the channel's south end in 2 s. With this
the combined build finished its ECO (0 antenna nets after three rounds, 0 markers) and its final
stage, and a sign-off of its layout and timing groups passed every check but one clock pin
(``u_collector.output_valid``, 179 ps against 150 at typical). Port skew passed there at 0.465 ns.

The tree builder had hung ``output_valid`` on a branch buffer 2.4 mm away, and the wire repair's two
``buf_16`` left 1.15 mm before the pin. The tree stage now puts a buffer halfway along any clock wire
longer than 600 um that feeds a lone register (three registers in this run). The pending rows for
antennas and clocks were removed, because the combined build met both.

Tile
----

The tile is the same as in the first, interrupted try of this run (same commit of the tile's flow),
so its stages repeat exactly at 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Notes
   * - cts
     - +0.25
     - +0.02
     -
   * - grt
     - -0.08
     - +0.05
     - overflow 0
   * - route
     - +0.06
     - +0.03
     - 0 markers, 53.8% utilization
   * - eco
     - +0.059
     - +0.035
     - nothing to mend
   * - sign-off
     - +0.066
     - +0.037
     - SIGNOFF PASS, 28 checks

Figures: 26,681 cells, 26.13 mW on the workload, static drop 0.105%, routed utilization 53.78%.
The release bars (``--release``) were run on the same databases afterwards: SIGNOFF PASS.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Notes
   * - place
     - +0.54
     - -0.50
     - ideal clocks
   * - cts
     - +0.06
     - +0.02
     - 3 long register clock wires split
   * - grt
     - +0.07
     - -0.06
     - overflow 0 on every layer
   * - route
     - -0.06
     - -0.29
     - 0 markers, 21 antenna nets, nominal extraction
   * - eco, before
     - -0.239
     - -0.251 / -0.080
     - scaled extraction, slow / fast
   * - eco, repaired
     - -0.140
     - +0.056 / +0.050
     - 347 cells added or resized, estimates on changed nets
   * - eco, routed
     - -0.157
     - +0.010 / +0.002
     - 838 nets routed again; antenna 76, 3, 0 nets in two rounds
   * - sign-off
     - -0.135
     - -0.126, removal -0.180
     - SIGNOFF FAIL: slack, clocks

The top routed with no overflow and no marker at either routing stage, and its ECO legalized, so
``ALLOW_ROUTE_MARKERS=1`` changed nothing in this run. Sign-off passed 28 checks, among them drc,
lvs, routing, antenna (no net over the ratio), electrical, grid, ir (0.230% against 2.0%), power
(263.7 mW), clock slew (134.9 ps at typical against 150), equiv, rtl, gatesim, coverage and mutants.

.. code-block:: text

    slack   setup/func/slow -0.13539 ns, u_sram6.u_macro/B_DOUT[17] to captured[209]; 59 endpoints (bist the same)
            hold/func/slow -0.12616 ns, link_data[74] to g_link[2].u_writer.link_data[10]; 3 endpoints
            removal/shift/slow -0.17996 ns, rst_n to u_reset_sync.stage[0]; 2 endpoints
    clocks  port_skew/func/slow 0.57771 ns (at most 0.5), u_collector.output_valid at 3.86, mean 3.282

Causes
------

Setup into the capture registers. The read access of ``u_sram6`` takes 6.944 ns of the 8.317 ns
period at the slow corner. Its read gate's branch (launch, B_CLK at 3.941 ns with the late derate)
and the capture registers' gated branch (3.011 ns with the early derate) part at the clock root, so
no common path is credited and the 5% derates act on both whole paths, about 0.35 ns together. The
tree stage balances every gated branch to the free registers' mean within 0.1 ns, and here the read
gate's branch ended late and the capture branch early. The combined build of runs/16 met the same
path by chance. The ECO cannot mend it, because the path is a macro output into a register placed
beside it.

Hold at the link inputs and removal at ``rst_n``. The port budgets are referred to the register
nearest the mean arrival (``read_address[54]`` in sign-off). ``g_link[2].u_writer.link_data[10]``
clocks 0.27 ns after it, which with the derates leaves the 0.31 ns of the input path short of the
hold time. The ECO's hold repair reported +0.010 ns at slow. Its constraints were read before the
routed parasitics, so it picks its reference register by unloaded arrivals, which is a likely
cause of the difference. The antenna rounds also routed 78 link and other nets again after the last
hold check.

Port skew at ``output_valid``. The halfway buffer mended the edge (134.9 ps) but added its own delay
to a register that was already late, so it now clocks 0.578 ns after the mean. Its wire needs a
source chosen for its arrival, as the clock gates and tiles get, rather than the far branch buffer
that the tree builder gave it.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - flat_timing.tcl
     - setup -0.135 ns (func and bist, slow, the capture path above), hold -0.020 ns (shift, fast,
       ``rst_n`` removal), every net annotated whole: FAIL
   * - clock_insertion.tcl
     - the top's port registers 0.578 ns from its mean at slow (``output_valid``): FAIL. Tile port
       registers spread 0.1610 ns against the fast view's range of 0.1609 ns: FAIL by 0.07 ps, which
       the script now allows within the views' tolerance of 0.5 ps (the script of the next commit
       passes it on this run's files and still fails the top).
   * - tile_utilization.tcl
     - 53.78%: PASS
   * - current_density.py
     - both levels PASS; worst 35.8% of the limit on a tile's Metal5 strap at the top
   * - compare_views.tcl
     - the top's views PASS at 0.5 ps (cand_valid beyond, as documented); the tile's views are
       within 0.3 ps of the layout, but the check fails because the top's worst hold slack is
       negative
   * - scan_shift.py
     - tile 2 chains and top 16 chains: PASS
   * - xcheck.sh
     - no unknown control output in 79 cycles: PASS

Not checked in this run: IR maps were not drawn, and the top's ``--release`` run was not made,
because the top fails its sign-off.

Reports: runs/reports/tile_17_signoff.txt, block_17_signoff.txt and own_checks_17.txt. The layout
is runs/images/block_17_final.png and the global-route congestion runs/images/block_17_congestion.png.
