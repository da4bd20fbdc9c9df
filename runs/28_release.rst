Release 1.3 run
===============

Run 28 is ``make signoff THREADS=8 SIGNOFF_RECORD=--record RUN=28`` in a fresh clone of commit
4f763e9 under the project folder, on an empty build folder, left to run to its end. It repeats run
27, whose release bars were cut off when the machine was shut down and whose build folder was lost
with it. Commit 4f763e9 holds run 27's records on top of a2d2d29 and changes nothing that
``make signoff`` reads. The run rebuilt the tile and release 1.1's top to GDS, ran the whole
``signoff run`` on both, wrote their hand-off views and ran their own scripts, then built the
registered candidate port's ECO on that top, ran the whole ``signoff run
signoff/tau_block_eco.toml``, wrote the ECO top's views, ran its own scripts and excerpted the worst
paths. It took 115 minutes (04:19 to 06:14) and ended with::

    SIGNOFF PASS tau_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS tau_block: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS tau_block_eco: 31 passed; not applicable: rebuilt, faults, record
    signoff: every level passed sign-off and every own check passed

The release bars were then run on the same databases, ``signoff run signoff/tau_tile.toml
--release -j 4`` and ``signoff run signoff/tau_block_eco.toml --release -j 8`` side by side:

::

    SIGNOFF PASS tau_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS tau_block_eco: 32 passed; not applicable: rebuilt, faults

Both ended at 06:24. Under the release bars drc ran the kit's deck without its extra rules, which
it leaves out above 10,000 cells, and checked no density, as in run 26.

The sign-off summaries are in runs/reports/tile_28_signoff.txt, block_28_signoff.txt and
block_eco_28_signoff.txt, and the release bars' in runs/reports/release_28.txt. After the run,
tests/views/doctored_reset_arc.sh made the recovery of ``rst_n`` in a copy of the tile's slow view
0.2 ns shorter than the layout's, and scripts/compare_views.tcl failed on the copy as it must
(optimism 0.2000 ns in ``func``, ``shift`` and ``capture`` at slow).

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

The worst capture paths of run 28 (runs/reports/paths_tau_tile_28.txt,
paths_tau_block_28.txt, paths_tau_block_eco_28.txt):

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

Comparison with runs 26 and 27
------------------------------

runs/signoff.csv is unchanged by run 28: every figure that the sign-off records (areas, cells, wire
length, power, slack, endpoints, exceptions, bench figures) equals run 27's. Against run 26 only
``exceptions`` and ``timed_endpoints`` changed, which count the capture mode's case analysis and
endpoints. The path excerpts of run 28 equal run 27's line for line, and each sign-off group gives
the item counts of run 27. Run 27 had compared its netlists and DEFs with run 26's byte for byte;
run 26's and 27's build folders are gone, so run 28 was compared by these figures only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26
     - Run 28
   * - tile setup, slow / hold, fast
     - +0.066 / +0.037 ns
     - +0.066 / +0.037 ns
   * - top (ECO) setup, slow / hold, fast
     - +0.200 / +0.032 ns
     - +0.200 / +0.032 ns
   * - top port skew (worst mode), clock slew at typical
     - 0.322 ns, 69.2 ps
     - 0.322 ns in ``shift`` and ``capture`` (0.313 ns in ``func`` and ``bist``), 69.2 ps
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
     - 0.313 / 0.241 ns, and 0.269 ns at typical (new in run 27)
   * - views, worst optimism on the other side (ECO top)
     - 0.1 ps (``cand_valid[2]``)
     - 0.1 ps (``cand_valid[2]``)
   * - timed endpoints, top (ECO) / tile
     - 22,362 / 11,062
     - 29,814 / 16,593
   * - exceptions, top (ECO) / tile
     - 9 / 4
     - 12 / 6

The flat hold of +0.036 ns is the scan hop from ``u_collector.output_valid`` into the scan data pin
of ``u_collector.input_seed_data[94]`` (runs/27_release.rst).

Not run or not covered
----------------------

- No simulation applies a capture edge. The scan shift simulation and the equivalence proofs hold
  ``scan_enable`` high and scan off respectively.
- ``scan_enable`` and ``scan_mode`` are held by case analysis in every sign-off mode. The
  ``scan_enable`` figures above come from the project's hand-off reports, not from sign-off.
- The SRAM macros run in scan with MEN and BIST_EN from scan flops (design review, finding 19). No
  check covers what they do in a pattern, and the integration notes tell the test engineer to treat
  them as black boxes.
- ``make prove`` is not part of ``make signoff``. Its proofs (tests/proof/) were run apart from
  this run, on the RTL of the same commit, and are recorded in tests/proof/README.md.
