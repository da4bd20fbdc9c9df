========================
Supercell tau classifier
========================

The supercell tau classifier finds tau candidates in one phi quadrant of the calorimeter region
of the Level-1 calorimeter trigger ASIC. The ASIC carries four of these blocks, one per quadrant.
Each block takes eight links of supercell Et, buffers and aligns them in eight two-port SRAMs,
scores every seed position of a bunch crossing in six identical classifier tiles and sends the
best four candidates of each crossing to the output sorter.

The block runs on one clock, ``clk``, at 120.24 MHz (8.3167 ns). This is three times the
40.08 MHz bunch clock, which gives three compute cycles per crossing, one for each phi row of the
region. There are no asynchronous clocks. Scan shift uses the same clock port at 25 MHz.

The block is built in IHP SG13G2 as two levels. The tile ``tau_tile`` is hardened once and placed
six times (``u_tile0`` to ``u_tile5``). The top ``tau_block`` contains the ingress, the link
writers, the SRAMs ``u_sram0`` to ``u_sram7`` behind the wrapper ``tau_sram``, the read side, the
configuration decoder, the BIST port, the collector and the six tiles. The ports and registers are
listed in the interface description.

::

   link_data -> ingress -> link writers -> 8 x SRAM -> read side -> row register
                  |                                                    | row_data
                  +-> configuration decoder -> cfg bus --+             v
                                                         +-> 6 x tau_tile -> collector -> cand_data


Region and link data
====================

The region is 6 eta columns by 3 phi rows by 4 depth layers, or 72 supercells per crossing.
Layers 0, 1 and 2 are electromagnetic (front, middle and back) and layer 3 is hadronic.

Each link delivers a frame of three 32-bit words per crossing, one word a cycle, and marks the
first word of the frame with ``link_frame_start``. Word w of a frame belongs to phi row w. Slot k
of link l carries supercell i = 3l + k of that row, which lies in column i / 4 (integer division)
and layer i mod 4. The eight words of one cycle therefore form one row of 6 columns by 4 layers.

.. list-table:: Link word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:30
     - Type: 0 supercell data, 1 configuration, 2 and 3 reserved
   * - 29:20
     - Et of slot 2, unsigned
   * - 19:10
     - Et of slot 1, unsigned
   * - 9:0
     - Et of slot 0, unsigned

A word whose type is not 0 contributes zero Et in all three slots. The zero word is
``0x8000_0000`` (type 2). The link writers store it wherever no data word is due. Configuration
words on links 1 to 7 are treated as non-data words and are otherwise ignored.

Every (column c, row r) position is a seed, 18 per crossing, with the seed index 6r + c (0 to 17).
Tile t scores the seeds of column c = t, one row per cycle, and receives t on its ``tile_column``
input.


Seed classification
===================

Windows and clipping
--------------------

Every window spans rows r - 1 to r + 1 around the seed at (c, r). Et(c, r, L) reads zero for any
position outside columns 0 to 5 or rows 0 to 2, which clips the windows at the region edge.

.. list-table::
   :header-rows: 1
   :widths: 20 25 20 35

   * - Window
     - Columns
     - Layers
     - Used for
   * - seed
     - c
     - 1
     - seed Et, local maximum
   * - core
     - c - 1 to c + 1
     - 0 to 2
     - core sum
   * - wide
     - c - 2 to c + 2
     - 0 to 2
     - wide sum
   * - hadronic
     - c - 1 to c + 1
     - 3
     - hadronic sum

Seed Et is the raw 10-bit middle-layer value Et(c, r, 1).

Layer weights
-------------

The window sum S_L of each layer is exact and unweighted. Each sum is then multiplied by a fixed
weight in units of 1/8, written as a signed-digit constant of at most three nonzero digits, which
costs at most two shift-and-add steps (Design of Multiplier-less Continuously Variable Bandwidth
Sharp FIR Filters using Modified Gravitational Search Algorithm, Section 4).

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 45

   * - Layer
     - W_L
     - Gain
     - Signed digits
   * - 0 front
     - 10
     - 1.25
     - 2^3 + 2^1
   * - 1 middle
     - 8
     - 1.0
     - 2^3
   * - 2 back
     - 14
     - 1.75
     - 2^4 - 2^1
   * - 3 hadronic
     - 11
     - 1.375
     - 2^3 + 2^1 + 2^0

No shift follows the weighting, and every weighted sum is in units of one eighth of the Et LSB.

Adder tree and saturation
-------------------------

Column sums, window sums and weighted layer sums are reduced in a balanced adder tree with a
register after each level. Both operands of every adder then arrive in the same cycle, as in the
adder tree of the paper on a pipelined 41-tap FIR compensation filter for a delta-sigma modulator
ADC (Section 3.5, Adder Tree). The four energy sums saturate at 16 bits unsigned, with
sat16(x) = min(x, 65535):

.. code-block:: text

   core     = sat16(W0*S0core + W1*S1core + W2*S2core)
   wide     = sat16(W0*S0wide + W1*S1wide + W2*S2wide)
   hadronic = sat16(W3*S3had)
   total    = sat16(core + hadronic)

Note that ``total`` is the sum of the already saturated ``core`` and ``hadronic``. Because the
wide window contains the core window and both saturate at the same bound, wide >= core always
holds.

Cross-multiplies and features
-----------------------------

Three features compare two sums by cross-multiplying them with the configured unsigned 10-bit
constants K0 to K5 instead of dividing. The six products are exact, and so is their difference.
The difference is shifted right arithmetically by 10 bits (floor division by 1024) and saturated
to signed 16 bits by sat_s16, which clamps to -32768 to 32767.

