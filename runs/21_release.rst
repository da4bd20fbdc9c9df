Release run
===========

Run 21 is ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` in a fresh clone of commit a1b42ac
under the project folder, on an empty build folder, left to run to its end. It rebuilt both levels
to GDS with both ECO stages, ran the whole ``signoff run`` on each, wrote the hand-off views of both
levels, and ran the own scripts, the scan shift of both final netlists and the four-state
simulation. It took 80 minutes and ended with::

    signoff: every level passed sign-off and every own check passed

Both levels give SIGNOFF PASS (tile 28 checks, top 30), within the frozen outlines, and every own
script passes. The release bars (``--release``) were run afterwards on the same databases and
passed on both levels (tile 29 checks, top 31, runs/reports/release_21.txt). Release 1.0 is built
from this run.

What changed from run 20
------------------------

Only the top's ECO stage (runs/20, "Trimming the clock arrivals in the ECO"). Every stage before
it repeated run 20 exactly, and the ECO repeated the trial of runs/20 exactly: its first pass
repaired setup at ``read_address[53]`` and added 18 buffers in front of the six tiles' clock pins
and one beside each of ``macro_write_data[5]``, ``macro_read_address[4]`` and
``g_link[6].u_writer.address[4]``, its second left one endpoint 0.027 ns short of setup, and its
third was clean.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20
     - Run 21
   * - setup, slow (sign-off)
     - +0.033 ns
     - +0.233 ns
   * - hold, fast (sign-off)
     - +0.053 ns
     - +0.051 ns
   * - removal of ``rst_n``, shift, fast
     - +0.301 ns
     - +0.278 ns
   * - port skew, slow (sign-off)
     - 0.497 ns at ``macro_write_data[5]``
     - 0.355 ns at ``macro_write_data[2]``
   * - clock slew, typical
     - 72.5 ps
     - 67.6 ps
   * - tile clock pins, slow
     - 1.315 to 1.651 ns
     - 1.830 to 1.901 ns
   * - clock insertion across the hierarchy, slow / fast
     - 0.636 / 0.190 ns, FAIL
     - 0.355 / 0.267 ns, PASS
   * - flat timing, setup / hold
     - +0.033 / +0.044 ns
     - +0.081 / +0.012 ns
   * - static drop, top (VSS)
     - 0.262%
     - 0.262%
   * - power on the workload, top
     - 263.3 mW
     - 263.6 mW
   * - placed cells, top
     - 18,942
     - 19,009

Sign-off of the top
-------------------

.. code-block:: text

    slack   setup/func/slow +0.23323 ns, bist_mode to read_address[53]
            hold/func/fast +0.050686 ns, row_data[200] to g_link[3].u_writer.address[0] (scan input)
            removal/shift/slow +0.71358 ns, rst_n to u_reset_sync.stage[1]
    clocks  port_skew/func/slow 0.35533 ns (at most 0.5), macro_write_data[2] at 3.05, mean 3.405
            slew/func/typ 67.598 ps (at most 150)
    ir      VSS 0.26175 %, VDD 0.21325 % (at most 2)
    power   263.6 mW on the workload at typical

Own scripts: flat timing, clock insertion, the view check of both levels, routed utilization
(53.78%), current density on both levels, scan shift on both final netlists and the four-state run
pass (runs/reports/own_checks_21.txt).

Weak points
-----------

The flat timing's worst setup path is the recovery of ``u_tile2``'s configuration registers from
the reset synchronizer, +0.081 ns. The top distributes the synchronized reset to the tiles through
two ``buf_1`` stages of 1.1 and 1.4 ns. The top's sign-off, which times the tiles through their
views, reports its worst recovery at +0.403 ns (at a register of the top), so on this path the
views read at least 0.32 ns more slack than the flat timing. The view check passes, because it
compares the views with the tile timed under its own constraints, where ``rst_n`` arrives with a
sharp edge. The cause was not traced further in this run. Hold at fast is +0.012 ns in the flat
timing, against +0.051 ns in the top's sign-off.

Not checked: the kit's extra DRC rules and density are left out of sign-off's drc at this size, as
in every earlier run of the top.
