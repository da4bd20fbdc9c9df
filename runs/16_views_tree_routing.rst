Views, flat timing, the top's gated tree and its routing
========================================================

Run 16 is a set of trials on run 15's databases, each in a work tree of its own on 2 to 4 threads,
one per class of miss that run 15 left at the top. None of them is a whole `make signoff`. The
tile and the top were not rebuilt together on these changes, and no sign-off group below was run on
a finished top unless the text says so.

Timing views
------------

Flat timing of run 15 missed hold by 0.062 ns at the fast corner from ``u_tile2/seed_data[22]``
into the collector, while the top's sign-off met it through the tile's Liberty view. The views were
written one corner a session, so the fault lay elsewhere. Models written with and without derates
in the session were identical, so ``write_timing_model`` drops the derates; the top then derates
the clock-to-output arcs once, which is right, but never its setup and hold arcs (they are check
arcs, which ``-cell_delay`` does not reach). The model also takes the latest arrival for both
edges, times with an ideal clock edge at the port, and was written with the kit's cell library
(revision 0.1.4), while sign-off times with the platform's copy (0.1.3). Run 15's views against
the tile's own sign-off timing, worst optimism in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - clock to output, latest
     - 12.0 (seed_data[1])
     - none
   * - clock to output, earliest
     - none
     - 13.1 (scan_out[0])
   * - setup at the input ports
     - 109.1 (cfg_data[4])
     - 49.4
   * - hold at the input ports
     - 199.0 (row_data[223])
     - 64.5

The tile's views are now calibrated: the model is written, the layout and the model are each timed
per mode under sign-off's libraries, derates and the tile's clock driver, and each arc is moved onto
the worst figure of the layout (flow/views/calibrate.tcl). One table serves both edges, so the slow
view follows the latest paths and the fast one the earliest; what that leaves (hold at slow 0.3 ps,
setup at fast 0.05 ps) is covered by the top's slack. scripts/compare_views.tcl times view and
layout again and fails on any optimism beyond 0.5 ps::

    func   fast    clock_to_output_max      35     1.0873     1.0872     0.0000     0.0000  seed_data[13] fall
    func   fast    hold                    291     0.3189     0.3189     0.0000     0.0000  cfg_address[0] rise
    compare_views tau_tile: PASS, tolerance 0.5 ps

and, on a copy of the fast view with one arc made 50 ps earlier::

    compare_views tau_tile: FAIL: func fast: clock_to_output_max optimistic by 0.0525 ns at seed_data[22] fall

The block's views, written by ``make views``, pass the same comparison, except that one table
cannot hold ``cand_valid[0:3]``, whose earliest and latest paths lie 2.3 ns apart: hold at slow is
optimistic by up to 1.732 ns there and setup at fast by 0.803 ns, with no level above to cover it.
The integrator must time those four outputs from the SPEF and netlist.

Flat timing
-----------

Most of the flat miss came from scripts/flat_timing.tcl itself. OpenSTA keeps only the SPEF read last
for a net that crosses a tile's edge, and the script read the top's last, which dropped the tile's
half of 2,238 loads (the tile's clock entry wire of 0.11 pF, its output buffer's wire). The script
now joins both halves of every such net at the port node (scripts/stitch_spef.py, 869 nets at
either corner, coupling written as ground capacitance of its own net), fails on any loaded net that
is unannotated or partly annotated (seen to fail with one tile half removed), and reads sign-off's
cell library. On run 15's layout:

.. list-table::
   :header-rows: 1

   * - Session
     - Before
     - After
   * - func and bist, slow, setup
     - +0.105 ns
     - +0.155 ns
   * - every mode, fast, hold
     - -0.062 ns (FAIL)
     - +0.037 ns
   * - partly annotated loads
     - 2,238
     - 0

Both worst paths are now the same as the top's sign-off, with the same slack. scripts/clock_insertion.tcl
reads the parasitics the same way.

Flow libraries
--------------

