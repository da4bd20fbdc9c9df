====================================
Supercell tau classifier integration
====================================

The trigger ASIC carries four instances of ``tau_block``, one for each phi quadrant. Each is a hard
block of 3,911.52 x 1,988.28 um in IHP SG13G2 with the eight SRAM buffers in the west, the six
``tau_tile`` instances in two rows of three in the east and the spine between the rows. It runs on
one clock, ``clk``, at 8.3167 ns and takes one supply (VDD and VSS) through TopMetal1 straps.
TopMetal2 is left to you. You place the block whole, join your TopMetal2 grid to its straps and
time your side of the ports against the budgets given here. The ports and their cycle behaviour
are listed in the interface description, and the function is given in the specification.

These notes describe release 1.6 (tag ``v1.6``, design commit 1c4b021): release 1.5's tile and a
top laid out again from RTL that holds the SRAM forcing in scan and the mended reset and alignment.
Run 38 built it in a fresh clone and signed both levels off (runs/38_release.rst). Figures measured
on the layout name their run. The items that are still open or have little margin are listed at
the end.


Placement
=========

Outline and orientation
-----------------------

The outline is a rectangle of 3,911.52 x 1,988.28 um (7.78 mm2). Coordinates in this document are
in micrometres, with the origin at the south-west corner of the block in R0. The block's rows stand
4.80 um inside the west and east edges and 7.56 um inside the south and north edges. The outline is
a whole number of 0.48 um steps in x and 0.42 um steps in y, and the signal pins are centred on that
grid, which therefore holds them in any allowed orientation. If your tracks use the same
pitches, place the origin on a multiple of 0.48 um in x and 0.42 um in y to put the pins on them.

Pins are placed on three edges. The links enter on the west edge and the candidates leave on the
east edge. ``clk``, ``rst_n``, ``enable``, the BIST port and the scan ports are on the south edge,
and the north edge has no pins. These edges suit two rows of two blocks about the centre of the
chip. The east edges then face a column between the blocks, where the output sorter can stand, and
the south edges face a row between them, which carries the clock and the control ports to all four.
The links enter from the west and east sides of the chip.

.. list-table:: Four placements about the centre of the chip
   :header-rows: 1
   :widths: 16 14 22 24 24

   * - Position
     - Orientation
     - Links (west edge in R0)
     - Candidates (east edge in R0)
     - Control (south edge in R0)
   * - north-west
     - R0
     - from the west side
     - toward the centre column
     - toward the centre row
   * - north-east
     - MY
     - from the east side
     - toward the centre column
     - toward the centre row
   * - south-west
     - MX
     - from the west side
     - toward the centre column
     - toward the centre row
   * - south-east
     - R180
     - from the east side
     - toward the centre column
     - toward the centre row

If your floorplan differs, each block may take R0, MX, MY or R180. The turned orientations (R90,
R270, MXR90 and MYR90) are not allowed, because the TopMetal1 straps would then run east to west,
parallel to your TopMetal2 grid, and the pins would no longer enter in their layers' preferred
directions. Mirroring reverses the pin order along the mirrored axis. In MX and R180 the
links 0 to 3 enter below the links 4 to 7, and in MY and R180 the south-edge groups follow each
other from east to west.

Layers, halo and blockages
--------------------------

Every layer from Metal1 to TopMetal1 is in use over the whole outline, and TopMetal2 is free. The
GDS of run 24 contains no TopMetal2 or TopVia2 shape.

.. list-table:: Layers over the block
   :header-rows: 1
   :widths: 20 45 35

   * - Layer
     - Use in the block
     - Use by you over the block
   * - Metal1 to Metal4
     - Cells, SRAMs, tiles, signal routing from Metal2
     - None
   * - Metal5
     - Signal routing, the top's horizontal supply straps, the tiles' supply straps, supply landings
     - None
   * - TopMetal1
     - Supply straps, which are the block's supply pins
     - TopVia2 landings on the straps only
   * - TopMetal2
     - None
     - Your grid and signals

The block carries no halo and no blockage. The placement blockages that it uses while it is built
are removed before fill. All of its shapes lie inside the outline, the pins touch it and some wires
on Metal2 to Metal5 come as close as 0.27 um to it. Keep your shapes at the kit's spacing from the
outline on all layers. Leave room beside the west, east and south edges for the buses to turn into
their pins, which are 272 on the west edge at a pitch down to 1.26 um, 132 on the east edge at
2.94 um and 134 on the south edge at 0.96 um.


Pins
====

Signal pins
-----------

Each signal pin is a 0.2 x 0.8 um rectangle on the outline. The pins are on Metal3 (horizontal) on
the west and east edges and on Metal4 (vertical) on the south edge.
The tables give the centres of the first and last pin of each group in run 21. Within each link,
slot and BIST bus the bits ascend northward on the west and east edges and eastward on the south
edge.

.. list-table:: West edge, Metal3 (run 21)
   :header-rows: 1
   :widths: 16 16 16 52

   * - Link
     - First y
     - Last y
     - Placed
   * - 0
     - 1,763.58
     - 1,815.66
     - Just north of the north SRAM bank
   * - 1
     - 1,817.34
     - 1,869.84
     -
   * - 2
     - 1,871.52
     - 1,923.60
     -
   * - 3
     - 1,925.28
     - 1,977.36
     - Nearest the north edge
   * - 4
     - 170.10
     - 222.18
     - Just south of the south SRAM bank
   * - 5
     - 115.92
     - 168.42
     -
   * - 6
     - 62.16
     - 114.66
     -
   * - 7
     - 8.40
     - 60.48
     - Nearest the south edge

