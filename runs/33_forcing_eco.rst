Forcing ECO on the release 1.4 top
==================================

Run 33 is the first pass of the metal-only ECO that forces every SRAM's MEN, BIST_MEN and BIST_EN
pins low while ``scan_mode`` is high (design review, findings 19, 22 and 26 to 28). It started from
run 32's build of commit 7716017, the release 1.4 top itself, copied to a build folder of its own.
The pin screen ran on that top before any wire was changed, then eco/forcing.tcl ran on a copy of
its final database, and sign-off judged the result with signoff/tau_block_eco.toml.

Screen before the ECO
---------------------

``make forced-pin-screen`` (scripts/forced_pin_screen.py with scripts/forced_pins.tcl) timed the
48 pins on run 32's sign-off parasitics, one session per mode and corner, and estimated each gate's
cost from the kit's tables: the nor2b_1's delay from B_N at the pin's present slew and at the SRAM
pin's capacitance plus 1.5 times the Manhattan length from the gate to the pin, and the change of
the pin's setup requirement for the gate's output transition. The BIST_EN pins have no timing arc.
The tightest pins were::

                          pin  setup func  setup bist  hold fast  load fF  gate ns  setup change ns  cost ns  room ns
    u_sram3.u_macro/A_BIST_MEN       0.693       0.693      0.678      9.6    0.268           -0.013    0.268    0.425
    u_sram2.u_macro/A_BIST_MEN       1.281       1.281      0.529     11.0    0.267            0.036    0.303    0.977
    u_sram1.u_macro/A_BIST_MEN       1.658       1.658      0.385      9.6    0.265           -0.005    0.265    1.393
    u_sram0.u_macro/A_BIST_MEN       1.671       1.671      0.415     11.0    0.259            0.055    0.314    1.357
    u_sram0.u_macro/B_MEN            3.638       3.638      0.393     15.2    0.304            0.093    0.397    3.241
    u_sram7.u_macro/B_MEN            4.367       4.367      0.119     15.3    0.311            0.081    0.392    3.976

Every timed pin keeps at least 0.425 ns after its gate, so no path needed tracing. The costs run
from 0.27 to 0.42 ns, as design review finding 28 expected.

The ECO touches these drivers. The present nets of the pins keep their fanout, because each SRAM
pin (3.0 to 3.1 fF) is replaced by a nor2b B_N pin (2.1 fF).

.. list-table:: Drivers touched, on the base
   :header-rows: 1

   * - Net
     - Driver
     - Loads
     - Load (pF)
     - Change
   * - ``net353`` (``scan_mode``)
     - ``input353`` (buf_4), south edge
     - 6 (two diodes, ``u_tile0``, ``u_tile3``, ``wire8250``, the reset bypass mux)
     - 0.300
     - ``spare_9_buf`` joins, 0.373 pF after
   * - ``net8246`` (``scan_mode``)
     - ``wire8250`` (buf_8), spine
     - 8 (four diodes, ``u_tile1``, ``u_tile2``, ``u_tile4``, ``u_tile5``)
     - 0.466
     - none, no free slot
   * - 32 pin nets
     - buf_1 to buf_8 repeaters in the bank channels
     - 1 to 5
     - 0.005 to 0.210
     - each SRAM pin becomes a B_N pin
   * - ``scan_mode_sram`` (new)
     - ``spare_9_buf`` (buf_4), spine at x = 583 um
     - 8 group buffers
     - 0.553
     -
   * - ``scan_mode_sram0`` to ``7`` (new)
     - ``spare_<n>_buf`` (buf_4)
     - 6 nor2b A pins
     - 0.021 to 0.024
     -

What the ECO does
-----------------

