Spare base, first build and metal-only trial
============================================

Run 29 is the first build of the release 1.4 base: the tile and the top laid out again on their
frozen outlines with shared ties and spare groups, and the top synthesized with the registered
candidate port in rtl/. It was built stage by stage in the working checkout (``make tile-final
tile-abstract``, ``make block-final``) from the flow of commit a40769b and the RTL that commit
e92ac63 brought in, then signed off with ``signoff run`` on both levels without ``--record``.

Ties and spares
---------------

The tile's placement stage shares the tie cells of the reset pins after global placement and then
fixes its 36 spare groups. The top shares the ties of its SRAM pins beside the pins, in runs of up
to eight pins over at most 20 um of the edge, and its other ties after global placement.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure (run 29)
     - Tile
     - Top
   * - Tie cells before sharing
     - 1,411 (10,240 um2)
     - 3,328 (24,153 um2)
   * - Tie cells after sharing
     - 421 (3,055 um2)
     - 995 (7,221 um2), 336 of them beside 1,616 SRAM pins
   * - Spare cells
     - 720 in 36 groups (8,424 um2)
     - 504 in 22 groups
   * - Utilization placed, before routing, routed
     - 48.02%, 54.0%, 54.04%
     - 3.8% of the core (macros not counted)

The routed tile has 26,449 cells without fill and stays in its band (scripts/tile_utilization.tcl:
``54.04% (26449 cells, 397733 um2 over a core of 857.76 x 858.06 um), band 53.5% to 54.5%: PASS``).
Freed ties and added spares nearly cancel, and the routed cell area rose by 1,931 um2 over run 28
(395,802 um2).

The first attempt at the top's placement stopped in the stage's constraint check, which reported
85 unconstrained endpoints: the spare flops' D, SCD and SCE pins, but also the tied D pin of
``u_reset_sync.stage[0]`` and the tiles' ``tile_column`` pins. The same check passed when the stage
was run again with a probe of the constants at each step, and ``check_setup`` found every tied pin
constant on release 1.3's placement after the same sharing. The check now propagates the constants
again before it runs (flow/lib/checks.tcl), and the next attempt passed with only the 22 spare
flops' pins reported apart. The cause inside the timer was not traced further.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Tile, run 29 (run 28)
     - Top, run 29 (run 28)
   * - Verdict
     - SIGNOFF PASS, 29 checks
     - FAIL in ``electrical`` and ``record``, 29 others passed
   * - Setup slack
     - +0.041 ns (+0.066)
     - +0.144 ns (+0.200)
   * - Hold slack
     - +0.035 ns (+0.037)
     - +0.050 ns (+0.031)
   * - Power
     - 26.24 mW (26.13)
     - 264.13 mW (263.63)

The top's ``electrical`` group failed on fanout in every mode and corner::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_collector.select_clk/X 16 (at most 8)

The collector's select clock has 132 sinks in a region about 250 x 100 um. The tree builder made a
four-level H-tree of it whose segments were too short for buffers at the upper levels, so the root
drove all 16 leaf buffers. In run 28 the same branch had five levels and a root with five loads.
The top's clock stage now splits every clock buffer's net of more than eight loads by x into runs
of eight behind a buf_8 at each run's centre, ahead of the branch balancing (commit f551ef8).
``record`` failed because the layout is new (cell area 295,890 um2 against 312,155 um2, and 12
excepted endpoints against 16); the release run writes new figures with ``--record``.

Metal-only trial
----------------

``make forcing-trial`` ran on run 29's final top. eco/forcing_trial.tcl chose the macro group
farthest from the ``scan_mode`` net, group 0 at ``u_sram0`` (1,440 um from the net's driver, whose
net is the only buffered ``scan_mode`` net), and wired its six nor2b gates into the macro's enable
pins: each pin's net to B_N, ``scan_mode`` to A and Y to the pin. It routed the 15 touched nets on
an incremental global route with the top's adjustments, and the router moved two neighbouring
wires (``net6305`` and ``u_read.g_channel[0].u_channel.capture_clock``).

.. list-table:: Nets routed by the trial (detailed route lengths)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Net
     - Base
     - Trial
     - Pins
   * - ``net8139`` (``scan_mode``)
     - 2,506.7 um
     - 4,037.2 um
     - gained six nor2b A inputs
   * - ``net8100`` (A_BIST_EN, B_BIST_EN)
     - 825.5 um
     - 760.6 um
     - now ends at two B_N inputs
   * - ``net6532``, ``net6516`` (A_MEN, B_MEN)
     - 102.4, 167.4 um
     - 86.8, 165.3 um
     - each ends at a B_N input
   * - ``net6521``, ``net6509`` (A_BIST_MEN, B_BIST_MEN)
     - 232.9, 217.5 um
     - 219.9, 208.4 um
     - each ends at a B_N input
   * - six ``spare_0_*_forced`` nets, nor2b Y to macro pin
     -
     - 26.5 to 50.1 um
     - new
   * - ``spare_0_tie_lo_3_net`` to ``_5_net``
     - 50.8, 32.2, 18.7 um
     - 45.3 um, unloaded, unloaded
     - lost the nor2b inputs

The router left no marker and ``check_antennas`` found no violation, so no diode was needed.
``signoff run eco/forcing_trial.toml --only frozen,routing,antenna`` compared the trial with the
base::

    PASS  antenna      1 of 1 items passed, 17 s
    PASS  frozen       9 of 9 items passed, 30 s
    PASS  routing      6 of 6 items passed, 55 s

The frozen group kept ports, pins, pin order, outline, placement, base layers, clock tree and the
TopMetal1 grid, with no cell added, removed or moved, so the base layers held. The groups were
close enough (the forced nets are 27 to 50 um long) and large enough, and the groups were not
changed. The antenna group notes that the tiles' inputs are not checked for want of antenna areas
in their view, and the stricter antenna deck of the kit was not run on the trial's GDS. Timing,
equivalence and the gate-level shift run that finding 22 asks for were not run, because the RTL
holds no forcing in this release. The trial was made on run 29's top, before the clock split above;
the release run's top differs from it only in the select clock's branch and what routing did after
it.
