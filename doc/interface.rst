==================================
Supercell tau classifier interface
==================================

``tau_block`` is a single-clock block. Every port except ``rst_n`` is synchronous to the rising
edge of ``clk``. Every input except ``rst_n``, ``scan_enable`` and ``scan_mode`` is taken by a port
register, and a value that you present in the cycle before edge n is taken at edge n. Every output
comes from a register through buffers only. ``cand_valid`` is low in every cycle in which
``enable_q`` is low: its register samples the ``enable`` port at the same edge as ``enable_q``
(specification, Candidate output registers). The data formats and the processing are given in
the specification.


Block ports
===========

.. list-table:: ``tau_block``
   :header-rows: 1
   :widths: 22 6 7 8 14 43

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     - south
     - 
     - Clock, 8.3167 ns in ``func`` and ``bist``, 40 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - south
     - asynchronous
     - Reset, active low
   * - ``link_data``
     - in
     - 256
     - west
     - input 3.7 ns
     - Word of link l in bits 32l+31:32l
   * - ``link_valid``
     - in
     - 8
     - west
     - input 3.7 ns
     - Bit l: link l carries a word
   * - ``link_frame_start``
     - in
     - 8
     - west
     - input 3.7 ns
     - Bit l: the word of link l is word 0 of a frame (counts only with ``link_valid[l]``)
   * - ``cand_data``
     - out
     - 128
     - east
     - output 4.2 ns
     - Candidate word of slot k in bits 32k+31:32k, slot 0 best
   * - ``cand_valid``
     - out
     - 4
     - east
     - output 4.2 ns
     - Bit k: slot k holds a candidate of the crossing just finished
   * - ``enable``
     - in
     - 1
     - south
     - input 4.5 ns
     - Global enable, low freezes the pipeline and the read side
   * - ``bist_enable``
     - in
     - 1
     - south
     - input 3.3 ns
     - BIST mode
   * - ``bist_write_enable``
     - in
     - 1
     - south
     - input 3.3 ns
     - BIST write request
   * - ``bist_write_select``
     - in
     - 8
     - south
     - input 3.3 ns
     - Bit l: write macro l (several bits may be set)
   * - ``bist_write_address``
     - in
     - 9
     - south
     - input 3.3 ns
     - Word address of the write
   * - ``bist_write_data``
     - in
     - 32
     - south
     - input 3.3 ns
     - Write data
   * - ``bist_read_enable``
     - in
     - 1
     - south
     - input 3.3 ns
     - BIST read request
   * - ``bist_read_select``
     - in
     - 4
     - south
     - input 3.3 ns
     - 0 to 7 read macro l, 8 to 15 read the captured write pointer of link (select - 8)
   * - ``bist_read_address``
     - in
     - 9
     - south
     - input 3.3 ns
     - Word address of the read
   * - ``bist_read_data``
     - out
     - 32
     - south
     - output 3.3 ns
     - Read data, or the captured pointer in bits 8:0 with bits 31:9 zero
   * - ``scan_enable``
     - in
     - 1
     - south
     - 40% of period
     - Scan shift, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - south
     - 40% of period
     - Scan test mode, bypasses the reset synchronizer and holds the SRAMs idle
   * - ``scan_in``
     - in
     - 16
     - south
     - 40% of period
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - 40% of period
     - Scan chain outputs

The budgets are the latest external delays in ``func`` and ``bist``, counted from the mean clock
arrival of the block's registers and the same at every corner. In ``shift`` every
port has 40% of the 40 ns period. The inputs are driven by ``sg13g2_buf_4`` (``clk`` by
``sg13g2_buf_8``) and every output drives 20 fF.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 40 60

   * - Block ports
     - Chain
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - The top's own four chains
   * - ``scan_in[4+2t+j]``, ``scan_out[4+2t+j]``
     - Chain j (0 or 1) of ``u_tile<t>``, on its ``scan_in[j]`` and ``scan_out[j]``


Tile ports
==========

Every port of ``tau_tile`` is on its spine edge, which is the south edge in R0. The top drives six
instances ``u_tile0`` to ``u_tile5`` with the same bus and ties ``tile_column`` of ``u_tile<t>`` to
t. The parameter TREES sets the number of trees (3 to 6). The budget is the part of the period
spent outside the tile.

