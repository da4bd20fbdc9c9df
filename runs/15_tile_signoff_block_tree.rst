Tile signed off, and the top's tree driven across the banks
==========================================================

Run 15 takes the tile of run 14 from its ECO stage through the final stage of commit f8fe18d, which
repairs the nets that the extractor splits, writes the tile's views again with an obstruction over
the whole outline, and runs the whole sign-off on the tile. It then builds the top from its
floorplan on those views with the new tree and ECO stages, and runs the top's sign-off. Both ran in
a work tree of their own on 6 threads (``make tile-final tile-abstract``, then
``make ALLOW_ROUTE_MARKERS=1 block-final``, then ``signoff run ... --record`` on each level).

The split net
-------------

Runs 12 to 14 left net4856 of the tile partly extracted at every corner while routing and LVS were
clean. The flow's own extraction of run 13's tile showed the same split, so the fault could be
narrowed down by editing that one net in the DEF and extracting again:

.. list-table::
   :header-rows: 1

   * - Wire of net4856
     - Nets in pieces
   * - as routed
     - 1
   * - without the Metal2 patch at (578.40, 588.00)
     - 1
   * - Metal2 segment from 588.00 to 591.36 written in the other direction
     - 1
   * - without the Via2 at (578.40, 588.00)
     - 1
   * - the Via1_XY there written as Via1_YY
     - 1
   * - without the Via1 at (578.40, 588.00)
     - 0
   * - segments 584.64 to 588.00 and 588.00 to 591.36 written as one
     - 0
   * - as routed, with one more segment over 584.64 to 591.36
     - 0

The extractor loses the Metal2 segment that starts where a Via1 and a Via2 stack on a point at
which other segments end, and the pin of ``_38007_`` beyond it gets no parasitics. The shapes are
the same in every case that extracts whole. The final stages (flow/split_nets.tcl) now read the
SPEF that the previous stage wrote after saving its database, add one segment over each straight
run of two or more touching segments of the nets found in pieces, which adds no new shape, and
extract again after writing, failing on any net still in pieces. The extractor reorders a wire in
place, which is why the repair works on the saved database and the check comes last. On run 14's
tile::

    Extraction: 1 nets in pieces in build/tau_tile/eco_nominal.spef
    Extraction: net4856, 3 straight runs added
    Extraction: every net whole

Tile sign-off
-------------

The tile's whole run ended in SIGNOFF FAIL only on the two pending rows that it had closed
(``parasitics`` and ``slack``). With those rows removed, the whole run was repeated:

.. code-block:: text

    SIGNOFF PASS tau_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

Setup +0.124 ns and hold +0.068 ns (setup at row_data[223] into the row input register, hold at
the fast corner), clock skew 0.353 ns, port skew 0.176 ns against 0.3, clock slew 61 ps, IR drop
0.124% against 1%, power 26.85 mW on the workload, coverage 99.4% of lines and 98.4% of branches,
mutants 30 of 30, 0 DRC and LVS errors, 0 antenna nets, utilization 54.22%. The scan shift of the
final netlist passes on both chains. Report: runs/reports/tile_15_signoff.txt.

The top's clock tree
--------------------

Run 13's worst paths came from a leaf that the tree builder had hung on a branch in the other SRAM
channel of its bank. The tree stage now drives every leaf and free register again whose wire would
cross an SRAM or a tile, from a source that reaches it without crossing, and the global-route stage
measures each leaf on its routes and drives again those 0.25 ns late or 0.3 ns early before the
repair. A trial on run 13's placement and views, stopped in the ECO, compares as follows:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Trial
   * - leaves driven again at the tree stage
     - 19
     - 25, 13 of them across a macro
   * - free registers' spread at global route, slow
     - not reported
     - 1.381 ns before, 0.931 ns after 36 leaves were driven again
   * - global route, setup and hold
     - -0.43 / -0.36 ns
     - -0.19 / -0.15 ns
   * - route stage markers
     - 7
     - 0
   * - routed block before the ECO, setup (TNS)
     - -1.168 ns (-4.694)
     - -0.504 ns (-0.504)