Link l runs from ``link_data[32l]`` to ``link_data[32l+31]`` and ends with ``link_valid[l]`` and
``link_frame_start[l]``. The links enter north and south of the banks, because a wire level with
a bank would have to cross its macros, over which only Metal5 is free and no wire can turn.

The candidates are centred on the spine (y 914.76 to 1,073.52). Slot k runs from
``cand_data[32k]`` to ``cand_data[32k+31]`` and ends with ``cand_valid[k]``.

.. list-table:: East edge, Metal3 (run 21)
   :header-rows: 1
   :widths: 16 16 16 52

   * - Slot
     - First y
     - Last y
     - Ports
   * - 0
     - 796.32
     - 892.92
     - ``cand_data[31:0]``, ``cand_valid[0]``
   * - 1
     - 895.86
     - 992.46
     - ``cand_data[63:32]``, ``cand_valid[1]``
   * - 2
     - 995.82
     - 1,092.42
     - ``cand_data[95:64]``, ``cand_valid[2]``
   * - 3
     - 1,095.36
     - 1,191.96
     - ``cand_data[127:96]``, ``cand_valid[3]``

The BIST port enters under three gaps of the south bank, because no wire can cross a macro from
south to north. The write side uses the channel of the west pair, the read address and select the
gap between the two pairs, and the read data the gap between the bank and the first tile column,
so that no BIST wire runs up the channel of the east pair beside its capture wires. The scan ports of the first tile column share the gap west of it with the top's
chains, and those of the other two columns leave through the channel or margin east of each.

.. list-table:: South edge, Metal4, west to east (run 21)
   :header-rows: 1
   :widths: 44 12 12 32

   * - Ports, in order
     - First x
     - Last x
     - Under
   * - ``bist_enable``, ``bist_write_enable``, ``bist_write_select``, ``bist_write_address``,
       ``bist_write_data``
     - 261.12
     - 359.04
     - The channel between ``u_sram4`` and ``u_sram5``
   * - ``bist_read_enable``, ``bist_read_select``, ``bist_read_address``
     - 580.80
     - 608.64
     - The channel between ``u_sram5`` and ``u_sram6``
   * - ``bist_read_data``, ``rst_n``, ``enable``, ``scan_enable``, ``scan_mode``, then
       ``scan_in[n]`` and ``scan_out[n]`` for n = 0 to 5, 10 and 11
     - 1,149.60
     - 1,208.64
     - The gap between the banks and ``u_tile0``
   * - ``clk``
     - 2,091.36
     -
     - The channel between ``u_tile0`` and ``u_tile1``
   * - ``scan_in[n]`` and ``scan_out[n]`` for n = 6, 7, 12 and 13
     - 2,975.52
     - 3,001.44
     - The channel between ``u_tile1`` and ``u_tile2``
   * - ``scan_in[n]`` and ``scan_out[n]`` for n = 8, 9, 14 and 15
     - 3,873.12
     - 3,904.32
     - The margin east of ``u_tile2``

The inputs were timed from an ``sg13g2_buf_4`` (``clk`` from an ``sg13g2_buf_8``) and the outputs
into 20 fF. Drive each input with at least that cell, and keep the wire and the first gate on each
output within 20 fF. Each port meets a buffer inside the block. Your checks cannot see the
gates behind the block's input pins unless its LEF gives their antenna areas. In that case place an
antenna diode (``sg13g2_antennanp``) beside each input pin on your side, as the block does beside
the inputs of its tiles.

Supply pins
-----------

The cells, tiles and SRAMs share one supply, and the SRAMs' ``VDDARRAY!`` joins VDD. The supply
pins are vertical TopMetal1 straps, 57 shapes of VSS and 59 of VDD. A VSS and a VDD strap stand
3.0 um apart at each pitch of 75.6 um.

.. list-table:: TopMetal1 supply straps (run 21)
   :header-rows: 1
   :widths: 10 18 18 10 10 34

   * - Net
     - First centre x
     - Last centre x
     - Pitch
     - Width
     - Extent in y
   * - VSS
     - 60.30
     - 3,840.30
     - 75.60
     - 2.20
     - 6.93 to 1,981.35, 51 straps
   * - VDD
     - 65.50
     - 3,845.50
     - 75.60
     - 2.20
     - 7.34 to 1,980.94, 51 straps
   * - VSS
     - 18.04
     -
     -
     - 2.20
     - 218.61 to 922.95 and 1,065.33 to 1,769.67
   * - VDD
     - 24.60
     -
     -
     - 2.20
     - 219.02 to 922.54 and 1,065.74 to 1,769.26
   * - VDD
     - 2,087.72
     -
     -
     - 2.20
     - 33.39 to 919.17 and 1,069.11 to 1,954.89
   * - VSS
     - 2,986.44 and 3,888.44
     -
     -
     - 2.20
     - 33.80 to 922.95 and 1,065.33 to 1,954.48
   * - VDD
     - 2,993.00 and 3,895.00
     -
     -
     - 2.20
     - 33.39 to 922.54 and 1,065.74 to 1,954.89

