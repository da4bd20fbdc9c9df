Run 27: release 1.3 candidate
=============================

Run 27 is ``make signoff THREADS=8 SIGNOFF_RECORD=--record RUN=27`` in a fresh clone of commit
a2d2d29 under the project folder, on an empty build folder, left to run to its end. It rebuilt the
tile and release 1.1's top to GDS, ran the whole ``signoff run`` on both, wrote their hand-off views
and ran their own scripts, then built the registered candidate port's ECO on that top, ran the whole
``signoff run signoff/tau_block_eco.toml``, wrote the ECO top's views, ran its own scripts and
excerpted the worst paths (``make path-excerpts``). It took 100 minutes (02:33 to 04:13) and ended
with::

    SIGNOFF PASS tau_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS tau_block: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS tau_block_eco: 31 passed; not applicable: rebuilt, faults, record
    signoff: every level passed sign-off and every own check passed

Each sign-off timed the new ``capture`` mode beside ``func`` and ``shift`` (and ``bist`` at the
top). The release bars (``--release``) were then started on ``tau_tile`` and ``tau_block_eco`` on
the same databases, but the machine was shut down before they ended, and the build folder was lost
with it. Their result is unknown, so run 27 is not a release run. Run 28 repeats the whole
``make signoff`` from a fresh clone, with the release bars on its own databases (runs/28_release.rst).

Capture mode
------------

The capture cycle of scan was in no timed mode up to release 1.2. The specification's limits now
bind a ``capture`` mode with the shift mode's period and port budgets, and both levels have its
constraints (``scan_mode`` high, ``scan_enable`` low, ``bist_enable`` low at the top, 40 ns, every
port at 40% of the period). Before the run, capture was timed on run 26's databases (tile, release
1.1's top and the ECO top, timing and crossing groups only) and passed with the figures below, the
tile's views were written again with the mode in their calibration and came out byte for byte as
before, and flat timing, clock insertion, the view check and the ECO top's views ran on those
databases with the new mode.

The worst capture paths of the release run (runs/reports/paths_tau_tile_27.txt,
paths_tau_block_27.txt, paths_tau_block_eco_27.txt):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Level
     - Check
     - Slack
     - Path
   * - tile
     - setup, slow
     - +20.250 ns
     - ``cfg_*`` into a configuration register's clock gate, as in ``func`` at 8.3167 ns
   * - tile
     - hold, fast
     - +0.037 ns
     - the ``func`` hold path, on the same clock tree
   * - top (ECO)
     - setup, slow
     - +16.299 ns
     - ``rst_n`` through the bypass and the reset tree into the clock gate of read channel 0
   * - top (ECO)
     - hold, fast
     - +0.032 ns
     - ``link_data[135]`` into ``g_link[4].u_writer.link_data[7]``, the ``func`` hold path
   * - top (ECO)
     - removal, fast
     - +0.065 ns
     - ``rst_n`` at ``u_reset_sync.stage[0]``, as in ``shift``
   * - top (ECO)
     - hold, slow
     - +0.144 ns
     - ``g_link[3].u_writer.link_data[27]`` into ``u_sram3``, as in ``func``

Capture adds no path that ``func`` and ``shift`` do not already bound. Its hold checks are the
functional ones on the same clock tree and gates, and the timer checks the scan data pins in both
scan modes. Its one path of its own kind, ``rst_n`` through the synchronizer's bypass, is timed in
``shift`` with the same budget. Every capture figure equals the matching ``func`` or ``shift``
figure to the picosecond at every corner, so no path moved and nothing in the layout needed a
change. The flow's repairs already time the union of the modes: they read the functional
constraints with both scan ports free and time ``rst_n`` as in shift.

The hand-off reports of ``capture`` also time ``scan_enable``, which every mode holds by case
analysis, at the 40% budget with its case analysis lifted: +14.760 ns setup at slow and +0.232 ns
hold at fast at the top, +19.675 ns and +0.182 ns at the tile. The integration notes (Scan) give
the resulting window for ``scan_enable`` around the capture edge.

Comparison with run 26
----------------------

The rebuilt netlists and DEFs of the tile, release 1.1's top (route, ECO and final) are byte for
byte run 26's, and so is every figure below. runs/signoff.csv changed only in ``exceptions`` and
``timed_endpoints``, which now count the capture mode's case analysis and endpoints.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26
     - Run 27
   * - tile setup, slow / hold, fast
     - +0.066 / +0.037 ns
     - +0.066 / +0.037 ns
   * - top (ECO) setup, slow / hold, fast
     - +0.200 / +0.032 ns
     - +0.200 / +0.032 ns
   * - top port skew, clock slew at typical
     - 0.322 ns, 69.2 ps
     - 0.322 ns, 69.2 ps
   * - ECO cells added, removed, moved, nets rerouted
     - 19, 12, 0, 45
     - 19, 12, 0, 45
   * - static drop, tile / top
     - 0.105% / 0.209%
     - 0.105% / 0.209%
   * - power, tile / top
     - 26.13 / 263.7 mW
     - 26.13 / 263.7 mW
   * - flat setup, slow / hold, fast (ECO top)
     - +0.200 / +0.036 ns
     - +0.200 / +0.036 ns, in all four modes
   * - flat recovery into the tiles, slow / removal, fast
     - +2.504 / +0.355 ns
     - +2.504 / +0.355 ns
   * - port register insertion offset, slow / fast
     - 0.313 / 0.241 ns
     - 0.313 / 0.241 ns, and 0.269 ns at typical (new)
   * - views, worst optimism on the other side (ECO top)
     - 0.1 ps (``cand_valid[2]``)
     - 0.1 ps (``cand_valid[2]``)
   * - timed endpoints, top (ECO) / tile
     - 22,362 / 11,062
     - 29,814 / 16,593

The flat hold of +0.036 ns, which fell from +0.043 ns in run 24 and was not traced in run 26, is
the scan hop from ``u_collector.output_valid`` into the scan data pin of
``u_collector.input_seed_data[94]`` (runs/reports/paths_tau_block_eco_27.txt gives the top's own
paths; flat_timing's func_fast.rpt gives this one). The candidate ECO took the four and3 gates
off that register's output, which shortens its clock-to-output at fast.

Not run or not covered
----------------------

- No simulation applies a capture edge. The scan shift simulation and the equivalence proofs hold
  ``scan_enable`` high and scan off respectively.
- ``scan_enable`` and ``scan_mode`` are held by case analysis in every sign-off mode. The
  ``scan_enable`` figures above come from the project's hand-off reports, not from sign-off.
- The SRAM macros run in scan with MEN and BIST_EN from scan flops (design review, finding 19). No
  check covers what they do in a pattern, and the integration notes tell the test engineer to treat
  them as black boxes.