.. list-table:: Features (signed 16 bit)
   :header-rows: 1
   :widths: 10 25 65

   * - Index
     - Name
     - Value
   * - 0
     - core fraction
     - sat_s16((core*K0 - wide*K1) >>> 10)
   * - 1
     - hadronic leakage
     - sat_s16((hadronic*K2 - total*K3) >>> 10)
   * - 2
     - isolation
     - sat_s16(D2 >>> 10), with D2 = (wide - core)*K4 - core*K5
   * - 3
     - core Et
     - min(core, 32767)
   * - 4
     - wide Et
     - min(wide, 32767)
   * - 5
     - hadronic Et
     - min(hadronic, 32767)
   * - 6
     - total Et
     - min(total, 32767)
   * - 7
     - seed Et
     - Et(c, r, 1)

Isolation passes when D2 <= 0. The test uses the exact difference before the shift, so a
difference of exactly zero passes.

Trees and score
---------------

The score comes from TREES depth-3 trees. TREES is a parameter of ``tau_tile`` with a range of
3 to 6. Each tree has seven nodes and eight leaves. Node n compares feature[select_n] with
threshold_n as signed 16-bit values and goes right when the feature is greater. The children of
node n are node 2n + 1 (left) and node 2n + 2 (right). Node n in 3 to 6 reaches leaf 2(n - 3) when
it goes left and leaf 2(n - 3) + 1 when it goes right. Leaves are signed 8-bit values. The score is
the sum of the TREES reached leaves as a signed 12-bit value. It cannot overflow (see Sizes and
margins), and the tile has no saturation logic for it.

Local maximum and seed valid
----------------------------

The seed Et must be a local maximum of the middle layer over the 3 x 3 neighbourhood. Each
neighbour (c + dc, r + dr), with dc and dr in -1, 0, 1 and not both 0, is compared only when it
lies inside the region. Absent neighbours are left out rather than read as zero. The neighbour
index is n = 6(r + dr) + (c + dc), and its Et is the raw middle-layer value. A neighbour of lower
index than the seed requires seed Et > neighbour Et, and one of higher index requires
seed Et >= neighbour Et. Of two equal neighbouring maxima only the one of lower index passes.

The tile raises ``seed_valid`` when all of the following hold:

- the row is valid,
- the seed is a local maximum,
- isolation passes,
- the seed Et is above zero.

The last condition keeps an empty crossing from producing a seed at index 0, whose neighbours all
have higher index and equal Et.

.. list-table:: Seed word and candidate word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:20
     - Score, two's complement
   * - 19:5
     - min(total, 32767)
   * - 4:0
     - Seed index 6r + c


Candidates
==========

