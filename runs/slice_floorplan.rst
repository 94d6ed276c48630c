Slice floorplan at 47%
======================

The slice had grown to 170 x 144.99 um (15% starting utilization) to route.
The specification asks for 47%, a die of at most 13,000 um2. This study found
where the wire goes, changed the fold that carries most of it, and compared
three macro arrangements at that area.

Where the wire goes
-------------------

``scripts/wire_by_unit.tcl`` sums half-perimeter wire length by the unit of
each net's driver. Synthesis flattens the slice, so most drivers are unnamed
gates and the script could place 87% of the wire only under the slice itself.
A second count traced each net's cone back to named registers and SRAMs and
forward to its endpoints (a scratch script, not kept). On the placed database
of slice-route-11 (335.7 mm in all):

.. list-table::
   :header-rows: 1

   * - Cone
     - Nets
     - Wire (mm)
     - Share
   * - fold (pick shadow and members to the sweep's slot data)
     - 11,089
     - 180.6
     - 53.8%
   * - sweep to the A1 and B1 write pins
     - 490
     - 19.4
     - 5.8%
   * - A0 read data to lookup and sweep
     - 281
     - 16.9
     - 5.0%
   * - B0 read data to lookup and sweep
     - 131
     - 13.7
     - 4.1%
   * - everything else
     - 
     - 105.1
     - 31.3%

The version array's read multiplexers carry 1.4% and are not the problem.

Three arrangements
------------------

Each probe used the same settings: the frozen netlist, placement density 0.60,
the flow's placement (``make slice-place`` with ``DIE_AREA``, ``CORE_AREA`` and
``SLICE_ARRANGEMENT`` on the command line), then ``flow/mtr_slice/grt_probe.tcl``
on the placed database: the route's layers and 25% adjustment, ten
congestion iterations with overflow allowed, timing with global-route
parasitics at SS and ideal clocks. The arrangements are the three branches of
``flow/mtr_slice/macros.tcl``:

* ``side``: A0 over B0 on the west edge and A1 over B1 on the east edge, all
  facing one central region that meets the pin edge, with the member SRAMs
  over each other at its north. 75.762 x 170.91 um.
* ``row``: the six SRAMs in a row along the north edge, pairs facing their
  own channels, and the logic in a strip of 30 um under the row across the
  full width. 111.51 x 116.1 um.
* ``flank``: A0 and A1 at the north corners, B0 and B1 back to back between
  them, and the member SRAMs at the south corners under A0 and A1, facing a
  central region. 100.332 x 129.06 um.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Placed WNS (ps)
     - Routed WNS (ps)
     - M2 to M6 in use
     - Overflow
     - Wire (mm)
   * - ``side``
     - -41.6
     - -157.1
     - 82.1%
     - 123,029 (M3 61,880, M5 56,569)
     - 505.4
   * - ``row``
     - 0
     - -158.1
     - 64.7%
     - 46,476 (M2 14,040, M4 11,310)
     - 405.9
   * - ``flank``
     - 0
     - -38.2
     - 80.4%
     - 67,720 (M5 28,783, M3 21,749)
     - 500.6

The tall ``side`` slice is vertical flow all the way: its overflow covers the
central column from the pins to the members. ``flank`` overflows in its
centre and east. ``row`` needs the least wire, and its overflow is all in
the east half of the strip (x 50 to 100 um, y 0 to 30 um, in 10 um squares
up to 4,408). Binned by cone, the fold's 10,109 cells sat exactly there, at
about 50% density after the placer's routability inflation, and the rest of
the logic filled the west half. The fold's nets still took 141.7 mm, 58% of
the placed wire.

The fold's structure
--------------------

The fold ORs, for each of 128 links, one decoded term from each of 64 lanes.
In the mapped netlist each link's tree paired lanes from across the fold:
3,696 different lane sets appear among the cells that feed one link (for
example lanes 19 and 51, then 34 and 48). No order of the lanes puts the
trees' leaves near each other, so every link's tree spans the whole fold.

A placement guide was tried first: after global placement, the fold's cells
were laid as an array with the lanes as rows and the links as columns, and
detailed placement legalized it. The fold's wire rose from 142.9 mm to
258.4 mm, because the trees' random lane pairs then ran across the rows. The
guide was dropped.

