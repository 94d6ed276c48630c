Seaboard-MTR integration
========================

Seaboard-MTR is delivered as one hardened block, the top ``mtr_top``, which
holds four placed copies of the repair slice ``mtr_slice``. You place the top
in the fabric element, route to its pins on the west, south and north edges,
feed its supply at bump pads over its M9 grid, and leave its north-east corner
to the SerDes quad's PLL. The ports and registers are specified in
:doc:`interface`, and the floorplan and clocking are derived in :doc:`plan`.

Neither level is signed off yet. The figures below come from runs
slice-route-12 after its ECO and top-route-22 (Rev A), which route and pass
DRC and LVS; ``signoff`` leaves the slice OPEN on clock-pin and data slews,
and the top OPEN only because the slice is (``signoff/pending``). ``make
handoff HANDOFF_REVS=a`` wrote their files at commit 9e70909, and its
outline file gives the pins and supply straps listed below. Rev B, the hold
and transition ECO, has not been built yet.

Hand-off files
--------------

``make handoff`` writes each revision into ``build/handoff/REV/LEVEL/``, where
``REV`` is ``a`` or ``b`` and ``LEVEL`` is ``mtr_slice`` or ``mtr_top``. Choose
the revisions with ``HANDOFF_REVS`` (``a b`` by default). Rev A is read from
the flow's results under the variant ``base``, and Rev B from the variant
``revb`` beside it, with the same file names. If any result, constraints or
slice view file of a requested revision is missing, the target lists what is
missing and fails before it writes anything. The slice views are those that
the revision's top reads (``build/mtr_slice/views`` for Rev A and
``build/mtr_slice/views_revb`` for Rev B), and the manifest says whether the
hand-off models equal them. A session that fails also stops the target,
and the folder that it was writing is left without its ``MANIFEST``, so a
folder without one is incomplete. One revision takes about 7.5 minutes on two
threads (``HANDOFF_THREADS``).

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Contents
   * - ``LEVEL.gds``
     - both
     - layout (the top's holds the slice's layout)
   * - ``LEVEL.odb``
     - both
     - routed OpenROAD database
   * - ``LEVEL.v``
     - both
     - netlist without physical-only cells (the top's treats ``mtr_slice``
       as a black box)
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - both
     - parasitics of the level's own nets
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - both
     - constraints of each mode, resolved on the layout
   * - ``mtr_slice.lef``
     - slice
     - abstract
   * - ``mtr_slice_SS.lib``, ``mtr_slice_TT.lib``, ``mtr_slice_FF.lib``
     - slice
     - timing models
   * - ``mtr_slice_insertion_ps``
     - slice
     - mean late clock arrival of the slice's registers at SS, in ps
   * - ``LEVEL_outline.txt``
     - both
     - die, core, pins by edge and layer, supply pins, macros and blockages,
       read from the database
   * - ``MANIFEST``
     - both
     - size, SHA-256, source and command of every file, with the commit and
       the checksum of each source file

Each corner's SPEF is extracted in an OpenROAD session of its own with
OpenRCX and the platform's rules (``rcx_patterns.rules``). Those rules hold a
single model, so the three files of a level carry the same resistances and
capacitances and differ only in their ``*DATE`` line, which the manifest
checks. The corner enters through the cells' Liberty alone. Asking the rules
for a second model gives ``RCX-0223`` and no extraction. The ``signoff``
command likewise reads one set of rules for ASAP7 at every corner.

Each mode's SDC is written by ``write_sdc`` after the project's constraints
are read in that mode, with the SS, TT and FF corners and the level's
parasitics loaded. Rev A reads ``constraints/mtr_slice.sdc`` and
``constraints/mtr_top.sdc``, and Rev B reads ``eco/mtr_slice_revb.sdc`` and
``eco/mtr_top_revb.sdc``. Every port delay counts from a named register
(``-reference_pin``), the one nearest the mean clock arrival at all three
corners, so the files need no project script. Times are in ps and
capacitances in fF. Read back on the Rev A hand-off files alone, the top's
``func`` SDC gives hold -23.8 ps at FF and the slice's gives setup
-85.85 ps at SS, the figures of each level's full ``signoff`` run.

Layout figures
--------------

The figures in this table come from the layout, and each names its run.
The slice's outline is being designed again at a smaller area, and the top
follows from it, so refresh every row from the final runs before the chip's
floorplan is frozen. ``make handoff`` writes the outline, pin and supply rows
into ``LEVEL_outline.txt`` and the insertion into ``mtr_slice_insertion_ps``.
The clock rows come from ``make clock-report-slice`` and
``make clock-report-top``. Each value is set once, in the substitution list
at the head of this section in the source of this page. The budgets, shares,
limits and sizes elsewhere on this page are the specification's and do not
change with the layout.

