Antenna areas in the tile's abstract
====================================

Run 39 is a working build of commit fcb1979, in which the tile's abstract, the LEF that the top is
built with, carries the antenna areas of its pins.

Cause
-----

In release 1.6 (run 38) the sign-off's antenna check of the top passed with the note::

    note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of tau_tile

flow/tau_tile/abstract.tcl wrote the abstract with ``write_abstract_lef`` alone, which writes no
antenna values, while the hand-off LEF of ``make views`` already added them (flow/views/lef.tcl,
``views::add_antennas``). The top's antenna repair and the sign-off's check therefore saw every wire
into a tile as unloaded. The stricter copy of the kit's antenna deck (``signoff help closing``)
found the gate behind ``u_tile0``'s ``row_data[38]`` at 239.5 in run 38's GDS, on a Metal2 wire of
the top that its diodes join only through higher layers.

Fix
---

The abstract now runs ``views::add_antennas`` as well, and gives 329 signal pins the gate area of
every input and the diffusion area of every driver on their net inside the tile::

    Wrote antenna areas on 329 signal pins of build/tau_tile/abstract/tau_tile.lef

The tile's layout, netlist and views are unchanged. The top was rebuilt from its floorplan in the
main working folder with THREADS=8, beside run 38.

Results
-------

The top's global-route stage found 335 antenna violations on the guides where run 38 found 334, and
the ECO stage found 71 nets on the detailed routes where run 38 found 55. Its rounds left 5, 1 and 1,
and the later passes none::

    Antenna violations on 71 nets
    Antenna violations after round 1 on 5 nets
    Antenna violations after round 2 on 1 nets
    After the ECO: setup 0.100 ns (TNS 0.000), hold 0.006 and 0.051 ns at slow and fast
    After the hold fix: setup 0.105 ns (TNS 0.000), hold 0.089 and 0.048 ns at slow and fast

``signoff run signoff/tau_block.toml -j 4`` on the final stage passed, with its record check
against run 37's figures, and its antenna check no longer carries the note::

    PASS  antenna      1 of 1 items passed, 447 s
    SIGNOFF PASS tau_block: 31 passed; not applicable: frozen, rebuilt, faults

The summary is in runs/reports/block_39_signoff.txt. ``make views`` and ``make own-checks`` passed on this build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 39
     - Release 1.6 (run 38)
   * - Top setup, hold (fast)
     - +0.105 ns, +0.048 ns
     - +0.120 ns, +0.045 ns
   * - Port skew, clock slew
     - 0.427 ns, 123.5 ps
     - 0.446 ns, 123.5 ps
   * - Flat setup, hold
     - +0.105 ns, +0.008 ns
     - +0.120 ns, +0.032 ns
   * - Port registers from the top's mean, slow
     - 0.444 ns
     - 0.436 ns
   * - Placed cells, power
     - 17,340, 265.0 mW
     - 17,333, 265.0 mW
   * - Stricter antenna deck, worst ratio (limit 200, 220 may stand)
     - 226.7 (``row_data[149]``), 207.8 (``row_data[146]``)
     - 239.5 (``row_data[38]``), 218.6 (``u_sram6`` ``A_DIN[24]``)

The net of ``row_data[38]`` and ``u_sram6``'s ``A_DIN[24]`` no longer appear. Two other nets into
``u_tile0`` now stand above 200. Each ends at a hold delay cell inside the tile, ``hold6583`` about
97 um from its pin and ``hold6643`` about 25 um from its pin. The deck gives ``row_data[149]`` 70.8
on Metal2, most of it the tile's own wire, and 150.8 on the top's Metal4. ``check_antennas`` counts
only the top's wire and the gate area, because it leaves out a pin's partial metal areas, as it does
at the SRAMs' pins, so the repair saw the net within the limit.

Not run
-------

This is a working build, not a release run. The tile was not signed off again, since its layout did
not change, and neither the scan run nor the release bars ran on this top. The flat hold margin fell
from +0.032 to +0.008 ns, and its path was not traced. A fix for the two remaining nets (a repair
margin on the nets into the tiles, or the tile's hold cells at its pins) was not tried.