The RTL change merges the lanes in eight groups of eight and keeps each
group's 128-bit partial set as a net (``rtl/mtr_fold.sv``). Synthesis then
builds one tile per group, fed by its own eight lanes, and an eight-input OR
per link. It costs 820 cells and 27 um2 after synthesis (21,412 cells against
20,592). With it, the ``row`` probe gave:

.. list-table::
   :header-rows: 1

   * - Fold
     - Fold wire, placed (mm)
     - Slice wire, routed (mm)
     - M2 to M6 in use
     - Overflow
     - Routed WNS / TNS (ps)
   * - free trees
     - 141.7
     - 405.9
     - 64.7%
     - 46,476
     - -158.1 / -6,927.7
   * - eight kept groups
     - 66.1
     - 268.5
     - 42.1%
     - 49
     - -72.8 / -130.9

The layout picture of that probe is ``slice_floorplan_row.png``. The other
two arrangements, probed again with the grouped fold at the same settings:

.. list-table::
   :header-rows: 1

   * - Arrangement, grouped fold
     - Placed WNS (ps)
     - Routed WNS / TNS (ps)
     - M2 to M6 in use
     - Overflow
     - Wire (mm)
   * - ``side``
     - 0
     - -17.7 / -279.6
     - 52.9%
     - 4,775
     - 331.3
   * - ``row``
     - 0
     - -72.8 / -130.9
     - 42.1%
     - 49
     - 268.5
   * - ``flank``
     - 0
     - 0
     - 48.4%
     - 250
     - 303.8

``flank`` met timing at global route, but it needs 35 mm more wire and five
times the overflow of ``row``, and its 129 um height would push the top
further from 3:2. The probes ran no repair after placement, so
``row``'s -72.8 ps is judged again in the full run (slice-route-12).

Choice
------

The ``row`` arrangement with the grouped fold is the slice's floorplan. Its
height also leaves the top a roughly 3:2 outline with two rows of slices,
which the 171 um tall ``side`` slice cannot. At the flow's own count the
starting cells are 2,650.6 um2, so the die became 109.998 x 116.1 um
(12,771 um2) for 47.0%, with channels of 5.9, 11.9 and 5.9 um.

Full run: channel widths
------------------------

The flow's own global route (60 congestion iterations per round, the
route's 25% adjustment, after the clock tree) did not clear the last overflow
of the first full run (slice-route-12a: pair channels 5.95 um, centre channel
11.9 um, the centre channel's lower half open to placement). After each
round of 60 iterations it took the non-default rule off one clock net
(``GRT-0273``) and began again, hovering at 40 to 110 overflowed routing cells
for three rounds (45 minutes) before it was stopped. Every overflowed cell lay
in the row along the SRAMs' lower edge (y 30 to 40 um), at the mouths of the
three channels, on the pair read buses (``u_link_a0.rdata``,
``u_link_b0.rdata``) and the link-set address: the vertical tracks across
that row are M3 inside the channels and M5 over the SRAMs, as review finding
SF-2 predicted.

Three variants were routed globally from the same synthesis, each from the
floorplan on:

.. list-table::
   :header-rows: 1

   * - Run
     - Pair / centre channel (um)
     - Centre channel placement
     - Other
     - Overflowed cells after 5, 10, 15, 20 iterations
   * - slice-route-12a
     - 5.95 / 11.9
     - lower half open
     - 
     - about 110, 60, 40, 55, then rounds restarted
   * - slice-route-12b
     - 7.14 / 9.52
     - lower half open
     - 
     - 311, 606, 440, 159 (149 at 30)
   * - slice-route-12c
     - 7.14 / 9.52
     - lower half open
     - 2 um band under the row kept free of placement
     - 381, 217, 187, 173
   * - slice-route-12
     - 7.14 / 9.52
     - blocked
     - 
     - 101, 29, 15, 2, and 0 after 25

Widening the pair channels at the centre's expense made the centre's mouth
worse, and a free band under the row only moved cells into the mouths. The
overflow was a cut across the centre channel's mouth, as on the 170 um slice
(``runs/slice_route.rst``, Centre channel): the logic that the placer had put
low in the centre channel talked to the strip across it. With the whole
centre channel blocked, only the member SRAMs' buses cross it.

slice-route-12's global route (``make slice-route``, commit of this record,
5 threads to the route and 8 for it)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              149250         70788           47.43%             0 /  0 /  0
   M3              183195        124933           68.20%             0 /  0 /  0
   M4              148218         59326           40.03%             0 /  0 /  0
   M5              192757         74659           38.73%             0 /  0 /  0
   M6              198258         58806           29.66%             0 /  0 /  0
   Total           871678        388512           44.57%             0 /  0 /  0

