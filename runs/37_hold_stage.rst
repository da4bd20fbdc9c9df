Hold stage and sign-off of the mended top
=========================================

Run 37 is the working build folder in which runs 35 and 36's design was developed. Its tile was
built with ``make tile-abstract`` from the same files as every release since 1.4, and the top was
taken from the global-route stage of commit 4131b42 (run 35's fix) through the route and ECO
stages, then through the new hold stage and the final stage of commit 86f096e. Every stage reran
only when the content of its inputs changed, as ``make`` decides. The ECO stage printed the same
figures at every pass as run 36 in its fresh clone, so the two builds hold the same layout up to
that stage.

Sign-off of the ECO stage's layout
----------------------------------

The first sign-off of the top, on the final stage streamed from the ECO stage, failed three groups,
as run 36 did on its own build::

    FAIL  electrical   25 of 37 items passed
            fail slew/func/slow_1p08V_125C: 2 pins over; worst u_sram6.u_macro/A_DIN[26] 1.126 ns (at most 0.5952), u_sram7.u_macro/A_DIN[27] 1.015 ns (at most 0.5952)
    FAIL  slack        82 of 84 items passed
            fail hold/func/slow_1p08V_125C: -0.004031 ns (at least 0), g_link[3].u_writer.link_data[23]$_DFF_P_/Q to u_sram3.u_macro/A_DIN[23]; 1 of 6843 endpoints miss
    FAIL  clocks       18 of 20 items passed
            fail port_skew/func/slow_1p08V_125C/clk: 0.67539 ns (at most 0.5), enable_q$_DFF_PN0_/CLK at 3.837, mean 3.162; 1 of 505 port registers over

The ECO stage had seen all three and stopped after its passes (``ECO: setup, hold, electrical or
clock arrival misses left after three passes``). Its hold repair reported the endpoint and inserted
nothing (``0 | 0 | -0.004 | u_sram3.u_macro/A_DIN[23]``). The two data pins are each driven by a
buf_8 400 um down the crowded channel between ``u_sram6`` and ``u_sram7``, over a route of some 250
segments, and repair_design left them. ``enable_q`` stands in the middle of the spine, where it
drives the enable tree, and hung alone at the end of a tree branch of four buffers with long wires.
Its trim step only delays early registers.

The hold stage
--------------

flow/tau_block/hold.tcl runs on the ECO stage's database and extracted wires. It printed::

    ECO stage: setup 0.120 ns (TNS 0.000), hold -0.004 and 0.051 ns at slow and fast
    Hold: hold_delay_0 ahead of u_sram3.u_macro/A_DIN[23]
    Slew: slew_buffer_0 beside u_sram6.u_macro/A_DIN[26]
    Slew: slew_buffer_1 beside u_sram7.u_macro/A_DIN[27]
    Clock: enable_q$_DFF_PN0_/CLK at 3.837 ns against a mean of 3.162 ns moved to delaynet_34_clk at 1.454 ns with 19 buffers
    Clock: wire7324 left without a load, removed
    ECO: routing 27 nets again (hold delays): ...
    Routing markers: none
    After the hold fix: setup 0.120 ns (TNS 0.000), hold 0.078 and 0.048 ns at slow and fast

Three trials came before: the first moved ``enable_q`` to a clock gate's input 887 um away, and the
next two found no free clock net within 200 or 300 um that arrived near the mean, because the tree's
leaves hold eight loads each and the free nets near the register are the tiles' early trunks. The
committed version takes the latest of those nets and makes up the difference with buf_8 stages.

Sign-off
--------

``signoff run signoff/tau_block.toml -j 14 --record`` on the final stage streamed from the hold stage
took 40 minutes and ended::

    SIGNOFF PASS tau_block: 30 passed; not applicable: frozen, rebuilt, faults, record

The tile's sign-off of the same build had passed with its record check, so the tile is run 34's::

    SIGNOFF PASS tau_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

The summaries are in runs/reports/block_37_signoff.txt and tile_37_signoff.txt, and the worst paths
in runs/reports/paths_tau_block_37.txt. The top's figures went to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 37
     - Release 1.5 (run 34, ECO top)
   * - Top setup, hold (fast)
     - +0.120 ns, +0.045 ns
     - +0.248 ns, +0.054 ns
   * - Port skew, clock slew
     - 0.446 ns, 123.5 ps
     - 0.336 ns, 122.7 ps
   * - Flat setup, hold
     - +0.120 ns, +0.032 ns
     - +0.248 ns, +0.017 ns
   * - Port registers from the top's mean, slow
     - 0.436 ns
     - 0.384 ns
   * - IR drop, power
     - 0.210%, 265.0 mW
     - 0.210%, 264.4 mW
   * - Worst current density
     - 36.0% of the limit
     - 37.4%

``make views`` and ``make own-checks`` then passed on this build: flat timing, clock insertion, the
view check within 0.5 ps, tile utilization 54.04%, current density and the spare check. The scan
shift passed on all 16 chains of the final netlist, and the four-state run passed on the RTL.

Not run
-------

The release run, one uninterrupted ``make signoff`` in a fresh clone of 86f096e, was not made, and
neither was ``--release`` on either level. The scan run and its negative runs ran on this build's top
before the hold stage, which added three buffers and 19 clock buffers but changed no SRAM enable
pin. The stricter antenna deck also ran on that earlier GDS only (Known weaknesses in
doc/releases.rst). The tile's stages ran with THREADS=4 and the top's with 4 to 8, where the release
procedure uses 8; run 36's identical ECO-stage figures show that this did not change the top.
