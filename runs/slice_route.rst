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
flow took 0.45 and 15%. The full global route on the clock-tree database
still ended two rounds of 30 iterations with overflow, each iteration taking
about 50 s, so the slice's global route now stops after 5 iterations and
leaves the remainder to detailed routing (``GLOBAL_ROUTE_ARGS`` in the
slice's settings). A route with no overflow is not reached and is listed in
``signoff/pending``. Spreading the read-bus consumers, or giving the read
buses their own channel, is the next step.