.. list-table:: ``tau_tile``
   :header-rows: 1
   :widths: 18 6 7 20 49

   * - Port
     - Dir
     - Width
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - Clock
   * - ``rst_n``
     - in
     - 1
     - 3.5 ns
     - The top's synchronized reset, active low
   * - ``enable``
     - in
     - 1
     - 3.5 ns
     - The top's ``enable_q``, low freezes every pipeline register
   * - ``row_data``
     - in
     - 256
     - 5.5 ns
     - The eight link words of one row as read, link l in bits 32l+31:32l, type bits included
   * - ``row_valid``
     - in
     - 1
     - 5.5 ns
     - ``row_data`` holds an aligned row
   * - ``row_index``
     - in
     - 2
     - 5.5 ns
     - Phi row of ``row_data``, 0 to 2
   * - ``cfg_write``
     - in
     - 1
     - 4.5 ns
     - Register write strobe
   * - ``cfg_address``
     - in
     - 8
     - 4.5 ns
     - Register address, taken only with ``cfg_write`` high
   * - ``cfg_data``
     - in
     - 16
     - 4.5 ns
     - Register data
   * - ``tile_column``
     - in
     - 3
     - static
     - Column scored by the tile, tied at the top
   * - ``seed_data``
     - out
     - 32
     - 5.5 ns
     - Seed word
   * - ``seed_valid``
     - out
     - 1
     - 5.5 ns
     - The seed is a local maximum with Et above zero that passes isolation, in a valid row
   * - ``scan_enable``
     - in
     - 1
     - 40% of period
     - Scan shift, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - 40% of period
     - Scan test mode
   * - ``scan_in``
     - in
     - 2
     - 40% of period
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 2
     - 40% of period
     - Scan chain outputs

The tile zeroes the Et of every word on ``row_data`` whose type is not 0. Its latency from
``row_data`` to ``seed_data`` is given in the specification (Pipeline and latency). Rows come as
whole crossings, rows 0, 1 and 2 with ``row_valid`` high in consecutive enabled cycles, as the top
always sends them. For any other sequence (a row 0 or 1 not followed by the next row in the next
enabled cycle, or rows out of order) ``seed_valid`` and ``seed_data`` are undefined.


Cycle timing
============

Ingress
-------

The ingress register takes ``link_data``, ``link_valid`` and ``link_frame_start`` at every edge.
Whether and where the word is written is set by
the link's framing state (see Link buffering in the specification). A word taken while BIST is
active or in the exit guard is not written, and the write location holds.

A type-1 word on link 0 with ``link_valid[0]`` high is a configuration write. For a word taken at
edge P, the top's own register is written at edge P + 1. The tile write bus (``cfg_write``,
``cfg_address``, ``cfg_data``) is also registered at edge P + 1 and reaches all six tiles in the
same cycle, and the tile register is written at edge P + 2.

Candidates
----------

The candidate output register loads once per output crossing, at the edge given by the port to
port latency in the specification (Pipeline and latency). ``cand_valid`` is high for the one cycle
after that edge and low again after the next edge, so it is high in at most one cycle of every
three. It is low in every cycle in which ``enable_q`` is low and while the block is in reset.
``cand_data`` changes only at the output edge of a crossing, when its unfilled slots become 0, and
holds in between. At the output edge of a crossing that a freeze, an unframing or BIST entry drops,
``cand_data`` may change while every valid is low. It is not reset.

Enable
------

``enable`` is taken into ``enable_q`` at every edge. If ``enable`` is taken low at edge n, the
pipeline registers, the read pointers and ``B_CLK`` hold from edge n + 1 on. If it is taken high
again at edge m, they load again from edge m + 1. The cycles between edge n and edge m are frozen
cycles. A freeze clears alignment, and the read side aligns again as given in the specification
(Freeze and resume).

BIST port
---------

The BIST port registers every request. A request taken at edge n is performed by the macros at
edge n + 1 when ``bist_mode`` is high, the guard is low in the cycle between edge n and edge n + 1
and ``scan_mode`` is low. Otherwise it is ignored, except for a read in scan (see Scan).

- A write goes to every macro whose bit is set in ``bist_write_select``.
- A read with ``bist_read_select`` 0 to 7 reads that macro at ``bist_read_address``. With 8 to 15
  it returns the write pointer of link (select - 8) captured at BIST entry.
