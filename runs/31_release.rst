Release 1.4 run
===============

Run 31 is ``make signoff THREADS=8 SIGNOFF_RECORD=--record RUN=31`` in a fresh clone of commit
659be79 under the project folder, on an empty build folder, left to run to its end. It took
80 minutes (18:10 to 19:31) and ended with::

    SIGNOFF PASS tau_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS tau_block: 30 passed; not applicable: frozen, rebuilt, faults, record
    own-checks: failed: clock_insertion
    signoff: failed: own-checks

The release bars then ran on the same databases, side by side, and both passed by 19:43::

    SIGNOFF PASS tau_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS tau_block: 31 passed; not applicable: frozen, rebuilt, faults

The summaries are in runs/reports/tile_31_signoff.txt, block_31_signoff.txt and release_31.txt,
and the worst paths in paths_tau_tile_31.txt and paths_tau_block_31.txt. The tile came out byte for
byte as in run 30 (same DEF and netlist), so its figures, spare inventory and pictures are run 30's.
The view check now passes at both levels, and so do scan shift (2 and 16 chains of release 1.3's
lengths), the four-state simulation, flat timing, tile utilization (54.04%), current density and the
spare check with its doctored copies. Release 1.4 is still not cut, because the clock insertion
check fails at the slow corner.

Own script that failed
----------------------

scripts/clock_insertion.tcl times the tiles' port registers flat and requires every port register
within 0.5 ns of the top's mean. At the slow corner the latest tile port register comes 0.592 ns
after the mean of 3.414 ns::

    tau_block slow   ports              502    3.401    3.027    3.784    0.757    0.387
    tau_block slow   tile ports        6780    3.607    3.131    4.006    0.875    0.592
    tau_block slow   all ports         7282    3.593    3.027    4.006    0.979    0.592 offset 0.500 FAIL

The typical (0.417 ns) and fast (0.311 ns) corners pass. The tiles' clock pins arrive at 1.771
(``u_tile3``) to 2.315 ns (``u_tile5``) at slow on the sign-off parasitics, a spread of 0.54 ns
against 0.35 ns in run 30. The global-route stage hung ``u_tile5``'s clock buffer on
``clknet_leaf_9_clk``, predicted 1.804 ns for its pin, and the pin came 0.5 ns later once routed. The
ECO adds delay to tiles that are early but has no remedy for a late one. Sign-off's own port skew,
which covers the top's registers only, passes at 0.387 ns.

What changed from run 30
------------------------

Two changes to the top's flow, in commit 659be79.

The 128 ``cand_data`` registers are placed against the east edge, level with their pins, right
after global placement and before the chains are stitched. In run 30 the placer had left them 160 to
410 um from their pins, toward the collector, and each Q drove about 0.05 pF to its output buffer
with a 0.32 ns edge. The register's clock-to-output arcs give that edge slightly different earliest
and latest slews (0.32081 and 0.32205 ns at ``cand_data[32]``), and the output buffer turned the
difference into 0.5 ps of delay. The earliest path at the slow corner was therefore not the latest
one scaled by the derates, and the view check failed on four edges. With the registers at their
pins the farthest output buffer is 65 um from its register, and the check passes. A trial that
moved the four ``cand_valid`` registers too failed sign-off's port skew (0.648 ns at
``cand_valid[3]``), because those registers run on the free clock, whose leaves do not reach the
east strip, and each was clocked through a buffer of its own from a trunk net. They stay where
placement puts them.

That trial's top also failed setup by 0.248 ns, from ``enable_q`` to the enable of the read
pointer gate of channel 5. The path ran through four fanout buffers (``sg13g2_buf_1`` and ``_2``)
that the ECO had added one per pass, each time an antenna round had put a diode on the branch to
the north bank's read gates and taken its net to nine loads. repair_design counts a diode as a load,
and sign-off's fanout check does not. The ECO now removes every new fanout buffer whose two nets
hold at most eight loads besides diodes (``ECO: 10 fanout buffers that only diodes called for
removed`` in each routed pass), and ends at +0.228 ns of setup. The hand-off timing reports, which
count diodes, now list eight drivers over the fanout limit, each with at most eight other loads.