The collector receives the seeds of all six tiles, one row per cycle. A seed qualifies when
``seed_valid`` is high, its row is valid (tagged by the top's own delay line), and its score is at
least the configured minimum score, compared as signed 12-bit values.

For each crossing the four qualifying seeds of highest score are placed in slots 0 to 3, slot 0
holding the best. Equal scores go to the lower seed index first. The candidates leave in the cycle
after the crossing's last merge. In that cycle ``cand_valid[k]`` is high for each filled slot k,
and an unfilled slot carries ``cand_data`` 0. In every other cycle ``cand_valid`` is low and
``cand_data`` keeps its value, except at the output edge of a crossing that a freeze, an unframing
or BIST entry drops, where ``cand_data`` may change while every valid is low. A crossing is output
only when its row 2 was valid, because rows are read whole.


Candidate output registers
--------------------------

``cand_data[127:0]`` and ``cand_valid[3:0]`` leave from registers with only buffers between
register and port, so that one clock-to-output table of the block's timing views holds each
output. The four fill registers (``cand_filled``) are the valid registers: at each edge they load

    ``best_valid & {4{final_valid && enable_q && !discard && enable}}``

on the free-running clock, reset by ``reset_n_sync`` like ``enable_q``. ``enable`` is the block's
port itself, which ``enable_q`` takes at the same edge, and the collector receives it as
``next_enable``. An output loaded at the edge that starts a freeze therefore leaves with every valid
low. The enable term runs from the ``enable`` pin on the south edge to the collector at the east end
of the spine, within the port's 4.5 ns input budget. ``output_valid`` is a register off the port's
path: it marks the cycle in which candidates leave, and the collector's simulation check requires
every valid output to fall in such a cycle with ``enable_q`` high.

The 128 data registers are placed against the east edge, level with their pins, before the scan
chains are stitched. Where placement left them, 160 to 410 um from their pins in run 30, each
register drove about 0.05 pF with a 0.32 ns edge. The register's clock-to-output arcs give that
edge slightly different earliest and latest slews, and the output buffer turns the difference into
delay, so the earliest path at the slow corner was up to 0.7 ps faster than the latest one scaled by
the derates, and one table no longer held four outputs. The four valid registers stay where
placement puts them, near the collector, because they run on the free clock, whose leaves do not
reach the east strip.

Releases 1.0 and 1.1 drove ``cand_valid`` from the fill registers through a gate with
``output_valid`` and ``enable_q``, whose earliest and latest paths were 2.0 ns apart. The port
behaviour is the same cycle for cycle: after each edge the valid registers hold what that gated
output showed after the same edge.


Configuration
=============

You configure the block in-band, with type-1 words on link 0. Each word is one register write,
and a packet is a run of such words. A word is decoded when the ingress register takes it with
``link_valid[0]`` high, whether or not the link is framed. The word is also stored in link 0's
buffer like any other word, where it counts as zero Et.

Words for the tiles are passed to all six tiles in the same cycle on a registered write bus
(``cfg_write``, ``cfg_address``, ``cfg_data``). The tiles hold the thresholds, feature selects,
leaves and K0 to K5. The top holds the per-link alignment delays and the minimum score. The word
format and the register map are given in the interface description.

Configuration registers are not pipeline registers. ``enable`` does not freeze them, and a write
takes effect at once. To keep a crossing from mixing two configurations, the control block holds
``enable`` low while it reloads.


Link buffering
==============

Each link owns one ``RM_IHPSG13_2P_512x32_c2_bm_bist`` macro. Port A writes and port B reads.
Words 0 to 509 form a circular buffer of 170 three-word frames, and words 510 and 511 are never
used.

The ingress register takes ``link_data``, ``link_valid`` and ``link_frame_start`` every cycle. A
frame start counts only when ``link_valid`` is high.

Write location
--------------

Each link keeps the location (frame, word) of its last write, with frame 0 to 169 and word 0 to 2.
After reset it is (169, 2), so the next location is (0, 0). The next location is normally the
following word, where word 2 wraps to word 0 of the next frame and frame 169 wraps to frame 0. The
SRAM address of a location is 3 x frame + word.

Framing
-------

A link is unframed after reset. It moves between the two states as follows:

- An unframed link writes a zero word every cycle and advances as above.
- A frame start on an unframed link frames it. That word is written at word 0 of the following
  frame, which skips the rest of the current frame.
- A framed link writes every cycle, the link word where ``link_valid`` is high and a zero word
  where it is low.
- A frame start on a framed link is on a boundary when the next location's word is 0.
- A frame start that is not on a boundary unframes the link. That word is written as a zero word
  at the next location, and the link writes zero words until its next frame start frames it again.

Writing in every cycle, together with the boundary count below, keeps old words from being read
as current data after a valid gap or a misplaced frame start.

Boundary count
--------------

Each link counts the frame boundaries since it was framed, from 0 to 42 with saturation. The count
is 0 at the framing start and goes up by one at each later frame start on a boundary. It is held
at 0 while the link is unframed, while ``enable_q`` is low and while BIST is active. After every
rise of ``enable_q``, every BIST exit and every unframing, 42 further boundaries must therefore
pass on every link before the read side can align. The read pointer lies at most 41 frames behind
the link's last boundary, so the oldest frame it can read begins at the first boundary counted,
whatever the phase of the link against link 0, and every frame read after the alignment was
written after the interruption.


Alignment
=========

The read side keeps one ``aligned`` flag and eight read pointers. Alignment happens in a cycle in
which all of the following hold:

- link 0's registered frame start is on a boundary of its framed link,
- ``enable_q`` is high,
- BIST is not active,
- no link unframes in this cycle,
- the boundary count of every link had reached 42 before this cycle.

In that cycle the read pointer of link l is loaded with 3((F_l - D_l) mod 170). F_l is link l's
current frame, the frame whose word 0 was written most recently or is written in this cycle, so a
frame start in the alignment cycle counts. D_l is link l's configured delay, clamped to 1 to 41.
From then on the eight read pointers advance together by one word per enabled cycle and wrap from
509 to 0. Port B reads one word per enabled, aligned cycle. The phase of the rows depends only on
the link latencies and the delays, not on the cycle in which alignment happened.

``aligned`` is cleared by reset, by BIST entry, by any link unframing and in any cycle with
``enable_q`` low. While it is clear, ``row_valid`` is low and alignment is armed again. Rows that
are in flight when alignment is cleared are discarded. The collector drops every seed that reaches
it before the first row read after the new alignment. A crossing whose output edge is the edge that
clears alignment leaves with every valid low. No candidate computed before the interruption leaves
the block.


Freeze and resume
=================

``enable`` is registered at its port into ``enable_q``. In the next cycle ``enable_q`` reaches the
clock gate of every pipeline register in the tiles and at the top, the read pointers and ``B_CLK``.
The pipeline and the read side hold at the same edge and resume together. A frozen cycle issues no
SRAM read, and the macro holds its data out. No pipeline stage is added to carry the enable. The
link writers, the configuration decoder and the configuration registers keep running.

The control block holds ``enable`` low while a link is out of lock or while configuration reloads. A
freeze clears ``aligned`` and the boundary counts. When you raise ``enable`` again, the read side
aligns once every link has counted 42 new boundaries, and no candidate leaves for at least 42
crossings after the resume. Delays written during the reload take effect at this alignment.
``cand_valid`` is low in every frozen cycle, and the latency from link ingress to candidate is the
same after every freeze.


BIST and spy readout
====================

The 170 frames of a buffer hold the 41-crossing alignment span, a 128-crossing spy window behind it
and the frame being written. You read the spy window through the BIST port.

``bist_enable`` is registered into ``bist_enable_q``. ``bist_mode`` follows one cycle later and
drives ``A_BIST_EN`` and ``B_BIST_EN`` of every macro (held low in scan, see SRAMs in scan), and
``bist_mode_d`` follows one cycle after that. The guard is high when ``bist_enable_q`` differs from
``bist_mode`` or ``bist_mode`` differs from ``bist_mode_d``, which is the cycle before and the cycle
after each change of BIST_EN. Every MEN pin (``A_MEN``, ``B_MEN``, ``A_BIST_MEN``, ``B_BIST_MEN``)
is low while the guard is high, as the macro datasheet requires. BIST is active while
``bist_enable_q`` or ``bist_mode`` is high. A reset ends BIST through the same three registers
(see Reset), so the guard also surrounds a fall of BIST_EN that a reset causes.

At BIST entry (the rise of ``bist_enable_q``) functional writes stop and the write locations hold,
every link is unframed and alignment is cleared. Each link's write pointer, the address
3 x frame + word of its next location, is captured at the same time. After BIST has ended
(``bist_enable_q`` low and the exit guard passed), the writers resume and each link frames again at
its first frame start.

To read link l's buffer in crossing order, read its captured pointer p_l (``bist_read_select``
8 + l) and take f = p_l / 3 (integer division). Frame (f - j) mod 170 then holds the link's j-th
newest complete frame, for j = 1 to 169. The newest 41 form the alignment span and j = 42 to 169 the
spy window. The read side pairs frame F_l - D_l of every link (see Alignment), and you line up the
spy frames of the eight links in the same way. Frames written while a link was unframed hold zero
words, and the words skipped at a framing keep older content.