.. Values from the layout. Change them here when a new run is handed off.

.. |slice_run| replace:: slice-route-12
.. |top_run| replace:: top-route-22
.. |slice_die| replace:: 109.998 x 116.1 um
.. |slice_core| replace:: (0.216, 0.27) to (109.782, 115.83) um
.. |slice_pins| replace:: 319 on M5, x 0.72 to 107.02 um
.. |slice_clock_pin| replace:: x 0.82 um
.. |slice_supply| replace:: 27 M6 straps per net
.. |top_die| replace:: 395.982 x 272.97 um
.. |top_core| replace:: (0.216, 0.27) to (395.766, 272.7) um
.. |top_west| replace:: 570 on M4, y 111.52 to 167.96 um
.. |top_south| replace:: 264 on M7, x 333.01 to 374.86 um
.. |top_north| replace:: 106 on M7, x 247.70 to 333.46 um
.. |top_clock_pins| replace:: ``core_clk`` at y 111.52 um (west), ``cfg_clk`` at x 333.46 um (north)
.. |top_supply| replace:: 65 M9 straps for each net
.. |keepout| replace:: x 335.98 to 395.98 um, y 222.97 to 272.97 um
.. |slice_insertion| replace:: 303.2 ps
.. |slice_lead| replace:: 70.4 ps at FF, 131.0 ps at SS
.. |top_insertion| replace:: 437.0 ps at SS, 276.6 ps at FF
.. |top_skew| replace:: 112.8 ps at SS, 77.6 ps at FF
.. |cfg_insertion| replace:: 180.2 ps at SS, 114.8 ps at FF (skew 3.7 ps at SS)
.. |top_lead| replace:: 86.1 ps at FF, 145.6 ps at SS
.. |slice_ir| replace:: 0.22% (1.54 mV)
.. |top_ir| replace:: 1.86% on VSS, the worse rail (VDD 1.85%)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - slice die
     - |slice_die|
     - |slice_run|
   * - slice core
     - |slice_core|
     - |slice_run|
   * - slice signal pins, south edge
     - |slice_pins|
     - |slice_run|
   * - slice ``core_clk`` pin
     - |slice_clock_pin|
     - |slice_run|
   * - slice supply pins
     - |slice_supply|
     - |slice_run|
   * - top die
     - |top_die|
     - |top_run|
   * - top core
     - |top_core|
     - |top_run|
   * - top pins, west
     - |top_west|
     - |top_run|
   * - top pins, south
     - |top_south|
     - |top_run|
   * - top pins, north
     - |top_north|
     - |top_run|
   * - top clock pins
     - |top_clock_pins|
     - |top_run|
   * - top supply pins
     - |top_supply|
     - |top_run|
   * - keep-out
     - |keepout|
     - |top_run|
   * - slice registers' mean clock arrival at SS
     - |slice_insertion|
     - |slice_run|
   * - slice SRAM clock lead
     - |slice_lead|
     - |slice_run|
   * - top ``core_clk`` mean insertion
     - |top_insertion|
     - |top_run|
   * - top ``core_clk`` skew
     - |top_skew|
     - |top_run|
   * - top ``cfg_clk`` mean insertion
     - |cfg_insertion|
     - |top_run|
   * - top SRAM clock lead
     - |top_lead|
     - |top_run|
   * - slice static drop
     - |slice_ir|
     - |slice_run|
   * - top static drop
     - |top_ir|
     - |top_run|

Outline
-------

Both levels are rectangles with their origin at the lower left corner. The
slice's die is |slice_die| with its core at |slice_core|. The top's die is
|top_die| with its core at |top_core|. The north row of slices is placed R0
and the south row MX, so that every slice's pins face the horizontal spine
between the rows, and the plain channel between the two slices of a row is
10 um wide and holds no cell.

Pins
----

The port budgets below count from the mean clock arrival at the top's
registers, not from the clock pin, so the register at the other end must be
clocked at that arrival (see `Clocks`_). The constraints drive every input
with ``BUFx4_ASAP7_75t_R``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins (|top_run|)
     - Ports
     - Budget in and out
     - Load
   * - west, by the spine
     - |top_west|
     - ``lk_req_*``, ``lk_rsp_*``, ``core_clk``, ``core_rst_n``
     - lookup ports 350 ps
     - 5 fF
   * - south, under the east column
     - |top_south|
     - ``reach_*``, ``link_up``
     - 480 ps
     - 10 fF
   * - north, west of the keep-out
     - |top_north|
     - ``reg_*``, ``cfg_clk``, ``cfg_rst_n``, ``irq``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - ``reg_*`` 4 ns on ``cfg_clk``, ``irq`` 400 ps, scan ports 40% of
       their clock's period
     - 5 fF, ``irq`` 10 fF