Figures against run 30
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 31
     - Run 30
   * - Tile setup, hold (sign-off)
     - +0.041 ns, +0.035 ns
     - +0.041 ns, +0.035 ns
   * - Top setup, hold (sign-off)
     - +0.228 ns, +0.031 ns
     - +0.086 ns, +0.051 ns
   * - Top removal of ``rst_n``, shift, fast
     - +0.240 ns
     - +0.180 ns
   * - Top port skew, func, slow
     - 0.387 ns (at most 0.5)
     - 0.397 ns
   * - Top clock slew, typical
     - 122.7 ps (at most 150)
     - 123.6 ps
   * - Port registers from the top's mean, slow (clock_insertion.tcl)
     - 0.592 ns (at most 0.5), FAIL
     - 0.442 ns
   * - View check, worst other-side figure of a candidate port
     - within 0.5 ps, PASS
     - 0.7 ps, FAIL
   * - Flat timing setup, hold
     - +0.228 ns, +0.002 ns
     - +0.086 ns, +0.037 ns
   * - Static IR drop, top
     - 0.210%
     - 0.210%
   * - Current density, worst
     - 37.5% of the limit
     - 37.6%
   * - Power, tile and top
     - 26.24 mW, 264.36 mW
     - 26.24 mW, 264.34 mW
   * - Top cell area
     - 297,547 um2
     - 297,950 um2

Margins that got thinner, with the worst path:

- Top hold, +0.031 ns at fast: ``macro_write_data[1]`` into ``u_sram7.u_macro`` (its BIST data
  input). The ECO's last hold repair saw +0.051 ns there, and the net was routed again in the next
  antenna round.
- Flat hold, +0.002 ns at fast in every mode: ``g_link[7].u_writer.link_data[1]`` to ``scan_out[1]``
  and ``bist_read_data[25]`` to its port. Sign-off's own timing of the top gives these port groups
  +0.099 and +0.100 ns. The difference between the two timings at output ports was not traced.
- Port registers from the mean, 0.592 ns: see above.

Top setup got wider by 0.142 ns, now at ``u_bist.requested`` to ``read_address[0]``, and the removal of
``rst_n`` by 0.06 ns.

Metal-only trial
----------------

``make forcing-trial`` ran on the same top, built beforehand in the working checkout from the same
commit (its final DEF is byte for byte run 31's). It chose group 0 at ``u_sram0`` again (1,658 um
from the ``scan_mode`` net) and wired its six nor2b gates into the macro's enable pins. The router
moved three neighbouring wires (``net6300``, ``net300`` and ``seed_data[8]``).

.. list-table:: Nets routed by the trial on run 31's top (detailed route lengths)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Net
     - Base
     - Trial
     - Pins
   * - ``net8246`` (``scan_mode``)
     - 2,127.0 um
     - 3,825.0 um
     - gained six nor2b A inputs
   * - ``net8215`` (A_BIST_EN, B_BIST_EN)
     - 843.9 um
     - 753.5 um
     - now ends at two B_N inputs
   * - ``net6532``, ``net6516`` (A_MEN, B_MEN)
     - 102.4, 166.2 um
     - 85.8, 162.3 um
     - each ends at a B_N input
   * - ``net6521``, ``net6509`` (A_BIST_MEN, B_BIST_MEN)
     - 232.9, 218.6 um
     - 219.3, 208.4 um
     - each ends at a B_N input
   * - six ``spare_0_*_forced`` nets, nor2b Y to macro pin
     -
     - 29.1 to 51.0 um
     - new
   * - ``spare_0_tie_lo_3_net`` to ``_5_net``
     - 51.3, 29.0, 18.7 um
     - 42.0 um, unloaded, unloaded
     - lost the nor2b inputs

The router left no marker, ``check_antennas`` found no violation, and the sign-off groups passed::

    PASS  antenna      1 of 1 items passed, 20 s
    PASS  frozen       9 of 9 items passed, 45 s
    PASS  routing      6 of 6 items passed, 80 s

The base layers held: no cell was added, removed or moved, and ports, pins, pin order, outline,
clock tree and the TopMetal1 grid are kept. As in run 29, timing, equivalence and a gate-level run
of the forcing were not made, and the kit's stricter antenna deck was not run on the trial's GDS.

Not run or not checked
----------------------

The release bars' drc ran without the kit's extra rules and checked no density, as in runs 26 to
30. The kit's stricter antenna deck was not run. ``make prove`` (all nine runs proven) and ``make
prove-negative`` (four counterexamples) ran on the same RTL before the run, not in it.
