=============
Design review
=============

The plan of the block was reviewed for faults that a concrete case can show, before design work
and again after the later changes to alignment and seed qualification (findings 12 to 14). Every
fix below is part of the specification. Testbench runs are named by their plusarg.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A tau at column 2, row 1 (seed Et 200) lies next to seed (2, 0) with seed Et 150, isolated
       and scoring 300 against a minimum of 100. The seed word carried no local-maximum flag, so the
       collector took (2, 0) as a second candidate of one tau. The planned word also needed 33 bits.
     - high
     - The tile raises ``seed_valid`` only for a local maximum that passes isolation, and the
       collector applies the minimum score. The word is score 12, Et 15 and index 5 bits.
     - ``+test=extremes``, ``+test=model_extremes``, ``+test=review``
   * - 2
     - An alignment written during a reload was lost behind the closed read pointer gate. A
       freeze of m cycles left the readers m words further behind and the candidates m cycles
       late, and after about 129 crossings at delay 41 the writer overwrote the frame being
       resumed.
     - high
     - The read side aligns again after every rise of ``enable_q``, and the collector drops the
       seeds of rows in flight at the freeze.
     - ``+test=freeze``, ``+test=model_control``, ``+test=review``
   * - 3
     - Links whose frames start two cycles apart gave link 5 a different crossing when alignment
       acted one cycle later, with no visible error.
     - medium
     - Alignment acts at link 0's frame start and samples every link's last boundary there, a frame
       start in that cycle included.
     - ``+test=links``, ``+test=model_random``, ``+test=review``
   * - 4
     - The output register held each crossing for three cycles. A sorter that samples every cycle
       took six candidates from a crossing with two.
     - medium
     - ``cand_valid`` is high only in the cycle after the last merge, and never while frozen.
     - The testbench's ``cand_valid`` assertions in every run, ``+test=freeze``, ``+test=review``
   * - 5
     - ``bist_enable`` taken at edge n changed BIST_EN within the hold window of a write at edge n,
       and a BIST read fired at n + 1, which the macro datasheet forbids. Timing sign-off has no arc
       on BIST_EN to flag it.
     - high
     - BIST_EN follows one cycle after the port register. Every MEN pin is low in the cycle before
       and after each change, and the BIST port ignores requests in those cycles.
     - ``+test=bist``, ``+test=review``, the guard assertion in ``tau_sram``
   * - 6
     - A ``link_valid`` gap inside a frame, a misplaced frame start, slots skipped during BIST or
       words never written since power-up were read as the current crossing (for example Et 1023 in
       supercells 6 to 8 from 170 crossings earlier).
     - high
     - A framed link writes every cycle, with zero words where valid is low. A misplaced frame start
       unframes the link, and alignment waits until every link has been framed for 41 crossings.
     - ``+test=links``, ``+test=model_control``, ``+test=review``, the four-state reset simulation
   * - 7
     - BIST entry stopped link 0's writer mid-frame, and no port showed where the newest crossing
       was.
     - medium
     - The write pointers are captured at BIST entry and read with ``bist_read_select`` 8 to 15.
     - ``+test=bist``, ``+test=review``
   * - 8
     - Metal1 and Metal5 both run horizontally in this kit, so Metal5 straps at a 75.6 um pitch fed
       one rail in ten and the tile's power grid check failed.
     - high
     - Vertical Metal4 straps join the rails to the Metal5 straps and are counted against the
       Metal2 to Metal4 congestion.
     - The tile's grid and IR checks
   * - 9
     - Turned 90 degrees, the macros' Metal4 supply bars run east to west, parallel to Metal5. The
       planned Metal5 stripes crossed nothing, and no macro supply pin reached the grid.
     - medium
     - Vertical TopMetal1 in a macro grid crosses the bars and joins them through Metal5.
     - The top's macros and grid checks
   * - 10
     - The planned 780 um tile was at 54% before about 2,400 tie cells, the clock tree and repair
       (15 to 20%), which bring it to 67%, or 75% at six trees.
     - medium
     - Utilization is judged on the routed tile. The tile is about 870 um (920 um at six trees) and
       the block about 3,900 x 2,000 um, and the outline is set from the first placed netlist and
       fixed at RTL freeze.
     - The utilization script on the placed and routed tile
   * - 11
     - At a 0.19 ns clock slew the SRAM address hold is 0.97 ns at the slow corner, not 0.85 ns.
     - low
     - The hold budget is corrected and the macro inputs get delay cells.
     - The top's hold timing runs at the slow and fast corners
   * - 12
     - ``enable`` rises after a reload during which link 2 was out of lock but stayed framed. The
       read side aligned at the next link-0 frame start and scored link 2's frames from the reload,
       up to 41 crossings old, as current crossings. A BIST exit or a link gap did the same with
       frames from before the interruption.
     - high
     - The 41-crossing boundary count restarts at every rise of ``enable_q``, at BIST exit and at
       any unframing, and alignment is cleared at BIST entry.
     - ``+test=review``, ``+test=freeze``, ``+test=bist``
   * - 13
     - With ``enable`` high, link 3's frame starts slip from cycles 0, 3 and 6 to 10 and 13. The
       start at 10 unframes the link and the one at 13 frames it again in a later frame of its
       buffer. The read side stayed aligned with the old phase and paired link 3's words with the
       wrong crossing of the other links.
     - high
     - Any unframing clears alignment and discards the rows in flight, and the read side aligns
       again after 41 crossings.
     - ``+test=review``, ``+test=links``
   * - 14
     - In an empty crossing seed 0 has Et 0 and only neighbours of higher index, so it passes the
       local maximum. Its isolation difference is 0 and passes, and all-zero features can reach
       leaves that sum above the minimum score, which gives a candidate at seed 0.
     - high
     - The seed Et must be above zero, and absent neighbours are left out of the local maximum.
     - ``+test=review``, ``+test=extremes``

