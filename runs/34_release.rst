Release 1.5 run
===============

Run 34 is ``make signoff THREADS=8 SIGNOFF_RECORD=--record RUN=34`` in a fresh clone of commit
bbb2595 under the project folder, on an empty build folder, left to run to its end. It rebuilt
release 1.4's tile and top, applied the forcing ECO to a copy of the top's final database, and
signed off all three. It took 96 minutes (02:04 to 03:40) and ended with::

    SIGNOFF PASS tau_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS tau_block: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS tau_block_eco: 31 passed; not applicable: rebuilt, faults, record
    signoff: every level passed sign-off and every own check passed

The release bars then ran on the tile and the ECO top, on the same databases and side by side, and
both passed by 03:49::

    SIGNOFF PASS tau_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS tau_block_eco: 32 passed; not applicable: rebuilt, faults

The summaries are in runs/reports/tile_34_signoff.txt, block_34_signoff.txt,
block_eco_34_signoff.txt and release_34.txt, and the worst paths in paths_tau_tile_34.txt,
paths_tau_block_34.txt and paths_tau_block_eco_34.txt. This run is release 1.5.

The base is release 1.4
-----------------------

The tile and the base top repeat run 32. The top's final DEF is byte for byte run 32's, and the
sign-off figures of ``tau_tile`` and ``tau_block`` in runs/signoff.csv are unchanged, so the base
that the ECO starts from is release 1.4's own layout. Every own script passes on the base as in run
32.

The ECO
-------

eco/forcing.tcl ran as in run 33 (runs/33_forcing_eco.rst) and wrote the same DEF and the same list
of 60 used spares::

    Spine buffer spare_9_buf, 6 um from the middle of the macro groups
    Tap: net353 with 6 loads
    ECO: 115 nets routed again, 37 other wires moved by the router: _00131_ _01099_ net5811 ...
    Neighbour _01099_ routed again from its guides (place4806/A place4809/A)
    Diode spare_2_diode on net6512, 12 um from spare_2_b_bist_men/B_N
    Diode spare_3_diode on net6511, 12 um from spare_3_b_bist_men/B_N
    Diode spare_21_diode on net353, 3 um from _14034_/S
    Router markers: 0
    Antenna nets: 0