The last five rows are pieces in two parts each, over the west margin beside the SRAM banks, over
the plain channels between the tile columns and over the east margin. Each part covers one bank or
one tile row and stops short of the spine. Below TopMetal1 the straps reach the Metal1 rails
through via stacks, and the tiles' horizontal Metal5 straps and the SRAMs' Metal4 bars through
Metal5 landings. The top's own horizontal Metal5 straps, 1.2 um wide, lie on every rail over the
SRAM banks, in the logic channels and in the margins, and in one pair along each edge of the spine.
They join the TopMetal1 straps of their net at every crossing and are not pins. None lies over a
tile.


Supply
======

Your TopMetal2 grid
-------------------

Run your TopMetal2 straps east to west across the block and place TopVia2 at each crossing with a
strap of the same net. The block's drop was computed with every shape of each net held at the
supply. Your grid must therefore reach each of them, the pieces included. A TopMetal2 strap
between y 7.34 and 1,980.94 crosses all the full-height straps. The pieces need one strap of yours
across each SRAM bank (y 226.80 to 912.29 and 1,073.52 to 1,759.01) and across each tile row
(y 41.58 to 914.76 and 1,073.52 to 1,946.70).

Static drop
-----------

The specification allows a static drop of 3% of the supply on each rail, and the drops of the tile,
the top and your grid add up within it, because each level of the block is analysed from its
supply pins held at the supply.

.. list-table:: Static drop at 1.20 V on the workload (run 24)
   :header-rows: 1
   :widths: 22 38 20 20

   * - Part
     - Counted from
     - VDD
     - VSS
   * - Tile
     - Its Metal5 strap pins
     - 0.105%
     - 0.101%
   * - Top
     - Its TopMetal1 strap pins
     - 0.209%
     - 0.202%
   * - Left to the chip
     - Your bumps to the block's TopMetal1 pins
     - 2.686% (32.2 mV)
     - 2.697% (32.4 mV)

Your share covers your grid at the current of all four blocks, the TopVia2 landings and the drop
along each TopMetal1 strap between your landings. The last is yours because the block's analysis
holds each strap at the supply along its whole length. The specification divides its 3% between
the tile (1.0%) and the top (2.0%) and keeps none for the chip. The share above therefore rests on
the measured drops of run 24 and must be taken again from each release. Release 1.1's Metal5 straps
lowered the top's drop from the 0.213% and 0.262% of run 21.

Decoupling
----------

Neither level places decap cells. The tile and the top fill every empty site of their rows with
``sg13g2_fill_*`` cells, which carry only the Metal1 rails, and the kit's ``sg13g2_decap_4`` and
``sg13g2_decap_8`` are not used. The block therefore brings no decoupling capacitance beyond that of
its cells, wires and macros, and the chip's decoupling must cover the block's current (Power).

Power
-----

On the bench workload at the typical corner (1.20 V, 25 C) one block of run 24 draws 263.6 mW, or
220 mA from VDD, and the four blocks draw 1.05 W. The activity comes from a simulation without cell
delays, and glitch power is therefore left out.

.. list-table:: Power on the workload (run 24)
   :header-rows: 1
   :widths: 70 30

   * - Part
     - mW
   * - Six tiles, each at the 26.13 mW of the tile's own run
     - 156.8
   * - Eight SRAMs
     - 71.3
   * - The top's standard cells (clock 13.7, registers 14.2, logic 7.7)
     - 35.5
   * - Block
     - 263.6


Clock
=====

``clk`` is the only clock. It enters on the south edge and runs up the channel between ``u_tile0``
and ``u_tile1`` to the spine, from where the block's tree reaches its registers, the SRAM channels
and a ``buf_16`` beside each tile's clock pin. Chains of delay buffers in the spine set each tile's
arrival, so that the tile's registers straddle the mean of the top's registers. The global-route
stage hangs each tile's buffer on the clock or delay-chain net whose arrival comes nearest the tile's
due time. The top's ECO then puts ``buf_8`` in series ahead of an early tile's pin and drives a late
tile's buffer from an earlier net. In run 38 it added two buffers for ``u_tile1`` and moved
``u_tile5``'s buffer, and the pins of ``u_tile2`` and ``u_tile5`` still come about 0.22 ns after
their due time at slow, because no earlier clock net lies within 700 um of them. The port register
spread below allows for that.

.. list-table:: Insertion delay from the clk pin (ns, run 38)
   :header-rows: 1
   :widths: 34 33 33

   * - Corner
     - Mean of the top's registers
     - Port registers
   * - slow, 1.08 V, 125 C
     - 3.161
     - 2.795 to 3.529
   * - typical, 1.20 V, 25 C
     - 1.997
     - 1.746 to 2.234
   * - fast, 1.32 V, -40 C
     - 1.356
     - 1.174 to 1.549

The mean covers the top's 2,119 registers, and the last column the 502 registers that take the
block's inputs or drive its outputs (scripts/clock_insertion.tcl). The port budgets count from the
mean arrival, which the constraints take at the register nearest it. The sign-off of run 38 puts
that register at 3.161 ns at slow, 1.997 ns at typical and 1.356 ns at fast. Your registers on the
block's ports must be clocked at that arrival. Bring ``clk`` to the block's pin 3.161 ns at slow,
1.997 ns at typical and 1.356 ns at fast ahead of them, and balance at every corner.