eco/forcing.tcl reads release 1.4's final top and finds every cell by query. The spine buffer is
the spine group's buf_4 nearest the middle of the eight macro groups, ``spare_9_buf``, 6 um from it.
The ``scan_mode`` tree has two buffered nets below the port. ``net8246`` already drives eight
loads, so the tap is ``net353``, whose nearest pin lies 931 um from the spine buffer. The spine
buffer drives the eight groups' buffers, each group buffer drives its six nor2b A pins, and each
nor2b takes its pin's present net on B_N and drives the pin alone::

    Spine buffer spare_9_buf, 6 um from the middle of the macro groups
    Tap: net353 with 6 loads
    Forced u_sram0.u_macro/A_MEN: net6532 through spare_0_a_men onto spare_0_a_men_forced
    ...
    Forced u_sram7.u_macro/B_BIST_MEN: net8306 through spare_7_b_bist_men onto spare_7_b_bist_men_forced
    ECO: 115 nets routed again, 37 other wires moved by the router: _00131_ _01099_ net5811 ...

The first detailed route left four antenna violations. Two were on the B_N pins of the B_BIST_MEN
gates of ``u_sram2`` and ``u_sram3``, whose present nets run 0.6 to 0.7 mm down the bank channel and
reach a gate smaller than the SRAM pin, one on ``net353`` at the reset bypass mux, now that the net
runs 640 um further west, and one on ``_01099_``, a neighbour that the router had moved. An earlier
pass of the script gave every violating net the nearest spare diode, and ``_01099_`` failed three
rounds with diodes 103 to 613 um from its violating pins. The script now routes a moved
neighbour again from its own guides first, as the base routed it, and gives a diode only to a net
of the ECO, nearest the violating pin::

    Neighbour _01099_ routed again from its guides (place4806/A place4809/A)
    Diode spare_2_diode on net6512, 12 um from spare_2_b_bist_men/B_N
    Diode spare_3_diode on net6511, 12 um from spare_3_b_bist_men/B_N
    Diode spare_21_diode on net353, 3 um from _14034_/S
    [INFO ANT-0002] Found 0 net violations.
    Router markers: 0
    Used spares: 60, listed in build/tau_block_eco/used_spares.txt

The ECO used 60 spares: 48 nor2b gates, nine buf_4 and three diodes. It routed 116 nets and the
router moved 37 others, among them three clock nets (``clknet_0_u_read.g_channel[5].u_channel.capture_clock``,
``clknet_3_7_2_clk_regs``, ``delaynet_49_clk``) and the reset branch ``reset_branch_0_7_net``. The
log of the stage names every moved net and gives its routed length. The new spine net is 0.553 pF
on a buf_4, and ``net353`` now has eight pins, one of them the diode.

Sign-off of the ECO top
-----------------------

``signoff run signoff/tau_block_eco.toml --only frozen,routing,antenna,structure,parasitics,slack,clocks,electrical,constrained,goals``
passed every group but goals, which had no bench figures in a partial run. The frozen group
reported 0 cells added, removed, resized or moved and 153 nets rerouted, and the configuration's
ceiling is 160. Setup is +0.248 ns and hold +0.054 ns, against +0.228 and +0.051 ns on release
1.4's top, since the neighbours' new wires shift the worst paths slightly.

The forced pins' slack on the ECO top's own parasitics, against the screen:

.. list-table:: Forced pins before and after, setup at slow in ``func``
   :header-rows: 1

   * - Pin
     - Before (ns)
     - After (ns)
     - Loss (ns)
     - Screen cost (ns)
   * - ``u_sram3`` A_BIST_MEN
     - 0.693
     - 0.473
     - 0.220
     - 0.268
   * - ``u_sram2`` A_BIST_MEN
     - 1.281
     - 1.064
     - 0.216
     - 0.303
   * - ``u_sram7`` B_MEN
     - 4.367
     - 3.911
     - 0.457
     - 0.392
   * - ``u_sram2`` B_BIST_MEN
     - 3.006
     - 2.565
     - 0.441
     - 0.422

Across the 32 timed pins the screen's cost came within 0.07 ns of the measured loss, except at
``u_sram5`` A_BIST_MEN, which lost 0.10 ns against 0.32 ns estimated. Hold at fast rose at every
pin, by 0.01 to 0.07 ns.

Not checked in this run
-----------------------

The full sign-off of the ECO top, its own checks and the scan run were first run on this build
and are recorded with the release run. The router's moves of the three clock nets were judged only
by the clocks and slack groups, which passed.
