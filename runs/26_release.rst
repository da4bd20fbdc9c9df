Release 1.2 run
===============

Run 26 is ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` in a fresh clone of commit 3e683ae
under the project folder, on an empty build folder, left to run to its end. It rebuilt release
1.1's tile and top to GDS, ran the whole ``signoff run`` on both, wrote their hand-off views and ran
their own scripts, and then built the registered candidate port as an ECO on that top
(``make candidate-final``), ran the whole ``signoff run signoff/tau_block_eco.toml``, wrote the
ECO top's hand-off views (``make candidate-views``) and ran its own scripts
(``make candidate-checks``). It took 103 minutes (6,198 s) and ended with::

    signoff: every level passed sign-off and every own check passed

``tau_tile`` (28 checks), ``tau_block`` (30) and ``tau_block_eco`` (31) give SIGNOFF PASS, and every
own script passes on both tops. The tile and release 1.1's top repeat run 24: every figure that
runs/signoff.csv records for them is unchanged, and the top's ECO netlist is byte for byte run 24's.
The release bars (``--release``) were run afterwards on the ECO's databases
(runs/reports/release_26.txt). Release 1.2 is built from this run.

Run 25
------

Run 25 was the same command on commit 34eb293. It rebuilt release 1.1 exactly (the top's ECO
netlist is byte for byte run 24's, and every pass of that ECO read the same slacks), signed off
the tile and the top, passed the views, the own scripts, both scan shifts and the four-state
simulation, and built the candidate ECO. Its sign-off of ``tau_block_eco`` then stopped six checks
for want of the patched bench copy, which ``make signoff`` did not make::

    ERROR bench        0 of 1 items passed, 0 s
            error run: the design's bench: there is no file build/eco/tb/tau_block_tb.sv

with the same error in ``design``, ``coverage``, ``mutants``, ``power`` and ``ir``. The ECO's
other checks passed, ``frozen`` and ``equiv`` among them. Commit 3e683ae makes ``eco-rtl``, which
writes both patched copies, ahead of the ECO in ``make signoff``. Run 25 was stopped once the
ECO's views were written, early in its candidate checks, which did not finish.

The ECO
-------

The change is the one of eco/registered_candidates.patch (eco/README.md): the four ``cand_filled``
registers become the valid registers, load ``best_valid & {4{final_valid && keep && enable}}`` on
the free clock with the synchronized reset, and drive ``cand_valid[3:0]`` through the two buffers
that the port had. The patch keeps ``output_valid`` as a register, so the resynthesized netlist has
the top's 2,119 registers, all under their released names but the four ``cand_filled``, whose
suffix follows the added reset.

flow/tau_block/candidate_patch.tcl starts from the released top's final database and writes the
patch stage:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Cells
   * - Output gating removed
     - ``_10912_``, ``_10911_``, ``_10910_``, ``_14384_`` (and3 of ``cand_filled``, ``output_valid``
       and ``enable_q``); the port buffers move onto the registers' outputs
   * - Reset
     - tie cells ``_17766_``, ``_17764_``, ``_17763_``, ``_17398_`` removed;
       ``reset_candidate_buffer`` (buf_2) from ``reset_trunk_1_net``, whose nearest load is
       458 um away
   * - Clock
     - ``candidate_local_clock_buffer0`` and ``1`` (buf_4 in series) from ``delaynet_17_clk``,
       which arrives 0.50 ns before the mean of the free registers at slow; the registers leave
       the output clock gate's leaves
   * - Enable branch
     - ``eco_enable_repeater0`` to ``5`` (buf_8, about 515 um apart) from the port up the channel
       west of ``u_tile0`` and east along the middle of the spine
   * - Data
     - ``eco_candidate_enable`` (and2_2 of ``output_valid``'s D input and the branch) beside
       ``output_valid``, ``eco_candidate_enable_buffer`` (buf_4) halfway to the registers, and
       ``eco_candidate_next0`` to ``3`` (and2_1 with ``best_valid[k]``) beside the registers

The 15 new cells are legalized with every other cell locked (largest move 21.4 um in the last
trial), after taking out the fill under a 30 x 16 um window at each (375 fill cells), and the 32
touched nets are routed again. The router also moved the wires of 5 other nets to clear its
markers (``u_collector.best_data[69]``, ``[74]``, ``u_collector.u_sort.compare_data[109]``,
``net6906``, ``net6782``), and no antenna violation was left. candidate_eco.tcl then extracts the
patched top and repairs it in passes as the top's ECO does, with hold repaired only below zero (the
released top meets hold by +0.031 ns, under that ECO's 0.05 ns margin). Its first pass was clean, so
it changed nothing. The top's final stage puts the fill back and streams the GDS.

Trials
------

The ECO was tried on run 24's databases before the run. Each trial is recorded here with what it
showed and what the next one changed.

1. The patch and the repairs in one session: the first ``repair_design`` of the passes stopped with
   EST-0104 (inconsistent parasitics state) after the edits. The repairs now run in a session of
   their own on the saved patch stage; the same repair in a fresh session on the released database
   ran clean.
2. The registers renamed after routing: the antenna round's detailed route stopped with DRT-0297
   (instance not found), since the router keeps the names it has read. They are now renamed before
   anything is routed.
3. One buf_4 for the clock and an and2_1 driving the enable term over 630 um: the routed top
   missed setup by 0.705 ns at the four registers. The path (slow): the port at 7.989 ns (the
   4.5 ns budget after the mean arrival), six buf_4 repeaters 2.03 ns, the and2_1 0.95 ns with a
   1.0 ns slew, the slot's and2 0.42 ns; the registers clocked at 2.96 ns, 0.53 ns before the mean,
   which would also break the 0.5 ns port skew now that they drive ``cand_valid``. With buf_8
   repeaters (1.26 ns), an and2_2 beside ``output_valid`` and a buf_4 halfway (0.76 ns), and two
   clock buffers (registers at 3.15 ns), the path meets setup by +0.691 ns.
4. The repair stage with no routing of its own stopped with DRT-0002 in the marker count; the
   count is now taken only in a stage that routed, and the patch stage takes its own.
5. The frozen table first kept only ports, pins, pin order, outline and the TopMetal1 and TopVia1
   layers, with every changed cell under ``except``: ``frozen`` failed, because the command refuses
   an exception that matches no change of a kept group. A run keeping every group listed what each
   one sees: placement 12 changes (8 removed cells and the 4 renamed registers), clock tree 10
   (the 2 clock buffers and the registers as sinks), logic 11 and netlist 38. The table now keeps
   placement and the clock tree with those cells excepted; logic and netlist are left to the
   equivalence check.

The last trial's whole ``signoff run signoff/tau_block_eco.toml`` passed every check but
``record`` (no row yet for the configuration), and ``make candidate-views`` and
``make candidate-checks`` passed on it.

Checks of the project seen failing
----------------------------------

- scripts/compare_views.tcl with ``ONE_TABLE_PORTS="cand_valid* cand_data*"`` on release 1.1's
  block views (run 24's databases) fails at both corners: ``cand_valid[k]`` optimistic by up to
  1.701 ns on the other side at slow and 0.813 ns at fast (runs/reports/views_one_table_24.txt).
- scripts/scan_shift.py with ``--lengths 530,531,530,529,1134*12`` on release 1.1's netlist fails:
  ``chain 3: 528 flops, expected 529``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24 (release 1.1)
     - Run 26 (release 1.2, ``tau_block_eco``)
   * - setup, slow (sign-off)
     - +0.200 ns
     - +0.200 ns (the enable branch +0.69 ns in the trial's report)
   * - hold, fast (sign-off)
     - +0.031 ns
     - +0.032 ns (input ``link_data[135]``)
   * - removal of ``rst_n``, shift, fast (sign-off)
     - +0.065 ns
     - +0.065 ns
   * - port skew, slow (sign-off)
     - 0.363 ns
     - 0.322 ns
   * - clock slew, typical
     - 69.2 ps
     - 69.2 ps
   * - static drop (sign-off)
     - 0.209%
     - 0.209%
   * - current density, top, worst share of the limit
     - 35.8%
     - 35.8%
   * - power on the workload, top
     - 263.6 mW
     - 263.7 mW
   * - cells placed at the top
     - 19,062
     - 19,069
   * - frozen: cells added / removed / moved, nets rerouted
     - 
     - 19 / 12 / 0, 45 (goals 25 / 12 / 0, 60)
   * - equivalence with the patched RTL's netlist
     - 
     - 164 outputs, 2,127 next states, 2,119 clocks and resets, 4,272 macro inputs proved
   * - flat timing, setup / hold
     - +0.200 / +0.043 ns
     - +0.200 / +0.036 ns
   * - flat recovery into a tile, slow / removal, fast
     - +2.606 / +0.355 ns
     - +2.504 / +0.355 ns
   * - clock insertion across the hierarchy, slow / fast
     - 0.314 / 0.241 ns
     - 0.313 / 0.241 ns
   * - view comparison, top, other side at the candidate outputs
     - up to 1.70 ns at slow, 0.81 ns at fast (fails the one-table check)
     - at most 0.1 ps (``cand_valid[2]``, fast); one figure of the whole top beyond 0.5 ps
       (``bist_read_data[14]``, 0.6 ps at slow, as in run 24)
   * - scan chains, top
     - 530, 531, 530, 528 and 12 x 1,134
     - the same (``--lengths``), shift passes
   * - mutants, coverage (patched RTL)
     - 
     - 100% and 100% in control; 99.8% of lines, 99.3% of branches

Flat recovery into the tiles fell by 0.10 ns because the valid registers' reset buffer hangs on a
trunk net of the reset tree (``reset_trunk_1_net``). Flat hold fell from +0.043 ns to +0.036 ns at
fast; the path was not traced. The layout picture of the ECO's top is runs/images/block_26_final.png;
at this scale it shows no difference from release 1.1's.

Reports: runs/reports/tile_26_signoff.txt, block_26_signoff.txt (release 1.1's top),
block_eco_26_signoff.txt, own_checks_26.txt, release_26.txt and views_one_table_24.txt.
