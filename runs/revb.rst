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

Top, trial on top-route-22 with the Rev A slice's views (revb-top-trial-1)
--------------------------------------------------------------------------

The Rev B slice does not exist yet, so the top's ECO was tried on a copy of
top-route-22's final database, timed with the Rev A slice's views and with
``eco/mtr_top_revb.sdc``, to see whether the top's part of Rev B closes.
Its figures are a trial's: the real Rev B top reads the Rev B slice's views.
Scratch folder, 6 threads, ``eco/revb_eco.tcl`` as at commit 6c19040 with
``REVB_REROUTE_ALL=0`` (only the changed nets routed again), and the slice's
list of barred cells, which also bars the top's ``HB`` delay cells.

.. list-table::
   :header-rows: 1

   * - 
     - Rev A database, Rev B limits
     - Rev B estimate
     - Routed, extracted (``6_revb_report``)
   * - Setup at SS
     - met
     - met
     - -30.2 ps, 12 endpoints
   * - Hold at FF (10 ps uncertainty)
     - -2.0 ps, 2 endpoints
     - met
     - -3.6 ps, 3 endpoints
   * - Signal pins over 100 ps
     - 2,149 (worst 146.1 ps)
     - 102 (worst 103.1 ps)
     - 70 (worst 110.4 ps)

Edits: 268 flavour swaps, 61 drivers upsized, 290 cells added of the 311
allowed (1.9% of 16,381 instances; 96 of them hold buffers). After
legalization 750 signal nets had no wires. The ECO then ran the top's
route-step hook after its global route (``grt_restore.tcl``), which repairs
slews and hold: it resized 394 cells and added 1,505 buffers and 29 hold
buffers that the ECO did not count, five times its budget, so this trial's
database breaks the 2% rule and its figures overstate what the ECO did. The
detailed route went 23,025,
4,344, 3,081, 1,373, 968, 584, 464, 321, 316, 194, 97, 26, 20, 7, 7, 7 and
0 markers, in 1 h 10 min.

The setup miss is a path from ``u_regs.slice_q[0]`` to ``u_regs.rdata[1]``
through a chain of ``R`` cells, which the route lengthened, and the hold
miss a scan path into ``u_select.g_entry[0]`` through a ``BUFx2`` hold
buffer. Neither was repaired on the routed wires, because the ECO had no
round after its route. A round of threshold-flavour swaps on the router's
database, timed on its extraction (the procedure ``revb_routed_round``, run
alone in a scratch session), gave setup met at SS and FF, hold -3.2 ps at
FF on one endpoint (that scan path: its buffer is already the slowest
flavour), and 42 pins over 100 ps (worst 110.4 ps): the loads of three
buffer nets of 37 to 55 pins, whose drivers were already ``SL`` and which
the estimates had put under 100 ps, so the repairs never took them.

Changes from this trial:

- ``eco/revb_eco.tcl`` runs ``revb_routed_round`` after the detailed
  route: on the extracted wires, the slow nets' drivers take faster
  flavours, then setup and hold are mended by flavour swaps, and no cell
  moves (registers, clock gates and macros keep their masters);
- the repairs before the route work to 92 ps (``REVB_REPAIR_SLEW``), and an
  upsized driver must reach 90 ps (``REVB_SLEW_TARGET``, 98 ps before), so
  that nets that the estimates put just under 100 ps are mended too;
- the top's Rev B bars the top's cells of Rev A (``TOP_DONT_USE``), so its
  hold repair may use the ``HB`` delay cells again;
- the ECO's global route runs the level's ECO hooks where it has them
  (``flow/mtr_top/eco_hooks.tcl``, as the Rev A rounds do): the top's
  layers and clock timing, none of the route step's repairs;
- the incremental global route allows congestion, as in the Rev A rounds,
  and the detailed route mends what is left.

Top, second trial (revb-top-trial-2)
------------------------------------

As the first trial, with the changes above but for the last two: the ECO
stopped in the route step's hook, whose own global route (with no
overflow allowed) failed with ``GRT-0116`` after the larger upsizing, and
ran again with the level's ECO hooks and congestion allowed. Edits: 567
flavour swaps, 167 drivers upsized, 279 cells added of the 311 allowed (87
hold buffers, 192 slew buffers), and nothing else. 1,243 signal nets had
no wires after legalization; the detailed route went 6,919, 1,218, 972,
151, 13, 6 and 0 markers in 32 minutes on 6 threads.

On the routed wires setup and hold were met at SS and FF, and after the
routed round (4 drivers swapped, 14 cells slowed for hold) too, with 370
signal pins over 100 ps (worst 125.6 ps) on 86 nets: 323 of the pins are
on 78 nets that registers drive (``SDFHx1`` with 4 to 8 loads), which the
ECO left alone, and 39 on three ``BUFx10`` nets, two of them of 55 and 56
loads. Without the route step's hook, the ECO's 2% of added cells does not
mend the top's 2,149 slow pins by itself.

