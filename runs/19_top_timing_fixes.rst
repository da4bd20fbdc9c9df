Fixes for the top's last timing misses
======================================

Run 19 is ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` in a fresh clone of commit 10e7e47
on a new machine with an empty build folder. It was stopped after the top's route stage, so that
its cores could serve two trials on its databases. Each trial ran in a work tree of its own on 4 to
8 threads, from run 19's placement or route, and each was judged by ``signoff run ... --only
timing`` on its final database. No trial ran drc, lvs, routing, antenna or the function checks.

The tile of run 19 repeated run 17 exactly on the new machine: setup +0.066 ns, hold +0.037 ns,
SIGNOFF PASS with the same figures in runs/signoff.csv. The top's stages through routing took
35 minutes from the start of the run.

ECO passes and the removal of ``rst_n``
---------------------------------------

Cause of the removal miss (runs/17 and 18): in shift mode ``scan_mode`` bypasses the reset
synchronizer, so ``rst_n`` is an ordinary input at the mean arrival at minimum, while the
synchronizer's two registers clock about 0.3 ns after the mean. The ECO repairs hold with the
functional constraints, which drop the hold check of ``rst_n``, so nothing repaired it.

Cause of the late input hold miss (runs/18): the ECO's antenna rounds routed 70 nets again after
its last hold check, most of them link inputs.

Fix: the ECO now adds the shift mode's input delay and hold check on ``rst_n`` each time it reads
constraints, runs its antenna rounds before the repairs on the detailed routes, and then repeats
extraction, repair and antenna rounds until an extraction is clean (at most three repairs). From
run 19's route (the tree of 10e7e47):

.. list-table::
   :header-rows: 1

   * - ECO step
     - Setup (ns)
     - Hold, slow / fast (ns)
     - Notes
   * - routed block
     - -0.590
     - -0.137 / -0.081
     - route stage SPEF, scaled to each corner
   * - repaired on estimates
     - +0.393
     - +0.057 / +0.050
     - 280 cells added or resized, 682 nets routed again
   * - antenna rounds
     -
     -
     - 55, 2, 0 nets
   * - pass 1, extracted
     - +0.421
     - -0.017 / -0.040
     - 27 cells, 52 nets routed again, antenna 18 then 0 nets
   * - pass 2, extracted
     - +0.421
     - -0.041 / +0.007
     - 4 cells, 8 nets routed again, antenna 2 then 0 nets
   * - pass 3, extracted
     - +0.421
     - +0.082 / +0.051
     - clean, 0 antenna nets

Sign-off's timing group on the final database of this trial: slack passes in every mode at both
corners (setup +0.421 ns, hold +0.052 ns, removal of ``rst_n`` met), so the pending row for slack
was reported as having nothing under it. Clocks failed on port skew alone, 0.607 ns at
``u_collector.output_valid`` (2.678 ns against a mean of 3.284 ns), which is the tree of 10e7e47
and the subject of the next trial.

The lone register at the collector
----------------------------------

Cause: the tree builder clusters sinks by eight within 60 um. The collector's 15 free registers
(the valid bits) lie 30 to 200 um apart along the spine, and ``output_valid`` was left over and hung
on a branch buffer 1,156 um away. The copy of its nearest leaf (10e7e47) stayed on that leaf's old
net when the global-route stage drove the leaf again, so the register ended 0.607 ns early.

A first fix gave such a register a buffer of its own, tuned with the tiles' buffers on measured
delays. Through the tree and the first global-route round it held, but in the second round the free
registers' mean moved from 3.321 to 3.650 ns and back to 3.299 ns after the reroute, and the buffer
was moved to a source expected at 4.120 ns. That trial was stopped at global route.

The fix kept puts the register on the leaf net of its nearest free neighbour that has room (at
most 150 um away, fewer than eight loads), so it follows that leaf through every later change. Only
a register with no such neighbour gets a buffer of its own. In this trial ``output_valid`` joined
``clknet_leaf_88_clk_regs`` (58 um away) and ``g_link[0].u_writer.link_data[20]`` joined
``clknet_leaf_58_clk_regs``; ``cfg_write`` (560 um from any free register) got a buffer. The
global-route stage drove ``clkbuf_leaf_88_clk_regs`` again twice (0.699 and 0.529 ns early), and
``output_valid`` moved with it. On the route stage's SPEF at slow it clocks at 3.231 ns against a
mean of 3.408 ns over every register, 0.178 ns early.

Setup in the ECO's passes
-------------------------

On this trial's route the ECO met setup on estimates (+0.233 ns), and the first extracted pass
showed ``read_address[53]`` 0.356 ns short, which the passes did not repair, because they looked
only at hold and slew. The path runs from ``g_link[4].u_writer.framed`` through about 8.3 ns of alignment
logic and long wires into a read pointer register behind a copy of the channel's pointer gate,
whose branch came 0.17 ns early at the tree stage. The passes now repair setup too (0.1 ns margin,
scan held) when the extraction shows it short. With that the ECO of the same route ended after two
passes:

.. list-table::
   :header-rows: 1

   * - ECO step
     - Setup (ns)
     - Hold, slow / fast (ns)
     - Notes
   * - routed block
     - -1.140
     - -0.214 / -0.147
     - ``read_address[53]``
   * - repaired on estimates
     - +0.233
     - +0.055 / +0.050
     - 312 cells added or resized
   * - antenna rounds
     -
     -
     - 68, 1, 0 nets
   * - pass 1, extracted
     - -0.356
     - +0.087 / +0.013
     - setup repaired at ``read_address[53]``, 12 cells
   * - pass 2, extracted
     - +0.033
     - +0.096 / +0.053
     - clean, 0 antenna nets

Sign-off's timing group on this trial's final database passed every check of slack and clocks in
every mode (the pending rows of 10e7e47 were reported as having nothing under them):

.. code-block:: text

    slack   setup +0.033 ns, hold +0.053 ns (setup_slack_ns=0.03316 hold_slack_ns=0.052516)
    clocks  port_skew/func/slow 0.49653 ns (at most 0.5), macro_write_data[5] at 2.904, mean 3.401
            slew/func/typ 72.5 ps (at most 150)

``output_valid`` is no longer the worst port register. The worst is now a BIST write data register
0.497 ns before the mean, within 4 ps of the limit. Its leaf is early by less than the 0.3 ns at
which the tree and global-route stages drive a leaf again, so this margin is thin and rests on
where the leaves fall in each build.

A third trial went further and also put the registers that the tree builder had hung on branch
nets, beside the leaf buffers that those nets drive, on a neighbour's leaf (ten registers joined a
leaf, ``macro_write_data[5]`` among them). Its ECO stopped in the second antenna round with a
segmentation fault of the detailed router in pin access (``drt::FlexPA::genInstRowPattern``),
after it had routed 844 and then 56 nets again in the same session. That change was not kept, and
the crash was not reproduced or reduced.

Not checked: these trials ran no drc, lvs, routing or antenna check of sign-off, and the tree and
global-route stages of the second trial ran on 6 threads, where ``make signoff`` runs 8. Run 20 is
the whole ``make signoff`` with these fixes.
