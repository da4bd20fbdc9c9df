Trials on run 17's top: read gates, port budgets and the lone register
=======================================================================

Run 18 is three trials against the misses of run 17's top, each on run 17's placement or route in a
work tree of its own (4 to 6 threads), and each judged by ``signoff run ... --only timing`` on its
final database. None of them is a whole ``make signoff``, and drc, lvs, routing, antenna and the
function checks were not run on them.

Read gates ahead of the capture registers
-----------------------------------------

Cause (runs/17): the read gate's branch and the capture registers' branch part at the clock root,
and a 6.94 ns read access leaves about 0.35 ns for the derates of both whole clock paths and the
skew between them. Fix: the tree stage and the global-route stage now hang each SRAM read gate so
that B_CLK is due 0.3 ns before the free registers' mean, where every other gated branch is due at
the mean. The SRAM's free pins (A_CLK and the BIST clocks) hang on the same net, so the write port
runs early too, with its data from registers beside the bank.

From run 17's placement through the tree, global route, route, ECO and final stages:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off timing group)
     - Run 17
     - Trial
   * - setup, slow
     - -0.135 ns (u_sram6 into captured[209], 59 endpoints)
     - +0.078 ns (bist_mode into read_address[51])
   * - hold, func, slow
     - -0.126 ns (3 link inputs)
     - -0.054 ns (8 link inputs)
   * - hold, func, fast
     - +0.003 ns
     - +0.025 ns
   * - port skew, slow
     - 0.578 ns (output_valid)
     - 0.729 ns (output_valid)
   * - clock slew, typical
     - 134.9 ps
     - 104.9 ps

Every capture path met setup. The input hold and the port skew remain, with the causes below.

Port budgets referred to the routed mean
----------------------------------------

Cause: the port budgets (``at_mean_arrival`` in the sign-off SDC helper) name the register nearest
the mean clock arrival when the constraints are read. The ECO read them with the database, before
any parasitics, and named ``bist_read_data[0]``; with the routed parasitics the register nearest the
mean is ``read_address[57]``, 0.15 ns earlier. The hold repair therefore saw the link inputs 0.15 ns
better off than sign-off does. Reading the constraints again after the SPEF gave -0.13 ns at
``link_data[74]`` in the ECO's own session, the figure that sign-off reported. Fix: the ECO reads
the constraints again each time it reads parasitics.

From run 17's route through the ECO and final stages: func hold at slow went from -0.126 ns to
+0.010 ns (fast +0.028 ns). Setup stayed at -0.138 ns (the capture paths, not touched by this
trial). Removal of ``rst_n`` at the synchronizer in shift mode stayed at -0.185 ns, because the ECO
repairs hold in the functional mode, where ``rst_n`` has no hold check (it reaches only the
synchronizer there). In shift mode ``scan_mode`` bypasses the synchronizer and ``rst_n`` is an
ordinary input referred to the mean, while the two synchronizer registers clock about 0.3 ns after
it. This is not fixed yet.

The lone register at the collector
----------------------------------

Cause (runs/17): the buffer halfway along ``output_valid``'s clock wire mended its edge but made a
late register later (0.578 ns after the mean; 0.729 ns in the first trial's tree). A first fix drove
that buffer from the free clock net whose arrival plus the measured buffer and wire delay came
nearest the mean, as the clock gates and tiles are driven. On the global routes it swung between
sources (2.809 ns against 3.604 due in the first round, 3.530 against 3.292 in the second, where it
took a source 0.66 ns early), because the measured delay belongs to the old wire, not the new one.
That trial was stopped after its global route. The fix kept instead puts a copy of the nearest free
leaf buffer beside the register, on the same net as that leaf, so the register gets its neighbours'
arrival. The third trial combines it with the two fixes above, from run 17's placement, through
the tree, global route, route, ECO and final stages.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off timing group)
     - Run 17
     - Third trial
   * - setup, slow
     - -0.135 ns
     - +0.420 ns
   * - hold, func, slow
     - -0.126 ns (3 endpoints)
     - -0.034 ns (``link_data[74]``, 1 endpoint)
   * - hold, func, fast
     - +0.003 ns
     - +0.016 ns
   * - removal of ``rst_n``, shift, slow
     - -0.180 ns
     - -0.162 ns
   * - port skew, slow
     - 0.578 ns late (``output_valid``)
     - 0.607 ns early (``output_valid`` at 2.677 ns, mean 3.284 ns)
   * - clock slew, typical
     - 134.9 ps
     - 80.2 ps

Setup is met with room. The ECO's last hold check came before its antenna rounds, which routed 70
nets again, most of them link inputs, and ``link_data[74]`` ended 0.034 ns short. The copied leaf
left ``output_valid`` early, because the leaf that it copied was driven again on the global routes
while the copy, which the leaf drive did not count as a leaf, kept the old net. Counting the copies
as leaves was tried through the tree and global route on the same placement: the leaf drive then
found the copy 0.982 ns early on the global routes and moved it twice (to ``delaynet_17_clk``, then
to a leaf output at 2.783 ns), so that change was not kept. The nearest leaf, ``clkbuf_leaf_88``,
had itself been driven again 1.088 ns off the mean at the tree stage, so the copy should be made
from a leaf whose own registers sit at the mean, and follow that leaf through the global-route
rounds. That is not done yet.

Not checked: the fixes have not run together through a whole ``make signoff``, and no trial ran
drc, lvs, routing or antenna checks.
