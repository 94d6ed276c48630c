Rev B ECO
=========

Rev B is the B0 stepping of Seaboard-MTR. Hold uncertainty rises from 5 ps
to 10 ps at every corner in both modes, and the signal-net transition limit
tightens from 150 ps to 100 ps. Every other target is Rev A's. Rev B is made
by an ECO on the routed Rev A databases of the slice and of the top, so Rev
A's RTL, scripts and databases stay as they are and ``make slice-final`` and
``make top-final`` still build Rev A.

The function, the macros, the clock tree and the scan chains are frozen.
Existing cells may be resized in place, and the cells that the ECO adds must
stay under 2% of the level's instances.

Running the ECO
---------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make revb-slice``
     - the ECO on a copy of the slice's Rev A ``6_final.odb``, then the
       flow's final stage and GDS, in ``results/asap7/mtr_slice/revb``
   * - ``make revb-slice-views``
     - the Rev B slice's abstract and timing views, one corner a session,
       in ``build/mtr_slice/views_revb``
   * - ``make revb-top``
     - the ECO on a copy of the top's Rev A ``6_final.odb``, timed with the
       Rev B slice's views, then the final stage and GDS, with the Rev B
       slice's GDS merged in
   * - ``make revb-count``, ``make revb-count-bad``
     - cells added, resized, moved and removed against Rev A for each level,
       which fails at 2% added, on any removed cell or on a changed macro;
       and the same count on faulty copies of Rev A, which must fail
   * - ``make signoff-slice-revb``, ``make signoff-top-revb``
     - ``signoff`` on ``signoff/mtr_slice_revb.toml`` and
       ``signoff/mtr_top_revb.toml``
   * - ``make flat-timing FLAT_REVISION=revb``
     - flat timing of the Rev B top with the Rev B slices' netlists and
       parasitics and the Rev B constraints (top level only)

Each ECO runs as a flow variant named ``revb`` beside Rev A's ``base``. It
copies Rev A's ``6_final.odb``, ``6_final.spef`` and ``6_final.sdc`` into the
variant as ``reva_6_final.*``, runs ``eco/revb_eco.tcl``, which writes
``5_route.odb`` and ``5_route.sdc``, and then the flow's own final stage
writes ``6_final.odb``, ``.v``, ``.spef``, ``.sdc`` and ``.gds`` as for Rev A.
The ECO's log is ``logs/asap7/<design>/revb/5_revb_eco.log``.

Set ``REVB_SLICE_WORK``, ``REVB_TOP_WORK``, ``REVB_VIEWS`` and ``REVB_BUILD``
to run in other folders, and ``REVB_THREADS`` for the thread count (4 by
default). The top's ECO refuses to run when the Rev B slice's pins differ
from those of the abstract in the top's Rev A database.

The constraints are ``eco/mtr_slice_revb.sdc`` and ``eco/mtr_top_revb.sdc``.
Each reads the level's Rev A constraints and then sets the Rev B hold
uncertainty and transition limit, so the two revisions cannot drift apart in
anything else.

How the ECO works
-----------------

The ECO reads Rev A's extracted parasitics for each corner (``read_spef
-corner``) and the Rev B constraints on the built tree. Nets that it changes
are estimated from placement, and all others keep their extracted wires.
Fillers are removed first. The repairs then run in this order, each taking
the cheapest fix first:

0. The repairs below work to a signal slew of ``REVB_REPAIR_SLEW`` (92 ps)
   rather than the constraints' 100 ps, because routed wires come out
   slower than the estimates: on the top's first trial three nets that the
   estimates put under 100 ps reached 110.4 ps (``runs/revb.rst``).
