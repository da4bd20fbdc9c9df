Release 1.4 run
===============

Run 32 is ``make signoff THREADS=8 SIGNOFF_RECORD=--record RUN=32`` in a fresh clone of commit
7716017 under the project folder, on an empty build folder, left to run to its end. It took
82 minutes (22:15 to 23:38) and ended with::

    SIGNOFF PASS tau_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS tau_block: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff: every level passed sign-off and every own check passed

The release bars then ran on the same databases, side by side, and both passed by 23:45::

    SIGNOFF PASS tau_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS tau_block: 31 passed; not applicable: frozen, rebuilt, faults

The summaries are in runs/reports/tile_32_signoff.txt, block_32_signoff.txt and release_32.txt,
and the worst paths in paths_tau_tile_32.txt and paths_tau_block_32.txt. The tile repeats runs 30
and 31: its sign-off figures in runs/signoff.csv are unchanged, its final DEF and netlist are
byte for byte those of a build of the same commit made beforehand in the working checkout, and its
spare inventory equals doc/spares/tau_tile.csv, so its pictures are run 30's. Scan shift (2 and 16
chains of release 1.3's lengths, spare flops apart), the four-state simulation, flat timing, tile
utilization (54.04%), current density, the view check and the spare check with its doctored copies
all pass, and so does scripts/clock_insertion.tcl, which failed in run 31. This run is release
1.4.

What changed from run 31
------------------------

One change to the top's ECO, in commit 7716017. In run 31 the latest port register of
``u_tile5`` clocked 0.592 ns after the top's mean at slow, because that tile's clock pin came
0.5 ns after its due time, and the ECO could add delay to an early tile but had no remedy for a
late one.

Both east tiles hang at the far end of the free tree. The path from the root runs west to
``clknet_1_1_4_clk`` at x = 1,195 um, then 1.1 mm east through the repair buffer ``wire7692`` and
the delay buffer ``delaybuf_25_clk`` to ``u_tile2``'s buffer at x = 3,283 um, and ``u_tile5``'s
buffer hung one leaf buffer further down, on ``clknet_leaf_9_clk``. On the route stage's
parasitics the pins came at 2.029 ns (``u_tile2``) and 2.202 ns (``u_tile5``), against 1.809 ns
due. Every other free clock net within 700 um of their buffers arrives later than that, except
``net7688``, the trunk between ``wire7692`` and ``delaybuf_25_clk`` (1.610 ns at its end, 640 um
from the buffers).

The ECO's clock trim now brings a late tile forward. It takes out delay buffers that an earlier
pass added, or else drives the tile's clock buffer from the free clock net within 700 um whose
nearest pin, with the present wire rate and the buffer's own delay added, brings the pin nearest
its due time, latest tile first. A net that already feeds another tile's buffer is taken only when
nothing else comes within the 0.15 ns tolerance. The first routed pass of the ECO gave::

    u_tile5: clock pin at 2.205 ns against 1.814 ns due at slow, buffer now driven from net7688 642 um away, 1.818 ns expected
    u_tile2: clock pin at 2.032 ns against 1.814 ns due at slow, buffer now driven from net7688 147 um away, 1.810 ns expected

and the next extraction measured both pins 0.15 ns later than expected, at 1.970 and 1.968 ns
against 1.793 ns due, with no earlier net left within the reach. The estimate timed the new
branches without their wires and did not see the second branch on the trunk, which is the likely
cause; the two were not measured apart. The middle tiles got three and five delay buffers in the
same pass.

On the sign-off parasitics at slow the six tile pins now arrive between 1.687 ns (``u_tile3``) and
1.970 ns (``u_tile2``), a spread of 0.283 ns against 0.544 ns in run 31::

    tau_block slow   all ports         7282    3.547    3.063    3.776    0.712    0.384 offset 0.500 PASS
    tau_block typ    all ports         7282    2.262    1.900    2.445    0.545    0.300 offset 0.500 PASS
    tau_block fast   all ports         7282    1.553    1.264    1.699    0.436    0.242 offset 0.500 PASS

Figures against runs 31 and 28
------------------------------

Run 28 is release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 32
     - Run 31
     - Run 28
   * - Tile setup, hold (sign-off)
     - +0.041 ns, +0.035 ns
     - +0.041 ns, +0.035 ns
     - +0.066 ns, +0.037 ns
   * - Top setup, hold (sign-off)
     - +0.228 ns, +0.051 ns
     - +0.228 ns, +0.031 ns
     - +0.200 ns, +0.032 ns
   * - Top removal of ``rst_n``, shift, fast
     - +0.240 ns
     - +0.240 ns
     - +0.065 ns
   * - Top port skew, func, slow
     - 0.336 ns (at most 0.5)
     - 0.387 ns
     - 0.313 ns
   * - Top port skew, shift and capture, slow
     - 0.390 ns (at most 1.2)
     - 0.387 ns
     - 0.322 ns
   * - Top clock slew, typical
     - 122.7 ps (at most 150)
     - 122.7 ps
     - 69.2 ps
   * - Port registers from the top's mean, slow (clock_insertion.tcl)
     - 0.384 ns (at most 0.5)
     - 0.592 ns, FAIL
     - 0.313 ns
   * - Tile clock pins, slow
     - 1.687 to 1.970 ns
     - 1.771 to 2.315 ns
     - not recorded
   * - View check
     - PASS, within 0.5 ps
     - PASS
     - PASS, 0.1 ps
   * - Flat timing setup, hold
     - +0.228 ns, +0.017 ns
     - +0.228 ns, +0.002 ns
     - +0.200 ns, +0.036 ns
   * - Static IR drop, top
     - 0.210%
     - 0.210%
     - 0.209%
   * - Current density, worst
     - 37.4% of the limit
     - 37.5%
     - 35.8%
   * - Power, tile and top
     - 26.24 mW, 264.41 mW
     - 26.24 mW, 264.36 mW
     - 26.13 mW, 263.63 mW
   * - Tile utilization, routed
     - 54.04%
     - 54.04%
     - 53.78%
   * - Top cell area
     - 297,663 um2
     - 297,547 um2
     - 312,155 um2