``A_CLK``, ``A_BIST_CLK`` and ``B_BIST_CLK`` take the free-running clock. The byte masks
(``A_BM``, ``B_BM``, ``A_BIST_BM``, ``B_BIST_BM``) are tied high and ``A_DLY`` and ``B_DLY`` are
tied to 1. Port A never reads and port B never writes.


Reset
=====

The block has one clock domain and one reset. ``rst_n`` asserts asynchronously. The two-flop
synchronizer ``tau_reset_sync`` releases it synchronously as ``reset_n_sync``, which resets the
top's control state and drives the ``rst_n`` port of every tile. In scan mode the synchronizer is
bypassed and its output follows ``rst_n``.

A reset clears only control state, and datapath registers are kept. Most control registers clear
at the assertion of ``reset_n_sync``. The registers that steer the macro pins clear at rising edges
of ``clk`` instead, so that no address or data pin of a macro moves at the assertion. The link
writers' location and framing and the ingress valid and frame bits clear at the first edge in
reset. ``bist_enable_q`` clears at the first edge, ``bist_mode`` at the second and ``bist_mode_d``
at the third, even when the reset has been released by then. Because a release always follows at
least two edges in reset, these registers are clean at the release whenever ``rst_n`` was low
across at least one rising edge of ``clk``, which you must give after power-up.

No SRAM word is written while ``reset_n_sync`` is low. ``A_MEN`` of every macro is held low by
``reset_n_sync``, and the BIST write and read requests clear at the assertion, so every MEN pin
falls with the reset. A reset during BIST ends it as a fall of ``bist_enable`` does. BIST_EN falls
at the second edge in reset, and every MEN pin is low at that edge and the next. A reset asserted
within a macro's setup or hold time of an edge can leave undefined the word that port A writes at
that edge (at the location its link writer holds then) or the word of a BIST write performed at
that edge. No other word changes while the reset lasts. From edge R + 1 (edge R + 2 after a reset
that asserted while ``bist_enable_q`` was high and in which ``rst_n`` was low across no rising
edge of ``clk``, because ``bist_mode_d`` still holds the writes off at edge R + 1) the unframed
link writers write a zero word a cycle again, starting at word 0 of every macro, so the SRAM
contents are kept only until the writers reach them or BIST is entered.

.. list-table:: State after reset
   :header-rows: 1
   :widths: 35 65

   * - Unit
     - State
   * - Link writers
     - Unframed, location (169, 2), boundary counts 0, ingress valid and frame bits 0 (from the
       first edge in reset)
   * - Read side
     - ``aligned`` clear, ``row_valid`` low
   * - Enable
     - ``enable_q`` low, pipeline frozen
   * - BIST port
     - Requests and the read data register cleared, ``bist_enable_q``, ``bist_mode`` and
       ``bist_mode_d`` cleared at the first, second and third edge
   * - Configuration
     - Registers at their reset values, write bus idle
   * - Tiles and collector
     - Stage valids and the row tag line clear

No port accepts a transfer while the logic behind it is in reset. The synchronized reset releases
just after the second rising edge of ``clk`` after ``rst_n`` rises (edge R). The port registers
first take their inputs at edge R + 1. A value presented in the cycle before edge R + 1 is therefore
the first access accepted after reset. Old SRAM words are never read as data, because alignment
waits for 42 boundaries of new frames on every link.


Reset tree
----------

