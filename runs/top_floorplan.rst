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
