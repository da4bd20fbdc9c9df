Block on the routed tile's views and its first whole sign-off run
=================================================================

Run 11 built the block again from its floorplan on the views of run 10's routed tile
(``build/tau_tile/abstract``, tile die 860.16 x 865.62 um) and streamed it with that tile's GDS
(``make TILE_FINAL_FROM=route ALLOW_ROUTE_MARKERS=1 block-final`` at commit c7bcb61). The route,
ECO and final stages ran with 8 threads, the earlier ones with 4. Then the whole
``signoff run signoff/tau_block.toml -j 8`` ran on the result, for the first time on the block, with
the bench and collector of commit 13604de.

Build
-----

The tree read the tile's insertion from its views, 1.710 ns at the slow corner and 0.752 ns at the
fast one, and hung each tile's clock pin that much ahead of the top's registers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Notes
   * - cts
     - +0.09
     - +0.03
     - 908 hold buffers
   * - grt
     - +0.12
     - -0.11
     - overflow 650, 164 hold buffers, 1,966 diodes at the tiles' pins and 167 more
   * - route
     - +0.47
     - -0.40
     - 8 iterations, 6 markers, nominal extraction
   * - eco, before
     - +0.024
     - -0.336 / -0.113
     - scaled extraction, slow / fast, misses at ``u_sram6`` and ``u_sram7`` ``A_DIN``
   * - eco, after
     - -0.176
     - +0.036 / -0.028
     - 49 hold buffers, two whole-block routes, 9 antenna nets and 12 markers left

The ECO repaired hold only, because the routed block met setup by 0.024 ns. Routing every net
again then lengthened a path from ``bist_mode`` into ``u_collector.tag_valid[1]``, on which a
``nor2_1`` drives 0.105 pF with a 1.35 ns slew:

.. code-block:: text

     2    0.105    1.346    1.071    6.746 ^ _09497_/Y (sg13g2_nor2_1)
     4    0.313    0.996    0.999    9.319 ^ place4456/X (sg13g2_buf_2)
                                    -0.176   slack (VIOLATED)

The block's ECO stage now repairs slew and setup with a 0.15 ns margin before hold, and its
global-route stage repairs setup with 0.1 ns and hold with 0.05 ns of margin.

Sign-off
--------

The run took 45 minutes with 8 cores, most of them in DRC (2,694 s, which passed). It ended in
SIGNOFF FAIL with 21 groups passed: lock, size, design, structure, placement, bench, grid,
coverage, parasitics, corners, gatesim (20 of 20), macros, constrained, exceptions, power (268 mW
with each tile at its own run's 26.84 mW), sdc, ir, lvs, drc, goals and mutants (survivor 93 is the
equivalent mutant the README lists). The failures, with their causes:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause and fix
   * - crossings
     - ``rst_n`` to ``u_reset_sync.stage`` unlisted in func and bist
     - The configuration lacked the reset crossing. Now listed as scheme ``reset``.
   * - equiv, rtl
     - scan outputs and 2,116 registers differ
     - The configuration lacked ``[[inserted]]`` for the stitched scan. Now declared.
   * - electrical
     - 179 ports meet logic unbuffered
     - The block's flow now buffers every port.
   * - slack, setup
     - -0.042 ns, ``bist_mode`` to ``u_collector.tag_valid[1]``
     - As above, from the hold-only ECO.
   * - slack, removal in shift
     - -0.194 ns, ``rst_n`` to ``u_reset_sync.stage[1]``
     - The synchronizer's leaf is clocked 0.34 ns after the mean and ``rst_n`` meets it directly.
       The flow's hold repair runs in the functional mode, where ``rst_n`` has no hold check.
   * - slack, output hold
     - -0.0007 ns, ``u_tile1/scan_out[0]`` to ``scan_out[6]``
     - A tile's chain reaches its block port with no buffer. Port buffers add delay there.
   * - routing
     - 6 Metal2 spacing markers
     - ``row_data[220]`` of the tile of run 10 lies at x 1.82 um, on the edge of the abstract's
       obstruction. The tile of run 12 has no pin within 5 um of its sides.
   * - antenna
     - 9 nets, ratio up to 310.6 against 200
     - A further round routes the whole block again and was not run.
   * - clocks
     - port skew 0.525 ns against 0.5 at ``u_collector.output_valid``, clock slew 173 ps against
       150 at the typical corner on ``g_link[0].u_writer.link_data[29]``
     - The register hangs 540 um from its driver on a branch net. The tree stage now pulls
       flop-only leaves that run 0.3 ns early back to the mean. Splitting clock wires at 250 um
       was tried in run 13 and undone (see there).
   * - levels
     - the tile's report says FAIL
     - The tile of run 10 failed its own run, and a source of its bench changed since.
   * - record
     - no row in runs/signoff.csv
     - Written once the block is built on the tile of run 12.

Not checked
-----------

- The flat timing, clock insertion and current density scripts were not run on this block, since
  it will be replaced by the block of run 13.
- The early-leaf pull was first written without the two guards now in ``clock.tcl``. It moved the
  clock gates' leaves and drove one leaf from its own net, which left 1,445 register pins unclocked
  and stopped the tree stage of run 13 on its constraint check.