The plan's changes after release 1.0 (the top's grid and reset in release 1.1, the registered
candidate port in release 1.2) were reviewed in the same way (findings 15 to 18).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - A VDD strap across the channel between ``u_sram4`` and ``u_sram5`` joins only the TopMetal1
       straps that it crosses. The rails run parallel to it and reach TopMetal1 through their own
       stacks, and the drop analysis holds TopMetal1 at the supply, so no current flows in the strap
       and its pitch changes no figure.
     - medium
     - Each strap is centred on a rail of its own net and stacked onto it, so the straps feed the
       rails. The pitch is set from the drop and current density maps.
     - Drop and current density with and without the straps (runs/22 and 24), and the floorplan
       check, which fails on a top grid without Metal5 straps (release 1.0's floorplan, runs/22)
   * - 16
     - Rails alternate between VDD and VSS every 3.78 um. A VSS strap over a VDD rail in a 100 um
       channel makes pdngen drop the only VDD stack of that rail segment or short the nets.
     - medium
     - Straps are centred on rails of their own net, narrow enough to clear the neighbouring rails,
       at a pitch that is a multiple of 7.56 um. The grid stage fails when a rail loses a stack or a
       strap covers a rail of the other net.
     - The grid and lvs checks of the release 1.1 sign-off (runs/24), check_power_grid in the grid
       stage, and tests/pdn/strap_over_rail.tcl, which lays a strap over the other net's rail and
       sees the check fail
   * - 17
     - Four new valid registers at the end of a top chain need two 3.7 mm nets to and from the
       south edge, lengthen that chain by four bits (a chip pattern written for release 1.0 then
       shifts wrongly) and leave ``cand_filled[3:0]`` without a load.
     - medium
     - The ``cand_filled`` registers become the valid registers in place and keep their names and
       chain positions. ``output_valid``, which no longer gates the port, stays as a register, so
       that the patched netlist keeps all 2,119 registers of the top.
     - Scan shift on the ECO netlist with the chain lengths of the integration notes
       (scripts/scan_shift.py ``--lengths``, which fails on a length one off), and equivalence
       against the patched RTL's netlist (release 1.2, runs/26)
   * - 18
     - A frozen table that keeps placement, the clock tree or the logic fails on the ECO's first
       run, because the ECO changes registers' inputs and clock, removes gates and adds repeaters on
       the enable.
     - low
     - The table keeps the ports, pins, pin order, outline and TopMetal1 and TopVia1 layers, and
       keeps placement and the clock tree with the renamed registers, their clock buffers and the
       removed gates excepted; the sign-off command refuses an exception that matches no change,
       so the added gates and repeaters, which no kept group sees, are listed with their reasons
       in the configuration's comments. The logic is held by the equivalence check instead. No
       neighbour moves: the ECO legalizes with every other cell locked.
     - The ECO's own sign-off with its frozen group passing (release 1.2, runs/26)

The plan's change for release 1.3, the ``capture`` timing mode, was reviewed in the same way
(findings 19 and 20). Hold on the capture edge was found to be the functional mode's hold on the
same clock tree and gates, and the reset's bypass the only path that the mode adds.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - In ``shift`` the macros' clocks run, and their MEN pins and the BIST mode registers behind
       BIST_EN are scan flops that carry pattern bits. A shift edge can then access a macro and
       change BIST_EN with MEN high, against the datasheet's guard cycles, and the capture edge
       loads the read capture registers from a macro in an unknown state. Holding the
       ``bist_enable`` port low does not make the macros behave functionally in a pattern.
     - high
     - Release 1.5 drives each of the six enable pins of every macro with its signal and not
       ``scan_mode`` (eco/scan_quiet.patch), made on release 1.4's top by a metal-only ECO with the
       macro groups' spare nor2b gates. Releases 1.3 and 1.4 keep the RTL, and their integration
       notes tell the test engineer to treat each macro as a black box.
     - ``+test=scan_quiet`` on the patched RTL, and scripts/scan_run.py on the ECO top's netlist:
       load, capture and unload with the macros filled, every MEN pin low and BIST_EN steady at each
       edge, every word kept and read back. It fails on release 1.4's netlist (run 34).
   * - 20
     - ``scan_mode`` is held by case analysis in every mode, so no check times the switch of the
       reset bypass. Leaving scan with ``rst_n`` high leaves the control registers, the BIST mode
       registers included, with pattern bits (BIST_EN high stops the functional writes), and
       raising ``scan_mode`` just after ``rst_n`` is released switches the reset at an untimed
       moment.
     - medium
     - The integration notes (Scan) give the sequence: change ``scan_mode`` only with ``clk``
       stopped and ``rst_n`` low, and leave scan through a reset of at least two edges with
       ``scan_mode`` low, followed by a reload of the configuration.
     - Not covered by a test; the sequence is documentation for the chip's test controller.

Release 1.4 lays both levels out again with spare cells for metal-only fixes, and its plan was
reviewed in the same way (findings 21 to 25). The review also corrected the plan's area figures: a
group takes about 230 um2 with its ties, the tile's 36 groups about 8,400 um2 (1.1% of the core),
and shared ties free between 5,000 and 9,000 um2 depending on how the flip-flops cluster.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - The stitcher took every sdfrbp flop, so spare flops placed before stitching joined the chains
       and stopped the stage on their unloaded outputs. Placed after it, ``check_setup`` reported
       36 unclocked clock pins, and the floorplan check and the scan shift simulation found 2,268
       of 2,304 tile flops on chains.
     - high
     - Stitching, repair and the project's chain and constraint checks leave out cells named
       ``spare_`` and count the spare flops on their own. A flop without the prefix that is off the
       chains or unclocked still fails them.
     - CI's placed-tile checks, and the tests in tests/spares that show each check failing on a
       renamed spare flop
   * - 22
     - Every sign-off mode and the equivalence check hold ``scan_mode`` at 0. A metal fix that
       wires a spare or2 (MEN or ``scan_mode``) where the forcing needs MEN and not ``scan_mode``
       passes equivalence, the frozen check and timing, and then writes every macro on each shift
       edge.
     - medium
     - The ECO's equivalence holds only ``scan_enable`` (signoff/tau_block_eco.toml), so
       ``scan_mode`` is free, and the scan run shows every macro's MEN, BIST_MEN and BIST_EN pins
       low with ``scan_mode`` high.
     - The scan run, which fails on a copy of the ECO netlist with ``spare_0_a_men`` made an or2
       (tests/scan/scan_run_negative.py, run 34), and the ECO's equivalence with ``scan_mode`` free.
       The sign-off's own check is not tested by the project.
   * - 23
     - Both floorplans derived their outlines, the tile's core from the netlist's cell area and
       the top from the tile's view. With ties shared at synthesis the tile's core would fall to
       about 846 x 847 um and the top would shrink by about 35 x 23 um, which the die-area limits
       let pass.
     - medium
     - Both floorplans take the outlines frozen at RTL freeze as numbers (tile 867.36 x 873.18 um,
       top 3,911.52 x 1,988.28 um) and stop on any other. Ties are shared after placement.
     - The floorplan stage of both levels, and scripts/tile_utilization.tcl on the routed tile
   * - 24
     - ``make ci`` ran the candidate bench through ``make eco-rtl``, whose forward patch fails once
       rtl/ and tb/ hold the patch, so every later commit would fail CI.
     - medium
     - The candidate ECO's targets, patches and configuration leave the main line, and its two
       bench runs join the top's bench list.
     - ``make ci`` on the release 1.4 commits
   * - 25
     - A group has 31 tied inputs (five on the flop) and the plan gave it one tie-low and one
       tie-high cell, against the kit's fanout limit of 8.
     - medium
     - Each group has as many tie cells as its inputs need at eight loads each (four tie-low and
       one tie-high in a plain group, six and one in a macro group), and no shared tie drives more
       than eight pins.
     - The sign-off's electrical group at both levels, and scripts/check_spares.tcl, which
       tests/spares/doctored.sh shows failing with a ninth load on a tie

Release 1.5 forces the macros' enable pins low in scan by a metal-only ECO on release 1.4's top,
and its plan was reviewed in the same way (findings 26 to 28).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 26
     - The spine's buffered ``scan_mode`` net already has eight loads (four tiles and four
       diodes). Tying the nearest macro groups to it gives at least nine against the kit's limit
       of 8, and fifteen with all eight groups.
     - medium
     - One spine group's buf_4 near the gap between the bank pairs (``spare_9_buf``) takes the only
       new logic load, on ``net353``, which has a free slot, and drives the eight macro groups'
       buf_4s. The fanout and load of every touched driver are read on the base first.
     - The ECO top's electrical group in every mode, and the table of touched drivers in
       runs/33_forcing_eco.rst
   * - 27
     - ``A_MEN`` is high in reset outside BIST, so the reset edges that end scan write word 0 of
       every macro, and the writers step on until BIST takes over. A readback that expects every
       word unchanged fails on a correct ECO as well.
     - medium
     - The scan run copies each array when ``scan_mode`` rises and compares it when it falls,
       checks the pins at every edge between, and after the exit expects the words that the
       macro pins show written, and the pattern everywhere else.
     - scripts/scan_run.py on the ECO top, passing, and failing on release 1.4's netlist and on
       the or2 copy (run 34)
   * - 28
     - The plan screened each pin against 0.1 to 0.2 ns, but a nor2b_1 at the pin's load rises in
       0.24 to 0.33 ns at slow and can raise the pin's setup requirement by up to 0.08 ns.
     - low
     - Each of the 48 pins is screened with the gate's delay and the setup change from the kit's
       tables at its own load, and a pin with less room is traced before the ECO is written.
     - scripts/forced_pin_screen.py on the base (least room 0.425 ns, ``u_sram3`` A_BIST_MEN) and
       the ECO top's timing (runs 33 and 34)