- ``bist_read_data`` changes at edge n + 3 for a read taken at edge n and holds otherwise. The
  macro word is taken at edge n + 2 by the read side's capture register beside the macro pins and
  selected into ``bist_read_data`` one cycle later, because ``B_DOUT`` arrives too late in the cycle
  (6.62 ns at the slow corner) to cross both banks to the port register.

If ``bist_enable`` is first taken high at edge E, ``A_BIST_EN`` and ``B_BIST_EN`` rise at edge
E + 1. The requests taken at edges E and E + 1 fall in the guard and are ignored, and the first
request performed is the one taken at edge E + 2. If ``bist_enable`` is first taken low at edge X,
the last request performed is the one taken at edge X - 1. BIST_EN falls at edge X + 1, and a
frame start taken at edge X + 2 or later frames its link again. Functional writes stop for the
words taken at edges E to X + 1, because the words taken at edges X and X + 1 still fall in BIST
or in the exit guard.

Scan
----

In ``shift`` mode (``scan_mode`` and ``scan_enable`` high) every chain shifts one bit per rising
edge of ``clk``. ``scan_in`` is taken at the edge and ``scan_out`` changes after it.

In ``capture`` mode (``scan_mode`` high, ``scan_enable`` and ``bist_enable`` low) one rising edge of
``clk`` loads every scan flop from its functional input, with the clock gates following their
enables, and ``rst_n`` acting directly on the reset pins. The capture edge comes one scan period
(40 ns) after the last shift edge. ``scan_enable`` must be low at every scan flop and clock gate
before the capture edge and stay low until the edge has passed.

.. list-table:: ``scan_enable`` around the capture edge C
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Time, from the block's mean clock arrival
   * - ``scan_enable`` falls
     - At or after edge C - 1 and at most 16 ns after it (40% of the period, as for every port)
   * - ``scan_enable`` rises
     - At or after edge C
   * - Other inputs
     - Held, or changed within 16 ns after edge C - 1, as timed in ``capture``

The shift edge after the capture edge unloads the captured state. ``scan_mode`` stays high from the
first shift edge to the last.

No SRAM is accessed while ``scan_mode`` is high, and the words in the macros
survive shift and capture (specification, SRAMs in scan). With BIST active and ``scan_enable`` low,
a BIST read taken at edge n in scan still loads ``bist_read_data`` at edge n + 3, with the word that
the selected macro's ``B_DOUT`` holds, which is the last word read from it before scan.
``scan_mode`` switches ``A_BIST_EN`` and ``B_BIST_EN`` without a guard cycle, so you change it only
as follows:

- Raise ``scan_mode`` while BIST is inactive. If ``bist_enable`` was last taken low at edge X,
  raise it after edge X + 1, when BIST_EN has fallen.
- Lower ``scan_mode`` while ``rst_n`` is low, give at least two edges of ``clk`` with ``rst_n``
  still low, and release ``rst_n`` after them. The last pattern leaves the BIST mode registers in
  any state, so BIST_EN can rise when ``scan_mode`` falls. Every MEN pin stays low while the reset
  lasts, and the second edge clears ``bist_mode``, so BIST_EN falls again with the MEN pins low at
  that edge and the next. The release then takes the synchronizer's two edges (see Reset).


Reset
=====

``rst_n`` asserts the reset at once, without a clock, except in the registers that steer the SRAM
pins, which clear at the edges of ``clk`` in reset (specification, Reset). After power-up, hold
``rst_n`` low across at least one rising edge of ``clk``. The release and the first edge at which a
port takes a value (edge R + 1) are given in the specification (Reset). The table lists what you see
at each port and at the SRAM pins while the block is in reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - In reset
   * - ``link_*``
     - Nothing is taken or written. From the first edge in reset every link is unframed with its
       next location at (0, 0)
   * - ``enable``
     - ``enable_q`` is low and the pipeline is frozen until ``enable`` is taken high at edge R + 1
       or later
   * - ``bist_*``
     - Requests are ignored and ``bist_read_data`` is 0. A read in flight is cancelled, even by a
       reset pulse shorter than a cycle with ``scan_mode`` high. BIST ends as when ``bist_enable``
       falls, with BIST_EN falling at the second edge in reset
   * - SRAM pins
     - Every MEN pin is low from the assertion, so no word is written. The address and data pins
       change only at clock edges, never at the assertion
   * - ``cand_valid``
     - Low
   * - ``cand_data``
     - Not reset, unknown until the first candidates leave
   * - Tile ``cfg_write``, ``row_valid``
     - Low
   * - Tile ``seed_valid``
     - Low
   * - Tile configuration registers
     - 0, even while the tile write bus still holds a register's address
   * - ``scan_*``
     - With ``scan_mode`` high the synchronizer is bypassed and ``rst_n`` acts at once

