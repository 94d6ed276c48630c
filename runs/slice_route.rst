Slice routing
=============

First global route, 130 x 95 um
-------------------------------

Global routing of the slice's clock-tree database (commit b55a4aa, 26,331
cells) ran two rounds of 30 congestion iterations without clearing overflow
and was stopped. A separate run with ``-allow_congestion`` on the same
database took 15 minutes and ended with::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              135439        124974           92.27%            19 /  2 / 23495
   M3              166888        184770          110.71%             2 / 29 / 38484
   M4              134415        143407          106.69%            19 /  3 / 38199
   M5              180195        170698           94.73%             2 / 24 / 42242
   M6              192950        158579           82.19%            12 /  2 / 18177
   Total           809887        782428           96.61%            54 / 60 / 160597
   [INFO GRT-0018] Total wirelength: 553523 um

The demand is nearly the whole supply of M2 to M6, so no layer adjustment or
placement setting could clear it. Binned in 10 um squares, the overflow lay
over the west SRAMs (A0, B0 and the member column, below 50 um) and along the
south strip west of 80 um, where the fold, the version array and the lookup
pipeline meet the SRAM data buses. The east half held little. The wires, not
the cells, set the slice's area: the fold alone decodes and ORs 64 picks of
128 links each cycle.

Fix
---

The slice grows to 170 x 115 um (+58% area), which widens the three pin
channels and gives a 30 um south strip, and the top grows with it to
430 x 286.74 um (3:2), with a 57 um spine. The starting utilization then falls
well below the specification's 47%, which is listed in ``signoff/pending``.
Reducing ``FOLD_WIDTH`` to 32 was not taken: it removes about 2,800 cells,
too little of the wiring, and doubles the sweep's fold cycles against the
repair-time goal.

Second global route, 170 x 115 um
---------------------------------

Probes of two congestion iterations with ``-allow_congestion`` (on the placed
database) judged the placement density and the layer adjustment:

.. list-table::
   :header-rows: 1

   * - Placement density
     - Layer adjustment
     - M2 to M6 in use
     - Overflow
   * - 0.62
     - 25% (platform)
     - 42.1%
     - 20,696
   * - 0.45
     - 25% (platform)
     - 42.6%
     - 9,465
   * - 0.45
     - 15%
     - 37.1%
     - 1,345

The rest sat in the centre of the south strip and the centre channel, on the
read buses of the east SRAMs (``u_link_a1.rdata``, ``u_link_b1.rdata``) and
``fold_result``, which the placer gathers near the lookup response mux. The
flow took 0.45 and 15%.

On the clock-tree database the full global route still ended two rounds of
30 congestion iterations (about 50 s each) with overflow. A route with
``-allow_congestion`` and 5 iterations ended with::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              335911        163974           48.81%             5 /  1 / 1235
   M3              396297        214804           54.20%             1 /  3 / 728
   M4              320255        141630           44.22%             7 /  1 / 2205
   M5              347122        117576           33.87%             1 /  6 / 867
   M6              304722        144359           47.37%             4 /  1 / 1463
   Total          1704307        782343           45.90%            18 / 12 / 6498

but the stage could not go on to detailed routing with it. The flow's
incremental routes after repair stop on any overflow (GRT-0116), and even
with those skipped, parasitic estimation after an overflowed route failed
(``[ERROR EST-0005] Run global_route before estimating parasitics for global
routing.``) on both levels. Those workarounds were removed again: the flow
requires a route without overflow and stops at global routing until the
placement gives one. Spreading the consumers of the east SRAMs' read buses,
which the placer gathers west of the member column (``slice_cts.png``), or
giving the read buses a channel of their own, is the next step.

Third global route, 170 x 115 um
--------------------------------

Binned in 10 um squares, the 1,051 overflow of a three-iteration probe on the
clock-tree database of the second route lay over B0 (x 30 to 60 um, the full
height of the macro row) and at the south-west corner of the member column
(x 90 to 110 um). Over an SRAM only M6 runs horizontally. The nets there:

* ``u_link_a1.rdata`` crossing to the west. The response mux chose the SRAM
  by ``data_ram``, and its first level, by index bit 0, paired A0 with A1 and
  B0 with B1, so each first-level mux took one west and one east bus.
* The placer's logic in the west pair channel: 2,939 cells (307 um2),
  among them 103 flops of the version array's odd half and 85 of the west
  slot's write data, whose nets run to the centre channel over B0.

Three changes followed, judged at global route:

1. RTL (``mtr_slice_lookup``): the response and read-back muxes choose the
   bank within each parity pair first, then the pair, so that each pair's
   two read buses meet in its own pin channel and one bus a pair crosses the
   row. The read-back word is chosen inside the pair too (32 bits cross, not
   128).
2. Soft placement blockages over the pair channels (``flow/mtr_slice/macros.tcl``).
3. A lower global-route layer adjustment (``flow/common/fastroute.tcl``).

With the RTL change and blockages over the full height of both channels, the
full route gave 2,644, 1,663 and 1,862 overflow after 5, 10 and 15
congestion iterations and was stopped: B0 was clear, and the overflow sat at
the member column's south-west corner, where the east pair's logic, now in
the south strip, meets the centre channel. Probes of five congestion
iterations with ``-allow_congestion``:

.. list-table::
   :header-rows: 1

   * - Placement (soft blockages)
     - Layer adjustment
     - Overflow
     - Placed WNS (ps)
   * - both channels, full height (clock-tree database)
     - 15% (full route)
     - 2,644
     - -5.8
   * - same
     - 10%
     - 629
     -
   * - same
     - 5%
     - 379
     -
   * - both channels, full height (placed database)
     - 5%
     - 441
     - -5.8
   * - west channel only
     - 5%
     - 881
     - -31.7
   * - both channels above the read data pins
     - 10%
     - 302
     - +14.4
   * - same
     - 5%
     - 73
     - +14.4

The flow took the blockages above the read data pins, which keep the pair
read muxes beside their pins, and the 5% adjustment.

That placement (slice-route-5, commit 22a378f, +48.0 ps placed; after the tree
+0.3 ps setup and +5.0 ps hold with 400 hold buffers) still ended the full
route with overflow::

   [INFO GRT-0096] Final congestion report:
   Total          2146760        849245           39.56%             4 /  7 / 79
   [ERROR GRT-0116] Global routing finished with congestion.

