Top floorplan for the redrawn slice
===================================

The slice became 109.998 x 116.1 um (``slice_floorplan.rst``), so the top was
derived again (``doc/plan.rst``, Sizes): 395.982 x 272.97 um, a width over
height of 1.45, with a 40.2 um spine and a 150.6 um east column. These probes
ran the top's flow to global route on views of the slice.

Probes
------

The first three used the slice's placed database for its views, with the
slice's clock insertion set to 0 and hold repair switched off
(``HOLD_SLACK_MARGIN`` = -2000 ps), because a placed slice has no clock
tree and its views gave the top over 1,300 hold misses that the repair could
not buffer (``RSZ-0060`` at 4,660 buffers). They judge placement and
routing only.

.. list-table::
   :header-rows: 1

   * - Probe
     - Change
     - Result
   * - select region
     - ``u_select``'s 1,732 named registers and clock gates held in the east
       column by an inclusive region through placement
     - detailed placement failed on 1,544 repair buffers that stood inside
       the region (``DPL-0036``): the detailed placer keeps a region to its
       own group, and repair buffers join none
   * - region released after global placement
     - the same region, destroyed in ``POST_GLOBAL_PLACE_TCL``
     - placed; global route 2,884 overflowed cells after 5 iterations and
       3,258 after 20, all at the spine's east mouth (x 240 to 260 um,
       y 100 to 160 um), 84% horizontal, on ``u_select``'s own nets
       (``entry_enable``, ``link_q``, ``fetch_start``) and ``reg_wdata``
   * - region released, placement density 0.35
     - as above with the density lowered from 0.60
     - 12,088 overflowed cells after 5 iterations at the same mouth; stopped
   * - no region
     - ``u_select`` placed freely, as in the first pass
     - 68 overflowed cells after 5 iterations, 19 after 25 and still 19
       after 45, all on the north edge at x 220 to 260 um, over the east end
       of the north-east slice, where north pins sat above the slice

The region pulled ``u_select``'s registers into the east column, but its
logic stayed with its loads in the spine, and the two halves then talked
across the spine's 40 um mouth. The select's data does come from the east
column, but it serves the slices, so it stays free. The north pins now sit
between the north-east slice and the keep-out (x 247.2 to 334.0 um,
``flow/mtr_top/pins.tcl``), which the wider east column allows.

top-route-12
------------

The top's flow from synthesis, on views of slice-route-12 written from its
global-route database (one corner a session, mean clock insertion 309.5 ps at
SS), with the north pins moved and no region: the global route ended with no
overflow after the route's repairs::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1466528        162470           11.08%             0 /  0 /  0
   M3             1718723        157964            9.19%             0 /  0 /  0
   M4             1362716         89241            6.55%             0 /  0 /  0
   M5             1233217         40087            3.25%             0 /  0 /  0
   M6              851830         23447            2.75%             0 /  0 /  0
   M7             1564817          3694            0.24%             0 /  0 /  0

with 311.5 mm of wire, setup +0.45 ps and hold -2.05 ps in the flow's
estimates after the route's repairs, and 2,921.3 um2 of standard cells.

Its detailed route (6 threads) was killed by the kernel's out-of-memory
handler in its first iteration, at 60% with 6,858 violations, at 20.9 GB
while the slice's detailed route and an ECO session ran beside it. A second
start at 4 threads was stopped at 40% to keep memory for the slice's route.
Neither left a database, so the top's detailed route at this outline is
still to be run, alone on the machine.

top-route-13 to -16: the spine's crowding
-----------------------------------------

top-route-13 is ``make top-final`` on views of slice-route-12's final
database (mean insertion 303.2 ps at SS), 8 threads, with the flow of
commit 9f35a7f. Its global route had no overflow (5.84% of M2 to M7), but
its detailed route ended its first pass with 16,039 markers after about 45
minutes. It was stopped there and its global-route database read in
5 x 5 um bins (standard-cell area per bin):

.. list-table::
   :header-rows: 1

   * - Place
     - Cell area
     - What stood there
   * - x 245 to 275, y 130 to 145 um (spine)
     - 94 to 100%
     - 507 of ``u_select``'s registers, its 63 ``ICGx1`` destination gates
       with three tree buffers each (``clkbuf_0``, ``clkbuf_1_0``,
       ``clkbuf_1_1`` of every gate), 278 hold buffers
   * - x 330 to 380, y 0 to 10 um (south pins)
     - 90 to 94%
     - 1,292 hold buffers (``BUFx2``), 237 input buffers, the intake's and
       the select's port registers
   * - x 175 to 190, y 140 to 150 um
     - 97%
     - 327 hold buffers among ``u_repair_ctrl``'s registers

Tracing each hold buffer at the south pins back to its source: 539 behind
input buffers, 384 on ``link_up``, 315 on ``reach_mask``. An input's hold
check compares the input's early arrival at the registers' mean clock
arrival with the capturing register's late clock: the 5% derates alone part
the two by about 40 ps at FF on a 330 ps tree, and the capturing registers fired up to
45 ps after the mean (``u_select.link_q[5]`` at FF). Each input bit took six or
seven ``BUFx2`` of 12 ps, packed beside its pin. The tree stage had placed
4,391 hold buffers in all.

Two changes follow, in ``flow/common/gate_direct.tcl`` and ``flow/flow.mk``:

