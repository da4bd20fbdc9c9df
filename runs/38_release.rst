Release 1.6 run
===============

Run 38 is ``make signoff THREADS=8 SIGNOFF_RECORD=--record RUN=38`` in a fresh clone of commit
1c4b021 under the project folder, on an empty build folder, left to run to its end. It rebuilt the
tile and the top from the RTL and signed both off. It took 3 hours 48 minutes (23:49 to 03:37),
longer than run 34, because a working build of the top ran beside it on another eight threads from
23:52 to 03:20. The tile was final at 00:20, the top's floorplan at 00:24, its route stage at 01:20,
its ECO stage at 02:07 and its final stage at 02:16. The top's sign-off took 51 minutes, and the
views, own scripts and scan runs the remaining 29. The run ended with::

    SIGNOFF PASS tau_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS tau_block: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff: every level passed sign-off and every own check passed

The release bars then ran on both levels, on the same databases and side by side, and both passed
by 03:55::

    SIGNOFF PASS tau_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS tau_block: 31 passed; not applicable: frozen, rebuilt, faults

The summaries are in runs/reports/tile_38_signoff.txt, block_38_signoff.txt and release_38.txt,
and the worst paths in paths_tau_tile_38.txt and paths_tau_block_38.txt. This run is release 1.6.

The same layout as run 37
-------------------------

Run 37 built commit 86f096e in a working folder, stage by stage. Commit 1c4b021 differs from it in
comments and documents only, and run 38 repeats it. The top's stages printed the same figures::

    Routed block: setup -0.850 ns (TNS -22.075), hold -0.558 and -0.191 ns at slow and fast
    After the ECO: setup 0.120 ns (TNS 0.000), hold -0.004 and 0.051 ns at slow and fast
    Clock: enable_q$_DFF_PN0_/CLK at 3.837 ns against a mean of 3.162 ns moved to delaynet_34_clk at 1.454 ns with 19 buffers
    After the hold fix: setup 0.120 ns (TNS 0.000), hold 0.078 and 0.048 ns at slow and fast

The top's sign-off figures in runs/signoff.csv are unchanged from run 37's, the hand-off timing
reports of the top are the same files, and the final picture (runs/images/block_38.png) is the same
image. The tile's figures are those of run 34 except the bench's cycle count (2,742 against 2,739) and
the workload's power (26.236 mW against 26.242 mW). The cause of the three cycles was not traced.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 38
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

Own scripts
-----------

Every own script passed on the final databases: flat timing in all four modes, clock insertion
(0.436 ns at slow, 0.369 ns at typical, 0.307 ns at fast), the view check within 0.5 ps at both
levels, tile utilization 54.04%, current density and the spare check. The scan shift passed on the
tile's two chains and the top's 16, and the four-state run passed on the RTL. The scan run ran on the
final top for the first time in this release::

    SCAN RUN PASS: 0 MEN pin-edges high, 0 BIST_EN pin-edges changed, 0 words lost in scan, 0 of 4096 words read back wrong, ... (2269 scan clocks, 108912 pin-edge checks)
    scan_run_negative: A_MEN copy: fails as expected, 212 MEN pin-edges high, 0 BIST_EN pin-edges changed, 119 words lost
    scan_run_negative: B_BIST_EN copy: fails as expected, 0 MEN pin-edges high, 1145 BIST_EN pin-edges changed, 0 words lost

Antennas
--------

The sign-off's antenna check passed with the note::

    note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of tau_tile

The stricter copy of the kit's antenna deck from ``signoff help closing`` ran on the final GDS
after the run, on four threads, and flagged four gates on two nets, the same as on run 37's GDS:
two at x 1,336.9 um, y 900 to 903 um, at 239.5 from Metal2 up, and two at x 813 to 816 um, y 777 um,
at 218.6 from Metal4 up. The gate behind ``u_tile0``'s ``row_data[38]`` is the input of a hold delay cell
(``hold6407``, ``sg13g2_dlygate4sd3_1``) at the tile's south edge. Its net at the top runs about
128 um on Metal2 from the pin (25.7 um2 against 0.109 um2 of gate), and its two diodes
(``diode_215`` beside the pin and ``diode_1202`` at ``u_tile3``) join the net only through higher
layers, so the deck counts them only from Metal3 on. The tile's abstract gives no gate area for its
inputs, so neither the top's repair nor the sign-off's check saw this wire. ``u_sram6``'s
``A_DIN[24]`` reads 218.6 on Metal4, which may stand. ``check_antennas -verbose`` gives it 197.9,
because it leaves out the 3.9 um2 of Metal2 that the macro's LEF states inside the pin. The kit's
own deck, which counts any diode on the net, found no violation on run 37's final GDS.

Not run
-------

The stricter antenna deck is not part of ``make signoff``, and its finding on ``row_data[38]`` is not
fixed in this release. ``make prove`` was not run in this run. Each of its proofs was run alone on
this RTL before run 37 (doc/releases.rst, Known weaknesses).
