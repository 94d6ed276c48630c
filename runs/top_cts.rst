Top clock tree
==============

The top was placed at 430 x 286.74 um (commit 7dff8e4) with slice views
written from the slice's clock-tree database (``SLICE_VIEW_STAGE`` other than
6_final, by hand), so every figure here is an *estimate* until the views of
the routed slice are used.

Stock balancing of the slices
-----------------------------

With the slices' clock pins on the tree, the tree builder read the slices'
insertion delay from their timing models and balanced them through its macro
tree with delay buffers. The clock report (``make clock-report-top``) then
gave, at SS::

   clock_report level=mtr_top corner=SS clock=core_clk flops=3036 insertion_min_ps=631.3
     insertion_mean_ps=716.9 insertion_max_ps=797.5 skew_ps=166.2 srams=2 sram_early_ps=102.7
     blocks=4 block_early_ps=324.9

Hold repair then stopped::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 4782 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The worst endpoints were the top's input registers (``u_select.link_q[*]``
at -213 ps): with a minimum input delay of 0 at the registers' mean clock
arrival, which the specification fixes for the top's ports, every register
clocked late in a 166 ps spread needs its lateness in hold buffers.

Slices clocked by their insertion delay
---------------------------------------

``flow/common/block_clock.tcl`` takes the slices off the tree before it is
built and then clocks each slice pin from a buffer of its own, placed so that
the slice's registers (pin arrival plus the mean insertion that the slice's
views record, 342.9 ps at SS) meet the top's::

   block_clock: top registers 727.5 ps, slice pins 294.6 ps, slice insertion 342.9 ps, lag -90.0 ps
   block_clock: slice registers 18.7 ps after the top's

The top's own registers still arrive at about 700 ps on average, because the
builder balances the top's clock-gated branches against the free registers,
and hold repair still found 1,109 endpoints (worst -205 ps, again
``u_select.link_q[17]``) and inserted 4,688 buffers, far over the
specification's 8% of cell area, and hold still ended at -75.5 ps
(``u_reach_intake.ready_q``). Setup repair after the tree ended at
-1,041 ps, on paths from ``scan_en`` into the slices' ``scan_en`` pins,
which the flow leaves free so that shift paths get hold repair; in the
``func`` mode signoff holds ``scan_en`` at 0, and the shift mode runs at
10 ns, so these paths are the flow's own, and its multicycle on ``scan_en``
does not reach the slices' model arcs yet. Legalization passed.

Global route
------------

With the north and south pins on M7, the top's global route still ended 30
congestion iterations with 9,686 overflow, all of it over the north-east
slice between the register port's pins and the east column (M2 and M3
demand inside the slice's blockage). Repair after the route also buffered
those wires over the slice, where legalization failed (DPL-0036). The flow
stops at global routing until the register port's wires have a path: M7 is
the only free layer over the slice and runs vertically, so a pin over the
slice has no horizontal route east.

Not done
--------

The top's own skew was not reduced. The next step is the tree itself: the
clock-gated branches and the register tree need balancing without long delay
chains in their divergent parts, and the input registers of ``link_up`` and
``reach_*`` need to sit near the mean arrival that their port budgets count
from.

Third pass
----------

All top runs of this pass use slice views written from a slice clock-tree
database, so their figures are *estimates*.

Placement (top-place-5). With ``test_mode`` held by case analysis, placement
repair had skipped its net (245 fF on the port's driver, 5.6 ns of slew at
SS), and that slew reached the ready outputs through the core reset's bypass
gate: this, not the gating itself, made the -53.6 ps of top-place-3. The
flow now lifts the case analysis for placement repair only
(``flow/mtr_top/pre_resize.tcl``). A placement with ``test_mode`` left free,
tried first, reported +45.9 ps in the flow's placement report, but a timing
run on the same database with its constraints timed the reset's test bypass
from ``core_rst_n`` into ``lk_req_ready[3]`` at -165.3 ps, so that was not
kept. top-place-5 placed at -24.0 ps (TNS
-44.6 ps), all on ``lk_req_ready``. The two plain channels are placement
blockages with their rows split, and ``make check-targets-top`` on the placed
database found no cell in them or in the keep-out. The north pins are kept
0.6 um clear of every M7 strap, since a pin under a strap had no track down
its column: the 9,686 overflow of top-cts-2 lay along those columns.

Clock tree. The first tree of this pass hung the slice clock buffers, which
were early, on the nets nearest in arrival, and a ``cfg_clk`` net won: the
slices were timed against ``cfg_clk``, and ``scan_en`` into them took the
register port's 889 ps crossing bound (-823.6 ps). Tree nets are now taken
from ``core_clk`` only, and an early slice gets a chain in front of its
buffer. The four slice clock buffers on the root net slowed every top
register by about 150 ps, so they now hang on one branch buffer at the middle
of their pins.

