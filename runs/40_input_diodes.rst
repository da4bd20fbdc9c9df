Diodes at the tiles' inputs and the SRAM pins
=============================================

Runs 40 to 44 are working builds of the main line in the project folder, each a ``make signoff
THREADS=8`` on the databases that the previous one left where their inputs were unchanged. They
answer a fault that the sign-off does not show: the stricter copy of the kit's antenna deck
(``signoff help closing``, now ``make antenna-strict``) found the gate behind ``u_tile0``'s
``row_data[149]`` at 230 on Metal4 in the top of commit 0047069, above the 220 that may stand against
the limit of 200.

Cause
-----

A wire of the top joins a tile's input pin, and the tile's own Metal2 runs on from the pin to the
gate of a hold delay cell up to about 100 um inside. ``check_antennas`` at the top counts the top's
wire against the gate area of the tile's abstract, but not the tile's wire behind the pin, and at the
SRAMs it leaves out the macro's own pin wire (``ANTENNAPARTIALMETALAREA``, up to 41% of the limit).
The diodes of the top's repair join the net wherever the router puts them, often only through a
higher metal than the long wire, and the stricter deck counts a diode only from the metal that joins
it.

Run 40: a diode beside each driven cell
---------------------------------------

Commit 1c536c8 put a diode beside every cell that a tile input drives. The tile's global-route stage
pads each such cell by a diode's width for each of its input nets, legalizes, and puts an
``sg13g2_antennanp`` in the gap. Without the padding, legalization had put the diodes 40 to 140 um
from their cells, because the input logic fills the rows along the pin edge (densities of 90 to
99% in the first 140 um). The top's global-route stage also put a diode just outside the halo at
each connected SRAM input::

    Input diodes: 294 beside 294 cells
    Diodes beside the tiles and SRAMs: 4470

The tile signed off (SIGNOFF PASS, 29 checks, setup +0.131 ns, hold +0.028 ns, runs/reports/
tile_40_signoff.txt), and ``scripts/check_input_diodes.tcl`` found a diode abutting each of the 294
driven cells. The top's global route ended without overflow. Its detailed route had no marker and
33 antenna nets, which the ECO stage mended (60 nets on its own extraction, none after two rounds).
The top failed sign-off on four checks (runs/reports/block_40_signoff.txt)::

    fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_5_3_0_clk_regs/X 15 (at most 8), ...
    fail hold/func/fast_1p32V_m40C: -0.060744 ns (at least 0), g_link[6].u_writer.link_data[12]$_DFF_P_/Q
         to g_link[6].u_writer.link_data[13]$_DFF_P_/SCD; 8 of 6843 endpoints miss, by 0.1145 ns in all
    fail port_skew/func/slow_1p08V_125C/clk: 0.58826 ns (at most 0.5), g_link[4].u_writer.link_data[29]
    fail cell_area_um2: 3.1821e+05, recorded as 3.0304e+05 (within 6.06e+03)

The first three have one cause. After the ECO (setup +0.258 ns, hold +0.159 and +0.025 ns at slow and
fast), 23 ingress and SRAM address registers in the bank channels clocked more than 0.4 ns after the
top's mean, where run 38 had one. The hold stage moved each to an early clock net with a chain of
buf_8, and hung eleven of those chains on one net, so its buffer drove 15 loads and clocked its other
registers up to 0.29 ns later. The record check failed because the diodes add area and the run did
not write new figures.

The stricter deck found two gates above what may stand (scripts/antenna_report.py on its report)::

    322.9  u_tile4 hold6474 (row_data[121]), Ant.b_Metal2 to Ant.b_TopMetal2
    228.5  u_sram3, an input gate inside the macro, Ant.b_Metal2 to Ant.b_TopMetal2
    199.4  wire6313 (sg13g2_buf_2)

The first is worse than before, and the project's own trace of the GDS with KLayout's netlist
extraction shows why. On Metal2 and below, ``hold6474``'s gate meets 35.26 um2 of Metal2, the top's
150 um wire down the spine and the tile's 5.3 um2 from its pin, and no diffusion. The diode beside
the cell joins the gate only through a Metal3 jumper, since Metal1 is blocked inside the cell and
Metal2 runs vertically. The tile's abstract had given the pin that diode's diffusion on Metal2, so the
top's repair took the net as protected. Of the tile's 294 inputs, 12 reach their gate on Metal2 from
the pin, and 7 of those have the diode joined only through Metal3. On Metal3 and Metal4 every input's
gate has a diffusion joined. At ``u_sram3`` the top's 160 um Metal2 wire and the macro's own Metal2
meet the address gate at 46.2 um2 on Metal2, and the diode beside the pin is joined through Metal3.