The configuration registers return to the reset values given below.


Configuration registers
=======================

.. list-table:: Configuration word (type 1, link 0)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:30
     - 1
   * - 29:28
     - Target: 0 every tile, 1 the top, 2 and 3 ignored
   * - 27:16
     - Address
   * - 15:0
     - Data

A tile write is accepted only when address bits 11:8 are 0, and the top passes address bits 7:0 to
the tiles. Data bits above a register's field are ignored.

.. list-table:: Tile registers (target 0), tree t at base 0x20 x t
   :header-rows: 1
   :widths: 30 10 10 50

   * - Address
     - Bits
     - Reset
     - Meaning
   * - base + n, n = 0 to 6
     - 15:0
     - 0
     - Threshold of node n, signed
   * - base + 8 + n, n = 0 to 6
     - 2:0
     - 0
     - Feature select of node n
   * - base + 16 + j, j = 0 to 7
     - 7:0
     - 0
     - Leaf j, signed
   * - 0xC0 + i, i = 0 to 5
     - 9:0
     - 0
     - Constant K_i, unsigned

Trees run from 0 to TREES - 1. Addresses of trees at or above TREES and every other address in
0x00 to 0xFF are ignored.

.. list-table:: Top registers (target 1)
   :header-rows: 1
   :widths: 30 10 10 50

   * - Address
     - Bits
     - Reset
     - Meaning
   * - 0x000 + l, l = 0 to 7
     - 5:0
     - 1
     - Alignment delay of link l in crossings, 0 acts as 1 and values above 41 act as 41
   * - 0x010
     - 11:0
     - 0
     - Minimum score, signed

Every other top address is ignored.


Shared addresses and resources
==============================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Port A and port B on one SRAM word in one cycle
     - Cannot happen in functional mode. While aligned, the read pointer of link l trails the link's
       next write location by 3 D_l words or more, one whole frame at least, and both advance by one
       word a cycle. Any event that would change the distance (an unframing, a freeze or BIST
       entry) clears alignment first, and port B does not read while alignment is clear.
   * - BIST write and BIST read of one macro word in one cycle
     - The write is done and the read data is undefined, because the macro has no conflict
       handling. A BIST write and a BIST read of different words do not interact, and their order
       is free.
   * - BIST request in a guard cycle, or while BIST is inactive
     - Ignored. No macro is accessed and ``bist_read_data`` holds.
   * - Configuration write while ``enable`` is high
     - Takes effect at once and can change crossings in flight. Each register acts on the rows
       that reach its stage after the write (K0 to K5 at the cross-multiplies, thresholds and
       selects at the node compares, leaves at the leaf sum, the minimum score at the sort's first
       stage, edge 14 + r of the pipeline table), so one crossing can see parts of both
       configurations. A delay acts only at the next alignment. To avoid mixed crossings, write
       while ``enable`` is low.
   * - Two configuration writes to one register
     - The later write wins.
   * - Write to an unmapped address or to target 2 or 3
     - Ignored. The word is still stored in link 0's buffer, where it counts as zero Et.
   * - Configuration word on links 1 to 7
     - Ignored as a write, stored as a word of zero Et.
   * - Configuration word with ``link_frame_start``
     - It is a register write and word 0 of a frame at the same time, with zero Et.
   * - Frame start in the alignment cycle
     - Counts as the link's last boundary. Its frame is F_l in the read pointer 3((F_l - D_l)
       mod 170).
   * - Frame start in the cycle BIST is entered (taken at edge E)
     - BIST is already active in that cycle, so the word is not written and does not frame the link
       or count as a boundary. The captured write pointer is the next location before that word.
   * - Frame start with ``link_valid`` low
     - Not a frame start. A framed link writes a zero word at its next location.