``reset_n_sync`` reaches 6 tile pins and 289 pins of the top's own logic, the reset pins and the gates that clear the writers' and the BIST port's registers at clock edges (run 37). It is distributed by
a buffer tree that the placement stage builds from the floorplan and the placed loads, and that the
repair steps leave alone. The tile's timing views are characterized with its inputs driven by a
``sg13g2_buf_4`` (the tile's constraints), and the view's recovery and removal of ``rst_n`` are
single values that do not follow the slew at the pin. A slower edge at the pin delays the release
inside the tile beyond what the view says, which is why release 1.0, whose tile pins were driven
through ``buf_1`` stages, read 0.32 ns less recovery slack flat than through the views. Every tile
pin is therefore driven by a ``buf_4`` beside it, which gives the pin the edge that the views
assume (0.09 ns at slow).

.. list-table:: Reset tree
   :header-rows: 1
   :widths: 28 22 50

   * - Stage
     - Cell
     - Place
   * - Root
     - ``sg13g2_buf_16``
     - Beside the synchronizer's bypass gate at the spine head (x about 1,150 um)
   * - Trunk, one per tile column
     - ``sg13g2_buf_8``
     - Middle of the spine, under the column's ``rst_n`` pins (x 1,604.6, 2,501.8 and 3,398.9 um),
       each driving the next
   * - Tile pin drivers
     - ``sg13g2_buf_4``
     - First row of the spine beside each tile's ``rst_n`` pin, one per tile
   * - Branch root
     - ``sg13g2_buf_8``
     - Beside the root, for the top's own reset pins
   * - Branches
     - ``buf_8`` over buffers, ``buf_4`` over pins
     - At the centroid of the pins that each drives, at most eight, found by halving the loads
       along their longer side three times a level

The trunk's segments are about 900 um long and each trunk buffer drives two tile drivers and the
next segment. At placement the tile pins see the release 1.44 to 2.21 ns after the synchronizer's
clock edge at slow, against the 3.5 ns that the tile's budget leaves outside the tile. The tree's
closing check is flat recovery and removal at the slow and fast corners (scripts/flat_timing.tcl),
with the tile pins' recovery and removal compared between the views and the tile's layout by
scripts/compare_views.tcl.

Pipeline and latency
====================

Edges are counted from the edge that launches the read address of word 0 of a crossing. Row r of
the crossing follows r cycles later at every stage up to the merge.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Edge
     - Stage
     - Placed in
   * - 0 + r
     - Read address register
     - top, SRAM channel
   * - 1 + r
     - SRAM read, address captured by the macro
     - macro
   * - 2 + r
     - Read capture register, beside the macro pins
     - top, SRAM channel
   * - 3 + r
     - Row register (``row_data``, ``row_valid``, ``row_index``)
     - top, spine head
   * - 4 + r
     - Row input register
     - tile
   * - 5 + r
     - Next row in, window complete
     - tile
   * - 6 + r
     - Per-layer column and window sums
     - tile
   * - 7 + r
     - Signed-digit weights, layer sums, 16-bit saturation
     - tile
   * - 8 + r
     - Partial products of the six cross-multiplies
     - tile
   * - 9 + r
     - Products and differences
     - tile
   * - 10 + r
     - Features saturated to signed 16 bits, isolation flag
     - tile
   * - 11 + r
     - Tree node compares
     - tile
   * - 12 + r
     - Leaves selected and summed, seed word out
     - tile
   * - 13 + r
     - Collector input register
     - top, spine
   * - 14 + r, 15 + r
     - Sort of the six new seeds
     - top, spine
   * - 16 + r
     - Merge with the running best four
     - top, spine
   * - 19
     - Candidate output register, after row 2's merge at edge 18
     - top, east edge

The tile latency is 9 cycles for every TREES. The seed word for the row presented on ``row_data``
after edge e leaves ``seed_data`` after edge e + 9. A tile scores a row once the next row has
arrived. Row 0 is scored with zeros in place of the previous row, and row 2 with zeros in place of
the next row.

The candidates leave at edge 19, 19 cycles after the first read address, against the
specification's bound of 22. The tile may take up to two more compute stages if timing needs them,
and one cycle then stays in reserve.

Port to port, if link 0's frame start of a crossing is taken by the ingress register at edge P,
the read address of its word 0 is launched at edge P + 3 D0 + 1 and its candidates at edge
P + 3 D0 + 20, where D0 is link 0's clamped delay. ``cand_valid`` is high in the cycle after that
edge. The testbench reports ``FIGURE latency_cycles`` as the candidate edge minus the read address
edge, which is 19.


Floorplan and clocking
======================

The data flow runs west to east across a top outline of about 3,900 x 2,000 um (2:1). A horizontal
spine about 160 um tall crosses the die at mid-height. It carries the rows east and the seed words
back to the collector, together with the configuration bus and the enable.

::

    west                                                            east
    +----------------------------------------------------------------+
    | S|ch|S  S|ch|S | tile 3 R0 | tile 4 R0 | tile 5 R0 |            |
    +---- spine: ingress, row register, configuration, collector ----+
    | S|ch|S  S|ch|S | tile 0 MX | tile 1 MX | tile 2 MX |            |
    +----------------------------------------------------------------+
          south edge: BIST, rst_n, enable, scan, clk, scan

The SRAMs sit in the west in a north and a south bank. Each bank is two pairs of macros turned 90
degrees, with the pin edges of a pair facing each other across a logic channel of about 100 um. The
channel contains the write, read, capture and BIST logic and opens onto the spine. The tiles stand
in two rows of three east of the banks. The upper row is placed R0 and the lower row MX, which turns
every tile's pin edge towards the spine. The plain channels between tiles are about 30 um wide.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Ports
   * - west
     - ingress (``link_*``)
   * - east
     - candidates (``cand_*``)
   * - south
     - ``enable``, BIST (``bist_*``), scan, ``clk``, ``rst_n``
   * - tile
     - every tile port on the spine edge, which is the south edge in R0

``clk`` enters on the south edge under the channel between tiles 0 and 1 and runs up that channel
to the spine, from where the clock tree reaches the tiles and the SRAM channels.

The top's tree is built for its registers and clock gates, with at most eight sinks a buffer. Before
the tree is built, each clock gate is placed at the centroid of its registers. Where a gate's
registers lie in groups more than 200 um apart, as the score, select and one pointer gate's do, each
further group gets a copy of the gate on the same enable. The tree builder places no repeater in a
small gated branch, so one gate at the centroid would clock the far group through a long gated wire.
Once the tree is built, every gate, the SRAM read gates included, is driven through a buffer beside it
from the free tree net whose arrival comes nearest the free registers' mean less the gate's branch
delay, which is measured from the gate's clock pin to the mean of its registers. The gated branches
are then balanced with the free ones, and the builder's own tree for the gates is removed. The SRAMs'
free clock pins hang beside the read gate that drives ``B_CLK``. Each tile's clock pin gets a buffer
beside it in the same way, due the tile's own insertion delay (read from its timing view) before the
free registers' mean. A tile's source is often a trunk net a millimetre away, so the few best sources
are tried in turn and the one that brings the pin nearest its due time is kept. Wire estimates at
placement do not see the macros, so a leaf buffer whose wire would cross an SRAM or a tile, or whose
registers come more than 0.25 ns after or 0.3 ns before the mean, is driven from another tree net. A
register whose clock edge is slower than 120 ps at the slow corner gets a buffer of its own. On the
global routes the leaves are judged again by the same rule, and gates and tiles more than 0.1 ns from
their due time are driven again, in up to two rounds. A register that the tree builder left far from
its driver joins the leaf net of its nearest free neighbour. On the extracted wires of each ECO pass,
a tile pin more than 0.15 ns before its due time gets buffers in series between its clock buffer
and the pin, and a register more than 0.4 ns before the mean gets a buffer beside it.

Seen flat, with both levels' netlists and parasitics, every register at either end of a path through
a top port or a tile port must be clocked within the port window of the mean of the top's own
registers, at every corner. Both levels count their port budgets from a mean arrival. The top's
budgets count from its own registers, and the tile's 5.5 ns outside the tile count from the tile's
registers, whose mean the tree puts on the top's. A register clocked away from that mean moves the
setup and the hold side of its port by the difference, while the budget on the other side was set
for a register clocked at the mean. A tile clocked 0.5 ns early, for example, leaves the top 5.0 ns
for the row broadcast and takes 0.5 ns from the hold margin of every seed path into the collector.
Sign-off accepts such an offset at the top's own port registers up to the window, so the same window
about the same mean applies across the hierarchy. What the tile's own port registers take of it
bounds the offset of the tile's mean. The tile view's insertion range (0.351 ns at slow in run 21),
which served as the bar before, only bounds how far apart the tile's own registers are clocked
behind its pin. Its port registers take 0.350 ns of it, and it is no budget of either level.

.. list-table:: Port window across the hierarchy
   :header-rows: 1
   :widths: 70 30

   * - Quantity
     - Value
   * - 3% of the 8.3167 ns period
     - 0.25 ns
   * - Port window for a design with macros, the larger of 3% and 500 ps
     - 0.5 ns
   * - Tile port registers about the tile's mean (run 21, slow)
     - 0.22 ns
   * - Offset left for the tile's mean
     - 0.28 ns

The tile is near-square at 54% utilization, about 870 um on a side at TREES = 4 and about 920 um at
TREES = 6. Utilization is judged on the routed tile: every placed standard cell (ties, clock tree
and repair buffers included, fill and decap left out) over the core area. The outline is set from
the first placed netlist with TREES chosen and is fixed at RTL freeze.

Layers and power grid
---------------------

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Level
     - Signal routing
     - Power grid
   * - tile
     - Metal1 to Metal4
     - Metal1 rails, vertical Metal4 straps, horizontal Metal5 straps (the supply pins)
   * - top
     - Metal1 to Metal5 (Metal5 closed over the SRAMs)
     - Metal1 rails, horizontal Metal5 straps and vertical TopMetal1 straps (the supply pins)

TopMetal2 belongs to the chip. There is one supply, VDD and VSS, and the macros' ``VDDARRAY!``
joins VDD.

Metal1 and Metal5 both run horizontally in this kit, so in the tile the vertical Metal4 straps join
the rails to the Metal5 straps. A VDD and VSS pair of Metal4 straps about every 75 um takes about 7%
of Metal4, which counts against the Metal2 to Metal4 congestion. At the top, vertical TopMetal1
joins the tiles' Metal5 straps. Turned 90 degrees, the macros' Metal4 supply bars run east to west,
so the macro grid crosses them with vertical TopMetal1 and joins them through Metal5.

The top's TopMetal1 straps are 2.2 um wide, VDD and VSS 3.0 um apart, with a pair every 75.6 um.
Via stacks join them to the Metal1 rails, to the SRAMs' bars and to the tiles' straps. The offset of
55.5 um puts a VDD strap over the short VDD! band of every SRAM, and the pitch halves the stacks
that close signal tracks in the channels and the spine compared with 37.8 um.

The top's Metal5 straps run east to west, parallel to the rails. A Metal5 strap carries current
only where it is joined to rails of its own net, so each strap is centred on a rail of its own net
and stacked onto it. The rails of the two nets alternate every 3.78 um, so a strap of 1.2 um clears
the neighbouring rails of the other net by 2.96 um and covers none of their stacks. The stacks are
two cuts wide, one every 20.16 um along the rail, and each closes two Metal2 and two Metal4 tracks
at the rail. Every strap joins each TopMetal1 strap of its net that it crosses, through the rail's
own stack where one stands and through a via of its own elsewhere. Over the SRAMs, where there are
no rails, the straps join the landings on the macros' bars and are cut where a landing of the other
net stands.

.. list-table:: Metal5 straps of the top
   :header-rows: 1
   :widths: 30 70

   * - Area
     - Straps
   * - SRAM banks, logic channels, margins, plain channels
     - One on every rail (a VDD and VSS pair every 7.56 um)
   * - Spine
     - One pair along each edge, on the first two rails inside it, VSS outermost at the north edge.
       The broadcast tracks between them carry no strap.
   * - Tiles
     - None. The tiles' own Metal5 straps are the grid there.

The pitch is set from the drop maps. The drop sits on the rails that carry no strap, so a strap on
every second to eighth rail pair left the worst drop of a placed top unchanged (1.63% in that
trial, with a uniform activity of 0.1), and a strap on every rail pair halved it (0.64%), with the
worst point moved into the spine (runs/22). Straps of 1.2 and 2.0 um and stacks every 10.08 or
20.16 um gave the same drop. The straps take 23% of the top's Metal5 tracks in global routing,
none of them in the middle of the spine. The grid stage fails when a rail loses a stack of the grid
or a strap covers a rail of the other net (tests/pdn/strap_over_rail.tcl shows the check failing).
With the straps the top's static drop on the workload is 0.209% on VDD and 0.202% on VSS against
its 2.0% (run 24), where release 1.0 had 0.213% and 0.262% (run 21). The worst drop in the logic channels
fell from 2.56 to 0.97 mV on VDD and from 3.14 to 1.37 mV on VSS, and the worst point now lies in
the spine. The current density is at most 35.8%
of the limit, in a tile's Metal5 strap pin.

The specification's 3% static IR drop is shared between the levels, because their drops add. The
tile is allowed 1.0% and the top 2.0%.


Scan and clock gating
=====================

Scan is full, with mux-D scan flops. Each tile has two chains. The block has 16 chains, four of the
top's registers and the twelve tile chains, each on its own block ports (see the interface
description). The chains are stitched after synthesis, and the RTL ties ``scan_out`` low. No chain
ends on the first stage of the reset synchronizer.