1. The driver of every net with a slow signal pin or output port (the
   ports count as sign-off counts them, with the constraints' loads) is
   swapped to the next faster threshold flavour (R to L, L to SL), twice. The flavours of an
   ASAP7 cell share one layout, so these swaps move no pin and need no new
   wire.
2. Every cell that is placed is locked, the routed wires are taken, and
   incremental global routing starts.
3. The drivers of the nets that are still slow are upsized to the smallest
   stronger cell of the same function and flavour that brings the net under
   ``REVB_SLEW_TARGET``. A driver that no stronger cell mends keeps its
   master.
4. Hold is repaired (``repair_timing -hold`` with ``REVB_HOLD_MARGIN``),
   with up to half of the cell budget.
5. Slow nets are buffered with ``repair_design``, worst first, in batches,
   while every other slow net is held with ``dont_touch``. The budget left,
   less ``REVB_HOLD_RESERVE``, bounds the buffers.
6. Hold is repaired again with what is left of the budget. Buffers beyond
   it are removed, newest first.
7. The resized and new cells alone are legalized, the wires of every net
   whose pins changed or moved are destroyed (``flow/common/eco.tcl``), and
   incremental global routing ends, with the level's ECO hooks where it has
   them (``flow/mtr_top/eco_hooks.tcl``: the top's layers and clock timing,
   none of its route step's repairs, whose cells the budget would not
   count).
8. Every other signal wire is destroyed too, while the guides stay, and the
   detailed route follows. The
   detailed router leaves routed nets alone in its first iterations, and
   when it rips one up later it can find no access to its pins: a route of
   the changed nets alone stopped with DRT-1231 after 70 minutes. The whole
   slice therefore routes again on its guides, which takes about as long as
   its first detailed route.
9. On the routed wires' extraction, with the constraints read again, a
   round of threshold-flavour swaps mends what the estimates missed: the
   drivers of slow nets first, then setup paths, then hold paths
   (``revb_routed_round`` in ``eco/revb_repair.tcl``). No pin moves, so no
   wire changes.
10. Where nets are still slow, a round on the same extraction
    (``revb_routed_slew_edits``, run by ``eco_round`` in
    ``flow/common/eco.tcl``; ``REVB_ROUTED_SLEW_ROUND=0`` leaves it out)
    upsizes their drivers, each size timed on the net's extracted wire,
    buffers what is left with the remaining budget while the ``HB`` delay
    cells keep their masters, legalizes, routes the changed nets and their
    neighbours' again, and repeats step 9 on the new extraction. Filler
    placement and ``global_connect`` follow.

Each level bars the cells that its Rev A flow bars from the clock tree on
(``FLOW_DONT_USE`` and ``TOP_DONT_USE`` in ``flow/flow.mk``), so the top's
hold repairs may use the ``HB`` delay cells, as in Rev A.

Registers, clock gates and macros are never resized, and no buffer goes on
a clock net, so the clock tree's cells and sinks and the scan chains' cells
stay where they are. A register that drives a slow net may take a faster
threshold flavour of itself (steps 1 and 9), which has the same layout, pins
and function; clock gates and macros keep their masters. Hold buffers may sit in a scan path, which leaves the
chain's order as it was.

.. list-table::
   :header-rows: 1

   * - Setting
     - Default
     - Use
   * - ``REVB_HOLD_MARGIN``
     - 10 ps
     - hold margin of both hold repairs. Sign-off times the fast corner
       alone and reads input-port hold paths about 8 ps worse than the
       two-corner ECO session, because the port budgets count from the
       mean clock arrival of that corner.
   * - ``REVB_REPAIR_SLEW``
     - 92 ps
     - signal slew that the repairs before the route work to
   * - ``REVB_SLEW_TARGET``
     - 90 ps
     - slew that an upsized driver must reach
   * - ``REVB_ADDED_PERCENT``
     - 1.9%
     - cells that the ECO may add, as a share of the level's instances
   * - ``REVB_HOLD_RESERVE``
     - 30
     - cells kept from slew buffering for the last hold repair
   * - ``REVB_REROUTE_ALL``
     - 1
     - destroy every signal wire, keeping the guides, before the detailed
       route; 0 routes the changed nets alone

Sign-off
--------

``signoff/mtr_slice_revb.toml`` and ``signoff/mtr_top_revb.toml`` follow
Rev A's configurations, with the Rev B constraints and results. Their limits
stand in ``signoff/mtr_slice_revb.limits.toml`` and
``signoff/mtr_top_revb.limits.toml``, which are figure for figure the locked
Rev A limits but for the hold uncertainty (0.010 ns) and the transition limit
(0.100 ns). The ``[frozen]`` table of each starts from the level's Rev A
``6_final.odb`` and keeps the ports, the logic (so function and scan chains),
the clock tree, the pins, their order and the outline. Both configurations
take their result folders from ``[vars]``, so that ``signoff run ... -D
revb=FOLDER`` reads another run.

Rev B's figures count only on the final Rev A databases of both levels:
nothing in the ECO depends on their layout, so it runs again whenever Rev
A is rebuilt.

Runs so far
-----------

``runs/revb.rst`` records each Rev B run. The slice's ECO has not routed on
any database: a route of its changed nets alone does not converge in the
slice's strip, and the whole slice's route takes about 6 hours
(``runs/slice_route.rst``). The top's ECO ran to its end four times as a
trial on top-route-22 with the Rev A slice's views (revb-top-trial-1 to
-4); the ECO hooks, the routed round, the repair slew, the top's barred
cells, the registers' flavour swaps and the output ports' count come from
what they showed. The fourth met setup and hold with 1.8% of cells added
and left 30 pins and ports over 100 ps on the routed wires. Step 10 was
written for those; its first test on the fourth trial's database
(revb-top-round-1) took them to 3, and the fifth trial, with it, to 2
output ports (revb-top-trial-5, ``runs/revb.rst``).
