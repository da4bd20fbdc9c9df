Clean make signoff with the top's last timing fixes
===================================================

Run 20 is ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` in a fresh clone of commit 7bf9261
under the project folder, on an empty build folder, left to run to its end. It rebuilt both levels
to GDS with both ECO stages, ran the whole ``signoff run`` on each (the tile's beside the top's
build), wrote the hand-off views of both levels, and ran the own scripts, the scan shift of both
final netlists and the four-state simulation. It took 78 minutes. The make target ended with::

    signoff: failed: own-checks

Both levels pass their whole sign-off: SIGNOFF PASS for ``tau_tile`` (28 checks) and for
``tau_block`` (30 checks), both within the frozen outlines (tile 757,361 um2, top 7,777,197 um2).
Every own script passes except scripts/clock_insertion.tcl, which finds a tile's port register
0.636 ns before the top's mean at slow against the 0.5 ns of the specification. A first try of
this run on commit 5082087 was stopped in the tile's route stage, when a trial showed that the
ECO's passes did not repair setup (runs/19).

Tile
----

The tile repeated runs 17 and 19 exactly: cts +0.25 / +0.02 ns, global route -0.08 / +0.05 ns,
route +0.06 / +0.03 ns with 0 markers, ECO +0.06 / +0.03 ns with nothing to mend, sign-off setup
+0.066 ns and hold +0.037 ns. Routed utilization 53.78%, 26.13 mW on the workload.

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
     - +0.07
     - +0.03
     - 2 lone registers on a neighbour's leaf, 1 buffered
   * - grt
     - +0.29
     - -0.16
     - overflow 0; hold repair left -0.025 ns at a collector input (RSZ-0064)
   * - route
     - -0.44
     - -0.47
     - 0 markers, 19 antenna nets, nominal extraction
   * - eco, routed
     - -1.140
     - -0.214 / -0.147
     - scaled extraction, slow / fast
   * - eco, repaired
     - +0.233
     - +0.055 / +0.050
     - 312 cells added or resized, estimates on changed nets
   * - eco, pass 1
     - -0.356
     - +0.087 / +0.013
     - antenna 68, 1, 0 nets before it; setup repaired at ``read_address[53]``
   * - eco, pass 2
     - +0.033
     - +0.096 / +0.053
     - clean, 0 antenna nets
   * - sign-off
     - +0.033
     - +0.053
     - SIGNOFF PASS, 30 checks

The ECO took 11 minutes on 8 threads. Sign-off passed drc (862 rules, in 1,112 s), lvs, routing,
antenna, electrical, grid, ir, power, clocks, slack, equiv, rtl, gatesim, coverage, mutants and
levels among its 30 checks.

.. code-block:: text

    slack   setup/func/slow +0.03316 ns, bist_mode to read_address[53]
            hold/func/fast +0.052519 ns, g_link[2].u_writer.link_data[15] to u_sram2.u_macro/A_DIN[15]
            removal/shift/slow +0.7313 ns, rst_n to u_reset_sync.stage[1] (run 17: -0.180 ns)
    clocks  port_skew/func/slow 0.49653 ns (at most 0.5), macro_write_data[5] at 2.904, mean 3.401
            slew/func/typ 72.502 ps (at most 150)
    ir      VSS 0.26175 %, VDD 0.21325 % (at most 2)
    power   263.3 mW on the workload at typical

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - scripts/flat_timing.tcl
     - PASS, setup +0.033 ns, hold +0.044 ns at fast, every net annotated whole
   * - scripts/clock_insertion.tcl
     - FAIL at slow: tile port registers 2.765 to 3.469 ns against the top's mean of 3.401 ns
       (0.636 ns early); fast passes (0.190 ns)
   * - scripts/compare_views.tcl (``make view-check``)
     - PASS on both levels
   * - scripts/tile_utilization.tcl
     - PASS, 53.78%
   * - scripts/current_density.py
     - PASS on both levels
   * - scripts/scan_shift.py
     - PASS on both final netlists
   * - scripts/xcheck.sh
     - PASS

The clock insertion miss comes from the tiles' clock pins. Each is due the tile's latency
(1.599 ns at slow, from its views) before the mean of the top's registers, but the tiles' buffers
hang on trunk nets 0.5 to 1.5 mm away that are chosen on global routes. After the detailed routes
the six pins came 1.315 to 1.651 ns against 1.802 ns due, and the earliest port register of
``u_tile1`` clocked at 2.765 ns.

Trimming the clock arrivals in the ECO
--------------------------------------

Fix: each pass of the ECO now measures, on its extraction, every tile's clock pin against its due
time (the top's mean less the tile's latency) and every register of the top against the mean. A
tile more than 0.15 ns early gets buffers in series between its clock buffer and its pin (one per
0.09 ns), and a register more than 0.4 ns early gets a buffer beside it. The short wires of these
buffers time well on estimates, and the trunk wires keep their routes. Tried from run 20's route
on 8 threads, through the ECO and final stages, sign-off's timing group and the clock insertion
script:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20
     - Trial
   * - tile clock pins at slow (due 1.802 ns)
     - 1.315 to 1.651 ns
     - 1.830 to 1.905 ns (18 buffers)
   * - clock insertion, slow (scripts/clock_insertion.tcl)
     - 0.636 ns, FAIL
     - 0.355 ns, PASS (fast 0.267 ns)
   * - port skew, slow (sign-off)
     - 0.497 ns at ``macro_write_data[5]``
     - 0.355 ns at ``macro_write_data[2]`` (3 registers buffered)
   * - setup, slow
     - +0.033 ns
     - +0.233 ns
   * - hold, fast
     - +0.053 ns
     - +0.051 ns
   * - removal of ``rst_n``, shift, slow
     - +0.731 ns
     - +0.714 ns

The ECO took three passes: the first repaired setup at ``read_address[53]`` and added the
buffers, the second left one endpoint 0.027 ns short of setup, and the third was clean. The trial
ran no drc, lvs, routing, antenna or function check. A first form without the register buffers
moved the tiles but left port skew at 0.501 ns, because the top's mean moved by 5 ps. Run 21
repeated this ECO inside a whole ``make signoff`` (runs/21).

Not checked: nothing of run 20 itself was left out. The release bars (``--release``) were run on
the same databases afterwards and passed on both levels (tile 29 checks, top 31).