- A clock gate with at most 24 registers and nothing else on its output
  (``GATE_DIRECT_MAX``; the top's 64 destination gates and 8 mask gates)
  stands at its registers' centre and drives them itself, sized ``ICGx2``
  to ``ICGx4`` by count: its registers leave its net before the tree is
  built and return after it. Its clock pin is then hung on the ungated
  tree net that brings its registers nearest the mean of the other
  registers, by estimate and then by measurement.
- From the tree stage on the top may use the ``HB`` delay cells for hold,
  which the platform's ``*xp*`` pattern bars (every other ``xp`` cell stays
  barred, by name where it shares a suffix with them).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers at the tree stage
     - Global route (flow estimates; fresh constraints at SS and FF)
     - Detailed route
   * - top-route-13
     - none
     - 4,391
     - 0 overflow
     - 16,039 markers after the first pass; stopped
   * - top-route-14
     - gates drive directly, not yet hung; ``HB`` cells
     - 1,817
     - 0 overflow; setup -217.0 ps: the gates' registers fired about 490 ps
       late, and the slices' clock was delayed after them
     - 12,134 and 3,444 markers after two passes; stopped
   * - top-route-15
     - gates hung at the mean (worst miss 36.0 ps)
     - 4
     - 0 overflow; setup -5.5 ps, hold -11.6 ps (``reg_rdata`` outputs)
     - not run
   * - top-route-16
     - as top-route-15, on the final slice's views (``make top-final``)
     - 7 (gates hung within 21.3 ps)
     - 0 overflow, 5.80% of M2 to M7; setup -19.4 ps, hold -13.4 ps, 97
       pins over the slew limit at SS
     - see below

The densest 5 x 5 um bins of top-route-16 still hold 85 to 94% of cell area
in the spine and at the south pins, against 95 to 100% before.

top-route-16's detailed route went::

   iteration   0       1      2      3    4   5   6   7
   markers     12,409  3,275  3,131  284  55  25  25  0

in 32 min 39 s on 8 threads (3 h 37 min of processor time, 22.2 GB at its
peak), against top-route-13's 16,039 after its first pass on the same
slice views. The flow's final report gave setup -42.9 ps at SS and 302 pins
over the slew limit.

``signoff run signoff/mtr_top.toml -j 6 --record`` (signoff 1.6d) took 32
minutes, most of it in ``drc``::

   SIGNOFF FAIL mtr_top (not signed off): 21 passed; failed: routing, drc,
   lvs; open: ir, slack, clocks, electrical, levels; not applicable: frozen,
   antenna, rebuilt, faults, record

``routing``, ``drc`` and ``lvs`` failed only on pending rows of the first
pass's top that no longer match anything; those rows are removed.

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-16
   * - slack
     - setup -42.9 ps at SS (11 of 7,061 endpoints, a slice's
       ``lk_rsp_valid`` into ``u_rsp_xbar``), +122.0 ps at TT, +183.6 ps at
       FF; hold -32.1 ps at SS, -17.5 ps at TT, -18.4 ps at FF on about 125
       top registers' paths into the slices' inputs; output hold -6.2 ps at
       FF on ``reg_rdata[4]``
   * - electrical
     - 302 pins over 150 ps at SS: 227 clock pins (the register tree's leaf
       buffers fed over long branch nets, 193.0 ps) and 61 data pins on two
       nets (197.9 ps)
   * - clocks
     - clock-pin slew 120.5 ps at TT on 960 of 3,132 pins, the registers of
       the directly driving gates; port-register skew 85.0 ps at SS against
       44.45 ps
   * - ir
     - 2.007% on VDD (14.0 mV at ``g_slice[1]``) against 2%; VSS passes
   * - levels
     - open, because the slice is

``make check-targets-top``: SLVT 0.8%, hold buffers 5.51% (1,420, 1,311 of
them ``HB`` cells), keep-out and channels clean (9.954 um), pin edges clean,
clock-net transition 196.3 ps at FF (FAIL), IR 2.01% top and 2.23% with the
slice. ``make clock-report-top``: SRAM lead 66.6 ps at FF, hold on the SRAM
pins +24.2 ps, ``core_clk`` skew 202.4 ps at SS, ``cfg_clk`` 343.7 ps.

The directly driving gates made the top routable but their registers' clock
pins slow: an ``ICGx3`` for 15 registers gives 120 ps at TT. The gates need
a stronger size or splitting before the next run.

The top's ECO (``flow/mtr_top/eco.tcl``), run dry on top-route-16's routed
database: on its own extraction setup -42.9 ps and hold -32.1 ps at SS,
-18.4 ps at FF, as ``signoff`` read them; 3 slew buffers, 53 flavour swaps
and 126 hold buffers brought the estimates to setup +10.3 ps at SS and hold
+7.9 ps at SS and +4.3 ps at FF, with the clock pins still over the limit.
Splitting the slow clock nets as well (110 buffers) left four nets into the
slices' clock pins at 220 ps and hold at FF at -15.3 ps, so that round is
off by default.