.. list-table:: Timing modes
   :header-rows: 1
   :widths: 15 45 40

   * - Mode
     - Setting
     - Period
   * - ``func``
     - ``scan_mode`` and ``scan_enable`` low
     - 8.3167 ns
   * - ``shift``
     - ``scan_mode`` and ``scan_enable`` high
     - 40 ns
   * - ``bist``
     - ``bist_enable`` high
     - 8.3167 ns
   * - ``capture``
     - ``scan_mode`` high, ``scan_enable`` and ``bist_enable`` low
     - 40 ns

A test pattern is loaded in ``shift``, takes one capture edge in ``capture`` and is unloaded in
``shift`` again, all at the 40 ns scan clock. In ``capture`` every scan flop takes its functional
input and every clock gate follows its own enable, so the capture edge times the functional paths at
the scan period. Setup is loose there. The mode exists for hold at the fast corner on the capture
edge, and for the recovery and removal of ``rst_n``, which ``scan_mode`` brings straight to the
reset pins. Every port has 40% of the period outside the block in both scan modes, and
``scan_enable`` is held to the same budget around the capture edge: it must be low from 16 ns after
the edge before the capture edge until the capture edge itself (see the interface description,
Scan).

Clock gates are the kit cell ``sg13g2_slgcp_1`` behind the wrapper ``tau_clock_gate`` (GATE is the
enable term, SCE is ``scan_enable``). Every pipeline stage has a gate enabled by ``enable_q``, and
by its valid where the stage can idle. ``B_CLK`` of every macro comes from a gate enabled by
``enable_q``. Configuration registers have gates enabled by their write decode. ``scan_enable``
opens every gate during shift.


