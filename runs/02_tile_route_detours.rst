Tile timing lost on global routes
=================================

The placed tile met setup at the slow corner, but the same placement read more than 4 ns short
once the nets were timed on their global routes. The runs below were made on the tile with the
registered column number, placed by flow/tau_tile/place.tcl as it stood at commit 0ba0665.
Both global routes used Metal2 to Metal4 and 50 congestion iterations, and only the layer
adjustments differ.

Cause
-----

Metal3 is the only horizontal signal layer of the tile, since Metal1 carries the rails and
Metal5 the supply straps. The placement report held back half of Metal3 (adjustment 0.5), so the
router saw 8 horizontal tracks a 7.2 um cell in the dense tree area and could not remove the
last overflows:

.. code-block:: text

   Metal2     Vertical       198264         65096          67.17%
   Metal3     Horizontal     236395        110835          52.50%
   ...
   Metal3          112258         70712           62.99%             2 /  0 / 22
   [INFO GRT-0303] Global routing runtime = 00:05:32

Over its 50 rip-up iterations it detoured nets around the full cells, mostly up and down on
Metal4. The worst net had a half-perimeter of 462 um and came out 4.2 mm long:

.. code-block:: text

   [INFO GRT-0237] Net net4104 global route wire length: 4226.40um
   	Layer Metal2: 295.20um
   	Layer Metal3: 1339.20um
   	Layer Metal4: 2592.00um

193 nets ended above 0.05 pF with more than twice their placement capacitance, and 169 nets
exceeded 0.2 pF, against 5 at placement. Paths through a few of them (feature buses, buffered reset and configuration
nets, all within fanout 8) set the worst slack. The layer RC of the platform's setRC.tcl and
the parasitic estimate were not at fault, because nets that were not detoured kept their
placement capacitance within 20%.

Fix
---

Metal3 now keeps 85% of its tracks (adjustment 0.15), as the tile's own setting in
flow/tau_tile/setup.tcl, which the placement report and the global-route stage both read.
Metal2 stays at 0.65 and Metal4 at 0.15.

.. list-table::
   :header-rows: 1

   * - Metal3 adjustment
     - Setup WNS (ns)
     - TNS (ns)
     - Overflow
     - Wire length (um)
     - Nets over 0.2 pF
     - Largest net (pF)
     - Runtime
   * - 0.5
     - -4.26
     - -154.8
     - 22
     - 1,768,392
     - 169
     - 0.653
     - 5 min 32 s
   * - 0.15
     - -0.41
     - -3.67
     - 0
     - 1,441,159
     - 11
     - 0.255
     - 13 s

Placement read -0.03 ns on the same database. With 0.15 the usage was 59% on Metal2, 35% on
Metal3 and 23% on Metal4.

The remaining misses at 0.15 were weak gates on long nets (a nand4_1 of the configuration decode
drove 0.091 pF at a slew of 1.63 ns), which the kit's 2.5 ns slew limit let repair_design keep.
Placement and the global-route stage now repair slew to 40% and capacitance to 60% of the
kit's limits.

Open
----

The detailed router was not run on either route, so the effect of the lower Metal3 adjustment
on its runtime and violations is not known yet.