The flow now times every stage with the platform's copy of the cell library, which sign-off reads
(synthesis still maps with the kit's copy). On the tile, the kit's copy read 1.5 to 2% slower on the
latest output paths and 2% faster on the earliest.

The tile's ECO
--------------

The tile's ECO routed the whole tile again because the router stopped with DRT-1010 on a routed
database. A session that reads route.odb and runs ``detailed_route`` starts cleanly; one that
extracts first stops::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(447.36, 0.42) end=(447.84, 9.24), layer Metal2 on net seed_data[12]

``extract_parasitics`` rewrites every wire in place as paths through vias, and the router pairs the
wrong points of the rewritten wire (35 port nets raise the error, about 16,800 others are misread
silently). The ECO now reads the route stage's SPEF instead of extracting, and reroutes only the
nets whose pins changed and nets with markers:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15's ECO
     - Incremental ECO
   * - time
     - 43 min on 8 threads
     - 11 min on 4 threads
   * - nets routed again
     - 27,059, twice
     - 8, and 4 neighbours moved
   * - markers, antenna nets
     - 0, 0
     - 0, 0
   * - sign-off setup / hold
     - +0.124 / +0.068 ns
     - +0.171 / +0.070 ns (timing, routing and antenna groups only)

The setup margin of the ECO's repair went from 0.1 to 0.15 ns, because untouched paths keep their
routed wires (one of them read 0.106 ns in the flow and 0.095 ns at sign-off).

The top's gated clock branches
------------------------------

Run 15's tree was balanced within each gated branch, but the 44 clock gates stood up to 1.8 mm from
their registers and hung on a tree of their own whose arrivals spread from 2.25 to 3.23 ns. The
score gate's twelve registers lie in two groups 1 mm apart, clocked through a 650 um gated wire
(the 195 ps pins). The tree stage now places each gate at its registers' centroid, with a copy for a
group more than 200 um away (4 copies), hangs every gate and tile on the free-tree net whose
arrival meets the free registers' mean less the branch's delay, and buffers any register clock pin
slower than 120 ps at slow. Trial from run 15's placement (own sessions, one corner each; extracted
wires scaled as sign-off scales them):

.. list-table::
   :header-rows: 1

   * - Figure (routed top)
     - Run 15
     - Trial
   * - clock slew at typical
     - 180 ps, 6 pins over 150
     - 79 ps
   * - gated / free register spread at slow
     - 1.071 / 0.683 ns
     - 0.658 / 0.583 ns
   * - port skew at slow
     - 0.408 ns
     - 0.432 ns
   * - setup / hold, scaled extraction
     - +0.12 / -0.41 ns
     - -0.38 / -0.37 ns

The trial's ECO was stopped before its end, so sign-off's clocks group has not judged it. The port
skew of run 15 grew from 0.408 ns at route to 0.556 ns after its ECO, so 0.432 ns leaves little
room. scripts/clock_insertion.tcl now holds every port register of both levels within 0.5 ns of
the top's mean, the window that sign-off gives the top's own port registers (derived in the
specification). Run 15's layout reads 0.571 ns at slow and 0.222 ns at fast.

Routing at the top
------------------

Of run 15's 687 global-route overflows, 416 lay over the SRAMs, 220 in the spine at the collector
and the rest in the channels and tile gaps. Over a bare SRAM the global router counted 114,879 of
Metal5's capacity with the macro's LEF and 156,128 without its Metal4 obstruction, so it takes that
obstruction as closing most of Metal5, and the grid's Metal5 landings closed the rest. Every net
across a bank then overflowed, and the four ECO markers were Metal5 shorts among such nets over
``u_sram6`` and ``u_sram7``. Metal5 is now blocked over each SRAM up to one gcell from its pin
edge, the TopMetal1 pairs stand every 75.6 um instead of 37.8 um, the BIST read pins enter under
the bank gaps, and the global router keeps 60% of Metal2 and all of Metal5 with ten congestion
iterations:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Trial
   * - global-route overflow (last route)
     - 687 (Metal5 520)
     - 0 on every layer
   * - setup / hold at global route
     - -0.18 / -0.21 ns
     - -0.40 / -0.28 ns
   * - route markers
     - 2 (ECO: 4)
     - 0
   * - antenna nets on the detailed routes
     - 23
     - 30

The setup loss at global route is on BIST paths that now go round the south bank. The wider pitch
has not been through sign-off's ir check or scripts/current_density.py.

Antennas at the top
-------------------

Run 15's ECO repaired antennas on the detailed routes in three rounds (37, 13, 16 and 9 nets left),
each routing the whole top again, and sign-off found 9 nets up to a ratio of 279, most of them
capture wires from the SRAM channels into the row register. Two remedies were tried.

Diodes before the detailed route. At a ratio of 200 and the 0.20 um minimum width, a gate of A um2
carries 1,000 A um of wire on any layer (181 um for a buf_1, 109 um for a hold buffer). A trial of
the global-route stage put a diode beside every gate whose net's global route was longer than
that, except on nets with less than 0.5 ns of setup slack. On run 15's placement the detailed
routes then broke the ratio on 3 nets instead of 23, and in the combined build below on none. But
that build placed 6,374 diodes, and the ECO's repair then counted them as loads: it found 434
fanout and 288 slew violations, inserted 853 buffers, and legalization failed on one hold buffer
(DPL-0036). Sign-off's fanout check leaves antenna diodes aside, so those violations were the
repair's own. The step was taken out of the flow again.

Repair on the detailed routes, one round. With the ECO incremental (next section), its first
antenna round repairs 43 nets on run 15's route and leaves none, and sign-off's antenna group
passes on that layout. This is the remedy that the flow keeps.