SRAMs in scan
-------------

The SRAMs are not accessed while ``scan_mode`` is high. Each enable pin of every macro is driven by
its own signal and not ``scan_mode``, so all of them are low in shift and in capture.

.. list-table:: SRAM enable pins
   :header-rows: 1
   :widths: 35 65

   * - Pin
     - Driven by
   * - ``A_MEN``
     - ``write_allowed`` and ``reset_n_sync`` and not ``scan_mode``
   * - ``B_MEN``
     - ``read_enable`` of the read side and not ``scan_mode``
   * - ``A_BIST_MEN``
     - The macro's BIST write enable and not ``scan_mode``
   * - ``B_BIST_MEN``
     - The macro's BIST read enable and not ``scan_mode``
   * - ``A_BIST_EN``, ``B_BIST_EN``
     - ``bist_mode`` and not ``scan_mode``

A scan load, the capture edge and the unload therefore leave every word of the array as it was,
provided that ``scan_mode`` stays high from the first shift edge to the last. BIST requests taken in
scan are not performed. ``B_CLK`` still pulses in shift, where ``scan_enable`` opens its gate, but
an edge with every MEN pin low leaves the macro's output as it was, so ``B_DOUT`` holds the last
word read before ``scan_mode`` rose, by the read side or by a BIST read.

``B_DOUT`` reaches only the read capture registers (``captured`` in ``tau_read_channel``, 8 x 32
flip-flops beside the macro pins). At a capture edge at which their gate is open (``enable_q`` with
the read valid, a BIST read in flight, or reset), they take the held word. A BIST read in scan
therefore returns that word in ``bist_read_data`` rather than the addressed one. A test pattern must
treat as unknown every ``B_DOUT`` whose last word read before scan it does not know, which after
power-up is all of them, and the capture registers that a capture edge loads from it. Every other
flip-flop captures logic of the chains and the ports.

The testbench run ``scan_quiet`` fills every word through BIST, drives links, freezes, BIST requests and cycles with
``scan_enable`` high and low in scan, and checks the held words through BIST reads in scan and every
word of the array after the reset that ends scan. The rules for raising and lowering ``scan_mode``
are given in the interface description (Scan).


Spare cells
===========

Both levels hold groups of unconnected spare cells at fixed sites, so that a later fix can be made
in the metal layers alone. A group holds two nand2, two nor2, an and2, an or2, an a21oi, an o21ai,
a mux2, an xor2, two inverters, a buf_4, a scan flip-flop with reset and an antenna diode, with the
tie cells that hold every input (no tie cell above eight loads). The tile has a 6 x 6 grid of
groups over its core, about 143 um apart. The top has a macro group at each SRAM's pin edge, which
adds one nor2b for each of the macro's six enable pins, ten groups along the spine and one each at
the collector's output registers, the configuration registers, the ingress registers and the
``enable`` and reset registers. The spares are named ``spare_`` with the group's number and are
left out of the scan chains, and their flip-flops are on no clock. The integration notes (Spare
cells) list the groups and the inventory that locates them.

Sizes and margins
=================

Buffer depth
   The buffer holds the 41-crossing alignment span, the 128-crossing spy window and the frame being
   written, or 41 + 128 + 1 = 170 frames of 3 words. The 510 words fit the 512-word macro, and words
   510 and 511 are unused.

