Tile clock tree and clock gate timing
=====================================

Every register of the tile sits behind one of its 103 clock gates (9 for the pipeline stages,
94 for the configuration registers), apart from the 3 flops of the column number, which hang off
the root. A first tree, built on the placement of run 2 with balanced levels, read the configuration
decode 0.94 ns short, on paths from ``cfg_write``
and ``cfg_address`` into the gates. Run 3 took the tile from synthesis through the global-route
stage with the fixes below.

Cause
-----

The port budgets count from the registers' mean clock arrival. A configuration gate's clock pin is
reached about 0.65 ns before that mean, because the gate, its own buffer levels and the balancing
delay follow it. The decode therefore had 0.65 ns less than it had at placement, where the clock
was ideal and the paths met. The tree stage's first repair (20% of the violating endpoints) left
it at -0.37 ns:

.. code-block:: text

   Startpoint: cfg_write (input port clocked by clk)
   Endpoint: u_config.g_tree[1].g_node[5].u_threshold.u_gate.u_cell
   ...
        4    0.058    0.595    0.539    8.246 ^ _30568_/Y (sg13g2_nor3_2)
        3    0.071    0.370    0.429    8.974 v place4167/X (sg13g2_buf_1)
        1    0.029    0.423    0.523    9.497 ^ _35028_/Y (sg13g2_nor2_1)
                      0.037    0.005    9.642 ^ u_config.g_tree[1].g_node[5].u_threshold.u_gate.u_cell/CLK (sg13g2_slgcp_1)
   ...
                                       -0.376   slack (VIOLATED)

Fixes
-----

- Placement sets a clock latency of -0.6 ns on every gate's clock pin and 0 on its gated
  output, so that timing-driven placement and repair see the early gate clock while the registers
  behind the gates keep an ideal clock.
- The tree is built with ``-balance_levels``, and both repairs after the tree and on the global
  routes now cover every violating endpoint (``-repair_tns 100``).
- Hold is repaired at both corners against the SDC's 50 ps hold uncertainty with a margin of
  20 ps, in the tree stage and again on the global routes.

.. list-table::
   :header-rows: 1

   * - Tree stage, slow corner
     - Ideal gate clocks at placement, 20% repair
     - Run 3
   * - WNS after the tree, before repair (ns)
     - -0.94
     - -0.72
   * - WNS after repair (ns)
     - -0.37
     - -0.06
   * - TNS after repair (ns)
     - -1.93
     - -0.10
   * - Worst hold at the fast corner (ns)
     - 0.02
     - 0.02

The tree has 811 clock buffers, 81 delay buffers and 167 dummy loads, and hold repair added 259
buffers, most of them on row inputs, which the port budget times against the mean arrival.

Insertion delay and skew
------------------------

The mean clock arrival at the registers, midway between early and late, is 1.78 ns at the slow
corner and 0.84 ns at the fast corner. At the slow corner the registers' late arrivals (with the 5%
derate) span 1.71 to 2.07 ns, and 98% of them lie within 1.84 to 1.99 ns. ``report_clock_skew`` gives 0.74 ns, which includes the 0.25 ns setup uncertainty
and about 0.18 ns from the 5% derates on a 1.8 ns insertion delay.

The latest registers are the column number's, 0.17 ns behind the median, at the end of a chain of 16
delay buffers that the builder added to balance them against the gated branches. The tile's first
tree, before the column number was registered, spanned 1.67 to 1.97 ns. Run 4 removes delay
buffers from that chain after the tree, one for each 0.1 ns over the median.

Open
----

Skew stays near 0.4 ns without the uncertainty, most of it from the derates on the long gated
branches. The large pipeline gates (window, partial-product and row stages, 250 to 350 registers
each) need six buffer levels below the gate. Cloning them into one gate for each cluster of
registers would shorten the tree but has not been tried.