Run 41: no diode claimed on a pin, and a hold stage within the fanout
---------------------------------------------------------------------

Commit 7630bf1 makes two changes:

- ``views::add_antennas`` leaves antenna diodes out of a pin's diffusion area in the tile's abstract
  and in the hand-off LEFs. A tile input then counts as a bare gate for the top's repair, as in run
  39, and the diode inside the tile still protects the gate on Metal3 and above.
- The hold stage gives a clock net new loads only up to the fanout limit of 8, and a late register
  within 50 um of a chain that already ends at the mean joins it while the chain's end has a free
  load. On run 40's ECO database this ended at hold +0.143 and +0.006 ns at slow and fast, with at
  most 7 loads on the busiest net, where run 40 had -0.061 ns.

Run 41 rebuilt the tile's abstract and the top from its floorplan, with ``SIGNOFF_RECORD=--record``,
and the tile signed off again (28 checks and the record written, runs/reports/tile_41_signoff.txt).
The top's ECO ended at setup +0.378 ns and hold +0.104 and +0.023 ns, and the hold stage at +0.394,
+0.102 and +0.024 ns. Its sign-off passed every check but one (runs/reports/block_41_signoff.txt)::

    fail slew/func/typ_1p20V_25C: 201.41 ps (at most 150), macro_read_address[6]$_DFF_P_/CLK; 1 of 2119 pins over
    SIGNOFF FAIL tau_block (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, faults, record

Port skew was 0.398 ns at slow. The hold stage had put two new chains on the register's clock net,
each beside its own register 250 to 400 um from the net's buffer. The stricter deck no longer flags
any tile input. Its worst gate is the ``u_sram3`` address input of run 40 at 229.4, on the same
route, then two gates at 200.1 and 200.0::

    antenna_report: 6 gate shapes above 200, 2 above 220

Runs 42 and 43: the hold stage's chains
---------------------------------------

Commit 95037a9 puts each delay chain beside the pin that it taps, so the early net gains only a short
wire and the chain's last buf_8 drives the wire to its registers. Run 42 ran the hold stage on run
41's ECO database and was stopped there, since the stage ended at hold -0.000 ns at fast: a chain's
wire made ``g_link[7].u_writer.link_data[11]`` clock later than its scan neighbour in ``g_link[5]``,
on a Q-to-SCD hop with no logic, and the stage had listed its hold misses only on the ECO stage's
extraction, before the moves. Commit 49ea095 lists the misses again on the stage's own extraction and
delays them with a buf_1 each. Run 43 ran from the hold stage.

Run 43 results
--------------

The second pass of the hold stage delayed the one miss that the moves left::

    After the hold fix: setup 0.394 ns (TNS 0.000), hold 0.102 and -0.000 ns at slow and fast
    Hold: hold_delay_1 ahead of g_link[7].u_writer.link_data[11]$_DFF_P_/SCD
    After the second hold pass: setup 0.394 ns (TNS 0.000), hold 0.102 and 0.024 ns at slow and fast

The tile signed off (28 checks, runs/reports/tile_43_signoff.txt). The top's sign-off passed 29
checks and failed one, and wrote its figures to runs/signoff.csv (runs/reports/block_43_signoff.txt)::

    fail slew/func/typ_1p20V_25C: 161.39 ps (at most 150), macro_read_address[6]$_DFF_P_/CLK; 1 of 2119 pins over
    SIGNOFF FAIL tau_block (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, faults, record

The chains now stand beside their taps, and the slew at ``macro_read_address[6]`` fell from 201.41
to 161.39 ps, but its net still carries two chain inputs among eight loads spread over some 500 um.
The miss stands in signoff/pending. The stricter antenna deck reads as on run 41
(runs/reports/antenna_strict_43.txt)::

    229.4  an input gate inside u_sram3 (0.201 um2, the address inputs' gate area in the macro's LEF)
    200.1  wire6313 (sg13g2_buf_2)
    200.0  hold7418 (sg13g2_dlygate4sd3_1, link_data[57])
    antenna_report: 6 gate shapes above 200, 2 above 220

The ``u_sram3`` gate meets 46.2 um2 of Metal2 on Metal2 and below, the top's 160 um wire in the bank
channel and the macro's own wire behind the pin, and the diode beside the pin joins through Metal3.
It also stands in signoff/pending.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 43
     - Run 39
     - Release 1.6 (run 38)
   * - Tile setup, hold (fast)
     - +0.131 ns, +0.028 ns
     - +0.041 ns, +0.035 ns
     - +0.041 ns, +0.035 ns
   * - Top setup, hold (fast)
     - +0.394 ns, +0.024 ns
     - +0.105 ns, +0.048 ns
     - +0.120 ns, +0.045 ns
   * - Top port skew (func, slow), clock slew (typical)
     - 0.397 ns, 161.4 ps (miss)
     - 0.427 ns, 123.5 ps
     - 0.446 ns, 123.5 ps
   * - Power, tile and top
     - 26.26 mW, 265.2 mW
     - 26.24 mW, 265.0 mW
     - 26.24 mW, 265.0 mW
   * - Stricter antenna deck, worst gate (220 may stand)
     - 229.4 (``u_sram3``)
     - 226.7 (``u_tile0`` ``row_data[149]``)
     - 239.5 (``u_tile0`` ``row_data[38]``)

The sign-off counts 26,736 placed cells in the tile, with the 294 input diodes, and 19,899 in the top,
with its 4,470 diodes. The top's excepted endpoints went from 16 to 12 with the same constraints, and
the cause was not traced.

Run 44: a chain only on a net with fewer than 6 loads
-----------------------------------------------------

Commit 54758c1 gives a clock net a new chain only while it has fewer than 6 loads. Run 44 ran the
hold and final stages with it on run 43's ECO database, in a copy of the build folder, and the top's
sign-off with ``--record`` on the result. The stage moved the same 23 registers::

    After the hold fix: setup 0.383 ns (TNS 0.000), hold 0.104 and -0.020 ns at slow and fast
    Hold: hold_delay_1 ahead of g_link[7].u_writer.link_data[11]$_DFF_P_/SCD
    After the second hold pass: setup 0.383 ns (TNS 0.000), hold 0.104 and 0.027 ns at slow and fast

The top's sign-off wrote its figures to runs/signoff.csv (runs/reports/block_44_signoff.txt)::

    FAIL  clocks       20 of 21 items passed, 600 s
            fail pending/slew/*: nothing fails under the pending row tau_block:clocks:slew/*: remove the row
    SIGNOFF FAIL tau_block (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, rebuilt, faults, record

The one failure is the pending row of run 43's slew miss, which no longer occurs. With the row
removed, ``signoff run --only clocks`` passed all 20 items, with 115.66 ps of clock slew at
``macro_read_address[6]`` and port skew 0.398 ns at slow. The lock check did not apply in that copy
of the folder. Setup is +0.383 ns and hold +0.024 ns at fast. The stricter antenna deck reads as on
runs 41 and 43 (runs/reports/antenna_strict_44.txt). The own scripts and the tile's sign-off did not
run on this database, and the hold script of the run differs from commit 54758c1's in its comments
alone.

Not run or not tried
--------------------

These are working builds, not release runs, and the release bars did not run. On run 43 the own
scripts gave flat timing +0.394 ns and +0.024 ns in every mode, port registers 0.397 ns from the
top's mean at slow, the tile at 54.25%, current density, both view checks, the input diode check,
the scan shifts through every chain and the four-state run all passing. The spare check failed on
the top::

    check_spares: FAIL: 160 faults, first tie_sram0_14: drives 12 pins on tie_sram0_14_net, more than 8

The global-route stage put a diode beside each tied SRAM input as well, so each shared tie of the
SRAM banks drives six pins and six diodes. A tie net is short and joined to the tie cell's
diffusion, so these diodes protect nothing; leaving tied inputs out of the SRAM diode loop is the fix,
which was not run. The miss stands in signoff/pending. The scan run passed on the top's final
netlist (0 MEN pin-edges high, 0 of 4,096 words read back wrong), and its negative runs failed on
both doctored copies as they must.

A trial outside the records put each tile diode on the side of its cell's input pin: 22 inputs then
met their gate on Metal2 from the pin, and 4 of those had the diode joined only through Metal3, so
the side alone does not decide the layer. A diode joined below the top's wire, for the tile's inputs
and the SRAMs', needs a route that the flow controls, which was not tried.