An offset that is left comes out of the budgets. If your launch comes later than the block's mean
arrival by d, a link input has 3.7 - d ns, and if your capture comes earlier by d, a candidate
output has 4.2 - d ns. An offset in the other direction comes out of the hold margin, because the
earliest external delay of each port is 0. The spread of the block's port registers is
already in its sign-off slack. If one register of yours drives ``enable``, ``bist_*`` or ``scan_*``
of all four blocks, bring the four clock pins to the same arrival so that one launch meets the
budget of each.


Port budgets
============

The budgets are the latest external delays, counted from the mean clock arrival and the same at
all corners. The earliest external delay is 0 at each port. All modes are timed with 250 ps of
setup and 50 ps of hold uncertainty and 5% on-chip variation.

.. list-table:: Latest external delay by mode (ns)
   :header-rows: 1
   :widths: 46 30 24

   * - Ports
     - ``func`` and ``bist``
     - ``shift`` and ``capture``
   * - ``link_data``, ``link_valid``, ``link_frame_start`` (in)
     - 3.7
     - 16.0
   * - ``cand_data``, ``cand_valid`` (out)
     - 4.2
     - 16.0
   * - ``enable`` (in)
     - 4.5
     - 16.0
   * - ``bist_*`` inputs
     - 3.3
     - 16.0
   * - ``bist_read_data`` (out)
     - 3.3
     - 16.0
   * - ``scan_in`` (in), ``scan_out`` (out)
     - 3.327 (40% of the period)
     - 16.0
   * - ``scan_enable``, ``scan_mode``
     - held low
     - both held high in ``shift``; ``scan_mode`` high and ``scan_enable`` low in ``capture``
   * - ``rst_n``
     - asynchronous
     - 16.0

``func`` and ``bist`` run at 8.3167 ns, with ``bist_enable`` also held high in ``bist``.
``shift`` and ``capture`` run at 40 ns, with ``bist_enable`` also held low in ``capture``. In ``func``
and ``bist`` ``rst_n`` reaches only the reset synchronizer, and its wire is bounded to one period.
In ``shift`` and ``capture`` it acts directly, because ``scan_mode`` bypasses the synchronizer. No
sign-off mode times an edge of ``scan_enable`` or ``scan_mode``. Change ``scan_mode`` only while
``clk`` is stopped. ``scan_enable`` may change between the last shift edge and the capture edge, and
back after it, within the 40% budget of the other ports (see Scan).

.. list-table:: Worst port slack in func (ns, run 38)
   :header-rows: 1
   :widths: 46 27 27

   * - Ports
     - Setup at slow
     - Hold at fast
   * - ``link_*``
     - 1.910
     - 0.064
   * - ``cand_*``
     - 2.305
     - 0.238
   * - ``enable``
     - 0.837
     - 0.421
   * - ``bist_*`` inputs
     - 2.935
     - 0.091
   * - ``bist_read_data``
     - 3.758
     - 0.137
   * - ``scan_in``
     - 2.495
     - 0.045
   * - ``scan_out``
     - 2.200
     - 0.191

The table comes from the hand-off reports of run 38, which time the final layout with its
extracted parasitics one corner at a time. The ``enable`` port has the least setup slack because
its branch reaches the candidate valid registers at the east end of the spine (Hand-off views).
``rst_n`` meets its one-period bound in ``func`` with 7.246 ns to spare. The ``bist`` mode gives
the same figures. In ``shift`` and ``capture`` every port group has at least 15.473 ns of setup
slack at slow (``rst_n``), and the removal of ``rst_n`` at the synchronizer has +0.276 ns at fast.
``capture`` adds no port path that ``func`` and ``shift`` do not already bound. The worst path of
each mode and corner is in runs/reports/paths_tau_block_38.txt.


Reset and enable
================

``rst_n`` is active low and resets the block at once, without a clock, except for the registers
that steer the SRAM pins, which clear at the edges of ``clk`` in reset so that no SRAM address or
data pin moves at the assertion. After power-up, hold ``rst_n`` low across at least one rising edge
of ``clk``. Every SRAM enable pin falls at the assertion, and no word is written while the reset
lasts. Each block releases the reset through its two-flop synchronizer, just after the second
rising edge of ``clk`` after ``rst_n`` rises (edge R), and its port registers first take their
inputs at edge R + 1. No port
accepts a transfer while the block is in reset. ``cand_valid`` is then low, ``bist_read_data`` is
0 and ``cand_data`` is not reset. The latency of a crossing counts from its link's frame start and
not from reset. Four blocks that leave reset in different cycles therefore still deliver each
crossing at the same latency.

After reset the pipeline is frozen until ``enable`` is taken high at edge R + 1 or later.
``enable`` is taken into ``enable_q`` at each edge. While it is low the pipeline, the read pointers
and the SRAM reads hold from the next edge on, and the link writers and the configuration keep
running. Hold ``enable`` low while you load the configuration over link 0. After each rise of
``enable_q`` the read side aligns once all eight links have counted 42 frame boundaries. No
candidate leaves for at least 42 crossings (126 cycles), and ``cand_valid`` is low in frozen
cycles. The exact edges are given in the interface description (Enable, Reset) and the
specification (Freeze and resume).