after 90 congestion iterations, at 5% adjustment. A probe of five iterations
at 0% on the same clock-tree database ended with 22, so the route now gets
the layers' full capacity (``flow/common/grt_layers.tcl``, a
``PRE_GLOBAL_ROUTE_TCL``), while the floorplan's 5% stays with the placer's
estimate. slice-route-6 (commit b95bfd4, the same placement and tree, rebuilt
from synthesis) then routed globally with no overflow, 32.8% of M2 to M6 in
use::

   Total          2374702        777862           32.76%             0 /  0 /  0

The repair after the route left setup at +0.4 ps and hold at +5.0 ps (28 more
hold buffers).

Detailed route
--------------

Detailed routing of slice-route-6 did not converge::

   iteration 0    121,916 violations
   iteration 1    128,683
   iteration 2    133,830    (shorts and end-of-line keep-outs, most on M2 to M4)

and was stopped after 63 minutes. The global route at full capacity had put
194,052 of demand on M2, whose tracks the cells' pins and the rails already
crowd. Placement changes did not help the route in probes of five
congestion iterations on placed databases (15% and 5% adjustment):

.. list-table::
   :header-rows: 1

   * - Placement
     - 15%
     - 5%
     - Placed WNS (ps)
   * - density 0.45 (the flow's)
     - 2,184
     - 73 (probe pd)
     - +48.0
   * - cells padded by 2 sites (1 in legalization)
     - 3,596
     - 460
     - -20.9
   * - density 0.40
     - 1,834
     - 153
     - +57.2

Keeping M2 and M3 partly free instead moves demand up: with 30% of M2 and
20% of M3 kept free and M4 to M6 at full capacity, M2 demand fell to
145,189, and the full route (slice-route-7) ended 30 congestion iterations
with 34 overflow (741, 335, 157 and 46 after 5, 10, 15 and 20). The flow now
keeps 20% and 10% and runs 60 congestion iterations (slice-route-8).

slice-route-8 (commit a57dcc3, 20% of M2 and 10% of M3 kept free,
60 congestion iterations) routed globally with no overflow::

   M2              354581        161468           45.54%             0 /  0 /  0
   M3              469024        229463           48.92%             0 /  0 /  0
   M4              435474        159542           36.64%             0 /  0 /  0
   M5              483804        146105           30.20%             0 /  0 /  0
   M6              449658        168949           37.57%             0 /  0 /  0

(413, 175, 85 and 20 overflow after 5, 10, 15 and 20 iterations). The longer
routes cost timing: the repair after the route started from 424 setup and
353 hold endpoints and ended at -22.3 ps setup (``lk_rsp_links[114]``, TNS
-63.9 ps) and -10.9 ps hold (``u_lookup.request_port[1]``) with 377 more
buffers and 1,305 more hold buffers (RSZ-0064).

Its detailed route::

   iteration 0     93,258 violations
   iteration 1     94,690    (M2 shorts 9,354, against 18,154 in slice-route-6;
                              end-of-line keep-outs 12,069 on M2, 9,594 on M3, 12,492 on M4)
   iteration 2     97,717    (stopped after 64 minutes)

Keeping M2 partly free halved the shorts on M2, but the violations moved to
M3 and M4 and the total does not fall. The detailed router is not near
convergence at this wiring density; the open question is the density of
the south strip and centre channel that the pair-channel blockages made,
against the 21% average utilization.

Where the detailed route fails
------------------------------

A probe ran the first two detailed-route iterations on the global route of
slice-route-8 and wrote the markers (93,258 after iteration 0, 94,690 after
iteration 1). Counted per 10 um square, they lie in the strip south of the
macro row (y below 31 um), 1,000 to 3,500 a square, while the centre channel,
whose cells are denser (50 to 56% against 27 to 59% in the strip), has 10 to
100 a square. Nearly all are between signal nets. About a tenth sit where the
M5 straps' stacked vias land on M3 and M4, at 2.16 um pitch.

The strip is the only path below M6 between the pair channels and the
centre channel, so its horizontal tracks carry most of the slice's long
wires. The global route had shown no overflow only because the route-time
adjustment had been lowered from the platform's 25% to 0 to 20%. At the
platform's 25%, global routes of placements at three heights
(``build/lead/var_grt.sh``, 20 congestion iterations, 4 threads):

.. list-table::
   :header-rows: 1

   * - Slice
     - Strip
     - Overflow
     - M2 / M3 in use
     - Wirelength (um)
   * - 170 x 115.02 um
     - 30 um
     - 45,628
     - 60.7% / 75.8%
     - 743,796
   * - 170 x 129.87 um
     - 45 um
     - 2,787
     - 41.2% / 48.3%
     - 529,232
   * - 170 x 144.99 um
     - 60 um
     - 758
     - 39.2% / 48.0%
     - 567,652

The slice is now 170 x 144.99 um, and the route keeps the platform's 25% of
every layer free (commit of this record). The top grows to 430 x 346.68 um.

slice-route-9, 170 x 144.99 um
------------------------------

Commit e02d411 (the RTL of commit 1cfe0f5), from synthesis. Placed at
+96.5 ps. The clock tree left no setup miss, and hold repair added 483
buffers (+5.0 ps). ``make check-targets-slice`` on its clock-tree database:
SLVT 0.3%, hold buffers 1.11%, starting utilization 15.0% (listed), pin edges
pass, clock transition 289.4 ps (listed).

The global route did not finish without overflow. After its 60 congestion
iterations the router took the non-default rule off the clock root
(``GRT-0273``) and ran 60 more, whose overflowed routing cells went::

   iteration       5    10    15    20    25    30    35    40    45    50    55    60
   cells         796   268   103    64    52    34    18    35    28    18    33    25

and it stopped at 33 overflow (M5 26, M3 5, M4 1, M6 1) with
``GRT-0116``. Every overflowed cell is vertical, in the row along the macro
row's south edge (y = 60 to 62 um) across the centre channel's mouth
(x = 53 to 99 um), one track over capacity: every wire between the strip and
the centre channel crosses that row. The M5 straps, at 2.16 um, and their
stacked vias from M2, which also land on M3, take part of exactly those
vertical tracks. No detailed route was started.

A probe with the M5 straps at 4.32 um instead of 2.16 um (half the straps
and half the stacked vias from M2) gave the router 6.5% more M3 and 10.5%
more M5, but after 20 congestion iterations at 25% it overflowed more than
the same netlist with the flow's grid (``build/lead/var_grt.sh``, commit
e02d411):