Region and seeds
   Eight links of three slots give 24 supercells a row, which is 6 columns by 4 layers. Three rows
   give 72 supercells and 6 x 3 = 18 seeds per crossing. Six tiles scoring one seed a cycle each
   score 18 seeds in the three cycles of a crossing, which is 6 seeds per cycle.

Sum widths
   A layer's wide window holds at most 15 x 1023 = 15,345, and the weighted core sum can reach
   (10 + 8 + 14) x 9 x 1023 = 294,624. The 16-bit saturation therefore does act on large showers.

Cross-multiply widths
   A 16-bit sum times a 10-bit constant is below 2^26, so each product is 26 bits unsigned and the
   difference of two products is 27 bits signed. After the 10-bit shift the value needs 17 bits and
   is saturated to signed 16 bits.

Score range
   Six trees of leaves between -128 and 127 give scores from -768 to 762, well inside the signed
   12-bit range of -2048 to 2047. The score saturation never acts and needs no logic.

SRAM read
   The macro's clock to data out is 6.62 ns at the slow corner, or 6.95 ns with the 5% derate.
   After the 0.25 ns uncertainty, 8.3167 - 0.25 - 6.95 = 1.12 ns remain, and under 1 ns is left for
   the wire and clock skew once the flop's setup is taken. The capture register takes ``B_DOUT``
   with no logic in between, beside the pins.

SRAM input hold
   The macro's input hold is about 0.97 ns at the slow corner (at a 0.19 ns clock slew) and
   0.43 ns at the fast corner. About 115 used inputs a macro need delay cells.

Enable
   ``enable_q`` must reach every clock gate enable in one cycle, across up to 3.5 mm. The budget is
   3.5 ns at the top and the rest in the tile, where a gate's clock runs ahead of its flops.

Broadcast
   The 256 row bits, with ``row_valid`` and ``row_index``, have six tile taps each over about
   2.5 mm and must arrive in one cycle. The 6 x 33 seed bits run back east to the collector. Each
   tile port has a budget of 5.5 ns outside the tile.

Configuration bus
   The tile's write decode drives the clock gates of its configuration registers, and a gate's
   clock runs about 0.6 ns ahead of the flops behind it. The bus therefore has 4.5 ns outside the
   tile, 1 ns less than the rows. On the global routes of run 11 the top's registered bus
   reached the tiles with 3.3 ns to spare on the 5.5 ns budget, so the top keeps over 2 ns.

Cells and area
   The first estimate is 18,000 cells a tile at TREES = 4 (about 950 a tree and about 2,600
   flip-flops) and 12,000 for the top's own logic (ingress and write 1,500, read and capture 3,000,
   row and broadcast 1,500, configuration 600, BIST 1,200, collector 3,500). The block places
   6 x 18,000 + 12,000 = 120,000 cells. The tile's cell area is about 0.33 mm2 synthesized and about
   0.40 mm2 routed, with about 2,400 tie cells, the clock tree and repair adding 15 to 20%. At 54%
   the core needs 0.40 / 0.54 = 0.74 mm2, or 860 um on a side, and the outline is taken as about
   870 um to leave room at the edges.

Block outline
   A bank is two pairs 30 um apart, each of two turned macros 219.77 um wide around a 100 um
   channel, or 2 x (2 x 219.77 + 100) + 30 = 1,109 um in all. The channel holds the tie cells of
   about 200 tied macro pins (byte masks, the unused data inputs and DLY) beside their pins, and an
   80 um channel overflowed the global router. A turned macro is 685.49 um tall. The three tile
   columns take 3 x 870 + 2 x 30 = 2,670 um. With the gaps and core margins this gives about
   3,900 um in width. Two tile rows and the spine give 2 x 870 + 160 = 1,900 um, or about 2,000 um
   in height.

Measured size
-------------

The tile is synthesized with TREES = 4, the accepted value nearest the estimate. Its first
synthesis gave 17,264 cells and 2,265 flip-flops. The project's synthesis script gives 22,733
cells, the figure that sign-off records. Of these, 883 are buffers of the mapper, which the
floorplan removes (21,850 cells remain), and 1,411 are tie cells, 1,408 of which hold the reset pins
of flip-flops without a reset, because every flip-flop of the kit has one. A tree costs
about 1,400 cells rather than the estimated 950, mostly in its seven 16-bit 8:1 feature multiplexers
and comparators. The top's own logic synthesizes to 11,985 cells. The tile is
therefore above the estimate of 18,000 cells, and the function is neither padded nor cut to meet
it. The counts for each value of TREES are kept with the run records.

From release 1.4, one tie cell serves up to eight close pins after placement, and both levels
carry spare groups (Spare cells). In run 29 this left the tile with 421 tie cells (3,055 um2)
where it had 1,411 (10,240 um2), and 720 spare cells in 36 groups (8,424 um2). The placed tile has
24,840 cells and the routed tile 26,449 without fill, at 54.0% of the core. The top's ties went
from 3,328 (24,153 um2) to 995 (7,221 um2), and it holds 504 spare cells in 22 groups.

The outlines were derived once from the netlist and the macro sizes. The tile's core was the scan
netlist's cell area times 1.22 over 0.54, which allows 22% for the clock tree, port buffers,
repair and antenna diodes (the routed tile of run 10 needed 20% and a little more). This gave a
core of 857.76 x 858.06 um (die 867.36 x 873.18 um), which the routed tile of run 12 filled to
54.2%. On that tile the top's outline is 3,911.52 x 1,988.28 um (aspect 1.97), with 99.91 um logic
channels and 29.76 um plain channels, because the tile pitch is rounded down to the site grid. The
outlines are fixed at RTL freeze, and from release 1.4 both floorplans take them as numbers and
stop on any other, since shared ties and spares change the cell area that they were derived from.