Scan
====

Scan is full, with mux-D scan flip-flops on 16 chains, each on a pair of block ports. A chain shifts
one bit at each rising edge of ``clk`` while ``scan_mode`` and ``scan_enable`` are high, and no
chain inverts.

.. list-table:: Scan chains of the final netlists (runs 21, 24, 26 to 28, and 30 to 32)
   :header-rows: 1
   :widths: 40 20 40

   * - Chain n (``scan_in[n]``, ``scan_out[n]``)
     - Flip-flops
     - Contents
   * - 0
     - 530
     - The top's registers
   * - 1
     - 531
     - The top's registers
   * - 2
     - 530
     - The top's registers
   * - 3
     - 528
     - The top's registers
   * - 4 + 2t + j, for t = 0 to 5 and j = 0 or 1
     - 1,134 each
     - Chain j of ``u_tile<t>``
   * - All 16
     - 15,727
     -

To shift the chains:

#. Stop ``clk``, and hold ``rst_n``, ``enable``, ``bist_enable`` and the link inputs low.
#. With ``clk`` still stopped, raise ``scan_mode``, then ``rst_n``, then ``scan_enable``. With
   ``scan_mode`` high, ``rst_n`` bypasses the synchronizer and acts on the control registers at
   once, so it must stay high while the chains shift. Changing ``scan_mode`` with the clock stopped
   and ``rst_n`` low keeps the switch of the bypass out of any clock edge.
#. Run ``clk`` at a period of 40 ns or longer. Change ``scan_in[n]`` after each rising edge, no
   earlier than the block's mean clock arrival and no later than 16 ns after it, and take
   ``scan_out[n]`` after the edge. A bit presented before edge k leaves a chain of L flip-flops on
   ``scan_out`` after edge k + L - 1.
#. A full load takes 1,134 edges (45.4 us at 40 ns), set by the tile chains. To load all 16 chains
   in one pass, lead each of the top's chains with 1,134 - L padding bits (603 to 606).
#. Stop ``clk`` before you lower ``scan_enable`` and ``scan_mode``.
#. To leave scan, hold ``rst_n`` low, lower ``scan_mode``, give at least two edges of ``clk`` with
   ``rst_n`` still low, then release ``rst_n`` and load the configuration again. The chains leave
   every control register holding pattern bits. ``rst_n`` clears most of them at once, and the two
   edges clear the link writers' location and the BIST mode registers. BIST_EN can follow a pattern
   bit when ``scan_mode`` falls and falls again at the second edge, with every SRAM enable pin low
   at each edge in reset.

To capture a pattern, keep ``scan_mode`` high between the load and the unload and give one capture
edge at the 40 ns scan period:

#. After the last shift edge of the load (edge C - 1), lower ``scan_enable`` no later than 16 ns after
   the block's mean clock arrival. Keep ``bist_enable`` low, and hold ``rst_n`` high unless the
   pattern resets the control registers, which ``rst_n`` then does at once.
#. Present the pattern's values on the functional inputs within the same 16 ns.
#. Give the capture edge C 40 ns after edge C - 1. Every scan flop takes its functional input, and
   every clock gate passes the edge only where its enable is high.
#. Raise ``scan_enable`` no earlier than the mean clock arrival of edge C and no later than 16 ns
   after it, and unload the chains from edge C + 1 on. Each chain's first ``scan_out`` bit after
   edge C is the captured state of its last flip-flop.

The SRAM macros are not accessed while ``scan_mode`` is high. Each of their A_MEN, B_MEN,
A_BIST_MEN, B_BIST_MEN, A_BIST_EN and B_BIST_EN pins is driven by its functional signal and not
``scan_mode`` (specification, SRAMs in scan), so shift and capture edges neither write nor read an
array, and BIST_EN stays low. The words in the macros survive a scan load, the capture edge and the
unload, and no word is written during the reset that ends scan. From edge R + 1 the link writers
write zero words (type 2) again, one a cycle from word 0 of every macro, until BIST or the links take
over, so enter BIST within a few cycles of the release if you want to read the words back.

Each macro's ``B_DOUT`` holds the last word read before ``scan_mode`` rose. The read capture
registers beside the macros take that word at a capture edge where their gate is open, so treat
``B_DOUT`` as unknown in a pattern unless you know the last read before scan, which after power-up
you do not, and the capture registers loaded from it likewise. Everything else in a pattern is
logic of the chains and the ports. Change ``scan_mode`` only as the sequence above gives it: raise
it with BIST inactive and ``rst_n`` low, and lower it with ``rst_n`` low, because BIST_EN follows
``scan_mode`` without the datasheet's guard cycles (interface description, Scan).