Release 1.6 mends two faults of the plan that the released design carried, and each has its
failing case and its cover below (findings 29 and 30).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 29
     - Link 1 leads link 0 by one cycle and both delays are 41. ``enable`` is taken high at the edge
       that takes a frame start of link 0, and link 1's frame start of the same crossing was taken
       one edge earlier, still frozen, with a word from a link out of lock. Link 1's 41st counted
       boundary comes one cycle before link 0's aligning frame start, so its read pointer lands on
       the frame begun in the freeze and the first crossing's candidate 0 is wrong.
     - high
     - Alignment waits until every link has counted 42 boundaries. The read pointer lies at most 41
       frames behind the last one, so every frame read after the alignment was begun at or after
       the first counted boundary.
     - ``+test=freeze`` (lead link case), ``+test=model_control``
   * - 30
     - A reset asserted 2 ns after an edge during BIST clears the BIST mode registers and the guard
       at once, so BIST_EN falls and ``A_MEN`` of all eight macros rises together, and the next edge
       sees ``A_MEN`` high in the cycle in which BIST_EN changed. The same reset moves the writers'
       ``A_ADDR`` and ``A_DIN`` between edges while ``A_MEN`` is high, in functional mode too.
     - high
     - ``A_MEN`` is held low by ``reset_n_sync``, the BIST requests clear at the assertion, and the
       BIST mode registers, the writers' location and framing and the ingress framing bits clear at
       clock edges, so BIST_EN falls at an edge inside the guard and no address or data pin moves
       at the assertion. The wrapper's guard assertion checks the pins in reset as well.
     - ``+test=bist`` (reset in BIST case), the pin assertion in ``tau_sram``