The tree builder spread the top's registers over 548 to 793 ps at SS on the
placed database (a probe of the builder alone): the ungated ``u_select``
registers alone spread from 548 to 793 ps, the ingress registers sat at
573-590 ps. ``flow/common/leaf_balance.tcl`` moves each clock leaf whose
registers fire more than 25 ps from the mean: early gates get a chain in
front of their clock pin, early leaves one in front of their buffer, and late
ungated leaves an earlier tree net. Three rounds on the placed database:

.. list-table::
   :header-rows: 1

   * - Step
     - Registers at SS (ps): min / mean / max
     - BUFx4 stages
   * - builder alone
     - 547.7 / 662.4 / 792.8
     - 0
   * - round 1 (6 gates, 30 leaves delayed, 15 moved)
     - 591.0 / 682.5 / 774.2
     - 137
   * - round 3
     - 653.3 / 690.7 / 749.6
     - 227

top-cts-4, with the branch and the leaf balancing but not yet the gate
delay, needed 2,354 hold buffers (761 endpoints, hold +5.0 ps), against a
repair that had run out of buffers at 4,467 (RSZ-0060) before. Its setup
ended at -92.7 ps on ``u_reach_intake.u_mask_gate.u_icg/ENA``: the gate's
clock pin at 327 ps against ``reach_valid`` budgeted from the 648.6 ps mean,
which the gate delay now addresses.

Global route of this pass
-------------------------

top-route-3 (commit b95bfd4 with the port buffers below their pins,
``flow/mtr_top/pre_detail_place.tcl``; slices by views from the clock-tree
database of slice-route-6, an *estimate*). Placed at -26.6 ps. After the tree
the leaves spread over 559 to 668 ps at SS (160 stages), the slices met the
top's registers within 5.3 ps, and hold repair added 2,899 buffers and left
-5.7 ps (``u_select.link_q[123]``); setup repair left -209.2 ps on
``scan_out[0]``, a shift path that the flow times at 889 ps. The global route
failed::

   M2             1586000        217251           13.70%             2 /  0 / 3340
   M3             1818067        175025            9.63%             0 /  3 / 1390
   M4             1438889        104124            7.24%             2 /  0 / 741
   M5             1312874         41684            3.18%             0 /  2 / 143
   M6              982018         21467            2.19%             1 /  0 / 455
   M7              887823          3464            0.39%             0 /  1 / 10
   Total          8025671        563015            7.02%             5 /  6 / 6079
   [ERROR GRT-0116] Global routing finished with congestion.

Moving the 101 port buffers of the north pins from the gap beside the
keep-out to the spine straight below their pins did not clear it: the
overflow still lies over the top 50 um of the north-east slice, on the
register port's nets (``irq``, ``reg_rdata``, ``reg_wdata``, ``reg_addr``,
``reg_ack``, ``cfg_clk``), whose pins and buffers now share one column each.
Per layer it sits on M2 to M6, inside the slice's blockage, and the router's
congestion map gives zero vertical capacity in columns between the M7 straps
too (``irq`` at x = 280.3 um). Two probes of two congestion iterations on the
same database left the overflow where it was: without the slice master's M6
obstruction (20,433 either way), and without any M7 strap (M7 resources
887,823 to 1,070,542, overflow 20,432). So the router does not take M7 over
the slice for these nets, and the reason is not yet found. A third probe with
the north-east slice removed from the database still left 1,414 overflow on
M7 (demand 3,147, 0.35% of its resources) after two iterations, so the slice
is not the cause: the router finds little M7 capacity where these nets run,
for a reason still open. The top has no routed database in this pass.

Why the router found no M7 over the slices
------------------------------------------

