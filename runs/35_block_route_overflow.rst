Top route of the mended RTL
===========================

Run 35 was the first layout of the mended RTL of release 1.6 (alignment after 42 boundaries, the
SRAM pins kept still at a reset, and the scan forcing in rtl/). It ran in a working build folder
from commit 71fe8e7 of the RTL, with the flow of that commit: the tile with ``make tile-abstract``
and the top with ``make block-final`` on 4 threads. The tile's RTL and flow are release 1.5's.

Synthesis gave the top's own logic 11,985 cells, 302 more than release 1.4's rtl/ (11,683). The
writers' location and framing, the ingress framing bits and the BIST mode registers now reset
through logic at a clock edge, and A_MEN takes ``reset_n_sync``. The placement stage built the reset
tree over 289 pins of the top's own logic (83 buffers).

.. list-table:: Stages of the top
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Note
   * - cts
     - +0.27
     - +0.03
     -
   * - grt
     - -0.64
     - -0.08
     - 210 overflowing gcells after ten congestion iterations (Metal3 90, Metal5 120)
   * - route
     - 
     - 
     - stopped with 107 markers after 8 iterations

The detailed route ended with::

    [INFO DRT-0199]   Number of violations = 107.
    ROUTING MARKERS: 107 left after 8 iterations, see build/tau_block/reports/route_drc.rpt

    Short                                    Metal4     over an SRAM         96
    Short                                    Metal5     over an SRAM          1
    Metal Spacing                            Metal4     over an SRAM         10

Every marker lay over ``u_sram6`` or ``u_sram7`` and named one of nine nets. The congestion report
of the last global route named the same nets, each with about 30 overflowing gcells in a row, the
width of a turned SRAM: the BIST write address and data bus from its registers at the south edge to
the north bank (``net5550``, ``net5545``, ``net5662``, ``net5689``), the read data path from the
bank channel to ``bist_read_data`` at the south edge (``net4890``, ``net4893``), a gate that drives
the B_MEN pins of three macros (``net6194``) and two repeater nets that serve several channels. The
global router had run them straight across a macro, where Metal3 and Metal5 have no capacity,
rather than round the bank, and the detailed router could not follow the guides without shorting the
macro's Metal4 bars and the grid's landings on them.

The same global route, run alone on that stage's database with 50 congestion iterations in place
of ten, left 2 overflowing gcells (one on Metal2, one on Metal4) after 14 minutes. The last global
route of the stage, whose guides the detailed router follows, now takes 50 iterations, and the two
earlier ones, which only feed the parasitic estimates, keep ten. Metal4 is also blocked over each
SRAM up to one gcell from its pin edge, as Metal5 is from the floorplan. That block does not change
the global router's Metal4 resources (416,144 tracks before and after), because the macro's own
obstruction already closes Metal4 there; it keeps the detailed router out of the gaps between the
bars.

.. list-table:: Last global route of the stage
   :header-rows: 1

   * - Figure
     - Run 35 (ten iterations)
     - With 50 iterations (commit 4131b42)
   * - Overflowing gcells
     - 210
     - 0
   * - Setup, hold at global route (ns)
     - -0.64, -0.08
     - -0.60, -0.11