The next change lets a register that drives a slow net take a faster
flavour of itself (same layout, pins and function), in the swaps before the
route and in the routed round; clock gates and macros still keep their
masters.

Top, third trial (revb-top-trial-3)
-----------------------------------

As the second trial, with registers that drive slow nets allowed a faster
flavour of themselves. Edits: 819 flavour swaps, 167 drivers upsized, 295
cells added of the 311 allowed (154 hold buffers, 141 slew buffers); the
repairs' estimate left 57 pins over 92 ps (worst 94.2 ps). The detailed
route went 6,600, 1,315, 1,030, 224, 86 and on to 0 markers in 32 minutes
on 6 threads. ``eco/revb_count.tcl`` on the result against top-route-22's
database::

   check revb_count_top: PASS 1.80% limit under 2% (295 added of 16381
   instances, 799 resized (631 threshold swaps alone), 35 moved, 0 removed,
   0 macros changed, first added hold12628)

On the routed wires, after the routed round (11 cells slowed for hold),
setup and hold were met at SS and FF with 10 ps of hold uncertainty, and
65 signal pins stood over 100 ps (worst 119.2 ps): 52 are loads of three
buffer nets of 40 to 56 loads (``BUFx10`` and ``BUFx5``, already ``SL``),
which the estimates had put under 92 ps; the other 13 are on seven nets of
two or three loads, driven by ``AO221x1`` cells, small buffers and one
``HB3xp67`` delay cell. The routed round's slew swaps left 56 pins over and
its hold swaps, which do not look at slews, took that to 65. What is left
for the top's part of Rev B: split or upsize the three buffer nets on the
routed wires (a driver's footprint changes, so its nets are routed again,
which the top's route does in minutes), and keep the hold swaps off the
drivers of nets near the limit.

``signoff run signoff/mtr_top_revb.toml -j 10`` on this trial's database
(``-D revb=`` its results, ``-D slice_revb=`` and ``-D slice_views=`` the
Rev A slice's results and views, signoff 1.6d, commit 69b58a3 but for the
files of this record, not recorded in ``runs/signoff.csv``)::

   SIGNOFF FAIL mtr_top_revb (not signed off): 26 passed; failed: power,
   ir, electrical, levels, record; not applicable: antenna, rebuilt, faults

``slack`` passed (setup +28.7 ps, hold +7.0 ps with 10 ps of hold
uncertainty), and ``frozen`` passed on all six kept items (ports, logic,
clock tree, pins, pin order, outline) with the registers' flavour swaps,
as did ``drc``, ``lvs``, ``equiv``, ``rtl``, ``clocks`` and ``gatesim``.
``power``, ``ir`` and ``levels`` could not run without a Rev B slice's
sign-off report, and ``record`` because this trial has no row. ``electrical``
failed on 72 pins over 100 ps at SS: the 65 pins that the ECO saw and 7
output ports (``reg_rdata[22]`` at 148.6 ps, ``scan_out[3]`` at 144.9 ps),
which the ECO's list of slow pins left out because it took pins only. The
list now takes output ports too: on this database it names the same 72 as
sign-off, and its nets' drivers (``BUFx3``, ``BUFx4`` and ``BUFx6f`` cells)
can take faster flavours or be upsized.

Top, fourth trial (revb-top-trial-4)
------------------------------------

As the third trial, with output ports among the slow nets (commit e487add,
5 threads). Edits: 833 flavour swaps, 184 drivers upsized, 295 cells added
of the 311 allowed; the repairs' estimate left 63 pins and ports over 92 ps
(worst 134.9 ps). The detailed route went 6,953, 1,387, 953, 155, 26, 17,
17 and 0 markers in 41 minutes. On the routed wires setup and hold were met
at SS and FF, with 34 pins and ports over 100 ps; the routed round's slew
swaps took that to 23 and its hold swaps (11 cells slowed) back to 30
(worst 134.5 ps), on the final database:

- 15 loads of one buffer net of 56 loads (``BUFx10``, already ``SL``);
- 4 output ports whose drivers the ECO had already upsized and made ``SL``
  (``scan_out[3]`` at 134.5 ps from a ``BUFx12``, ``reg_rdata[22]`` at
  123.2 ps, ``scan_out[6]``, ``reg_rdata[31]``): long wires to the pins;
- 11 pins on six small nets (an ``HB3xp67`` delay cell, ``AO221x1`` cells,
  small buffers).

So the top's part of Rev B needs a round on the routed wires that adds or
upsizes cells and routes their nets again, as the Rev A top's boundary
round does: a buffer near each slow output port and in the 56-load net, and
hold swaps that stay off the drivers of nets near the limit. No sign-off run
was made on this trial.

Top, a resize-and-buffer round on the routed wires (revb-top-round-1 and -2)
-----------------------------------------------------------------------------

The round (``revb_routed_slew_edits`` in ``eco/revb_repair.tcl``, run by
``eco_round`` in ``eco/revb_eco.tcl`` after the routed flavour round, and
followed by that round once more) works on the extraction of the routed
wires. It upsizes the driver of each net still slow, taking the smallest
stronger cell that meets 90 ps or else the one that leaves the net fastest,
if at least 5% faster than its own: a resized driver keeps its net's
extracted wire, so each size is timed on the wire that it will drive. It
then buffers what is left with the ECO's remaining budget (``repair_design``
on the slow nets alone, as before the route), legalizes, and routes the
changed nets and their neighbours' again. Two tests ran it alone on the
fourth trial's routed database (after its flavour round), each from a copy
of that database in a scratch folder, with the budget that the fourth trial
had left (16 cells):