The global router blocks the top routing layer over any macro whose
obstructions reach the layer just below it (``extendObstructions`` in
OpenROAD's ``GlobalRouter.cpp``: "if it has obs on max_layer - 1, then the
max_layer needs to be block"). The slice's abstract obstructs M1 to M6 and
the top routed up to M7, so M7 was blocked over all four slices although the
abstract leaves it free. Each register-port wire then crossed about 200
routing cells with no vertical capacity between its north pin and its port
buffer in the spine. The probe above that removed the north-east slice had
not removed it (its log still shows six macros); removing it by master and
position gave no overflow.

The top now routes globally to M8 with M8's capacity closed
(``flow/mtr_top/grt_layers.tcl``), and the layers return to M2 to M7 before
the database is written (``flow/mtr_top/grt_restore.tcl``). Over the slices
the router still keeps about half of M7's tracks, so M7 gets its full
capacity at the top. Probes on the clock-tree database of top-route-3
(30 congestion iterations, 25% on every other layer):

.. list-table::
   :header-rows: 1

   * - Routing layers
     - Overflow
   * - M2 to M7 (as before)
     - 12,324
   * - to a closed M8, M7 at 25%
     - 430 (379 on M6)
   * - to a closed M8, M7 at 0%
     - 185, all at x = 250 to 290 um beside the north pins

The remaining overflow is local crowding of up to five north pins in one
0.57 um routing-cell column. Eight guides were still written on M8; whether
the detailed router keeps off M8 is checked on the route.

Top at 430 x 346.68 um
----------------------

The taller slice (``slice_route.rst``) makes the top 430 x 346.68 um. Its
first placement read slice views written from the slice's placed database,
whose clock insertion (2,864 ps, an unbuffered clock) threw the top's tree
off by 2.8 ns. The views now come from the slice's clock-tree database, as
before (slice insertion 396.1 ps at SS).

top-route-4 (commit 8c09095 with the closed M8, views from the clock-tree
database of the 145 um slice) routed globally with 560 overflow, all on M6
over the north-east slice at x = 230 to 305 um, on the register port's nets
(``reg_rdata[20]`` 38 routing cells, ``reg_rdata[26]`` 33, ``reg_addr[2]``
30, ``cfg_clk`` 29). The pin placer had packed the north pins two tracks
apart near their logic. ``flow/mtr_top/pins.tcl`` now fixes each north pin on
its own free M7 track, 0.55 um apart, in the west-to-east order of the cells
that it drives or is driven by.

top-route-5 (commits ab72136 and c1272b1): placed, the clock tree built with the slices
6.2 ps after the top's registers, 3,010 hold buffers and -4.4 ps of hold left
(``u_select.link_q[99]``), setup -224.4 ps on ``g_slice[2].u_slice/scan_in[2]``
(a shift path, which the flow times at 889 ps). The global route::

   30 congestion iterations     8 overflow, all one net (reg_rdata[4], M6)
   60 congestion iterations     0 overflow (8.48% of M2 to M8 in use)

The flow now runs 60 congestion iterations at the top.

After the route, the flow's repair took hold from -73.0 ps to +5.0 ps with
422 more hold buffers, and left setup at -172.9 ps on
``u_reach_intake.u_mask_gate.u_icg/ENA`` (TNS -1,296.7 ps): the clock gate of
the intake's mask registers takes its clock early on the tree, and its enable
comes from registers at the leaves. Detailed routing was started and then
stopped at once, because the timing was not near closure; the enable path
comes first.

top-route-6: clock gates and resets
-----------------------------------

Global placement had left ``u_reach_intake.u_mask_gate.u_icg`` at
y = 124 um, 141 um from its 128 registers along the south edge, and 74
other clock gates 20 to 166 um from theirs. The tree builder gave each such
gate a long subtree of its own and clocked the gate that much ahead of the
registers, and the gate's enable, which is timed to the gate's clock pin,
lost the difference. ``flow/common/gate_place.tcl`` (the top's
``PRE_DETAIL_PLACE_TCL``) now starts each gate's legalization at the centre
of its registers.

The reset inputs took the mean clock arrival as their reference pin. The
bound of one period, set with ``-ignore_clock_latency``, still counted that
pin's clock arrival (719 ps) into the path, and ``core_rst_n`` missed by
50.6 ps with a 220 ps path. The reset delays now take the clock alone.

top-route-6 (commit of this record, RTL 1cfe0f5), after the global route's
repair::

   u_reach_intake.u_mask_gate.u_icg/ENA   1348.30  1432.96  -84.66 (VIOLATED)
   g_slice[2].u_slice/scan_in[2]          1467.69  1516.61  -48.92 (VIOLATED)
   u_reach_intake.mask_q[100]$_DFF_P_/D   1475.68  1496.76  -21.09 (VIOLATED)

Placed beside its registers, the gate still took its clock 230 ps ahead of
them (541 against 771 ps at SS), because it drives 128 registers through a
subtree. The mask registers are now gated in eight groups of 16
(``rtl/mtr_reach_intake.sv``), each gate clocking its registers directly.
The global route had no overflow (8.67% of M2 to M7 in use).

top-route-7 (commit 7d2d01e, the slices still by their clock-tree views)
stopped in the route's repair with ``DPL-0036`` on one repair buffer,
``wire17347``, which ``repair_design`` had put on a wire over a slice, more
than the legalizer's default 100 rows from a free row. The stage's
legalization now takes the reach of the tree stage
(``flow/mtr_top/grt_layers.tcl``). Run again from its tree database::

   g_slice[2].u_slice/scan_in[2]                 1341.65  1369.42  -27.76 (VIOLATED)
   u_reach_intake.mask_q[57]$_DFF_P_/D           1338.63  1346.43   -7.81 (VIOLATED)
   u_reach_intake.g_mask[7].u_mask_gate.u_icg/ENA 1216.93 1223.78   -6.85 (VIOLATED)

TNS -234.2 ps, hold +12.3 ps, no overflow. The mask gates' enables went from
-84.7 ps to -6.9 ps.

top-route-8
-----------

Commit 7d2d01e from synthesis on 8 threads, with the slices by the views of
slice-route-10's repaired global route (register insertion 352.6 ps at SS).
In those views a slice's ``scan_in[2]`` has a setup of -260 ps, against
+304 ps in the views of slice-route-9's clock tree.

After the tree, setup was -110.6 ps on ``g_slice[2].u_slice/scan_in[2]``
(11 endpoints left), and 2,676 hold buffers (6.93% of the cell area) took
hold to +5.0 ps. The global route had no overflow (9.37% of M2 to M7 in
use), and its repair left::

   u_reach_intake.g_mask[2].u_mask_gate.u_icg/ENA   1246.91  1362.03  -115.12 (VIOLATED)
   u_reach_intake.g_mask[3].u_mask_gate.u_icg/ENA   1247.04  1361.93  -114.89 (VIOLATED)

TNS -926.3 ps, hold +9.4 ps. The eight mask gates took their clock at
452.8 ps against a register mean of 624.2 ps, and the enable reaches all
eight through a buffer with 78 ps of wire. In top-route-7 the same gates had
missed by 6.9 ps, so the enable's margin depends on how the tree falls.
Registers with an enable, in place of the gates, would take the clock at the
mean. That is an RTL change, and it was not made in this run.

``make check-targets-top`` on the clock-tree database: SLVT 0.7%, hold
buffers 6.93%, keep-out and plain channels empty, pin edges pass, clock
transition 260.0 ps at ``cfg_clk_root_buffer/A`` (the wire from the north
``cfg_clk`` pin to its root buffer). ``make clock-report-top`` on the same
database: ``core_clk`` skew 80.0 ps at SS and 53.7 ps at FF, SRAMs 51.2 ps
early at FF (at least 45 ps), ``cfg_clk`` skew 449.4 ps at SS.
``make scan-shift-top SCAN_STAGE=place`` passed every chain (nine chains, no
mismatch).

The detailed route first stopped with ``DRT-0155``: the global router had
added an M8 guide at two south pins on M7 (``reach_mask[3]``,
``link_up[11]``). ``flow/mtr_top/grt_restore.tcl`` now drops guides on M8,
and the detailed route was started again from the global route's database
with the two guides removed. Its first iteration ended with 14,332
violations after 28 minutes.

Its second iteration ended with 5,135 violations after a further 45
minutes, and the run was stopped there at the end of this pass: its RTL had
meanwhile changed (commit 099935f), so its layout could not have passed
equivalence.

top-route-9
-----------

Commit 099935f (mask gates opened by the registered ready) from synthesis
on 4 threads, in a work folder of its own, with the slices by the views of
slice-route-10's routed database (register insertion 346.3 ps at SS). Clock
gates placed: 82. After the tree, setup was -455.7 ps on
``g_slice[1].u_slice/scan_in[2]`` with 2 endpoints left, and 2,493 hold
buffers took hold to +1.2 ps. The global route had no overflow (9.29% in
use). After its repair::

   g_slice[1].u_slice/scan_in[2]                          1279.77  1484.11  -204.34 (VIOLATED)
   g_slice[2].u_slice/scan_in[2]                          1254.55  1302.43   -47.88 (VIOLATED)
   u_rsp_xbar.g_port[1].u_links_gate.u_icg/ENA            1190.20  1185.43     4.77 (MET)

TNS -252.2 ps, hold +17.8 ps. The mask gates no longer appear. Only two
shift paths miss, each from a north scan pin straight into a slice's chain::

   355.6  916.2 v input external delay
    57.1  973.3 v scan_in[3] (in)
    40.1 1013.4 v wire15468/Y (BUFx16f_ASAP7_75t_SL)
   ...      eight repeaters of 40 to 76 ps each
    66.0 1476.8 v wire15352/Y (BUFx12f_ASAP7_75t_SL)
     7.3 1484.1 v g_slice[1].u_slice/scan_in[2] (mtr_slice)

The core chains' scan ports are timed in ``func`` at 40% of the period, and
the wire from the north edge to a slice's pin in the spine is some 530 ps
long with its repeaters. Either the chain order at the north pins or the
functional budget of these ports has to change. The run stopped at its
global route.

top-route-10
------------

Commit 678ced4 (RTL as top-route-9), from top-route-9's floorplan on 8
threads, in a work folder of its own, slices by slice-route-10's routed
views. Two changes:

- ``flow/mtr_top/scan_chains.tcl``: a first try split each core chain's top
  segment, taking its first half between the scan pin and the slice. Its
  first flop came from the chain's own band, up to 200 um west of the north
  pins, and the global route's repair ended at -145.0 ps on
  ``u_req_xbar.g_slice[1].valid_q/SI`` from ``scan_in[0]`` through eight
  ``BUFx16f`` repeaters. That run was stopped in its detailed route. Each
  chain now starts instead on one of the register port's read data flops
  (``u_regs.rdata``), which the read crossing holds below the north pins,
  feeds the slice's chain input from it over a full cycle, and keeps its top
  segment after the two slice chains.
- ``flow/mtr_top/pins.tcl``: ``cfg_clk`` takes the free M7 track past the
  north-east slice (366.8 um). Its root buffer was still legalized in the
  spine below (366.8, 198.5 um), so the wire to it stays some 148 um long:
  165.4 ps of slew at its input at SS on global-route estimates.

Placement took 7 minutes and the tree 4, with 2,562 hold buffers. The
global route ended without overflow (9.46% in use) and its repair met
setup (worst +0.01 ps, TNS 0) and hold (no violation), with 105 slew misses
left on its estimates.

Its detailed route ended its first iteration with 14,680 violations after
29 minutes and its second with 6,422 after about 50 more. The machine that
ran it was replaced during the third iteration (some 5,736 violations at 90%
of it), which ended every run, so top-route-10 left no routed database; the
flow writes ``5_2_route.odb`` only when the detailed route ends.

top-route-11, to GDS
--------------------

Commit 678ced4's flow (RTL of commit 099935f), from synthesis on a new
machine, in a work folder of its own, on 8 threads. The slices were read by
views of slice-route-11's clock-tree database, written while the slice's own
route ran; its final abstract came out the same, and its registers' mean
clock insertion at SS 346.3 ps against the 352.7 ps that the top's tree was
built to. Synthesis and the floorplan took under a minute each, global
placement 4 minutes, the tree 2 (1,992 hold buffers, setup +0.4 ps after
its repair) and the global route with its repair 10: no overflow (9.24% of
M2 to M7 in use), 373 buffers on 360 slew misses, setup -19.1 ps on the
output ``reach_ready`` alone, hold +5.1 ps.

The detailed route, unbounded, went::

   iteration    0       1      2      3
   violations   13,864  6,002  5,250  3,164

in 3 h 10 min, and was stopped: at that pace it could not end, and reach
GDS and sign-off, within the session. The same global route was then
routed again with ``DETAILED_ROUTE_END_ITERATION=1`` (iterations 0 and 1)
on 7 threads, which the top's flow settings now carry (commit 06de43d): 73
minutes, the same 13,864 and 6,002 violations as the 8-thread run, no
antenna violation.

Of the 6,002 markers 5,745 lie in the spine between the slice rows, 250 in
the east column and 5 over the slices; 2,389 are end-of-line keep-outs,
1,489 metal spacings and 1,050 shorts, on M2 (2,132), M3 (1,866) and M4
(1,139). They crowd at x 300 to 360 um, y 140 to 180 um (4,255 of them),
where the nets that meet the markers are mostly the clock trees of
``u_select``'s 64 destination clock gates (``u_select.g_entry[*].entry_clk``
and their ``clknet_*`` branches, 2,083 net hits in that box) and the
supplies. The 64 gates, each with a buffer tree for its 15 registers, stand
together in that part of the spine. That is where the next change to the
top's route lies.

The final report first failed: its SPEF did not read back (``STA-1670``,
``6_final.spef`` line 15139) on ``block_clock_g_slice\_1\__u_slice_clk``.
``flow/common/block_clock.tcl`` maps the slice's brackets to underscores
and leaves the database's escapes before them. ``flow/mtr_top/final_report.tcl``
now drops each backslash that escapes no bracket (eight names) before the
database, netlist and SPEF are written, and the final report then ran in
4.5 minutes: setup +11.89 ps at its worst, TNS 0, by the clock-tree views;
design area 102,325 um2 (69% by the flow's count, macros included).