The ECO was then run for real on top-route-16's router database (``make
top-eco``, 8 threads): the same 3 slew buffers, 53 flavour swaps and hold
buffers, 127 changed nets and 1,167 neighbouring nets routed again. Its
first detailed route stopped at once with ``DRT-1231`` (a ``u_select``
register's SE pin without an access point); with the neighbours within
0.5 um freed it ran its 64 iterations in 23 minutes and ended with 591
markers (4,089, 794, 4,739, then 591 from the 20th iteration on), 274 of
them at x 20 to 40 um, y 120 to 140 um at the spine's west end: M2
end-of-line keep-outs, spacings and shorts. The result was not kept: the
top's database is the router's, as signed off above, and the flow does not
run the ECO (``flow/mtr_top/config.mk``).

Clock estimates
---------------

top-route-16's routed clock ran earlier than the flow had estimated, and
unevenly. At SS, with ``sta`` on the flow's estimates and on its extracted
wires:

.. list-table::
   :header-rows: 1

   * - Figure
     - placement estimate (M5)
     - global-route estimate
     - extracted
   * - registers' mean clock arrival
     - 574.3 ps
     - 599.7 ps
     - 531.4 ps
   * - slices' clock pins
     - 308 ps
     - 314 to 322 ps
     - 287 to 290 ps

Per net, the global-route estimate gave the clock nets 1.42 times the
extracted capacitance and 1.28 times the resistance, against 1.08 and 1.19
for signal nets (``estimate_parasitics -global_routing -spef_file`` against
the final SPEF, nets over 2 fF). The tree was balanced on placement
estimates, so the top's registers, whose tree is long, were estimated 45 ps
later than the slices' clock pins, whose chain of buffers is short, and the
global route's repairs saw them launch 38 ps later still. Once routed, the
slices' registers fired about 48 ps after the top's mean: the slices'
outputs lost setup (``lk_rsp_valid`` into ``u_rsp_xbar``, -42.9 ps) and
their inputs lost hold (-32.1 ps at SS).

Placement estimates with clock wires at 0.0193 kohm/um and 0.120 fF/um
gave a mean of 529.6 ps and slice pins at 290 ps, within 3 ps of the
extracted figures, and the top's flow now estimates its clock at those
figures (``CLOCK_WIRE_RC`` in ``flow/mtr_top/config.mk``). Scaling every
delay on the clock paths by 0.89 brought the global-route estimate to 532.1
ps and 288 to 293 ps; the top's global route repairs with that scale and
puts the SDC's derates back before its database is written
(``GRT_CLOCK_SCALE``, ``flow/mtr_top/grt_layers.tcl`` and
``grt_restore.tcl``). These are fits to one routed run, not a model of the
extraction: per path, the placement estimates of top-route-17 still missed
the extracted hold slack by up to 59 ps (below).

top-route-17
------------

top-route-16's placement, with the tree stage and the route's repairs
changed:

- each directly driving gate sized before the tree by its registers' clock
  slew on placement estimates (``GATE_DIRECT_SLEW``), up to ``ICGx8DC``;
- every clock net over 65 ps at SS after the tree split by a buffer for its
  far loads, and again after leaf balancing (``CLOCK_NET_SLEW``,
  ``flow/common/post_cts.tcl``);
- the clock estimates above;
- at the global route, after the stock repairs, ``repair_design`` and a hold
  repair once more, since the setup repair removes buffers and had left a
  70-load net at 198 ps (``flow/mtr_top/grt_restore.tcl``).

The global route ended with no overflow (5.77% of the capacity, 307.4 mm);
the flow's estimates gave setup +0.2 ps and hold +5.3 ps with the clock
scaled. The detailed route went::

   iteration   0       1      2      3    4   5   6   7   8
   markers     11,662  3,197  2,724  244  61  19  14  14  0

in 36 min 31 s on 8 threads (22.6 GB at its peak). ``signoff run`` on the
result with ``--only slack,clocks,electrical,ir`` (a copy of
``signoff/mtr_top.toml`` naming top-route-17's files):

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-16
     - top-route-17
   * - electrical
     - 302 pins over 150 ps at SS
     - passes
   * - setup at SS
     - -42.9 ps, 11 endpoints
     - -22.5 ps, 59 endpoints (input ports through hold cells into
       ``u_reach_intake``'s mask registers)
   * - hold
     - -32.1 ps at SS, -18.4 ps at FF, about 125 endpoints into the slices
     - -30.8 ps at SS (16 endpoints inside ``u_select``), -25.4 ps at FF
       (29, the worst ``u_reg_cdc``'s issue gate enable); the slices'
       inputs pass
   * - output hold at FF
     - -6.2 ps, 1 endpoint
     - -14.2 ps, 7 endpoints (``reg_rdata``)
   * - clock-pin slew at TT
     - 120.5 ps on 960 pins
     - 76.4 ps on 13 pins
   * - port-register skew at SS
     - 85.0 ps
     - 112.1 ps (``u_select`` registers late)
   * - VDD drop
     - 2.007%
     - 2.007% (same grid)

Three causes showed in the paths:

- The second split pass, after leaf balancing, split leaf nets to which
  ``gate_direct_balance`` had hung several gates; some gates ended three
  split buffers down, about 85 ps late. Their registers fail hold from
  ``u_select``'s own registers and set the port skew.
- Leaf balancing delayed ``cfg_clk``'s issue gate to ``core_clk``'s register
  mean, with 15 ``BUFx4`` stages, as its gate loop took every gate. The gate
  then clocks 290 ps after the ``cfg_clk`` register that drives its enable
  (hold -25.4 ps at FF), and the same was behind top-route-16's ``cfg_clk``
  skew of 343.7 ps.
- ``ICGx8DC`` has a 5.9 fF clock pin against 2.2 fF for ``ICGx5``; 62 of them
  hung on the tree's leaves loaded them.

The flavour-only ECO (``flow/mtr_top/eco.tcl``, now the top's
``POST_DETAIL_ROUTE_TCL``) run on top-route-17's router database (4
threads) swapped 196 cells to a faster flavour and slowed 69, with no cell
moved: on its own extraction setup went from -18.9 to +5.2 ps at SS, hold
from -30.8 to +5.6 ps at SS and from -25.4 to -12.9 ps at FF (5 endpoints
left).

top-route-18
------------

top-route-17's settings with four changes, placed again since the grid
changed:

- the directly driving gates sized up to ``ICGx5`` only (all 72 took it,
  103.7 ps before the tree), and a gate still over 65 ps after the tree gets
  a ``BUFx12f`` beside it from the split pass (99 buffers in all);
- the second split pass only over 110 ps, and gates hung only on nets that
  stay under 65 ps (``clock_hang_term``);
- leaf balancing takes only ``core_clk``'s gates;
- M8 and M9 straps at a 6.08 um pitch instead of 6.4 (``doc/plan.rst``,
  Power), with the pad list generated again.

The tree stage repaired 791 hold misses with buffers. The global route
ended with no overflow (5.73%); its repairs gave setup +4.9 ps and hold +5.6
ps with the clock scaled. The detailed route went::

   iteration   0       1      2      3    4   5  6  7  8
   markers     12,199  3,355  2,881  416  41  6  5  5  0

in 35 min 22 s on 8 threads (23.5 GB at its peak). The flavour ECO then ran
in the route's session: 43 cells faster, 17 slower, setup -52.6 to +5.1 ps
at SS, hold -6.0 to +10.0 ps at SS and -12.2 to -1.6 ps at FF on its own
extraction. ``signoff run`` with ``--only slack,clocks,electrical,ir``:

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-18
   * - electrical
     - passes
   * - ir
     - passes: 1.849% on VDD, 1.860% on VSS (2.007% and 1.701% before)
   * - setup at SS
     - -18.8 ps, 32 endpoints, all ``reach_mask`` inputs through hold
       cells into ``u_reach_intake``'s mask registers
   * - hold
     - -1.6 ps at FF, one scan path inside ``u_select``
   * - clock-pin slew at TT
     - 68.9 ps on 5 pins (``u_select`` registers)
   * - port-register skew at SS
     - 52.6 ps against 44.45 ps, 72 of 900 registers

The ECO had read the constraints before the extraction. The port budgets
count from the register whose clock is nearest the mean when the
constraints are read (``at_mean_arrival``), so the ECO's reference register
was chosen on estimated wires and sign-off's on extracted ones. With the
constraints read again after each extraction (``::eco_port_budgets`` in
``flow/mtr_top/eco.tcl``), ``make top-eco`` on top-route-18's router
database found 45 endpoints short of setup at SS, as sign-off does, and
swapped 193 cells faster and 15 slower: setup +5.1 ps at SS, hold +10.0 ps
at SS and -1.6 ps at FF (the same scan path, whose only cell is its
launching register).

The flow's own tree stage had timed the clock on the platform's clock wire
figures throughout: ORFS reads its layer figures from
``LAYER_PARASITICS_FILE``, not from ``SET_RC_TCL``, so ``CLOCK_WIRE_RC``
took no effect in top-route-17 and -18. On top-route-18's tree database,
timed at ``CLOCK_WIRE_RC``, the registers behind the gates came 38 ps after
the rest (580.6 against 542.7 ps on average), and on top-route-17's 80 ps.
The top now sets ``LAYER_PARASITICS_FILE`` to ``flow/common/set_rc.tcl``;
the slice's flow still uses the platform's figures, as its routed run did.

top-route-19
------------

top-route-18's placement, with the tree stage timed at ``CLOCK_WIRE_RC``
(``LAYER_PARASITICS_FILE``), the directly driving gates and the buffers
beside them left out of leaf balancing and hung after it on the balanced
mean, chain stages counted at 25 ps (``LEAF_STAGE_PS``), and the ECO reading
the port budgets on its extraction. On the calibrated figures the tree
builder made a much shorter tree: the registers' mean arrival was 436.9 ps
before balancing (about 578 ps in top-route-18), balancing added 31 chain
stages (369), the slices' clock 8 stages (40), and the gates hung within
20.2 ps of the mean. The tree stage repaired 381 hold misses with buffers
and the global route 78; the route had no overflow (5.64%, 300.1 mm). The
detailed route went::

   iteration   0       1      2      3    4   5   6   7
   markers     11,505  2,975  2,565  272  48  13  13  0

in 33 min 52 s on 8 threads (23.3 GB). The ECO found setup met (+11.2 ps
at SS) and slowed 21 cells for hold: -4.4 to +9.3 ps at SS, -20.3 to -12.0
ps at FF (2 endpoints left). ``signoff run --only slack,clocks,electrical``:

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-18
     - top-route-19
   * - setup at SS
     - -18.8 ps, 32 endpoints
     - +11.2 ps, passes
   * - hold at FF
     - -1.6 ps, 1 endpoint
     - -12.0 ps, 2 endpoints (``u_select.s2_start_q`` into the entries'
       start registers)
   * - electrical
     - passes
     - passes
   * - port-register skew at SS
     - 52.6 ps, 72 of 900 registers
     - 47.7 ps, 6 of 900 registers
   * - clock-pin slew at TT
     - 68.9 ps on 5 pins
     - 88.1 ps on 581 pins

On the calibrated figures an ``ICGx5`` for 15 registers estimated under
65 ps at SS, so no buffer went beside the gates, but routed their nets
reached 118 ps at SS: the gates' register nets run on the thin layers, and
the figures were fitted to the tree's long nets, which do not. The next run
gives every directly driving gate one ``BUFx12f`` beside it
(``GATE_DIRECT_BUFFER``), as top-route-18's split pass had done for most of
them.

top-route-20
------------

top-route-19's settings with every directly driving gate an ``ICGx2`` that
drives its registers through one ``BUFx12f`` beside it
(``GATE_DIRECT_BUFFER``), on the same placement. The tree stage repaired
402 hold misses with buffers, the global route 66; the global route had no
overflow (5.65%, 300.9 mm), setup +2.3 ps and hold +5.0 ps with the clock
scaled. The detailed route went::

   iteration   0       1      2      3    4   5
   markers     11,631  2,999  2,401  148  20  0

in 32 min 55 s on 8 threads (23.4 GB). The ECO found setup met (+16.5 ps at
SS) and slowed 8 cells for hold: -6.6 to +2.2 ps at FF. The final report
gave setup +12.6 ps.

``make check-targets-top``: SLVT 0.5% (75 cells), hold buffers 1.91% of the
cell area (468, 465 of them ``HB4xp67``), keep-out, channels and pin edges
clean, clock-net transition 86.0 ps at SS against 70 ps (FAIL, at
``clkbuf_leaf_19_core_clk_root_regs/A``). ``make clock-report-top``:
``core_clk`` insertion 436.9 ps on average at SS and skew 112.7 ps (202.4
ps in top-route-16), ``cfg_clk`` skew 3.7 ps (343.7 ps), SRAM lead 86.2 ps
at FF (at least 45) and hold on the SRAM pins +65.4 ps.

Repeating the placement from top-route-18's floorplan with the committed
settings (``LAYER_PARASITICS_FILE`` set) gave the same databases, checksum
for checksum (``3_place.odb`` ``ae3e86a279a1``), so the clock figures do
not reach the placement.

``signoff run signoff/mtr_top.toml -j 13 --record`` (signoff 1.6d) on
top-route-20 at commit 4e6cb2a, in 24 minutes::

   SIGNOFF OPEN mtr_top (not signed off): 28 passed; open: levels; not
   applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-20
   * - slack
     - setup +16.5 ps at SS, +135.8 ps at TT, +193.7 ps at FF; hold +15.8
       ps at SS, +10.5 ps at TT, +2.6 ps at FF (a slice's chain output into
       a ``u_select`` scan input), in both modes
   * - clocks
     - clock-pin slew 53.6 ps at TT against 60 ps; port-register skew
       43.3 ps at SS against 44.45 ps
   * - electrical
     - no pin over 150 ps; the worst 148.6 ps at SS (``reg_rdata[22]``)
   * - ir
     - 1.849% on VDD and 1.859% on VSS against 2%
   * - drc, lvs, routing
     - pass
   * - levels
     - open, because the slice is

An earlier run of the same database failed only on the pending rows of
``slack``, ``electrical``, ``clocks`` and ``ir``, under which nothing failed
any more; those rows are removed, as is ``mtr_top_ir_split`` (``make
check-targets-top``: top 1.86%, slice and top 2.08%). ``make flat-timing``
with slice-route-12: ``func`` setup +16.4 ps at SS, hold +8.3 ps at SS and
-8.2 ps at FF (TNS -13.5 ps) on a slice's chain output into a ``u_select``
scan input across the boundary; ``shift`` hold +25.9 ps at SS and -5.4 ps
at FF. The top's own run, on the slice's timing views, meets hold on that
path by 2.6 ps; flat timing reads it about 11 ps worse.


top-route-20's boundary ECO
---------------------------

Flat timing read the top's hold on one path out of a slice about 11 ps
worse than the top's own timing on the slice's views (above). The route
step's ECO (``flow/mtr_top/eco.tcl``) now runs a boundary round before its
flavour round: each path end that a slice's pin leads to, with under
``ECO_BOUNDARY_HOLD_MARGIN`` (12 ps) of hold at FF, gets an ``HB4xp67``
delay cell in front of it on free sites beside its cell (``eco_place_free``
in ``flow/common/eco.tcl``), and only the changed nets are routed again.
A round on the top now routes on the route step's layers (M8 closed) but
times the clock as extracted (``grt_clock_derate 1.0``), and runs none of
the step's repairs after the route (``::eco_global_route_hooks``): the
round's first figures had been taken with the route step's clock scale.

A trial on top-route-20's router database (top-eco-trial-1, 6 threads)
also split each clock net over 65 ps at SS once, with a ``BUFx12f`` on
free sites (8 nets, ``ECO_CLOCK_NET_SPLIT=1``). Its detailed route ended
with no marker after 3 iterations (283, 97, 101, 0), but the splits moved
the clocks: hold at FF went from -7.0 ps to -25.5 ps (20 endpoints) before
the flavour round and -14.7 ps after it, and one new net, a split of a net
with three far loads, was itself at 86.3 ps. The split stays off; the
top's clock-net transition stays a listed miss.

top-route-21: the round alone, ``make top-eco ECO_INPUT=5_2_route_drt.odb
ECO_OUTPUT=5_2_route.odb FLOW_THREADS=6`` on top-route-20's router
database, then the flow's fill, final report and GDS steps. One delay cell,
in front of ``u_select.g_entry[50].entry_start_q[5]``'s scan input (+2.6 ps
at FF before), 0.9 um from its cell with no other net over it; the detailed
route ended with no marker after 3 iterations (90, 90, 0) in 26 minutes.
The flavour round then slowed 9 cells: setup +16.5 ps at SS, hold +1.4 ps
at FF on the round's extraction. ``signoff run signoff/mtr_top.toml -j 6``
(not recorded) passed every check but ``levels``, which found no run of the
slice's own on its GDS (the GDS had been written again from the same
layout), and ``record``, whose power figure counts the slices only through
``levels``. ``make flat-timing``: the boundary path now met hold by 4.3 ps at
FF, but flat timing failed hold at FF by 5.2 ps (``func``) and 5.9 ps
(``shift``) on ``lk_req_group[7]`` into
``g_ingress[0].u_ingress.tail_group_q[7]``, which the top's own sign-off
met by 4.1 ps. Flat timing reads the input ports' budgets against the mean
clock of every register, the slices' included, and the slices' registers
take their clock later than the top's, so the input paths' hold reference
moves by about 9 ps.

top-route-22: the same round with the input ports taken in (each register
input that a slice's pin or an input port leads to, under 12 ps at FF), on
7 threads: 16 delay cells (12 on ``lk_req_group`` inputs into the ingress
tails, 2 on chain inputs into ``u_regs``, one on ``link_up[47]``, and the
boundary path's), each 0.5 to 3.3 um from its cell with at most one other
net over it. Detailed route: 119, 92, 92, 0 markers in 23 minutes. The
delay cells cost setup (-45.3 ps at SS on 8 path ends before the flavour
round); the flavour round made 52 cells faster and 7 slower: setup +16.5 ps
at SS and +176.8 ps at FF, hold +15.8 ps at SS and +3.0 ps at FF on its
extraction, no pin over its slew limit. The flow's fill, final report and
GDS steps followed (ORFS ``do-`` targets on the ECO's database).

``signoff run signoff/mtr_top.toml -j 8 --record`` on top-route-22 at
commit 1776e08, in 26 minutes (its first attempt found the slice's GDS,
written again from the same layout, not judged by a run of the slice's
own; the slice's run was repeated first, with the same verdict)::

   SIGNOFF OPEN mtr_top (not signed off): 28 passed; open: levels; not
   applicable: frozen, antenna, rebuilt, faults, record

Setup +16.5 ps at SS, +126.9 ps at TT, +177.0 ps at FF; hold +15.8 ps at
SS, +11.0 ps at TT, +3.0 ps at FF, in both modes; worst signal slew
148.6 ps; drop 1.85% on VDD and 1.86% on VSS. ``make check-targets-top``:
hold buffers 1.97% (484, the ECO's 16 delay cells counted since this pass),
SLVT 0.4% of cell area, slice and top drop 2.08%, clock-net transition
86.0 ps (FAIL, listed). ``make clock-report-top``: SRAM lead 86.1 ps at
FF, core_clk skew 77.6 ps at FF and 112.8 ps at SS, cfg_clk skew 3.8 ps at
SS. ``make flat-timing`` with slice-route-12 after its ECO: ``func`` setup
+16.4 ps at SS and +165.8 ps at FF, hold +11.8 ps at SS and +3.0 ps at FF
(+4.3 ps across the boundary); ``shift`` hold +29.6 ps at SS and +4.0 ps at
FF. The flat-timing row of ``signoff/pending`` is removed.

top-route-23: the register port's new front end on slice-route-16's views
--------------------------------------------------------------------------

The register port's front end now samples its reset and ``reg_req`` in one
register stage and reads the core only through the ready flag's
synchronizer (``rtl/mtr_reg_cdc.sv``), so the two ``cfg_clk`` registers that
took the core reset at once in the east column are gone. The top was built
again from synthesis on slice-route-16's views.

A trial while the slice was still routing (top-trial-23a, commit 622e744,
the slice's views written from its global-route database) placed
``u_core_reset`` at the west edge, 20 um from ``core_rst_n``, where nothing
from the east column now held it. Its output gates every ready output, and
the path to ``reach_ready`` on the south edge under the east column, whose
480 ps budget leaves 382 ps of the cycle, ran 440 um::

   Startpoint: u_core_reset.stage2$_DFF_PN0_
   Endpoint: reach_ready (output port clocked by core_clk)
     522.0  stage2 QN, at (20.8, 128.0) um
     567.0  core_reset_n, then 72.7 ps of wire to the first buffer
     841.8  the gate with the ready flag, at (347.0, 114.8) um
     948.1  data arrival time
     874.6  data required time
     -73.5  slack (VIOLATED), after the global route's repair

The placement repair step now starts the synchronizer, its bypass gates and
its tie cells above ``reach_ready`` at the height of the lookup pins
(``flow/mtr_top/pre_resize.tcl``), so that the long run goes to the
``lk_req_ready`` outputs, which have 512 ps. Moved alone, on the trial's
global placement (top-trial-23b), it made the path worse, -181.1 ps during
the global route's repair: the buffers that global placement had left on
``core_reset_n`` stayed by the west pins, and placement repair chained the
new tree through them, so the gate 21 um from the synchronizer hung behind
a run to the west and back. The hook now removes those buffers first. On
the same placement the repaired tree then drives ``reach_ready``'s gate and
``reset_n_q`` through one buffer beside the synchronizer, and the four lookup
gates through a chain of five.

top-route-23 itself (``make top-final -o slice-views FLOW_THREADS=12`` at
commit fdb7377, restarted from its global placement once the hook removed
the old buffers) repaired setup to +7.3 ps after the tree (594 hold buffers;
``lk_req_ready[0]`` was the worst path before the repair, at -189.7 ps) and
to +0.7 ps in the global route's repair, with no overflow (5.72% of M2 to
M7). Its detailed route went::

   iteration   0       1      2      3    4   5  6  7
   markers     11,969  3,171  2,694  185  42  3  3  0

in 34 min 53 s on 12 threads (24.7 GB at its peak), 273.0 mm of wire. On
the route step's extraction setup was -26.3 ps at SS on one path end, hold
-5.4 ps at SS and -5.0 ps at FF on five, and the slowest clock net a delay
chain net of the slices' clock (``delaynet_87_core_clk``) at 125.1 ps. The
boundary round put 24 delay cells in front of path ends that a slice or an
input port leads to (16 in top-route-22), 21 of them on the lookup ingress
registers and 3 in ``u_select``.
The round's detailed route of the 24 changed nets and 7 nets over the new
cells went 417, 43, 14, 9, 0, and the flavour round then made 36 cells
faster and slowed 14 for hold: setup +9.4 ps at SS and +169.8 ps at FF,
hold +17.0 ps at SS and +5.5 ps at FF on its extraction, the delay chain
net still at 125.1 ps. The route step took 52 min 38 s.

``signoff run signoff/mtr_top.toml -j 11 --record`` on top-route-23 at
commit fdb7377, in 20 minutes::

   SIGNOFF FAIL mtr_top (not signed off): 26 passed; failed: clocks,
   electrical; open: levels; not applicable: frozen, antenna, rebuilt,
   faults, record

Repeated without ``--record`` once both misses were listed in
``signoff/pending`` (18 minutes on 14 jobs, the record check now passing)::

   SIGNOFF OPEN mtr_top (not signed off): 27 passed; open: clocks,
   electrical, levels; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-22
     - top-route-23
   * - Setup at SS, TT, FF (ps)
     - +16.5, +126.9, +177.0
     - +6.9, +118.2, +171.1
   * - Hold at SS, TT, FF (ps)
     - +15.8, +11.0, +3.0
     - +17.0, +10.3, +5.5
   * - Signal pins over 150 ps
     - 0 (worst 148.6 ps)
     - 1 (``wire10850/A``, 162.8 ps at SS)
   * - Clock pins over 60 ps at TT
     - 0
     - 11 (one ``u_select`` leaf, 85.6 ps)
   * - Drop, VDD and VSS
     - 1.85%, 1.86%
     - 1.85%, 1.86%
   * - Clock-net transition (own check, 70 ps)
     - 86.0 ps
     - 125.1 ps at ``sram_clock_u_reach_intake_g_copy[1]_u_sram_u_ram/A``
   * - SRAM lead at FF (own check, 45 ps)
     - 86.1 ps
     - 51.5 ps, SRAM hold +13.6 ps
   * - Hold buffers, SLVT
     - 1.97% (484), 0.4%
     - 2.75% (695), 0.4%
   * - Flat timing hold at FF, ``func`` and ``shift``
     - +3.0, +4.0 ps
     - +5.5, +3.4 ps

``wire10850`` is a placement repair buffer whose input wire from
``wire10851`` runs about 170 um, from (247.5, 243.5) to (164.0, 155.0) um,
with no buffer between; the flavour round left it. The clock leaf was not
looked into. Both are listed in ``signoff/pending`` and wait for the next
layout of the top. ``make check-targets-top`` passes but for the clock-net
transition (slice and top drop 2.4% against 3%), ``make clock-report-top``
passes, ``make scan-shift-top`` passes on every chain, and ``make
flat-timing`` with slice-route-16 passes in both modes at SS and FF.

top-route-24: the route step's slew step on top-route-23's router database
--------------------------------------------------------------------------

top-route-23 missed three checks that top-route-22 had met. Read on its
final database and extraction:

- ``wire10850/A``, 162.8 ps at SS. Placement repair put ``wire10851``,
  ``wire10850`` and ``wire10849`` on the straight run from the east column to
  the spine, over the north-east slice; detailed placement then moved them
  to the nearest free rows, 35, 59 and 30 um away (``3_4_place_resized`` to
  ``3_5_place_dp``). That left 173 um of wire from ``wire10851`` in the east
  column to ``wire10850`` at the spine's north edge: 66 um on M6, 87 on M7
  and 18 on M2. The global route's repair, on the route's estimates, kept it
  under its 105 ps target.
- The clock pins: two ``u_select`` leaves, each a gate's 15 registers driven
  through one ``BUFx12f`` beside the gate. ``g_entry[28]``'s registers
  spread over 31 x 21 um (85.6 ps at TT, 90.8 ps at SS; the far ones take
  their clock 28 ps after the buffer's output, on 106 um of M2 to M6 wire
  with 77 vias), and ``g_entry[47]``'s over 46 x 17 um (61.3 ps at TT,
  67.2 ps at SS). Three of sign-off's 11 pins were ``g_entry[47]``'s.
- The clock-net transition: ``delaynet_87_core_clk``, a net of the tree
  builder's delay chain at (257.5, 136.5) um, on which the tree stage had
  hung the intake's second SRAM clock buffer, 119 um east beside its SRAM:
  125.1 ps at SS. Next came ``leaf_balance_29_clk`` (89.3 ps), a ``BUFx4``
  of a leaf balancing chain that drives five ``u_select`` gates up to 28 um
  away.

The route step's ECO now mends slow nets on the routed wires before it
chooses the boundary delay cells (``eco_slew_edits``, ``ECO_SLEW_EDITS=1``
in ``flow/mtr_top/config.mk``). Each net with a signal pin over 145 ps, a
register clock pin over a set figure, or a clock load over 80 ps, at SS or FF
on the round's extraction, gets its driver's fastest flavour. A net that is
still slow gets a buffer on free sites (``BUFx12f`` on a clock net, ``BUFx6f``
on a data net), halfway between the driver and its far loads.

top-eco-trial-2 (``make top-eco ECO_INPUT=5_2_route_drt.odb`` on
top-route-23's router database, 12 threads, with ``ECO_CLOCK_PIN_SLEW=80``
in place of commit 24fb887's 64):
4 drivers made SLVT, which took ``leaf_balance_29_clk`` under 80 ps, and 3
buffers: one for 7 of ``g_entry[28]``'s registers, one on ``net10841`` (40 um
off the midpoint, the nearest free sites), and one halfway along
``delaynet_87_core_clk`` to the SRAM clock buffer. Hold on the estimates
then rose from -5.0 to -3.3 ps at FF, and the boundary round put the same 24
delay cells in as top-route-23's. Detailed route: 388, 138, 131, 2, 2, 0
markers. After the flavour round: setup +9.4 ps at SS, hold +4.8 ps at FF,
the slowest clock net ``leaf_balance_29_clk`` at 80.9 ps. ``signoff run
signoff/mtr_top.toml`` (not recorded, in a worktree without the slice's run)
passed ``electrical`` (worst ``place8854/A`` at 135.5 ps) but still failed
``clocks`` on ``g_entry[47]``'s three pins at 61.3 ps at TT. That leaf's slew,
like ``g_entry[28]``'s, is the wire's, so TT reads it only 5 to 6 ps faster
than SS; a register clock pin now marks its net from 64 ps at SS.

top-route-24: the same ECO with that figure, on the same router database
(``make top-eco ECO_INPUT=5_2_route_drt.odb ECO_OUTPUT=5_2_route_eco.odb
FLOW_THREADS=12`` at commit 24fb887, then the flow's fill, final report and
GDS steps, ORFS ``do-`` targets on the ECO's database). 5 drivers made
SLVT and 4 buffers, the fourth for 8 of ``g_entry[47]``'s registers (64.5 ps
at SS after its driver's swap). Detailed route of the 28 changed nets and 18
nets over the new cells: 506, 132, 123, 2, 1, 1, 0 markers in 19 minutes
(the ECO, 22 minutes). The flavour round made 36 cells faster and slowed 14:
setup +5.7 ps at SS and +173.0 ps at FF, hold +17.0 ps at SS and +1.7 ps at
FF on its extraction, the slowest clock net ``leaf_balance_29_clk`` at
80.7 ps.

``signoff run signoff/mtr_top.toml -j 12 --record`` on top-route-24 at
commit 24fb887 with the two rows of top-route-23's misses taken out of
``signoff/pending``, in 25 minutes::

   SIGNOFF OPEN mtr_top (not signed off): 28 passed; open: levels; not
   applicable: frozen, antenna, rebuilt, faults, record

The checks that failed on top-route-23, before and after:

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-22
     - top-route-23
     - top-route-24
   * - ``signoff``, verdict
     - OPEN: ``levels``
     - OPEN: ``clocks``, ``electrical``, ``levels`` (FAIL on both before
       they were listed)
     - OPEN: ``levels``
   * - Signal pins over 150 ps (``electrical``)
     - 0, worst 148.6 ps
     - 1, ``wire10850/A`` at 162.8 ps at SS
     - 0, worst ``place8854/A`` at 135.5 ps at SS
   * - Register clock pins over 60 ps at TT (``clocks``)
     - 0
     - 11 of 3,133, worst 85.6 ps
     - 0, worst 55.7 ps (``u_select.g_entry[12]``)
   * - Clock-net transition (``make check-targets-top``, 70 ps)
     - 86.0 ps at SS
     - 125.1 ps at SS at the intake's SRAM clock buffer
     - 80.7 ps at SS at ``u_select.g_entry[47]``'s gate (74.9 ps at FF)
   * - Setup at SS, TT, FF (ps)
     - +16.5, +126.9, +177.0
     - +6.9, +118.2, +171.1
     - +9.5, +118.8, +171.1
   * - Hold at SS, TT, FF (ps)
     - +15.8, +11.0, +3.0
     - +17.0, +10.3, +5.5
     - +17.0, +10.1, +5.1
   * - Drop, VDD and VSS
     - 1.85%, 1.86%
     - 1.85%, 1.86%
     - 1.85%, 1.86%
   * - SRAM lead at FF (``make clock-report-top``, 45 ps)
     - 86.1 ps
     - 51.5 ps, SRAM hold +13.6 ps
     - 67.4 ps, SRAM hold +30.7 ps
   * - Hold buffers, SLVT (``make check-targets-top``)
     - 1.97% (484), 0.4%
     - 2.75% (695), 0.4%
     - 2.75% (695), 0.6%
   * - Flat timing hold at FF, ``func`` and ``shift``
     - +3.0, +4.0 ps
     - +5.5, +3.4 ps
     - +5.1, +1.3 ps

``make check-targets-top`` passes every target but the clock-net transition
(slice and top drop 2.4% against 3%); the slowest clock net is now
``leaf_balance_29_clk``, whose driver took its fastest flavour in the slew
step and whose far loads stayed under the step's 80 ps until the round's
route. ``make clock-report-top``: core_clk skew 75.4 ps at FF and 111.6 ps
at SS, cfg_clk skew 7.5 ps at SS. ``make scan-shift-top`` passes on every
chain, and ``make flat-timing`` with slice-route-16 meets setup and hold in
both modes at SS and FF (``func`` setup +8.0 ps at SS, hold +5.1 ps at FF;
``shift`` hold +1.3 ps at FF, at ``g_ingress[2].u_ingress.head_group[8]``'s
data input, an input port's path, which flat timing reads against the mean
clock of every register; see top-route-21).