The trial also tried the ECO's new steps: its first whole-block route left 6 slew and capacitance
violations, which the new repair on the detailed routes handled with 8 cell changes before routing
again, and antenna repair took 50 nets to 12 in its first round.

Top on the signed-off tile
--------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Notes
   * - cts
     - -0.65
     - +0.02
     - 25 leaves and registers driven again, 13 across a macro
   * - grt
     - -0.18
     - -0.21
     - overflow 687; 17 leaves driven again on the routes; free registers spread 1.433 ns before,
       1.133 ns after
   * - route
     - +0.13
     - -0.49
     - 2 markers; nominal extraction
   * - eco, before
     - +0.125
     - -0.408 / -0.255
     - scaled extraction, slow / fast
   * - eco, after
     - +0.105
     - +0.125 / -0.009
     - 321 cells; 12 slew and capacitance violations on the routes, 15 cells for them; antenna
       nets 37, 13, 16, 9 after three rounds; 4 router markers (Metal5, over an SRAM)

After the ECO the top's free registers spread 0.725 ns at the slow corner (run 13: 1.256 ns) and its
gated registers 1.090 ns. The whole sign-off met setup (+0.155 ns) and hold (+0.037 ns) in every
mode, passed drc, lvs, routing (the checker found none of the four router markers), electrical (no
SRAM pin over its slew limit), levels (on the tile's PASS), ir (0.135%), power (268.6 mW),
coverage (99.8% / 99.3%), gatesim and mutants. It failed only on:

.. code-block:: text

    antenna  9 nets break an antenna rule: _00619_ on Metal4 at _09121_/A (ratio 233.49, at most 200.00),
             captured[208] on Metal3 at row_data[208]$_DFF_P_/D (ratio 228.92), captured[239] (ratio 279.26) and 6 more
    clocks   port_skew/func/slow_1p08V_125C/clk 0.55586 ns (at most 0.5), row_data[170]$_DFF_P_/CLK at 3.722, mean 3.166
             slew/func/typ_1p20V_25C 195.46 ps (at most 150), min_score[2]$_DFF_PN0_/CLK; 6 of 2119 pins over

and on the five pending rows of runs 13 and 14 that it closed (slack, electrical, routing, lvs,
levels), which are now removed. Report: runs/reports/block_15_signoff.txt.

The antenna rounds do not converge: the same long Metal3 capture wires from the SRAM channels to the
row register come back after each diode round. Splitting them with a buffer at the channel's mouth
is the next fix. The port register over the skew limit and the slow clock pins sit behind the
gated branches, which the leaf drive leaves alone.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - flat_timing.tcl
     - setup +0.105 ns, every net annotated; hold -0.062 ns at the fast corner from
       ``u_tile2/seed_data[22]`` to the collector's input register: FAIL
   * - clock_insertion.tcl
     - tile 0.289 ns against 0.404: PASS; top 0.785 ns slow and 0.318 ns fast against 0.404 and
       0.200 (run 14: 1.078 and 0.476): FAIL
   * - tile_utilization.tcl
     - 54.22%: PASS
   * - current_density.py
     - both levels PASS, worst 31.8% of the limit on a tile's Metal5 strap at the top
   * - scan_shift.py
     - tile 2 chains, block 16 chains: PASS

The flat hold miss is one the top's sign-off does not see, since it times the tile by its abstract:
the seed register's clock in the flat netlist arrives 0.06 ns earlier than the view's minimum
clock-tree path allows for. xcheck.sh was not rerun, since no RTL changed after run 14.

Pictures: runs/images/tile_15_final.png, tile_15_ir_vdd.png, block_15_final.png,
block_15_congestion.png and block_15_ir_vdd.png. Report: runs/reports/own_checks_15.txt.