The ``capture`` mode times these paths at slow, typical and fast, with 250 ps of setup and 50 ps of
hold uncertainty and 5% on-chip variation. The edges of ``scan_enable`` are timed only in the
hand-off reports of that mode, with its case analysis lifted (``scan_enable, untied``). Setup in
``capture`` is loose, and the mode is there for hold at the fast corner on the capture edge and for
the recovery and removal of ``rst_n``. In runs 21, 24, 26 to 28, 30 to 32, 34 and 38 the scan shift
testbench drove a walking one and then as many pseudo-random bits as the chain holds through each
chain of the final netlists of both levels, 2,276 edges in all, and all 16 passed. The equivalence proofs hold scan
off. The scan run (scripts/scan_run.py) fills every macro through the BIST port and the links,
enters scan by the sequence above, loads a random pattern into every chain, gives a capture edge,
unloads, leaves scan and reads every word back through the BIST port. It requires every MEN pin low
and BIST_EN steady at each edge in scan, every word kept and the writers' zero words after the exit,
and it fails on copies of the netlist in which one macro's A_MEN or B_BIST_EN is not forced. On the
final top of run 38 it passed 108,912 pin-edge checks in 2,269 scan clocks and read 4,096 words
back, and the copies failed with 212 MEN pin-edges high and 1,145 BIST_EN changes.


BIST
====

The BIST port reaches each word of the eight SRAMs and the captured link write pointers, for a
memory test and for the spy readout of the 128 crossings behind the alignment span. It is timed in
the ``bist`` mode at the functional period. To use it:

#. Raise ``bist_enable`` so that it is taken high at edge E. The block stops its functional
   writes, unframes the links, clears alignment and captures each link's write pointer. The
   requests taken at edges E and E + 1 fall in the guard and are ignored.
#. From edge E + 2 on, present at most one write and one read at each edge. A write taken at edge n
   is performed at edge n + 1 in each SRAM whose bit is set in ``bist_write_select``. A read
   taken at edge n with ``bist_read_select`` 0 to 7 returns that SRAM's word on
   ``bist_read_data`` after edge n + 3, and a read with 8 to 15 returns the captured pointer of
   link (select - 8) in bits 8:0.
#. Never read a word in the cycle in which you write it, because the SRAM then returns undefined
   data.
#. Lower ``bist_enable`` so that it is taken low at edge X. The last request performed is the one
   taken at edge X - 1. A frame start taken at edge X + 2 or later frames its link again, and
   candidates return once the read side has aligned, 42 crossings later at the earliest.

To read link l's buffer in crossing order, read its pointer p_l and take f = p_l / 3 (integer
division). Frame (f - j) mod 170, at word addresses 3 x frame to 3 x frame + 2, holds the link's
j-th newest complete frame, and j = 42 to 169 is the spy window. The guard keeps the MEN pins of
the SRAMs low across each change of BIST_EN, as the macro datasheet requires. The edge timing is
given in full in the interface description (BIST port) and the specification (BIST and spy
readout).


Spare cells
===========

Both levels carry groups of spare cells for fixes that change only the metal layers. A group is a
set of unconnected kit cells placed together at a fixed site, with its own tie cells. Every input
is tied (low, except the flip-flop's reset, which is tied high), no output has a load, and the
gates and ties are dont_touch. The flip-flop is not dont_touch, and its clock is tied low, so it is
on no clock tree and on no scan chain. The cells of group N are named ``spare_N_<role>``, and its
ties ``spare_N_tie_lo_<k>`` and ``spare_N_tie_hi_0``, each driving at most eight inputs.

.. list-table:: Cells of a spare group
   :header-rows: 1
   :widths: 30 30 40

   * - Roles
     - Cell
     - Notes
   * - ``nand2_0``, ``nand2_1``
     - ``sg13g2_nand2_1``
     -
   * - ``nor2_0``, ``nor2_1``
     - ``sg13g2_nor2_1``
     -
   * - ``and2``, ``or2``
     - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     -
   * - ``a21oi``, ``o21ai``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     -
   * - ``mux2``, ``xor2``
     - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     -
   * - ``inv_0``, ``inv_1``, ``buf``
     - ``sg13g2_inv_1``, ``sg13g2_buf_4``
     -
   * - ``flop``
     - ``sg13g2_sdfrbp_1``
     - D, SCD, SCE and CLK tied low, RESET_B tied high
   * - ``diode``
     - ``sg13g2_antennanp``
     - For an antenna fix on a rerouted net
   * - ``a_men``, ``b_men``, ``a_bist_en``, ``b_bist_en``, ``a_bist_men``, ``b_bist_men``
     - ``sg13g2_nor2b_1``
     - Macro groups only, one for each enable pin of the group's SRAM (Y is B_N and not A)
   * - ``tie_lo_0`` to ``tie_lo_3`` (to ``tie_lo_5`` in a macro group), ``tie_hi_0``
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - Eight loads at most

A plain group has 20 cells in about 234 um2 over two rows, about 31 um long. A macro group has 28
cells in about 303 um2 over three rows.

In the tile, 36 plain groups stand on a 6 x 6 grid over the core, 142.96 um apart in x and 143.01 um
in y, so that every cell lies within about 100 um of a group. Group 6r + c is in row r and column c,
counted from the south-west corner. They take 8,424 um2, 1.1% of the core.

.. list-table:: Spare groups of the top (run 38)
   :header-rows: 1
   :widths: 15 15 70

   * - Groups
     - Kind
     - Place
   * - 0 to 7
     - macro
     - Group k stands in the logic channel of ``u_sram<k>``, with its centre 25 um out from the macro's pin
       edge and level with its six enable pins (y 1,417.5 um in the north bank, 570.8 um in the south bank)
   * - 8 to 17
     - plain
     - Along the middle of the spine (y 994.1 um), about 390 um apart from x 184 um to x 3,696 um
   * - 18
     - plain
     - At the collector's output registers (``cand_data``, ``cand_valid``), at the east end of the spine
   * - 19
     - plain
     - At the configuration registers (``cfg_*``, ``min_score``, ``delay``)
   * - 20
     - plain
     - At the ingress registers of the links, at the west end of the spine
   * - 21
     - plain
     - At ``enable_q`` and the reset synchronizer (y 740.9 um)

The spare inventory lists every spare cell of a level with its group, kind, cell, origin in
microns, orientation and placement status. ``make views`` writes it from the final database as
build/views/<level>/<level>_spares.csv, beside a picture of the level with each group framed
(<level>_spares.png, macro groups in cyan). The inventories of the release are committed in
doc/spares. To find the cells that a fix can use near a point, filter the inventory of the level
by distance from the point, and take the group's cells by role.

A metal-only fix disconnects a spare input from its tie and connects it to the logic, and connects
the spare's output in place of the driver that it replaces. Keep the spare's placement and
orientation. ``make spare-check`` runs scripts/check_spares.tcl against the inventory of the
placement stage, which fails on a spare that moved, an input that is not tied or an output with a
load. A fix lists the spares that it used, and with that list (``SPARE_USED``) the check passes only
when exactly those spares are connected and every other one is as placed. The inventory's last
column, ``used``, marks them. eco/README.md describes how such a fix is made and checked.

Every spare of both levels is free in release 1.6. Release 1.5's ECO used 60 spares of its top (the
six nor2b gates and the buf_4 of every macro group, the buf_4 of spine group 9, and the diodes of
groups 2, 3 and 21), which doc/spares/tau_block_eco.csv lists for that top.

