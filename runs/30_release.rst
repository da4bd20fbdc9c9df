Release 1.4 run
===============

Run 30 is ``make signoff THREADS=8 SIGNOFF_RECORD=--record RUN=30`` in a fresh clone of commit
f551ef8 under the project folder, on an empty build folder, left to run to its end. It built the
tile and the top to GDS with shared ties and spare groups, ran the whole ``signoff run`` on both,
wrote their hand-off views with the spare inventories and pictures, ran the own scripts and
excerpted the worst paths. It took 75 minutes (12:11 to 13:26) and ended with::

    SIGNOFF PASS tau_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS tau_block: 30 passed; not applicable: frozen, rebuilt, faults, record
    own-checks: failed: clock_insertion view-check
    signoff: failed: own-checks

The release bars then ran on the same databases, side by side, and both passed by 13:36::

    SIGNOFF PASS tau_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS tau_block: 31 passed; not applicable: rebuilt, faults

The summaries are in runs/reports/tile_30_signoff.txt, block_30_signoff.txt and release_30.txt,
the worst paths in paths_tau_tile_30.txt and paths_tau_block_30.txt, and the spare inventories in
doc/spares. Scan shift passed on both final netlists (2 and 16 chains, lengths 1,134 at the tile
and 530, 531, 530, 528 and 12 x 1,134 at the top, as in release 1.3, with 36 and 22 spare flops
apart), and so did the four-state simulation, flat timing, tile utilization (54.04%), current
density and the spare check with its doctored copies at both levels.

Own scripts that failed
-----------------------

scripts/clock_insertion.tcl took every register's clock pin and stopped at ``spare_0_flop/CLK``,
which has no clock arrival because its clock is tied low. The script now counts spare flops apart
(commit after f551ef8), and run again on run 30's databases it passes:

::

    tau_block slow   all ports         7282    3.603    3.068    3.907    0.839    0.442 offset 0.500 PASS
    tau_block typ    all ports         7282    2.298    1.908    2.528    0.620    0.336 offset 0.500 PASS
    tau_block fast   all ports         7282    1.573    1.277    1.749    0.472    0.263 offset 0.500 PASS

tests/spares/renamed_flop_insertion.sh renames one spare flop in copies of the tile's netlist and
parasitics, and the script fails on it (``FAIL: no clock arrival at extra_flop/CLK``). The test now
runs in ``make own-checks``.

The view check of the top requires that one clock-to-output table hold each ``cand_data`` and
``cand_valid`` output. In run 30 four edges miss by a fraction of a picosecond::

    slow func clock_to_output_min: cand_data[109] fall does not fit one table, optimistic by 0.0006 ns on the other side
    slow func clock_to_output_min: cand_data[12] fall does not fit one table, optimistic by 0.0006 ns on the other side
    slow shift clock_to_output_min: cand_data[32] rise does not fit one table, optimistic by 0.0007 ns on the other side
    slow shift clock_to_output_min: cand_data[33] rise does not fit one table, optimistic by 0.0006 ns on the other side

The tolerance is 0.5 ps. In run 28 the worst such figure was 0.1 ps. For ``cand_data[109]`` fall the
layout gives 4.601 ns late and 4.162 ns early, a ratio of 0.9046 against the derates' 0.9048, so
the early path is not the late one scaled by the derates alone. The cause in the new layout (the
register's clock branch or the output buffers' slews) was not traced, and the miss stays open. The
check was not changed.

Figures against run 28
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 30
     - Run 28
   * - Tile setup, hold (sign-off)
     - +0.041 ns, +0.035 ns
     - +0.066 ns, +0.037 ns
   * - Top setup, hold (sign-off)
     - +0.086 ns, +0.051 ns
     - +0.200 ns, +0.032 ns
   * - Top removal of ``rst_n``, shift, fast
     - +0.180 ns
     - +0.065 ns
   * - Top port skew, func, slow
     - 0.397 ns (at most 0.5)
     - 0.313 ns
   * - Top clock slew, typical
     - 123.6 ps (at most 150)
     - 69.2 ps
   * - Port registers from the top's mean, slow (clock_insertion.tcl)
     - 0.442 ns (at most 0.5)
     - 0.313 ns
   * - Flat timing setup, hold
     - +0.086 ns, +0.037 ns
     - +0.200 ns, +0.036 ns
   * - Static IR drop, top
     - 0.210%
     - 0.209%
   * - Current density, worst
     - 37.6% of the limit
     - 35.8%
   * - Power, tile and top
     - 26.24 mW, 264.34 mW
     - 26.13 mW, 263.63 mW
   * - Tile utilization, routed
     - 54.04%
     - 53.78%
   * - Top cell area, cells synthesized
     - 297,950 um2, 11,683
     - 312,155 um2, 11,647

Margins that got thinner, with the worst path:

- Top setup, +0.086 ns: ``u_bist.requested`` to the enable of the read pointer gate of channel 5
  (``u_read.g_channel[5].u_channel.u_pointer_gate``), a clock gate whose clock runs early. Run 28's
  worst path was elsewhere. The top was placed afresh with its spare groups, which sit in the
  spine and the channels, and this path was not traced further.
- Tile setup, +0.041 ns: the tile was placed afresh around its 36 groups. The path is in
  runs/reports/paths_tau_tile_30.txt.
- Port skew and insertion, 0.397 and 0.442 ns: the earliest port register is
  ``g_link[3].u_writer.link_data[12]`` (3.068 ns against a mean of 3.465 ns at slow). The mean rose
  by 0.15 ns with the rebuilt tree, while the ingress registers by the west edge stayed early.
- Clock slew, 123.6 ps: at ``g_link[6].u_writer.link_data[31]``, a leaf of the ingress registers in
  the rebuilt tree. Not traced further.
- Current density, 37.6%: a Metal1 rail segment in the spine (``wire6800`` at 1,489.65, 934.16 um).

The removal of ``rst_n`` and the top's hold got wider. The spare groups and shared ties are those of
run 29 (runs/29_spare_base.rst): the tile has 421 ties and 720 spare cells, the top 995 ties and 504
spare cells, and the select clock's root now drives two buffers (``Split
clknet_0_u_collector.select_clk: 16 loads behind 2 buffers``). The ``electrical`` group passed at
both levels.

Not run or not checked
----------------------

The metal-only trial was run on run 29's top, not on run 30's. The release bars' drc ran without
the kit's extra rules and checked no density, as in runs 26 and 28. The stricter antenna deck of
the kit was not run. ``make prove`` ran on the same RTL before the run (all nine runs proven), not in
it.