Buffers at the channel mouth. A trial split the capture wires with a buffer where each leaves its
channel. The detailed routes then broke the ratio on 29 nets instead of 23: ``captured[242]`` runs
up the channel on Metal4 and then 282 um of Metal3 into ``row_data[242]/D``, and that Metal3 joins
its driver only through Metal4 and Metal5, so it counts against the gate alone. A buffer moves the
turn but not the rule (``row_data[71]/D`` at 325 on Metal3 in the trial). A length rule did no
better on run 15's placement:

.. list-table::
   :header-rows: 1

   * - repair_design -max_wire_length
     - Buffers
     - Setup at global route
     - Antenna nets at global route
   * - none
     - 0
     - +0.33 ns
     - 418
   * - 500 um
     - 2,526
     - -0.25 ns
     - 310
   * - 300 um
     - 5,517
     - -1.59 ns
     - 200
   * - 181 um
     - 10,757
     - -2.90 ns
     - 176

A later form of the diode step left a net's diodes within the kit's fanout limit of 8 (4,940 diodes,
1,789 gates left to the repair) and gave 5 antenna nets on run 15's detailed routes with setup
+0.05 ns at route; it was not run through an ECO and is not in the flow.

The top's ECO
-------------

The top's ECO had the same DRT-1010 cause as the tile's and routed the whole top again after each
repair. It now reads the route stage's nominal SPEF scaled by 1.12 and 0.88, estimates the new
nets, extracts the saved database in a child session for the repair on the detailed routes, and
reroutes only nets whose pins or guides changed, plus the route stage's marker nets. The
incremental global route wrote its congestion report to the name of the previous call (a freed
pointer), which left the files with garbage names; the name is now passed when the incremental
route starts. On run 15's route:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15's ECO
     - Incremental ECO
   * - time
     - about 91 min on 6 threads
     - 24 min on 4 threads
   * - nets routed again (repair, electrical, antenna)
     - 17,383, 18,089, three times about 18,000
     - 733, 37, 43
   * - antenna nets per round
     - 37, 13, 16, 9
     - 43, 0
   * - sign-off setup / hold
     - +0.155 / +0.037 ns
     - +0.154 / +0.059 ns (timing, routing and antenna groups)
   * - sign-off routing
     - pass
     - 1 Metal5 short over u_sram6 (net5896 to net9413)

The short lies on a hold buffer's net run 520 um across two SRAMs on Metal5, which the routing
change above closes.

Both levels together
--------------------

The changes above were then combined in one build (work tree at 8209fe2, which still placed the
diodes, with the top's incremental ECO applied): the tile from synthesis with the flow on sign-off's library, its incremental ECO and
calibrated views, and the top from its floorplan.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Notes
   * - tile route
     - +0.06
     - +0.03
     - 0 markers; the ECO found nothing to mend
   * - top cts
     - +0.54
     - -0.50
     -
   * - top grt
     - -0.06
     - -0.08
     - overflow 0 in all three global routes; 6,374 diodes beside gates on long wires (the step
       since taken out); 22 antenna violations on the global routes, repaired to 0
   * - top route
     - -0.16
     - -0.22
     - nominal extraction; 0 markers, 0 antenna nets
   * - top ECO, before
     - -0.815 (TNS -12.6)
     - -0.175 / -0.061
     - route stage's SPEF scaled for slow / fast
   * - top ECO, after setup repair
     - +0.076
     - -
     - 65 endpoints still under the repair's margin; the electrical repair inserted 853 buffers
       for fanout counted with the diodes, and legalization then failed (DPL-0036)

A second combined build without the diodes (546762a) gave, at global route, no overflow in all three
routes, setup -0.40 ns and hold -0.26 ns (worst path from the reset synchronizer into a writer's
address register, a recovery check), and 9 antenna violations on the global routes repaired to
none. Its detailed route left no marker and 30 antenna nets, with setup -0.00 ns and hold -0.24 ns
on the nominal extraction. Its ECO started at setup -0.311 ns (TNS -1.633) and hold -0.196 / -0.120
ns, repaired 192 slew violations with 90 buffers and hold with 32 buffers, and then stopped in
legalization, which could not place one hold buffer (``hold8763``, DPL-0036) with every unchanged
cell locked. The same ECO legalized run 15's repairs, so the cause lies in this build's placement
and was not found before the record was written. The top of the combined build therefore has no
finished layout, and the clean ``make signoff`` will stop at the same point until it is fixed.

What was not run
----------------

No trial ran the whole sign-off. The combined build was not finished through its final stage, so
sign-off's clocks, ir and drc groups, the current density script and the flat and clock insertion
scripts have not judged the new tree, the new grid pitch or the diodes together.