A tile group serves the logic around it only if logic stands near it. scripts/spare_distance.tcl
gives each group's distance to the nearest logic cell, edge to edge, ties, fill and diodes left
out (``make spare-distance``). On the tile of run 32, 31 of the 36 groups touch logic and group 18
stands 9.1 um from it. Four groups in the north row stand apart from the logic, in the nearly empty
north corners of the core, so a fix there needs longer wires. Group 6r + c is in row r and
column c.

.. list-table:: Tile spare groups, distance to the nearest logic cell in um (run 32)
   :header-rows: 1
   :stub-columns: 1

   * - Row (y of centre)
     - Column 0
     - Column 1
     - Column 2
     - Column 3
     - Column 4
     - Column 5
   * - 5 (797.6)
     - 83.2 (group 30)
     - 33.6 (group 31)
     - 0.0 (group 32)
     - 0.0 (group 33)
     - 74.2 (group 34)
     - 117.2 (group 35)
   * - 4 (653.9)
     - 0.0 (group 24)
     - 0.0 (group 25)
     - 0.0 (group 26)
     - 0.0 (group 27)
     - 0.0 (group 28)
     - 0.0 (group 29)
   * - 3 (510.3)
     - 9.1 (group 18)
     - 0.0 (group 19)
     - 0.0 (group 20)
     - 0.0 (group 21)
     - 0.0 (group 22)
     - 0.0 (group 23)
   * - 2 (370.4)
     - 0.0 (group 12)
     - 0.0 (group 13)
     - 0.0 (group 14)
     - 0.0 (group 15)
     - 0.0 (group 16)
     - 0.0 (group 17)
   * - 1 (226.8)
     - 0.0 (group 6)
     - 0.0 (group 7)
     - 0.0 (group 8)
     - 0.0 (group 9)
     - 0.0 (group 10)
     - 0.0 (group 11)
   * - 0 (83.2)
     - 0.0 (group 0)
     - 0.0 (group 1)
     - 0.0 (group 2)
     - 0.0 (group 3)
     - 0.0 (group 4)
     - 0.0 (group 5)

The four groups apart from the logic are group 30 (83.2 um from the flip-flop
``u_cross_multiply.partial_high[103]``), 31 (33.6 um), 34 (74.2 um) and 35 (117.2 um from the
buffer ``wire6063``).


Hand-off views
==============

The hand-off set is both levels' views from ``make views`` (build/views). The GDS and the parasitics
are those that the sign-off read, and the netlists and the SDC of each mode are written from the
same final databases and constraint files. The set also holds each level's spare inventory and a
picture of the spare groups. The table below gives the sign-off results of run 38.

Each Liberty view is written with one corner loaded and then calibrated: every arc is moved onto
the worst figure that the block's own extracted timing gives in any mode, under the sign-off
libraries and derates. One table serves both edges of an arc, so the slow view follows the latest
paths and the fast view the earliest. Every output leaves its register through buffers only, so
one table holds each: the view check requires it of ``cand_data`` and ``cand_valid``. It found the
other side optimistic by at most 0.1 ps there in run 28, and by up to 0.7 ps on four ``cand_data``
edges in run 30, whose data registers stood up to 410 um from their pins. From run 31 those
registers are placed at their pins, and the check passes with every figure within 0.5 ps (runs 31
and 32). In releases 1.0 and 1.1 ``cand_valid[3:0]``
passed an AND gate after their registers, and their slow view was optimistic for hold by up to
1.70 ns and their fast view for setup by up to 0.81 ns.