.. list-table::
   :header-rows: 1

   * - M5 strap pitch
     - Placed WNS (ps)
     - Overflow after 20 iterations
     - M3 / M5 overflow
   * - 2.16 um (the flow's)
     - +97.2 (placer's estimate)
     - 392
     - 135 / 161
   * - 4.32 um
     - +104.2 (placer's estimate)
     - 652
     - 179 / 280

The grid is not what limits the mouth, so it stays as it is, and the
slice's drop was not measured with either. The next step is the vertical
demand itself across the mouth.

The clock-tree database of slice-route-9 is pictured in
``runs/slice_route9_cts.png``.

Centre channel
--------------

The overflow at the mouth is a cut. On slice-route-9's placement, 1,720
signal nets joined cells inside the 42 um centre channel to cells or pins
south of it, and only 15 of those nets had a pin on a member SRAM: the
placer had filled the channel with 5,598 cells of the fold, which then talked
to the strip across the mouth. At 25% the mouth offers roughly 870 M3 and
650 M5 tracks.

Three placements of the same netlist were routed globally at 25% for 20
congestion iterations (``build/lead/var_grt.sh``, commit e02d411 with the
probe's macro script):

.. list-table::
   :header-rows: 1

   * - Probe
     - Placed WNS (ps, placer's estimate)
     - Overflow
     - Wirelength (um)
   * - channels as built (var-h145ref)
     - +97.2
     - 392
     - 562,286
   * - centre channel 50.3 um, pair channels 16.8 um (var-mc60)
     - +96.9
     - 34
     - 524,273
   * - soft blockage over the upper half of the centre channel (var-mch)
     - +96.0
     - 58
     - 550,327
   * - soft blockage over the whole centre channel (var-mcb)
     - +88.2
     - 0
     - 506,195

``flow/mtr_slice/macros.tcl`` now puts a soft placement blockage over the
whole centre channel, so that the fold's cells sit in the strip and only the
member SRAMs' pins cross the mouth. The blockage binds global placement only,
so the repair and hold buffers at the member SRAMs' pins can still stand in
the channel.

slice-route-10, routed
----------------------

Commit 1537887 (RTL of commit 1cfe0f5 for the slice), from floorplan, on 8
threads. Placed at +88 ps (placer's estimate); the clock tree left no setup
miss and added 230 hold buffers. The global route ended without overflow
after 24 of its extra iterations (8.5 minutes, 34.5% of M2 to M6 in use),
and its repair left setup at +0.1 ps and hold at +5.1 ps.

The detailed route converged in 1 h 57 min::

   iteration    0      1      2     3     4     5    ...  13   16   27   32 to 59
   violations   29,738 17,252 16,390 4,590 2,555 1,490 ... 43   9    3    1

and left one M4 spacing marker between ``u_member1.u_ram`` and the net
``u_member0.rdata[0]`` at (96.52, 102.74) um, where the two member SRAMs
abut. The slice then went through fill, the final report and GDS, and its
views were written from ``6_final.odb`` and its SPEF, one corner a session
(register insertion 346.3 ps at SS).

Timing got worse from the global route to the routed SPEF: the flow's final
report gives -85.85 ps of setup (TNS -1,797.8 ps) and -6.5 ps of hold. The
worst path ends on ``u_sweep.g_slot[1].data[55]``, a register behind the
slot's clock gate. That gate hangs on the tree's early branch, and its
registers took their clock 116 ps ahead of the launching register. The same
gates' outputs carry the worst clock slews (211.4 ps at SS on
``clkbuf_0_u_sweep.g_slot[0].data_clk/A``, ``make check-targets-slice``),
because one ``ICGx1`` drives each slot's whole subtree. Both point at the
clock gates' place in the tree, which is the next change to the slice's
tree. No ECO was run on this database in that pass; the next section
records the one that followed.

``runs/slice_route10_final.png`` pictures the routed slice.

slice-eco-1, repair on the routed wires
---------------------------------------

``flow/mtr_slice/eco.tcl`` (with ``flow/common/eco.tcl``), written to be
sourced by the flow's ``POST_DETAIL_ROUTE_TCL``, was run on slice-route-10's
``5_2_route.odb`` in a session of its own, on 4 threads, loaded as the
flow's detailed-route step loads it.

The diagnosis read on the routed SPEF (``make clock-report-slice``-style
queries at SS) corrected the one above. The slot trees are not early on
average: slot 1's 129 registers took their clock 21 ps ahead of the mean of
all registers (335.7 against 356.9 ps), slot 0's 9 ps after it. Their spread
is the fault. The slot gates stood 37 and 45 um from the one buffer that
each drives, and leaf nets of their trees spanned up to 44 x 46 um for four
registers, so clock pins slewed up to 165 ps at SS and the early leaves
clocked as soon as 275 ps. The other seven gates also stood 12 to 17 um from
their buffers.

The first attempt extracted the wires in the session that then routed
again: the detailed router found 1,033,001 violations within half of its
first pass. A plain second detailed route of the same database found 31 at
the same point, and one after ``extract_parasitics`` found 1,034,982, so
``flow/common/eco_extract.tcl`` now extracts in a session of its own and the
round reads its SPEF for each corner.

Each round locks every placed cell, makes its edits, releases and legalizes
the resized and new cells, destroys the wires of every net whose pins
changed or moved, routes those again globally (incremental) and in detail.

- Round ``clock``: each clock gate moves next to the buffer that it drives
  (8 gates), and each register clock pin over 55 ps at SS moves to the leaf
  of its own tree whose buffer is at least 5 um nearer (48 pins). 38 nets
  were routed again; the detailed route went from 596 violations after its
  first pass to one after its seventh.
- Round ``timing``: ``repair_design`` (223 slew misses, 188 buffers),
  ``repair_timing -setup`` with 5 ps of margin (144 endpoints; 802 cells
  resized, 680 of them to a faster threshold voltage) and ``-hold`` with
  5 ps (36 endpoints, 20 buffers). 1,962 nets were routed again.

The detailed route of round ``timing`` did not converge in the time it had.
It went from 42,324 violations after its first pass to 17,150 after its
second, about 20 minutes a pass on 4 threads: the new and moved cells land on
wires that the round keeps, so the route is close to a full one again. The
machine that ran it was replaced during the third pass, so the round wrote
no database, and neither round's timing on the routed wires was measured.
``POST_DETAIL_ROUTE_TCL`` is therefore not set in the slice's flow settings:
the scripts stay in the tree, and ``make slice-eco`` runs them on a copy of
the routed database, outside ``make signoff``.

slice-route-11, the same build on a new machine
-----------------------------------------------

Commit 678ced4 (slice RTL of commit 1cfe0f5, slice flow as slice-route-10),
``make slice-final`` and ``make slice-views`` from an empty build folder on
7 threads, after the machine had been replaced. Synthesis took 1 minute,
placement 5, the tree 4, the global route and its repair 16 and the detailed
route 2 h 14 min::

   iteration    0      1      2      3     4     5     ...  13   16   27   32 to 54
   violations   29,738 17,252 16,390 4,590 2,555 1,490 ... 43   9    3    1

It reproduced slice-route-10: the same counts at every iteration that
slice-route-10's record gives, the last iteration the 54th instead of the
59th, the same last M4 spacing marker at (96.51, 102.72) um, and
the same final report, setup -85.85 ps at SS with TNS -1,797.81 ps. Its
abstract is the same as the one written from the clock-tree database, and
its registers' mean clock insertion at SS is 346.3 ps (352.7 ps on the
clock-tree database's estimates).

Round ``clock`` was then run alone on slice-route-11's routed database
(identical to slice-route-10's), on 3 threads, and timed on its extracted
wires: the same 8 gates and 48 clock pins moved, 38 nets routed again, one
violation left after the detailed route's 64 iterations. Timing got worse:
setup -101.19 ps at SS (against -85.85 ps) on the same path,
``u_pick_shadow.links[1]`` to ``u_sweep.g_slot[1].data[55]``, TNS
-4,916.0 ps (against -1,797.8 ps), and hold -28.98 ps on the scan path
``u_sweep.g_slot[0].data[7]`` to ``u_sweep.g_slot[1].data[49]/SI``. Moving
the gates beside their buffers shortened the slot trees and made the slot
registers' clocks later still than the launching registers'. The round as
written is therefore not the fix; the slot gates' place in the tree (their
insertion delay against the rest of the tree) is.

slice-route-12's ECO (slice-eco-2)
----------------------------------

Input: slice-route-12's router database (``5_2_route_drt.odb``, the redrawn
109.998 x 116.1 um slice, ``runs/slice_floorplan.rst``), timed on its own
extraction. Its sign-off run left setup -34.4 ps at SS into
``u_sweep.g_slot[0]``'s registers, hold -1.8 ps at FF, 29 data pins over
150 ps at SS, 14 clock pins over 60 ps at TT and, in ``make
check-targets-slice``, 199.4 ps of clock-net transition.

The clock nets: the slot and update clock gates (``ICGx1``) each drive one
buffer 40 to 48 um away, and the SRAM clock chains and one branch of slot
0's tree run 68 to 152 um between buffers (``clknet_0_core_clk_root`` 128.2
ps at SS, ``delaynet_13_core_clk`` 98.0 ps, ``delaynet_14_core_clk`` 95.5 ps,
``clknet_2_3_0_u_sweep.g_slot[0].data_clk`` 123.3 ps). The 14 clock pins
over the limit are one leaf of that branch, fed with 111.9 ps at TT.

Three rounds were tried, each from the router's database on 4 to 6 threads:

.. list-table::
   :header-rows: 1

   * - Round
     - Edits
     - Result
   * - clock and timing, changed nets routed again
     - 22 clock buffers (each slow clock net split until every clock net is
       under 50 ps on placement estimates), then ``repair_design``,
       ``repair_timing -setup`` and ``-hold`` with 5 ps margins: 5 slew
       buffers, 63 cells resized, 76 hold buffers; on estimates setup
       +5.5 ps at SS, hold +5.0 ps at FF, every clock net under 50 ps
     - the detailed route stopped in its first pass with ``DRT-1231``: the
       SE pin of ``u_pick_shadow.links[284]``, beside a new cell, had no
       access point among the wires that the router kept
   * - the same, with the wires of every net on a cell within 0.5 um of a
       changed cell destroyed (3,570 nets)
     - as above
     - 32,352 markers after the first pass, more than the full route's
       27,599; stopped
   * - the same, flavour swaps keeping their wires, only cells touching a
       changed cell freed (981 nets)
     - as above
     - 16,496 and then about 15,300 markers after the first two passes of
       8.6 minutes each; stopped, since the full route with that profile
       took 6 hours
   * - flavours only
     - 115 cells to a faster flavour on the paths short of setup, 14 to a
       slower one on the paths short of hold; no cell added or moved, no
       pin moved, so no wire changes (the round checks it)
     - setup +16.4 ps at SS, hold +5.0 ps at FF on the extracted wires;
       the clock nets and the 29 slow data pins stay as they were
     
The first three show that any cell added to the slice's strip, which holds
its logic at 70 to 95% of each bin, costs a detailed route about as long as
the full one. The clock nets and data slews therefore wait for a rebuild of
the slice with the tree below its gates mended at the tree stage (branch
``slice-gate-tree``) and repair against routed estimates; that rebuild needs
the full detailed route again, about 6 hours on 8 threads.

The flavour round is the slice's ECO (``flow/mtr_slice/eco.tcl``, the flow's
``POST_DETAIL_ROUTE_TCL``). In this build it ran on the router's database in
a session of its own (``make slice-eco ECO_INPUT=5_2_route_drt.odb
ECO_OUTPUT=5_2_route.odb``), and the flow's fill, final report and GDS
steps followed. ``signoff run signoff/mtr_slice.toml -j 4 --record`` on the
result: ``slack`` passes (its pending row is removed), ``electrical`` stays
open on the same 29 pins at SS (worst ``wire8569/A`` 255.3 ps), ``clocks``
on the same 14 pins. ``make check-targets-slice``: SLVT 0.7% (176 cells),
hold buffers 0.76%, utilization 47.0%, clock-net transition 199.4 ps (FAIL).
``make clock-report-slice``: SRAM lead 70.4 ps at FF (at least 45), hold on
the SRAM pins +36.9 ps, skew 75.0 ps at SS and 63.9 ps at FF.

A fifth round, ``slew`` (``ECO_SLEW_ROUND=1``, ``eco_slew_edits`` in
``flow/mtr_slice/eco.tcl``), made one edit for each slow net on the
extracted wires of the router's database: a register clock pin over 75 ps
or any other pin over 140 ps at SS marks its net, a slot or update clock
gate that drives one becomes ``ICGx3``, and any other net's far loads go to
a new buffer halfway (``BUFx12f`` on a clock net, ``BUFx6f`` on a data
net). On slice-route-12 that was 19 nets: 17 buffers and the two gates. The
round routed 25 changed nets again and, after one ``DRT-1231`` retry, the
wires of 650 neighbouring nets. Its detailed route (6 threads) went::

   pass      0       1      2      3      4      5      6      7      8      9      10
   markers   11,070  5,706  5,057  3,981  3,513  3,250  3,003  2,872  2,828  2,777  2,707

in 56 minutes, about 4 to 7 minutes a pass, and was stopped: from the sixth
pass on it removed under 150 markers a pass. It wrote no database, and its
timing was not measured. Even 19 edits reach 650 nets in the strip, and the
route then needs most of the passes of the full one. The round stays in the
script behind its switch, so that the run can be repeated.

slice-eco-4: the slew round on free sites
-----------------------------------------

The earlier rounds legalized each new cell among the others, which moved
its neighbours or left it under their wires, and then destroyed the wires
of every cell within 0.5 um of it: about 34 nets an edit. The round was
rewritten (``flow/mtr_slice/eco.tcl``, ``eco_slew_edits``, with
``eco_place_free`` and ``eco_detailed_route`` in ``flow/common/eco.tcl``):

- each slow net's driver first takes the fastest threshold flavour, which
  moves no pin;
- of the nets still slow, a clock buffer whose loads all lie on one side,
  10 um or more away, moves next to them, and any other net is split by a
  new buffer;
- a new or moved cell goes on free sites of the rows, never over another
  cell, a hard blockage or a one-site gap, chosen for nearness, for few
  wires of other nets over it on M1, M2 and their vias, and for few wire
  shapes around it (the strip holds about ten times as many as a channel);
- only the changed nets and the nets with wires over a placed cell lose
  their wires;
- the detailed route stops after ``ECO_ROUTE_ITERATIONS`` (10) iterations,
  and each of up to ``ECO_MARKER_PASSES`` (6) passes then destroys the wires
  of every net that a marker names and routes again.

The last step answers what the first trials showed: in a route of few nets
among kept wires, the router mends only the wires that it routes. Every
incremental route of slice-route-12's router database also stops once with
``DRT-1231`` on ``u_pick_shadow.links[284]``'s SE pin, with no edit at all
(a plain incremental route of the unchanged database, 2 iterations); the
round then routes that cell's nets and the nets over it again.

Trials, each from slice-route-12's router database (``5_2_route_drt.odb``),
in scratch folders:

.. list-table::
   :header-rows: 1

   * - Trial
     - Edits
     - Detailed route (markers after each iteration)
   * - a: every slow net, clock nets over 65 ps included, buffers only
     - 26 buffers on free sites; 26 changed nets, 38 nets over the new
       cells, 48 more after ``DRT-1231`` (neighbours' nets, the old rule)
     - 4,539, 2,169, 1,948, 1,595, 1,501, 1,441; stopped
   * - b: as a, clock nets over 65 ps left out
     - 19 buffers; 25 nets over them
     - stopped in its first iteration, superseded by c
   * - c: fastest flavour first, then buffers or a move
     - 23 drivers to SLVT; 7 buffers and one clock leaf buffer moved
       (63.7 um, into slot 0's registers in the east pair channel); 9
       changed nets, 9 over the cells, 48 after ``DRT-1231``
     - 1,539, 470, 398, 315, 282, 268, then 266 through the 64th iteration,
       each of the last 58 iterations without work
   * - c, then the 141 nets that its 266 markers named routed again
     - none
     - 2,242, 507, 320, 116, 69, 52; stopped for the real run below

The round then ran as the flow runs it, ``make slice-eco FLOW_THREADS=8
ECO_INPUT=5_2_route_drt.odb ECO_OUTPUT=5_2_route.odb`` with
``ECO_SLEW_ROUND=1`` (slice-eco-4), with trial c's edits (9 changed nets, 4 over the new cells), the nets over
the ``DRT-1231`` cell alone routed again (20 nets), and each route stopped
after 10 iterations::

   first route      1,409  536  454  343  319  317  306  294  294  294  282
   marker pass 1    2,830  844  643  505  418  408  381  365  357  353  349   (146 nets)
   marker pass 2    3,662                                                      (185 nets)

It was stopped in its second marker pass, 1 h 12 min after it began: each
pass freed more nets in the strip and began with more markers than the one
before, and the passes that followed would have run past the session. It
wrote no database. The edits themselves do what they are for: on the
round's own extraction (trial c, whose flavour round ran to the end on its
266 markers) setup was +5.7 ps at SS, hold +8.9 ps at SS and +1.6 ps at FF,
no pin over its slew limit, and the slowest clock net 141.6 ps (the slot 1
gate's, 199.4 ps before, ``ICGx1`` made SLVT). So the slice's open items
are a routing problem of its strip, where the logic stands at 70 to 95% of
each bin: a detailed route of even 33 nets (9 changed, 4 over the new
cells, 20 over the cell that the router could not reach) among the kept
wires leaves markers that only a wider rip-up mends, and every wider rip-up has
so far begun a route as long as the full one.

``ECO_SLEW_ROUND`` stays 0 in ``flow/mtr_slice/config.mk``, and the
slice's build keeps slice-route-12's flavour ECO: ``signoff``'s
``clocks`` and ``electrical`` stay open on the figures above.

Why the slice's ECO routes stall (slice-eco-5 and -6)
-----------------------------------------------------

The router keeps every net that has wires when a route begins. In
OpenROAD's detailed router (``FlexDR``, its search-and-repair loop), a
route that begins with wires turns the rip-up-all strategy rows of its
first three iterations into incremental ones, which route only the nets
without wires and treat every other wire as fixed; the later rows work from
the markers. In the slice's strip, where each 10 um bin holds 70 to 95%
cell area, a net routed again among kept wires leaves markers against them
that the later iterations have not cleared in any run so far. Three runs this session measured that, each from
slice-route-12's router database (``5_2_route_drt.odb``) in a scratch
folder:

- slice-eco-probe (4 threads): no edit at all, so only the ``DRT-1231``
  handling freed wires (the cell ``u_pick_shadow.links[284]`` and its
  neighbours' nets, 49 nets, all at x 54.6 um, y 5.9 um in the strip). The
  route began with 451 markers and had 200 at 90% of its second iteration,
  when it was stopped, by mistake, together with its twin. The twin ran the
  same route
  without the round's incremental global route and had the same 451
  markers, so the incremental global route is not the cause. A route of a
  few dozen nets in the strip leaves hundreds of markers on its own.
- slice-eco-5 (8 threads, ``ECO_SLEW_ROUND=1``): slice-eco-4's edits, the
  first route stopped after 6 iterations, then a marker pass that also freed
  every net with a wire touching a marker (``ECO_MARKER_WINDOW``, 510 nets
  for 306 markers) and ran up to 30 iterations
  (``ECO_PASS_ITERATIONS``)::

     first route      1,409  536  454  343  319  317  306
     marker pass 1    8,289  3,020  2,531  1,639  1,364  1,164  1,076  927  794  734  696

  It lost 5% of its markers an iteration at the end (4 to 7 minutes each)
  and was stopped after 1 h 36 min.
- slice-eco-6 (8 threads): the same edits, then every routed signal net
  took guides drawn from its own wires (each wire segment's global-route
  cells on its layer, one cell on each layer of a via: 712,642 guides for
  24,143 nets) and lost its wires, and the whole slice routed again
  (``ECO_REROUTE_GUIDED=1``), so that no net was kept. Its markers after
  each iteration::

     slice-eco-6      25,184  11,957  11,335  3,606  2,145  1,261  887  712  602  505
     slice-route-12   27,599  13,483  11,946  4,239  2,291  1,609  1,044  820  654  546

  with iterations of about the same length (8 to 11 minutes for the first
  four, 4 to 5 minutes by the tenth). Guides drawn from a route that met
  every rule do not let the router find that route again: it starts over
  nearly as it did from the global route's guides, so its tail in the fold
  would most likely take about as long. It was stopped after its tenth
  iteration, since it could not end within the session.

Where slice-route-12's six hours went
-------------------------------------

From its log (``5_2_route.log``, 8 threads): iterations 0 to 3 took 12 to
14 minutes each with all threads busy, iterations 4 to 13 took 4 to 14
minutes, and iterations 14 to 21 took 15 to 42 minutes each with processor
time about equal to elapsed time: one worker, whose window the router had
widened after each congested iteration, held the last crowded tiles. The
markers of iterations 15 and 20 (196 and 136) lay in x 60 to 75 um, y 0 to
25 um, on M2 (99 and 69) and M3 (53 and 35). From iteration 22 on, with
fewer than 100 markers, the router's guide-tile and stubborn-tile
iterations cleared them in 30 minutes.

Cells in 15 x 25 um boxes of the router's database (a scratch script):

.. list-table::
   :header-rows: 1

   * - Box (um)
     - Cell area
     - Signal pins per um2
     - Most frequent cells
   * - x 60 to 75, y 0 to 25
     - 72%
     - 28.9
     - ``AO32x1`` 639, ``AO22x1`` 452, ``OR4x1`` 285: the fold
   * - x 85 to 100, y 0 to 25
     - 71%
     - 28.9
     - ``AO22x1`` 587, ``AO32x1`` 581, ``OR4x1`` 394: the fold
   * - x 10 to 25, y 0 to 25
     - 85%
     - 24.7
     - ``SDFHx1`` 275 and gates of ``u_version_array`` and ``u_lookup``
   * - x 30 to 45, y 0 to 25
     - 94%
     - 21.8
     - ``SDFHx1`` 474, mostly ``u_sweep``

The fold's decode-and-merge cells carry the most pins per area, and the
box where the router spent its hours is the fold's western part, under the
member SRAMs' column. A shorter route needs fewer pins per area there: more room for the
fold (the strip is full, so room from the channels, whose upper parts and
the whole centre channel are kept free of logic for the global route's
sake), or a fold mapped to cells with fewer pins per area. Either is a new
slice build with its six-hour route, which did not fit this session beside
the ECO runs.

Shorter routes for the strip (slice-route-13 and its variants)
--------------------------------------------------------------

A slice whose detailed route takes 6 hours cannot be rebuilt, with the top
after it, inside one working session, so ``make signoff`` from a clean
checkout cannot run. These runs went after the cause that the section above
names: the fold's pin density in the strip. Each started from the frozen
netlist (synthesis identical to slice-route-12's) with the flow of commit
444c158 plus the changes named, on branch ``slice-relief`` (commit d3eca95),
in scratch work folders; none is merged.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against slice-route-12's flow
     - Result
   * - slice-route-13a
     - the fold's ``AO32x1``, ``AO22x1`` and ``OR4x1`` keep one free site on
       either side in every detailed placement
       (``set_placement_padding -masters``); the nine clock gates become
       ``ICGx3`` and start legalization at their registers' centre; clock
       nets over 65 ps at SS split after the tree (``CLOCK_NET_SLEW``)
     - stopped after the tree: the update registers' input paths missed
       hold by 112.8 ps at FF and hold repair added 1,136 buffers (437 in
       slice-route-12), 752 of them in chains of three; the gates' move was
       taken out
   * - slice-route-13
     - as 13a, the gates left where global placement put them
     - 479 hold buffers after the tree (worst -36.6 ps before repair);
       global route with no overflow (below); detailed route: see below
   * - slice-route-13b
     - slice-route-13's tree database, M2 and M3 routed at 35% and 30%
       kept free instead of 25%, for pin access in the strip
     - global route failed: 23 overflowed routing cells after 60 congestion
       iterations (M5 9, M6 7, M3 5, M4 2), 294.6 mm of wire
   * - slice-route-13c
     - as slice-route-13 with two free sites on either side of the fold's
       cells
     - the detailed placer's improvement step left one padding violation
       (``DPL-0011``), so it ran without that step (``ENABLE_DPO=0``); 480
       hold buffers after the tree; the global route did not clear its
       overflow in 60 iterations, took the double spacing off two clock
       nets (``GRT-0273``) and was stopped in its third round
   * - slice-route-14
     - as slice-route-13 on a taller, narrower die, 104.49 x 122.31 um
       (12,780 um2): pair channels 7.14 um as before, the centre channel
       4.02 um instead of 9.52, so the strip under the row is 37.7 um tall
       instead of 31.5
     - placed, the fold's 15 x 25 um boxes held 59 to 66% cell area and 24
       signal pins per um2 (70% and 28.6 in slice-route-13); 654 hold
       buffers after the tree (``u_link_b1``'s SRAM clocked at 291.1 ps
       against the registers' mean of 247.3 ps); the global route left 390
       overflowed routing cells after 55 iterations, along the row's lower
       edge (y 30 to 40 um) and over ``u_link_a1`` at x 70 to 80 um, and
       was stopped in its second round (placement:
       ``slice_route14_place.png``)
   * - probe-strip
     - slice-route-13a's placement probed (``grt_probe.tcl``) with M2 and
       M3 kept 45% and 35% free in the strip alone
       (``set_global_routing_region_adjustment``)
     - the router reported 2,004,155 M2 and 9,570,027 M3 resources, over
       ten times the layers' own, and 2,325 overflow; the cause was not
       looked into, and the probe was dropped

slice-route-13's global route (8 threads for the stages before it, 7 for
it)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              149241         71854           48.15%             0 /  0 /  0
   M3              183195        125185           68.33%             0 /  0 /  0
   M4              148218         59935           40.44%             0 /  0 /  0
   M5              192757         76505           39.69%             0 /  0 /  0
   M6              198258         61454           31.00%             0 /  0 /  0
   Total           871669        394933           45.31%             0 /  0 /  0

with 283.5 mm of wire and 3,016 um2 of standard cells. Every pair of
neighbours beside a padded cell kept its free site through the tree and the
route's repairs (6,629 pairs, none closer; 2,276 of 6,536 were closer in
slice-route-12). The route's repairs met setup and hold on their own
figures, but the flow's report after the incremental route read setup
-55.2 ps at SS into ``u_sweep.g_slot[1].data[80]``: the slot 1 gate, now an
``ICGx3`` still 45 um from its tree, reached 102.6 ps at that buffer's
input.

Its detailed route (8 threads), against slice-route-12's::

   iteration        0       1       2       3      4      5      6      7     8     9     10
   slice-route-13   29,716  13,980  12,956  4,376  2,597  1,603  1,251  1,070  701   602   412
   minutes          8.6     10.7    9.9     11.0   8.3    6.6    5.2    4.9    4.6   4.5   6.6
   slice-route-12   27,599  13,483  11,946  4,239  2,291  1,609  1,044  820    654   546   474
   minutes          11.9    12.8    12.1    14.1   9.2    5.8    4.1    5.0    5.7   6.5   9.5

   iteration        11    12    13    14    15    16    17    18    19    20    21    22
   slice-route-13   274   202   190   190   157   143   179   136   126   114   114   103
   minutes          10.8  9.5   9.9   17.4  16.0  14.6  11.2  23.1  23.1  18.6  19.5  25.0
   slice-route-12   404   299   226   213   196   178   212   189   155   136   99    46
   minutes          13.0  13.9  12.1  20.8  22.8  14.5  11.0  24.7  19.1  39.6  42.4

slice-route-13 reached the end of its 21st iteration after 4 h 14 min, where
slice-route-12 had taken 5 h 30 min, with 114 markers against 99, and the
end of its 22nd after 4 h 39 min with 103, where slice-route-12 had 46. Its
23rd iteration was running when the session's end stopped it, so it wrote
no routed database; slice-route-12's last ten iterations, from 46 markers,
had taken 32 minutes. From the 11th iteration on, slice-route-13 used 1.2 to 1.8
processors on average (3.7 in the 17th): a few workers held the last
crowded tiles, as in slice-route-12. The free sites beside the
fold's cells saved time in the early and middle iterations and in the two
longest iterations of slice-route-12's tail, but did not end the tail, and
the route with the slice's ECO, its sign-off and the top after it still
does not fit one working session.

slice-eco-7: slew flavours on the routed wires
----------------------------------------------

The flavour round on slice-route-12's router database (``5_2_route_drt.odb``,
4 threads, commit of this record with ``ECO_SLEW_FLAVOURS=1``) first gave the
driver of each slow net on the extracted wires (a data pin over 145 ps, a
register clock pin over 75 ps or a clock net over 65 ps at SS) its fastest
flavour, and kept those drivers from the hold swaps (``eco_slew_flavours``):
23 drivers, the two slot clock gates among them. That took setup at SS to
-58.4 ps and hold at FF to -6.8 ps, which the setup and hold swaps then
mended to +9.7 ps and +1.6 ps (6 path ends under the 5 ps hold margin; the
flavour round alone gave +16.4 ps and +5.0 ps). The slowest clock net fell
from 199.4 to 141.7 ps. After the flow's fill, report and GDS steps,
``signoff run signoff/mtr_slice.toml --only slack,clocks,electrical``:
``slack`` passes; ``electrical`` 12 pins over 150 ps at SS (29 before),
worst ``u_sweep.g_slot[1].data[64]/D`` at 250.7 ps, a pin that a hold swap
had slowed, and ``wire8569/A`` at 250 ps (255.3); ``clocks`` unchanged, 14
pins at 87.7 ps at TT. It closes neither row and takes the hold margin that
flat timing needs, so it stays behind its switch (``ECO_SLEW_FLAVOURS``,
off in ``flow/mtr_slice/config.mk``) and the slice keeps slice-route-12's
flavour ECO.

slice-route-15 and -15b: a sparser M5 grid and clock gates beside their trees
------------------------------------------------------------------------------

The markers that held slice-route-13's route in its tail lay in the fold at
x 60 to 95 um, y 10 to 25 um, mostly end-of-line and spacing markers on M2
and M3, some of them shorts against ``VSS`` on M3 (its report after the 20th
iteration). The slice's grid stacked vias from every M2 rail through M3 and M4
to each M5 strap on a 2.16 um pitch, two and a half times as dense as the
platform's own grid (5.4 um), and each stack takes M3 and M4 tracks along
its strap through the whole strip. The grid had room to spare: 0.22% of drop
against the slice's 1% share.

Both runs started from the frozen netlist with three changes, each at a
cause (trial branch ``slice-r15``, commit 6492816, 7 threads each, side by
side; on main as commit fc210a8):

- M5 strap pairs on a wider pitch, with one more pair in each channel that
  the pitch misses and at the east edge (``flow/mtr_slice/pdn.tcl``,
  ``SLICE_M5_PITCH``): 6.48 um in slice-route-15, 4.32 um in -15b. On
  slice-route-12's routed database with only the grid rebuilt, ``signoff``'s
  ``ir`` check read 0.22% at 2.16 um, 0.58% at 4.32 um and 0.56% at 6.48 um.
  A review of the change (``doc/design_review.rst``, SG-1 to SG-4) showed
  that the wider pitch alone left the a1/b1 channel without a pair, and that
  one clock buffer moved to the longest rail run took the drop to 0.88% at
  6.48 um, which the added pairs answer.
- The fold's free site on either side of its ``AO32x1``, ``AO22x1`` and
  ``OR4x1`` cells, and ``ICGx3`` clock gates, as in slice-route-13.
- Each clock gate further than 8 um from the subtree that it drives moves to
  it once the tree is built (``flow/common/gate_follow.tcl``). In -15b seven
  gates moved 12.0 to 56.8 um, the slot gates 41.9 and 56.8 um. The slot 1
  gate's long output net had cost slice-route-13 55.2 ps of setup at global
  route.

A first start of slice-route-15 at 6.48 um without the added pairs placed
and routed globally (0 overflow, 272.9 mm, setup +20.9 ps) before the grid
script changed under it and its flow began again from the grid, and a
duplicate start was stopped.

.. list-table::
   :header-rows: 1

   * - 
     - slice-route-13
     - slice-route-15 (6.48 um)
     - slice-route-15b (4.32 um)
   * - Hold buffers after the tree
     - 479
     - 520
     - 480
   * - Setup at SS after the global route's repairs
     - -55.2 ps
     - +1.9 ps
     - +10.3 ps
   * - Global route: overflow, wire
     - 0, 283.5 mm
     - 0, 280.1 mm
     - 0, 281.5 mm
   * - M3 resources, usage
     - 183,195, 68.3%
     - 193,971, 65.9%
     - 191,003, 65.8%
   * - Markers after iterations 0, 3, 9, 12
     - 29,716, 4,376, 602, 202
     - 23,657, 2,773, 257, 85
     - 23,657, 2,719, 292, 150
   * - Detailed route
     - 103 markers after 22 iterations (4 h 39 min, 8 threads), stopped
     - 1 marker from the 16th iteration (1 h 43 min) to the 53rd, stopped
     - no marker after 23 iterations, 3 h 00 min

slice-route-15 reached 26 markers in 1 h 32 min and one from its 16th
iteration: an M4 spacing marker between the register tree's root net, which
keeps a double-spacing rule, and a ``VSS`` via stack at x 66.5 um, y 17.0 um.
The router kept it through every later iteration, some of 14 minutes, and the
run was stopped in its 53rd once slice-route-15b had finished. The slice's
ECO now routes the nets that the route's markers name again before its
flavour round (``eco_mend_markers``, commit 61afb52); it has not yet run on
such a marker.

slice-route-15b's route took half of slice-route-12's time. Its flavour ECO
in the route step took setup at SS from -19.6 to +8.0 ps (50 swaps) with hold
at FF +7.7 ps, on the ECO's own extraction. Its sign-off and own checks
(commit 6b0417a, the same flow as the trial's):

.. list-table::
   :header-rows: 1

   * - Check
     - slice-route-12 after its ECO
     - slice-route-15b
   * - Signal pins over 150 ps at SS (``electrical``)
     - 29, worst 255.3 ps
     - 18, worst 242.1 ps (``_21974_/A1``)
   * - Register clock pins over 60 ps at TT (``clocks``)
     - 14, worst 88.8 ps
     - 10, worst 113.9 ps (``u_sweep.g_slot[0].data[10]``)
   * - Clock-net transition at SS (own check, 70 ps)
     - 199.4 ps at slot 1's gate
     - 173.0 ps at FF, 170.6 ps at SS, at ``sram_clock_u_link_a0_u_ram/A``
   * - SRAM clock lead at FF (own check, 45 ps)
     - 70.4 ps
     - 39.8 ps
   * - Hold buffers, SLVT, utilization
     - 0.76%, 0.7%, 47.0%
     - 1.35% (547), 0.6%, 47.0%
   * - Standard-cell area after the route
     - 
     - 2,953 um2

The gates beside their trees took the slot gates off the list of slow clock
nets, but the slowest clock net is now an SRAM clock chain, and the SRAM
clocks lead the registers by less than the 45 ps that the SRAM hold needs.
The tree stage hangs each SRAM's clock 120 ps ahead of the registers' mean on
placement estimates. That mean fell from 289.0 to 263.4 ps at SS, so the
target (143.4 ps) lay ahead of the clock root net itself, and every SRAM hung
on the root or the first tree net at 200.7 to 258.8 ps::

   sram_clock: register mean arrival 263.4 ps, SRAM target 143.4 ps
   sram_clock: u_link_a0.u_ram clock 206.3 ps (target 143.4), from core_clk_root
   sram_clock: u_link_a1.u_ram clock 257.9 ps (target 143.4), from clknet_0_core_clk_root

Also one
leaf of slot 0's tree stays slow: the tree stage's split put a buffer for
that leaf's 16 registers at (79.4, 48.4) um, over ``u_link_a1``'s SRAM,
because its registers stand on both sides of it. Those three are the next
causes to mend in the tree stage, before the route.