.. list-table::
   :header-rows: 1

   * - Test
     - Edits
     - Detailed route
     - After the round and a second flavour round
   * - revb-top-round-1 (3 threads)
     - 36 drivers upsized, 14 cells added; 109 changed nets and 747
       neighbours' routed again
     - 5,785, 919, 642, 140, 26, 10, 0 markers
     - setup met at SS and FF; hold -2.5 ps at FF on one path end; 3 pins
       and ports over 100 ps (worst ``scan_out[3]`` at 134.5 ps), against 30
       before
   * - revb-top-round-2 (4 threads): as round-1, and an upsize refused
       where it took its driver's output under 10 ps of hold slack and
       under its own
     - 34 drivers upsized, 14 cells added; 105 changed nets and 689
       neighbours'
     - 5,376, 855, 609, 131, 74, 45, 8, 8, 0 markers in 43.6 minutes
     - hold -3.4 ps at FF on the same path end; 26 pins and ports over 100
       ps

The hold miss in both is the input path ``lk_req_group[35]`` into
``g_ingress[3].u_ingress.tail_group_q[2]``: ``repair_design``, buffering
the slow net behind the input buffer ``input169``, had made that cell, an
``HB3xp67`` delay cell from Rev A's hold repair, a ``BUFx2``. The upsize
guard of round-2 only refused sizes that round-1 had needed. The round now
holds every ``HB`` delay cell with ``set_dont_touch`` while it buffers and
has no upsize guard. ``scan_out[3]`` stays slow in both: its driver, a
``BUFx12`` at (292.8, 146.9) um in the east column, is 162 um of wire from
the pin at (328.6, 272.9) um on the north edge, and neither the upsizes nor
the buffers that the round's budget allowed brought it under the limit; why
the buffering left it was not looked into.

Top, fifth trial (revb-top-trial-5)
-----------------------------------

As the fourth trial, with the round on the routed wires (step 10 of
``eco/README.rst``), on top-route-22 with the Rev A slice's views, 6
threads (commit 01cbcb6 and the delay cells held as now). Before the route:
833 flavour swaps, 171 drivers upsized, 295 cells added. First detailed
route: 6,959, 1,392, 954, 169, 58, 32, 32, 0 markers; on its extraction
setup and hold met at SS and FF and 34 pins and ports over 100 ps, 30 after
the flavour round (worst 141.7 ps). The round then upsized 39 drivers and
added 15 cells (110 changed nets and 600 neighbours' routed again: 5,395,
958, 602, 111, 3, 3, 0 markers in 29 minutes); on the new extraction 6 pins
and ports stood over 100 ps, and after the flavour round 2. The ECO step
took 72 minutes. ``eco/revb_count.tcl`` against top-route-22::

   check revb_count_top: PASS 1.89% limit under 2% (310 added of 16381
   instances, 828 resized (623 threshold swaps alone), 43 moved, 0 removed,
   0 macros changed, first added wire12643)

``signoff run signoff/mtr_top_revb.toml -j 7`` on its database (``-D`` as
for the third trial, from a scratch worktree of commit 01cbcb6 with the
delay cells held, so ``lock`` was not compared; signoff 1.6d, 29 minutes,
not recorded in ``runs/signoff.csv``)::

   SIGNOFF FAIL mtr_top_revb (not signed off): 25 passed; failed: power,
   ir, electrical, levels, record; not applicable: lock, antenna, rebuilt,
   faults

``slack`` passed (setup +28.9 ps, hold +6.9 ps with 10 ps of hold
uncertainty), as did ``frozen``, ``drc``, ``lvs``, ``equiv``, ``rtl``,
``clocks`` and ``gatesim``. ``electrical`` failed on 2 output ports at SS:
``scan_out[3]`` at 129.0 ps and ``reg_rdata[22]`` at 111.7 ps (72 pins in
the third trial). Their drivers stand in the east column 126 and 110 um
below their pins on the north edge, and the round had spent all but one of
the budget's cells. ``power``, ``ir`` and ``levels`` found no Rev B slice
sign-off report, and ``record`` no row for this configuration.