The slice has all its signal pins on its south edge (|slice_pins|, run
|slice_run|). Its constraints give the top 60% of the period outside each
slice port (533.4 ps), and every slice input except ``scan_en`` and
``test_mode`` has a minimum delay of 20 ps.

Layers
------

.. list-table::
   :header-rows: 1

   * - Level
     - Signal routing
     - Supply
     - Free above the level
   * - ``mtr_slice``
     - M2 to M6, M1 rails
     - pins on M6, VDD and VSS straps 0.288 um wide, each net every
       4.32 um (M5 straps reach the SRAMs' M4 pins)
     - M7 to M9 (the abstract blocks M1 to M6 over the whole slice)
   * - ``mtr_top``
     - M2 to M7, pins on M4 (west) and M7 (north, south)
     - pins on M9, M8 and M9 straps 1.6 um wide with one VDD and VSS pair
       every 8 um (M7 straps join the slices' M6 pins)
     - none for signals (M8 and M9 carry the top's grid)

Keep-out
--------

The top keeps 60 x 50 um at its north-east corner (|keepout| in |top_run|)
free for the PLL, with a placement blockage and routing obstructions on M1
to M7 over it.
The M8 and M9 supply grid passes over it, so the PLL may use M1 to M7 there
and must leave M8 and M9 to the top. No top pin lies on the keep-out's edges.

Power
-----

The supply nets are ``VDD`` and ``VSS`` (0.7 V nominal, 0.63 V at SS). The
specification limits the static drop to 3% per rail, and because the drops
of the levels add, the share is 1% for the slice and 2% for the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured
     - Run and conditions
   * - ``mtr_slice``
     - 1%
     - |slice_ir|
     - |slice_run|, full ``signoff`` run, ideal supplies on the M6 pins
   * - ``mtr_top``
     - 2%
     - |top_ir|
     - |top_run|, full ``signoff`` run, fed at the bump pads below

The top's figures assume bump pads of 16 um on a 40 um pitch for each rail,
the two rails offset by half a pitch, each feeding every M9 strap of its net
that it covers (the ``[power]`` sources of ``signoff/mtr_top.toml``, 210
VDD and 162 VSS points, generated for the present die by ``make
ir-sources``). Your bump map must feed the grid at least that densely. The SRAM
powers of the analysis are the specification's, 9 mW for each 256x128,
5 mW for each 256x64 and 3 mW for each 128x64.

Clocks
------

``core_clk`` (889 ps) enters at the west pin beside the spine and
``cfg_clk`` (10 ns, asynchronous to ``core_clk``) at the north pin next to
the keep-out (|top_clock_pins| in |top_run|). Give both pins a driver no
weaker than ``BUFx4_ASAP7_75t_R``. One tree at the top feeds the top's
registers, its two SRAMs and the four slice clock pins. Each slice builds its
own tree, and the top clocks each slice pin early by the slice's insertion,
so that the slice's registers meet the top's mean arrival. That insertion is
the mean arrival that the slice views record. The routed views of
|slice_run| record |slice_insertion| at SS, and the tree of |top_run| was
built to them.

The top's registers see ``core_clk`` |top_insertion| after the pin, with a
skew of |top_skew|, and ``cfg_clk`` |cfg_insertion| (|top_run|). Clock the
registers at the other end of the top's ports at these arrivals, or reduce
the port budgets by the difference.

Every SRAM clock pin is planned to lead its registers by at least 45 ps at
FF, so that the fakeram's 50 ps hold, typical-only and therefore held at
every corner, is met without hold buffers. The slice's SRAMs lead by
|slice_lead| and the top's by |top_lead|.

Timing models
-------------

The slice's models are written from the slice's routed database and its SPEF
of the same corner, one corner a session, because with several corners
loaded the fast model takes the slow clock-to-output. They are written in the
flow's mode (``func`` with ``scan_en`` and ``test_mode`` free) from the
revision's constraints without ``set_driving_cell``, which
``write_timing_model`` would count into every arc, the clock port's
included.

.. list-table::
   :header-rows: 1

   * - Model
     - Cells
     - Voltage
     - Temperature
   * - ``mtr_slice_SS.lib``
     - slow (SS)
     - 0.63 V
     - 100 C
   * - ``mtr_slice_TT.lib``
     - typical (TT)
     - 0.70 V
     - 25 C
   * - ``mtr_slice_FF.lib``
     - fast (FF)
     - 0.77 V
     - 0 C

The models leave out the following, which you must add or check elsewhere:

- The input drivers, which your constraints must give.
- On-chip variation. ``write_timing_model`` sets the derates aside, so the
  arcs and checks are at nominal delay (a Rev A model written with every
  derate at 1.0 came out byte for byte the same). Paths across the slice
  boundary are timed with the derates by ``make flat-timing``, which reads
  every slice's netlist and SPEF.
- The slice's own register-to-register paths. Their results stand in its
  ``signoff`` run (setup -85.85 ps at SS and hold -10.2 ps at FF in
  |slice_run|, listed misses).
- Power, and transition and capacitance limits at the pins.
- The ``shift`` mode, whose timing across the hierarchy ``make flat-timing``
  also checks.
- Corners of the wiring, because ASAP7 has a single extraction model.

The fakerams' Liberty is typical-only, so every timing figure through an SRAM
is an *estimate*. The model's ``area`` attribute is not the outline's area.
Take the outline from the LEF. The Rev A models and abstract are byte for
byte the slice views in ``build/mtr_slice/views``, which the top's flow and
its ``signoff`` run of |top_run| read.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - Minimum length
     - Constraint
   * - ``core_rst_n``
     - west, beside ``core_clk``
     - 16 ``core_clk`` cycles with the clock running
     - one ``core_clk`` period from the pin, no hold check
   * - ``cfg_rst_n``
     - north
     - 4 ``cfg_clk`` cycles with the clock running
     - one ``cfg_clk`` period from the pin, no hold check

Both resets are active low. Each is asserted at once through its
synchronizer and released two edges of its own clock after the pin rises, so
you may drive them from any source. ``lk_req_ready`` and ``reach_ready`` fall
in the cycle in which ``core_rst_n`` falls, and the ports stay not ready
through the post-reset clear of about 260 cycles. The slices take the top's
synchronized reset through a register and have no reset pin of their own at
the chip. With ``test_mode`` high the synchronizers pass the pins straight
through. What each reset does is specified in :doc:`interface` (Resets).

A core reset clears every reachability mask, and each destination stays
unreachable until its mask arrives again, so your link-layer side must send
every destination's mask again after each core reset.

You may raise register accesses at any time around a core reset. The front
end sees the reset only through a synchronizer, and it either holds an access
until the core is ready or aborts it. An aborted access ends with ``reg_ack``
and ``reg_rdata`` = ``0xFFFF_FFFF`` and is never replayed, so repeat it once
``STATUS.init_done`` is set if ``STATUS.reset_seen`` shows that the core was
reset.

Register port
-------------

The register port is a four-phase handshake on ``cfg_clk``, with a 16-bit
word address and 32-bit data. Its pins are on the north edge on M7 west of
the keep-out. Drive ``reg_req``, ``reg_write``, ``reg_addr`` and
``reg_wdata`` from ``cfg_clk`` registers, and hold all but ``reg_req``
stable until ``reg_ack`` rises. The budget is 4 ns each way against the
top's ``cfg_clk`` registers. The crossing to ``core_clk`` is inside the top,
so you need no synchronizer. An access takes about 5 ``cfg_clk`` cycles plus
the core's time. The register map is in :doc:`interface` (Register map).

What was run
------------

``make handoff HANDOFF_REVS=a HANDOFF_THREADS=4`` wrote Rev A from
slice-route-12 after its ECO and top-route-22 at commit 9e70909 in 4 min
53 s, 14 files for the
slice and 9 for the top, each folder with its manifest; the slice's hand-off abstract and
Liberty views equal the views that the top was built on. An earlier run on
slice-route-11 and top-route-11 took 7 min 39 s on two threads, and there
the hand-off SPEF of each level equalled the flow's ``6_final.spef`` apart
from its date line. ``make handoff``
with the default ``HANDOFF_REVS`` failed, as it must, on the fourteen inputs
of Rev B that do not exist yet (ten result files and four slice views). The
Rev B path was run once on the Rev A results (``HANDOFF_VARIANT_b=base``),
which showed that it reads ``eco/mtr_slice_revb.sdc`` and
``eco/mtr_top_revb.sdc``. With a slice SDC that sets a driver in the
block view (``tests/cases/handoff_slice_driver.sdc``), it stopped at the
slice's SS model, as it must. Rev B has not been handed off, the hand-off
GDS has not been put through DRC or LVS apart from each level's ``signoff``
run, and no chip-level integration has been tried.