The ``enable`` port's net also feeds the branch that takes the port to the candidate valid
registers. In run 28 a ``sg13g2_buf_8`` drove that branch from the pin, whose capacitance in the
views is 12.7 fF at slow (3.8 fF in releases 1.0 and 1.1, which had no such branch). The port's
4.5 ns input budget is the same; the branch met it by +0.69 ns inside the block in the trial
before run 26.

.. list-table:: Hand-off set
   :header-rows: 1
   :widths: 20 30 50

   * - View
     - Contents
     - Checked by the sign-off groups
   * - GDS
     - The block with the tiles' and the kit's SRAM layouts
     - In run 38 ``drc`` found no violation in the top with the kit's deck, and ``lvs`` found
       the GDS equal to the database with no fault at a macro's edge. The tile's inside is checked
       by the tile's sign-off, which passed in run 38.
   * - LEF
     - Outline, signal and supply pins, obstructions
     - Written from the final database. At your level ``macros`` compares it with the Liberty and
       the model, and ``lvs`` checks the pins at the block's edge.
   * - Liberty at slow, typical and fast
     - The block's port timing, one corner a view
     - Compared with the block's timing on its extracted parasitics at the same corner by the
       project's view check, which fails on any optimism beyond 0.5 ps, and on any candidate output
       that one table cannot hold.
       Sign-off does not judge a hardened block's Liberty against its layout.
   * - Netlists of ``tau_block`` and ``tau_tile``
     - The final netlist of each level
     - In run 38 ``equiv`` proved the top equal to the RTL's netlist with ``scan_enable`` and
       ``scan_mode`` held at 0, ``rtl`` matched the RTL, ``gatesim`` passed all bench runs and
       ``structure`` passed. The project's scan shift passed on all 16 chains, each of release
       1.3's length, with the spare flops counted apart, and the scan run passed.
   * - SPEF of both levels at slow, typical and fast
     - Extraction of the final layouts
     - In run 38 ``parasitics`` found every loaded net of the top annotated at all three
       corners, and ``corners`` passed. The tile's file is read under each of ``u_tile0`` to
       ``u_tile5``.
   * - SDC for ``func``, ``shift``, ``bist`` and ``capture``
     - The block's constraints by mode
     - In run 38 ``sdc``, ``constrained`` and ``exceptions`` passed on the top, with no target
       eased, nothing unconstrained and a reason for each of the 12 exceptions. ``slack`` was met in
       all modes and corners, with setup +0.120 ns and hold +0.045 ns.

The timing reports of the hand-off set count antenna diodes among a pin's loads, so they list
drivers of the top over the kit's fanout limit of 8. In run 38 there are seven, from ``place4530``
with 17 pins (7 of them cells, the rest diodes) to ``place4455``, ``place4964`` and
``reset_branch_7`` with 9. The top's ECO no longer adds a fanout buffer where only
diodes exceed the limit. Without the diodes every driver is within the limit, and the sign-off's
``electrical`` check, which leaves diodes out, passes.

Your sign-off times the block by its Liberty and therefore leaves out the paths inside it. The
project's flat timing check (scripts/flat_timing.tcl) times them with the netlists and parasitics
of both levels and the nets across the tiles' edges annotated whole, and in run 38 setup
(+0.120 ns at slow) and hold (+0.032 ns at fast) are met in all four modes. Flat timing refers the
outputs to the register nearest the mean of the whole hierarchy, which is clocked about 0.1 ns
after the top's own reference at fast, so output hold reads that much less there than at the top
(+0.032 against +0.137 ns at ``bist_read_data[15]``). The ``levels`` check of your sign-off needs a
PASS from the block's whole run on the same GDS and RTL, which run 38 gave (SIGNOFF PASS with 30
checks passed, and 31 under the release bars).


Open items
==========

The tile of run 38 is release 1.5's, and its thinnest margin is its setup (+0.041 ns). The top's
thinnest margins are its hold (+0.045 ns at fast), flat hold (+0.032 ns) and the latest tile port
register, 0.436 ns from the mean at slow against 0.5 ns. The SRAM macros are not accessed in scan
and keep their contents, but their ``B_DOUT`` and the capture registers loaded from it stay unknown
to a pattern (Scan). The edges of ``scan_enable`` are timed only in the hand-off reports, and
``scan_mode`` is a constant in every mode, so its change must follow the sequence in Scan. Every
spare of both levels is free.

The block's LEF carries antenna gate and diffusion areas on its pins, but the tile's abstract that
the top was built with carries none, so the top's antenna repair and the sign-off's antenna check
did not see the gates behind the tiles' inputs. A stricter copy of the kit's antenna deck finds one
such net in run 38's GDS at a ratio of 239.5 against the limit of 200 (``u_tile0``'s
``row_data[38]``), while the kit's own deck passed on run 37's GDS, which run 38 repeats. If your
flow runs a stricter antenna deck on the whole chip, expect that net. On the main line, which is not
released, the block's LEF gives each pin the gate area and its drivers' diffusion area but no antenna
diode's, since the router may join a diode above the pin's metal, and the stricter deck's worst gate
in run 43 is an input inside ``u_sram3`` at 229.4.