Margins that are thinner than in run 28, with the worst path:

- Tile setup, +0.041 ns: ``cfg_write`` to the enable of the threshold gate
  ``u_config.g_tree[3].g_node[0].u_threshold.u_gate.u_cell``, through a ``nand3_1`` of 0.92 ns.
  The tile was placed afresh around its 36 spare groups in run 30 and is unchanged since.
- Top port skew, 0.336 ns in ``func``: ``cand_data[21]`` at 3.728 ns against a mean of 3.392 ns.
  The data registers stand at the east edge since run 31, on the last leaves of the tree. In
  ``shift`` and ``capture`` the earliest port register, ``u_collector.tag_valid[5]`` at 3.001 ns,
  sets 0.390 ns. The ECO gave each collector valid register a buffer of its own, because the tree
  clocked them 0.63 ns early.
- Clock slew, 122.7 ps: at ``g_link[6].u_writer.link_data[31]``, a leaf of the ingress registers
  in the tree rebuilt in run 30. Not traced further.
- Port registers from the mean, 0.384 ns: the east tiles arrive 0.18 ns after their due time (above).
- Flat hold, +0.017 ns at fast: ``g_link[7].u_writer.link_data[1]`` to ``scan_out[1]``. The top's
  sign-off gives that port +0.100 ns. The top refers its outputs to
  ``g_link[4].u_writer.count[3]``, clocked at 1.379 ns at fast, and flat timing to the register
  nearest the whole hierarchy's mean, ``u_tile1/u_row_input.current_slice[70]``, clocked at
  1.462 ns, so every output reads 0.083 ns less hold there. In run 31 the same path read +0.002 ns.
- Current density, 37.4%: a Metal1 rail segment in the spine (``wire8347`` at 1,495.89,
  934.16 um).
- Tile hold, +0.035 ns (from +0.037 ns): the scan hop from ``u_row_input.input_index[0]`` to
  ``column[1]`` at fast.

Top hold got wider against run 31 (+0.031 to +0.051 ns, now a scan hop into
``g_link[0].u_writer.link_data[19]``), and so did the removal of ``rst_n`` and top setup against
run 28.

Metal-only trial
----------------

``make forcing-trial`` ran on the same top, built beforehand in the working checkout from the same
commit (its final DEF and netlist are byte for byte this run's). It chose group 0
at ``u_sram0`` again, 1,658 um from the ``scan_mode`` net, and wired its six nor2b gates into the
macro's enable pins. The router routed 15 nets and moved three neighbouring wires (``net6300``,
``net300`` and ``seed_data[8]``).

.. list-table:: Nets routed by the trial on run 32's top (lengths of the routed segments in the DEF)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Net
     - Base
     - Trial
     - Pins
   * - ``net8246`` (``scan_mode``)
     - 2,122.6 um
     - 3,821.7 um
     - gained six nor2b A inputs
   * - ``net8215`` (A_BIST_EN, B_BIST_EN)
     - 844.2 um
     - 752.1 um
     - now ends at two B_N inputs
   * - ``net6532``, ``net6516`` (A_MEN, B_MEN)
     - 102.6, 166.4 um
     - 85.5, 162.0 um
     - each ends at a B_N input
   * - ``net6521``, ``net6509`` (A_BIST_MEN, B_BIST_MEN)
     - 233.0, 218.3 um
     - 218.9, 208.4 um
     - each ends at a B_N input
   * - six ``spare_0_*_forced`` nets, nor2b Y to macro pin
     -
     - 28.8 to 51.1 um
     - new
   * - ``spare_0_tie_lo_3_net`` to ``_5_net``
     - 50.1, 27.1, 18.4 um
     - 41.9 um, unloaded, unloaded
     - lost the nor2b inputs

The router left no marker, ``check_antennas`` found no violation, and the sign-off groups passed::

    PASS  antenna      1 of 1 items passed, 24 s
    PASS  frozen       9 of 9 items passed, 42 s
    PASS  routing      6 of 6 items passed, 78 s

The base layers held: no cell was added, removed or moved, and ports, pins, pin order, outline,
clock tree and the TopMetal1 grid are kept. As in runs 29 and 31, timing, equivalence and a
gate-level run of the forcing were not made, and the kit's stricter antenna deck was not run on the
trial's GDS.

Not run or not checked
----------------------

The release bars' drc ran without the kit's extra rules and checked no density, as in runs 26 to
31. The kit's stricter antenna deck was not run. ``make prove`` and ``make prove-negative`` ran on
the same RTL in run 31's session, not in this run. The global-route stage still predicts the tile
pins on placement estimates, and its choice for ``u_tile5`` was not changed; the ECO corrects it.