runs/reports/eco_34_nets.txt (scripts/eco_nets.py, from the stage's log and both final DEFs)
names every routed net and every moved neighbour with its length before and after. The 100 routed
nets that carry wire went from 12,560 to 17,516 um: the new spine net ``scan_mode_sram`` has
2,790 um, the tap ``net353`` grew from 1,446 to 2,099 um, the eight group nets have 23 to 30 um and
the 48 forced pin nets 25 to 57 um. The other 16 of the 116 touched nets are spare tie nets that
lost every load and now carry no wire. The 37 neighbours went from 16,332 to 16,347 um. After the
antenna round ``check_antennas`` found no violation.

The frozen group of the ECO top's sign-off kept ports, pins, pin order, outline, placement, base
layers, the clock tree and the TopMetal1 grid, with 0 cells added, removed, resized or moved and 153
nets rerouted against a ceiling of 160. The equivalence check compared the ECO netlist with the
patched RTL's netlist holding only ``scan_enable`` (``note: compared only with scan_enable = 0``)
and proved it, and no inserted logic needed ``scan_mode`` held. The bench, with the ``scan_quiet``
run, passed on the patched RTL and on both netlists, and the mutants group passed.

Scan run
--------

scripts/scan_run.py ran on the ECO top's final netlist with the tile's, and the negative run on a
copy with ``spare_0_a_men`` made an or2 and on release 1.4's netlist::

    SCAN RUN PASS: 0 MEN pin-edges high, 0 BIST_EN pin-edges changed, 0 words lost in scan, 0 of 4096 words read back wrong, 0 pattern words wrong, 0 scan_out bits wrong, 0 unknown writes (2269 scan clocks, 108912 pin-edge checks)
    scan_run_negative: or2 copy: SCAN RUN FAIL: 2269 MEN pin-edges high, 0 BIST_EN pin-edges changed, 490 words lost in scan, 489 of 4096 words read back wrong, ...
    scan_run_negative: base: SCAN RUN FAIL: 5871 MEN pin-edges high, 17296 BIST_EN pin-edges changed, 1796 words lost in scan, 1788 of 4096 words read back wrong, ...
    scan_run_negative: PASS, the scan run fails on the or2 copy of build/tau_block_eco/final.v and on build/tau_block/final.v

The run writes all 512 words of each macro (510 through the links in 173 frames, words 510 and 511
through the BIST port), enters scan by the integration notes' sequence, shifts 1,134 edges, gives
one capture edge and unloads. After it leaves scan, each macro takes six writes of the zero word
into word 0 (three edges with ``rst_n`` low, the synchronizer's two and the first edge after
reset) before BIST takes over, and the run expects them. The or2 copy loses words only in
``u_sram0``, release 1.4's netlist in every macro.

Own scripts on the ECO top
--------------------------

All pass: flat timing (setup +0.248 ns at slow, hold +0.017 ns at fast, in all four modes), clock
insertion (0.384, 0.300 and 0.242 ns at slow, typical and fast, as run 32), current density (37.4%
of the limit), the view checks of the tile against the ECO top's timing and of the ECO top's own
views (within 0.5 ps, one table for each candidate output), the four-state run on the patched RTL,
scan shift with release 1.4's chain lengths, and the spare check with the used list, which
tests/spares/used_spares.sh shows failing on a copy with one more spare connected, with the list
missing, with a listed spare dropped and with an unused spare added.

Figures against run 32
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ECO top (run 34)
     - Release 1.4 top (run 32, and run 34's base)
   * - Setup, hold (sign-off)
     - +0.248 ns, +0.054 ns
     - +0.228 ns, +0.051 ns
   * - Worst setup path
     - ``u_bist.requested`` to ``read_address[0]``
     - the same
   * - Worst hold path, fast
     - ``g_link[7].u_writer.address[6]`` to ``u_sram7`` (func, bist)
     - ``captured[47]`` to ``g_link[0].u_writer.link_data[19]`` (+0.055 ns on the ECO top)
   * - Removal of ``rst_n``, shift, fast
     - +0.240 ns
     - +0.240 ns
   * - Port skew, func and shift, slow
     - 0.336 ns, 0.391 ns
     - 0.336 ns, 0.390 ns
   * - Clock slew, typical
     - 122.7 ps
     - 122.7 ps
   * - Port registers from the top's mean, slow
     - 0.384 ns
     - 0.384 ns
   * - Flat timing setup, hold
     - +0.248 ns, +0.017 ns
     - +0.228 ns, +0.017 ns
   * - Static IR drop
     - 0.210%
     - 0.210%
   * - Power, bench workload
     - 264.42 mW
     - 264.41 mW
   * - Wire length
     - 2,838,731 um
     - 2,834,125 um
   * - Cell area
     - 297,663 um2
     - 297,663 um2
   * - Timed endpoints
     - 28,144
     - 29,808

The ECO top times 1,664 fewer endpoints, all in ``shift`` and ``capture`` (at slow both tops
time 14,903 checks in ``func``, and the ECO top 13,240 against 14,904 in ``shift`` and 13,238
against 14,902 in ``capture``). With ``scan_mode``
high the forced pins are constant low, and the kit's Liberty conditions the macros' setup and hold
checks on their address and data pins on MEN, so those checks fall away in the scan modes. In
``func`` and ``bist`` each forced pin is timed through its nor2b from B_N. The worst setup path did not
change, and its slack rose by 20 ps. Which of the 37 moved neighbours or rerouted pin nets gave the
difference was not traced.

Stricter antenna deck
---------------------

After the run, the kit's antenna deck made stricter as ``signoff help closing`` gives it (it does not
count a diode that only a higher metal joins) ran on the GDS of the ECO top and
of the base top of this run, 14 minutes each. It flags the same six gates on both, and the ECO adds
one. Cumulative ratios against the limit of 200, of which up to 220 may stand:

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Gate
     - Place
     - Ratio
   * - ``u_tile3`` ``hold6424`` (``row_data[169]``)
     - 1,398, 1,086 um, tile's south edge
     - 253.1, both tops
   * - ``u_tile3`` ``hold6407`` (``row_data[38]``)
     - 1,337, 1,086 um
     - 205.0, both tops
   * - four input gates inside ``u_sram0`` and ``u_sram1``
     - x 244 to 376 um, y 1,190 and 1,349 um
     - 217.3 to 219.9, both tops
   * - ``spare_6_a_bist_men`` B_N (``net8206``, Metal4 down the bank channel)
     - 856, 580 um
     - 200.7, ECO top only

The gate of ``row_data[169]`` in ``u_tile3`` breaks the allowance on release 1.4's own top, so it is
a weakness of the base and not of the ECO, and OpenROAD's check cannot see it, because the tile's
abstract has no antenna values. A spare diode of spine group 11 or 19 on that net could mend it in a
later metal-only fix; it was not made here. The drc group's extra rules were not run.

Not run
-------

The scan run used one seed and idle functional inputs at the capture edge,
and checks the pins at clock edges only. The timing of ``scan_mode`` itself is a constant in every
mode, so its new 0.553 pF branch is judged only by the electrical group.