with 280.8 mm of wire, setup +7.97 ps and hold +6.05 ps after the route's
repairs (flow estimates at SS and FF), and 3,003.6 um2 of standard cells.

slice-route-12's detailed route (8 threads, beside an ECO session of 4
threads and, for a while, the top's route) went::

   iteration   0       1       2      3      4      5      6    7    8    9
   markers     27,599  13,483  11,946 4,239  2,291  1,609  1,044 820  654  546

   iteration   10   11   12   13   14   15   16
   markers     474  404  299  226  213  196  178

against 29,738, 17,252, 16,390, 4,590 and 2,555 in the first five
iterations of slice-route-11. It went on after the pass had closed::

   iteration   17   18   19   20   21   22   23   24   25   26   27   28   29   30   31   32
   markers     212  189  155  136  99   46   40   26   26   19   18   18   3    3    3    0

and ended with no marker after its 32nd iteration, within the stock count,
in 6 h 02 min (16 h 51 min of processor time). From the tenth iteration on,
processor time was about equal to elapsed time: one worker held the last
crowded tiles, which lay at x 60 to 80 um, y 0 to 30 um (222 of 474
markers at iteration 10 in x 60 to 70, y 10 to 20), where the centre
channel's member buses come down into the strip. The strip under the SRAM
row holds the logic at 70 to 95% cell area per 10 x 10 um bin (from
``6_final.odb``), which is what a 47% starting utilization over the core
less the SRAMs and the blocked channels comes to.

Reproduction. The run was made from a scratch worktree whose slice files
equalled commit ad3494c's (as they equal this record's, but for comments).
``make slice-cts FLOW_THREADS=5`` and the flow's ``5_1_grt`` on a clean
clone of commit e54b22a gave a synthesized netlist identical to
slice-route-12's but for source paths, and a global-route database whose
instances, places and route guide (``route.guide``) are identical to
slice-route-12's. The placed database (``3_5_place_dp.odb``) has the same
checksum at 5 and at 8 threads. The detailed route was not run again.

Its final database (``make slice-final`` steps on the routed database,
``make slice-views``) was judged by ``signoff run signoff/mtr_slice.toml
-j 4 --record`` (signoff 1.6d) in 12 minutes::

   SIGNOFF FAIL mtr_slice (not signed off): 23 passed; failed: routing,
   goals; open: slack, clocks, electrical; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

``routing`` and ``goals`` fail only because their pending rows no longer
match anything: the 170 um slice's M4 marker is gone, and the die is
12,770.8 um2 against the 13,000 um2 goal (``runs/signoff.csv``). ``drc``, ``lvs``, ``equiv``, ``rtl``,
``ir``, ``gatesim``, ``bench`` and ``coverage`` pass on the new outline and
the grouped fold. Open: setup -34.4 ps at SS into ``u_sweep.g_slot[0]``'s
registers (9 of 5,107 endpoints), hold -1.8 ps at FF
(``u_sweep.access_wdata_q[9]`` to ``u_sweep.op_wdata[9]``), 29 data pins over
150 ps at SS (worst 273.8 ps), 14 clock pins over 60 ps at TT (88.8 ps, one
leaf of slot 0's tree). ``make check-targets-slice`` failed on clock-net
transition only (199.4 ps at SS at the input of the buffer that slot 1's
gate drives) and passed utilization at 47.0% (61.5% at the end), SLVT 0.4%
and hold buffers 0.76%. These are the ECO's inputs (``runs/slice_route.rst``).
