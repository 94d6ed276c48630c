Rev B ECO runs
==============

Rev B raises hold uncertainty from 5 to 10 ps and tightens the signal-net
transition limit from 150 to 100 ps (``eco/README.rst``). The ECO runs on a
copy of each level's final Rev A database.

Slice, dry run on slice-route-12 (revb-slice-dry-1)
---------------------------------------------------

``eco/revb_eco.tcl`` with ``REVB_DRY_RUN=1`` (the ECO's decisions and
legalization, no detailed route) on a copy of slice-route-12's final
database after its flavour ECO (``runs/slice_route.rst``), 3 threads,
settings as in ``eco/eco.mk`` but ``REVB_REROUTE_ALL=0``. Figures are the
ECO's own: Rev A's extracted wires, and placement estimates for the nets
that it changes.

.. list-table::
   :header-rows: 1

   * - 
     - Rev A database, Rev B limits
     - Rev B estimate
   * - Setup and hold, SS and FF (10 ps hold uncertainty)
     - met
     - met
   * - Signal pins over 100 ps
     - 4,552 (worst 255.3 ps)
     - 7 (worst 250.0 ps)

Edits: 589 flavour swaps (559 and 30 in two passes), 99 drivers upsized,
291 cells added of the 447 allowed (1.9% of 23,545 instances): 123 hold
buffers and 168 slew buffers. After legalization 792 signal nets had no
wires and would be routed again.

No Rev B detailed route has run. On the Rev A slice, every ECO that added
cells to the logic strip began its detailed route at over 16,000 markers
(``runs/slice_route.rst``, slice-route-12's ECO), and a full route of the
slice takes about 6 hours on 8 threads, so the Rev B slice, its views, the
Rev B top and both Rev B sign-off runs wait for a run of that length.
