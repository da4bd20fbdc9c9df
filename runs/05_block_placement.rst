Block placement in the functional mode
======================================

The block was taken from a clean ``build/tau_block`` through ``make block-floorplan`` and
``make block-place`` on the netlist of the current RTL, in which BIST read data leaves at edge n+3
from the read side's capture register. The tile enters as its placed abstract (848.64 x 854.28 um),
so every figure here is an estimate until the tile's routed views exist. Timing is at the slow
corner with 5% OCV and 0.25 ns of setup uncertainty, on ideal clocks, with ``scan_enable`` and
``scan_mode`` held low.

Flow fixes
----------

- The reset synchronizer's flops are found under their escaped names
  (``u_reset_sync.stage\[0\]$_DFF_PN0_``), so the scan stitch keeps the first stage inside a chain.
- ``rst_n`` has no input delay, because it is asynchronous and bounded by ``set_max_delay``.
  ``check_constraints`` now takes a list of such inputs and accepts one only if every path from it
  ends on that bound. Without the list, or with the bound removed from the SDC, it stops the flow:

  .. code-block:: text

     FLOW ERROR: constraints: input rst_n has no set_input_delay
     FLOW ERROR: constraints: asynchronous input rst_n reaches no timed endpoint
     Constraints: rst_n is asynchronous, 3 endpoints bounded by set_max_delay

- Placement holds ``scan_enable`` and ``scan_mode`` low again after reading the SDC, so the
  timing-driven placer, repair and the reports see the functional mode. The flow's SDC reading
  frees them for hold repair at later stages.
- The Makefile names ``place_setup.tcl`` as an input of the place stage.
- A global-route stage (``make block-grt``, flow/tau_block/grt.tcl) routes the placed block, reports
  timing on the routes and draws the pictures.

Failed run
----------

The first run with ``repair_timing -setup`` stopped at the legality check:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (17).
    captured\[111\]$_DFF_P_
    ...
   FLOW ERROR: placement: DPL-0033

All 17 were capture flops of the macros whose pins face west. They stand FIRM at the east end of
their row, and repair had sized them up, so the wider flop overhung the row. The capture flops are
now released to the legalizer before ``detailed_placement``.

Routability mode
----------------

With ``-routability_driven`` the placer ran 2,662 routability iterations and inflated the cells by
61%, while its congestion estimate stayed at 1.25, because the overflow lies at the macros and in
the spine and not in dense cells. Placement took about 17 minutes against 6 without it. The mode was
left off, and the blockages and tie placement in the congestion record did more for the routes.

Repair order
------------

With repair before legalization, ``repair_timing`` found no violation, yet the legal placement read
-0.005 ns on a path from ``bist_mode`` to ``read_address[42]``. Legalization had moved cells by up
to 405 um, and two ``sg13g2_buf_1`` on the path drove 0.17 pF each (1.1 ns a stage). Setup is now
repaired after legalization with a 0.3 ns margin, and the new buffers are legalized again.

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ns)
     - Runtime
   * - Routability mode, ingress beside the banks
     - 0.64
     - 17 min
   * - Plain, ingress beside the banks
     - 0.49
     - 6 min
   * - Plain, blockages beside the banks
     - 0.83
     - 7 min
   * - Plain, ties beside their pins, repair before legalization
     - -0.01
     - 7 min
   * - Committed flow, 99.91 um channels, repair after legalization
     - 0.81
     - 5 min

Timing on the global routes
---------------------------

On the global routes of the committed placement, before any repair there, setup read -1.73 ns
(TNS -9.52 ns, 14 endpoints). The worst path is the BIST read multiplexer of the current RTL, from
``u_bist.read_source[0]`` through the multiplexer of the 256 captured bits to
``bist_read_data[7]``. It spans both banks and came out on weak drivers:

.. code-block:: text

   1    0.183    2.480    2.014    5.113 v _13121_/Y (sg13g2_nand3_1)
   1    0.103    1.199    1.746    6.859 ^ _13122_/Y (sg13g2_nand3_1)
   1    0.204    1.294    0.991    9.008 ^ place4395/X (sg13g2_buf_1)
                                   -1.729   slack (VIOLATED)

The others are ``cfg_data`` to the east tiles (-0.86 ns against the tile's 5.5 ns budget) and
``cand_valid`` (-0.66 ns). All are wire and drive problems rather than logic depth, so the
global-route stage now repairs slew, capacitance and setup on the routed lengths, as the tile's
does. In its first run ``repair_design`` inserted 228 buffers and resized 114 cells, after which
two endpoints were left and ``repair_timing`` closed them:

.. code-block:: text

   [INFO RSZ-0038] Inserted 228 buffers in 187 nets.
   [INFO RSZ-0094] Found 2 endpoints with setup violations.
       final |       1 |       2 |        7 |      0 |     0 |    +0.0% |    0.351 |  ...

The incremental reroute that follows ran on one thread for more than 45 minutes without finishing
and was stopped, so the +0.35 ns is the repair's own estimate on the old routes. No global-route
database of the repaired block exists yet.

Not checked: hold (no tree yet; -0.41 ns at the fast corner on ideal clocks), the shift and BIST
modes, and ``signoff run --early`` on the placed database.
