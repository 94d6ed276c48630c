Seaboard-MTR design plan
========================

Seaboard-MTR is the multicast tree repair engine of a 128-link cell-switch
fabric element. It holds the output-link set of each of 2,048 multicast groups
and rewrites those sets after a link fault or a reachability change, while the
replication pipeline keeps looking them up at four lookups per cycle. The top
``mtr_top`` picks one fabric link for each of 64 destinations. Four copies of
the repair slice ``mtr_slice`` hold 512 groups each, fold the members' picks
into 128-bit link sets and serve lookups. The design runs at 1.125 GHz
(``core_clk``, 889 ps) on ASAP7, with a 100 MHz register clock ``cfg_clk``.

This page is the specification of the block's structure, floorplan, clocking
and budgets. What is seen at the ports and registers is in
:doc:`interface`, and the findings of the plan's review are in
:doc:`design_review`. Figures marked *estimate* rest on the typical-only
fakeram timing views or on cell counts before synthesis. Measured figures are
in ``runs/`` with the run that gave each.

RTL freeze: the RTL that this plan specifies is frozen at commit 099935f,
after the first full pass took both levels to GDS and through a full
``signoff`` run (slice-route-11 and top-route-11, ``runs/``). A later RTL
change needs a reason from a report, a review or a failing test.

Operation
---------

A repair runs in four steps:

1. A change of ``link_up``, or the epoch flip that makes a new reachability
   mask live, triggers a recompute pass in ``mtr_select``. The pass reads each
   destination's live mask (two 64-bit rows), keeps the current pick if that
   link still survives, and otherwise takes the first surviving link at or
   after the destination's rotating start. Changed picks go to every slice on
   the ordered update channel, and the destinations whose pick or reachable
   state changed are marked dirty.
2. When the pass ends with dirty marks, ``mtr_repair_ctrl`` sends the dirty
   vector on the same channel as a sweep message and clears its marks.
3. Each slice ORs the vector into its sweep vector and runs one full lap of
   its 512 groups from where it stands. A group with a dirty member is folded
   into a new set, written to the bank that is not active, and its version
   bit flips at the edge of that write.
4. The repair ends when no pass is running or pending, no mark is left, and
   every slice has finished its lap with all writes made. ``repair_done`` is
   then set, and ``irq`` rises if enabled.

Lookups take priority over the sweep at every SRAM port, so their latency is
fixed. A member-bitmap write from software goes through the same fold path as
a one-group refold and is acknowledged after its flip.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
   * - top
     - ``mtr_lookup_ingress``
     - two-entry skid buffer per port, registered ``lk_req_ready``
   * - top
     - ``mtr_req_xbar``
     - 4x4 request crossbar, round-robin per slice, honours ``lk_hold``
   * - top
     - ``mtr_rsp_xbar``
     - 4x4 response crossbar and port output registers, steered by the port tag
   * - top
     - ``mtr_reach_intake``
     - intake handshake, mask writes to the copy that is not live, epoch bits
   * - top
     - ``mtr_select``
     - recompute pass, pick table, rotating starts, dirty marks
   * - top
     - ``mtr_repair_ctrl``
     - update channel, sweep messages, repair done, cycle counter, interrupt
   * - top
     - ``mtr_regs``, ``mtr_reg_cdc``
     - core-side registers, ``cfg_clk`` front end and handshake synchronizers
   * - slice
     - ``mtr_slice_lookup``
     - request register, version read with flip bypass, bank select, response
   * - slice
     - ``mtr_version_array``
     - 512 version bits in two halves by index bit 0, one flip per half per
       cycle
   * - slice
     - ``mtr_pick_shadow``
     - the slice's copy of the 64 picks
   * - slice
     - ``mtr_sweep``
     - lap sequencer, member reads, skip test, pending-write slots, register
       accesses, post-reset clear
   * - slice
     - ``mtr_fold``
     - ``FOLD_WIDTH`` members to a 128-bit set
   * - both
     - wrappers
     - ``mtr_sram_256x128``, ``mtr_sram_256x64``, ``mtr_sram_128x64``,
       ``mtr_clock_gate``, ``mtr_sync``, ``mtr_reset_sync``

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Words x bits
     - Level
     - Count
     - Contents
   * - ``fakeram_256x128``
     - 256 x 128
     - slice
     - 4 per slice
     - link sets: A0, A1, B0, B1 (bank, then index bit 0)
   * - ``fakeram_256x64``
     - 256 x 64
     - slice
     - 2 per slice
     - member bitmaps M0, M1 by index bit 0
   * - ``fakeram7_128x64``
     - 128 x 64
     - top
     - 2
     - reachability masks, one copy per epoch, row ``{destination, half}``

That is 26 SRAMs. The macros are single-port, have no write mask and hold read
data for one cycle, so every read is captured in a register. Their address,
data and enable pins are driven straight from registers, because their clock
arrives early (see `Clocking`_). ``fakeram7_128x64`` ships no simulation model,
so ``macros/fakeram7_128x64.sv`` provides one.

Pipelines
---------

Lookup
~~~~~~

A lookup accepted in cycle ``c`` passes these registers:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Work in the cycle before it
   * - ``c``
     - ingress skid buffer
     - handshake
   * - ``c + 1``
     - crossbar register (top, west end of the spine)
     - round-robin grant per slice
   * - ``c + 2``
     - slice input register
     - spine wire to the slice pins
   * - ``c + 3``
     - SRAM port registers (slice)
     - version read with bypass, bank select, port arbitration
   * - ``c + 4``
     - the SRAM itself
     - SRAM address set-up
   * - ``c + 5``
     - slice response register
     - SRAM read (218 ps typical, 240 ps derated)
   * - ``c + 6``
     - port output register (top, west column)
     - spine wire and response crossbar

The response is at the top's ports in cycle ``c + 7``, one below the limit of
8. The slice is never stalled, so each port's responses stay in order without
a tag, and a port can receive at most one response per cycle.

Repair
~~~~~~

Budget from a ``link_up`` change with the engine idle, every lookup port busy
on evenly spread groups:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles at ``FOLD_WIDTH`` = 64
     - at 32
   * - link state register and change detect
     - 2
     - 2
   * - recompute pass: 64 destinations x 2 mask reads, plus pipeline
     - 135
     - 135
   * - update channel and sweep message to the slices
     - 4
     - 4
   * - sweep lap of 512 groups
     - 512
     - 1,024
   * - writes lost to lookups (a slot stalls only when both of its cycles are
       lost, about one group in four)
     - 130
     - 130
   * - write drain, done and interrupt
     - 10
     - 10
   * - total from an idle engine
     - about 790
     - about 1,300
   * - a change during a pass waits for it
     - +135
     - +135
   * - worst total, against the limit
     - about 925 (limit 1,400)
     - about 1,440 (limit 2,600)

A second change during a sweep restarts a full lap in every slice through the
sweep message, so the bound from that change is the same as from an idle
engine plus one pass.

Sizes
-----

Cells are counted after synthesis with scan. The plan is 22,000 cells per
slice and 15,000 of the top's own, 103,000 placed in all. The specification's
ceilings are twice these (44,000 and 30,000). ``FOLD_WIDTH`` moves the slice
most: the fold is about 13,000 cells at 64 and about half at 32. The chosen
value and the counts that decided it are in ``runs/sizing.rst``.

The slice is sized at the specification's 47% starting utilization, counted
as standard-cell area over the core less the macro footprints when the
floorplan is made (after scan insertion, without tap cells):

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - six macros: 4 x 16.72 x 84 um plus 2 x 16.72 x 42 um
     - 7,022 um2
   * - standard cells at the floorplan (``make slice-floorplan``)
     - 2,651 um2
   * - core less macros at 47%
     - 5,640 um2
   * - core area
     - 12,661 um2, 109.566 x 115.56 um
   * - die area, one row and four sites more on each side
     - 12,771 um2, 109.998 x 116.1 um

The die must stay under 13,000 um2. The macros fix the height: a link-set
SRAM is 84 um tall and its pins lie on one long edge, so every arrangement
needs at least 86 um of height, and the macro row then leaves a strip of
about 30 um under it at this area. The arrangement was chosen from three
probes at global route (``runs/slice_floorplan.rst``), together with a change
to the fold that keeps its wire inside eight lane groups (Fold wiring, below).

The first outline, 130 x 95 um with the same row, did not route. Its strip was
11 um tall, and the fold's 128 OR trees then paired lanes from across the
whole fold, so the fold alone took 58% of the slice's wire and global routing
used 96.6% of M2 to M6 (``runs/slice_route.rst``). The slice was grown to
170 x 144.99 um at 15% before the fold was changed.

Slice pins: 12 lookup request, 131 response, ``lk_hold``, 81 update, 2 status,
80 register access, 2 clock and reset and 10 scan, 319 in all. On M5 at two
tracks per pin (0.096 um) they need 31 um of the 170 um south edge.

Top area: 395.982 x 272.97 um (108,090 um2), a width over height of 1.45.
Two rows of slices with the spine between them set the height:
2 x 116.1 um + 40.2 um spine, and a row at the north and south edges. The
width is 15 um west column + 2 x 110 um + 10 um channel + 150.6 um east
column. The east column is wider than its contents need, because a 3:2 top
with these slices needs about 150 um there (review finding SF-6). It holds
the keep-out (3,000 um2), the two mask SRAMs (722 um2), the intake, recompute,
repair control and registers, and the destination select, which was moved
out of the spine, where its 64 clock gates and their registers crowded the
detailed route of the first full pass. The four slices take 51,083 um2. The
top's own 15,000 cells (about 1,900 um2, *estimate*) leave the east column
mostly free.

Top pins: west 570 (lookups 568, ``core_clk`` and ``core_rst_n``), south 264
(reachability 136, ``link_up`` 128), north 106 (register port 83, ``irq``,
``cfg_clk``, ``cfg_rst_n`` and 20 test pins). At two M4 tracks per pin the west
pins need 55 um next to the spine. The north and south pins are on M7 in the
east column, the north ones between the north-east slice and the keep-out,
and the south pins need 26 um of the 150.6 um east column.

Floorplan
---------

Slice
~~~~~

The six macros stand in a row along the north edge in the order A0 (mirrored
MY), B0, M0 over M1, A1 (MY), B1. The pins of every fakeram are on its left
edge on M4, so the pins of A0 and B0 face one channel (6 um), those of A1 and
B1 another (6 um), and the member column faces a centre channel (12 um). The
member SRAMs stand 2.16 um apart, so that the upper one's pins keep their
spacing from the lower one's edge. The logic sits in one region, the 30 um
strip under the row across the full width, which meets the pin edge. The
upper halves of the three channels are kept free of placement by soft
blockages, so each channel carries its SRAMs' buses down to the strip. Over
the SRAMs, M5 and M6 are free for the buses that cross them.

Signal pins are on the south edge on M5, facing the top's spine. The slice
routes on M1 to M6, with its supply pins on M6. Its M5 and M6 straps cover the
whole slice, the macros included.

Fold wiring
~~~~~~~~~~~

The fold ORs the one-hot picks of 64 lanes into 128 link bits. When
synthesis was free to build each link's 64-input OR tree, its trees paired
lanes from across the fold (3,696 different lane groups among the
single-link cells), so every link's tree spanned the whole fold. The fold
now merges its lanes in eight groups of eight, and each group's partial set
(128 bits) is a kept net. Each group is then a compact tile fed by its own
eight lanes, and each link bit is one eight-input OR of the tiles' outputs.
Function and latency are unchanged, and ``FOLD_WIDTH`` stays at 64. At the
probes' settings this cut the fold's placed wire from 142 mm to 66 mm and
the slice's routed wire from 406 mm to 268 mm (``runs/slice_floorplan.rst``).

Top
~~~

The north row of slices is placed R0 and the south row MX, so every slice's
pins face the 40 um spine. The plain channel between the two slices of a row
is 10 um, the most the requirements allow. The west column holds the lookup
ingress and output registers next to the west pins. The spine holds both
crossbars at its west end and the update channel along its length. The east
column holds the 60 x 50 um keep-out at the north-east corner (no cells, no
M1 to M7 routing, the M8 and M9 grid passing over it) and, below it, the
intake, mask SRAMs, recompute, repair control and registers, next to the south
pins. The destination select is placed freely: held in the east column by a
placement region, its logic stayed with its loads in the spine and the two
halves overflowed the spine's mouth (``runs/top_floorplan.rst``). The
register port pins on the north edge sit on M7 between the north-east slice
and the keep-out. The top routes signals
on M1 to M7 and power on M8 and M9.

Timing budgets
--------------

Every stage is timed at SS (0.63 V, 100 C) with 5% derates on cells and nets,
10% on the typical-only fakerams, 27 ps of setup uncertainty and 5 ps of hold
uncertainty (10 ps for Rev B). That leaves 862 ps for a register-to-register
stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget
   * - SRAM read to its capture register
     - 240 ps clock to output plus the SRAM's late clock arrival of about
       0 ps, 620 ps for wire and the response mux
   * - register to SRAM pin
     - 862 ps less an early SRAM clock of up to 100 ps and 55 ps of derated
       set-up, about 700 ps, of which a direct register drive uses about
       350 ps
   * - fold (member register to slot register)
     - one stage at ``FOLD_WIDTH`` = 64: decode, AND, 64-input OR
   * - pick (rotate and priority encode over 128 links)
     - split over two stages in ``mtr_select``

Across the slice boundary every signal is registered on both sides. The top
gets 60% of the period for its register, the spine wire and the crossbar (the
slice's input and output delays are 533 ps), and the slice gets the rest for
its pin-to-register wire, because its port registers sit in the south strip
next to its pins. The slice's inputs
have a minimum delay of 20 ps, because each is driven straight from a top
register whose clock-to-output is longer than that at FF. The test controls,
which come from top ports, have none.

Clocking
--------

``core_clk`` drives everything but the register-port front end. At the top one
tree feeds the four slice clock pins, the top's registers and the two mask
SRAMs, balanced against the slice's insertion delay taken from its timing
model. Each slice builds its own tree. SRAM clock pins get an early arrival of
at least 45 ps at the FF corner (about 90 to 100 ps at SS). That meets the
fakeram's 50 ps hold, which is typical-only and so holds at every corner,
without buffers. Rev A also reports FF hold on every SRAM pin at 10 ps of
uncertainty.

``cfg_clk`` clocks only the register front end in ``mtr_reg_cdc``. Its
request crosses to ``core_clk`` through a two-flop synchronizer, with address
and data held stable until the acknowledge. The front end reads the core's
state only through two-flop synchronizers of its own: the acknowledge, whose
read data is held stable until the request falls, and the core's ready and
idle flags. These crossings are bounded by ``set_max_delay`` at one
``core_clk`` period.

Resets
~~~~~~

Each reset pin has a synchronizer in its own domain that asserts at once and
releases after two edges. All other registers reset synchronously, because
ASAP7 scan flip-flops have no asynchronous reset. The slices take the top's
synchronized core reset through a register. The register front end samples its
synchronized reset and ``reg_req`` in one register stage at each edge and acts
on both at the next. The synchronizer asserts untimed, so without that stage a
reset falling close to an edge could reach some front-end registers an edge
before the others. With it every front-end register acts on the reset and the
request of the same edge, at the cost of one ``cfg_clk`` cycle per access.
What each reset does and its minimum length are in :doc:`interface`.

Test
~~~~

Full scan uses mux-D flip-flops, stitched after placement. The slice has four
chains. The top has nine: each of chains 0 to 7 starts on one of the
register port's read data flip-flops below the north pins, so that no scan
input is wired straight to a slice across the north slice row, and runs on
through two slice chains and a segment of the top's core registers; chain 8
holds the ``cfg_clk`` registers, so no chain mixes clock domains. No chain ends on a synchronizer's
first stage, and the reset synchronizers are left out of the chains. Clock
gates are ``ICGx1_ASAP7_75t_R`` behind ``mtr_clock_gate``, with the test enable
on ``scan_en``. SRAM enables are forced off when ``test_mode`` is high. In the
``shift`` mode every clock runs at 10 ns with ``scan_en`` high.

``scan_en`` and ``test_mode`` change only with the 10 ns test clock. The
implementation flow runs neither sign-off mode. It leaves ``scan_en`` free,
so that shift paths get hold repair, and gives the paths from it eleven
``core_clk`` cycles. The slice's flow leaves ``test_mode`` free too, with the
same multicycle, so that its net is buffered like any other. The top's flow
holds ``test_mode`` at 0, because free it would open the core reset's test
bypass from ``core_rst_n`` to the ready outputs, and lifts the case analysis
only for the placement repair of its net (``flow/mtr_top/pre_resize.tcl``).
The multicycle rests on the test environment, not on the design: the
testbench (``tb/mtr_tb.sv``) fails any run in which either pin changes again
within eleven ``core_clk`` edges, and its ``+bad_test_controls`` option, which
pulses ``scan_en`` for three cycles, is seen to fail on it (``ERROR contention
cycle 43: scan_en or test_mode changed 2 core_clk cycles after its last
change``).

Power
-----

Power at the typical corner is about 300 mW (*estimate*), of which the SRAMs
draw 190 mW at the stated figures (9 mW for each 256x128, 5 mW for each
256x64, 3 mW for each 128x64). That is about 2.8 W/mm2 over the 395.982 x 272.97 um top, and
5.6 W/mm2 over the SRAM rows.

The 3% static drop limit is split as 1% in the slice and 2% at the top,
because the drops add. The slice grid uses M1 rails and M5 and M6 straps, with
M5 straps over every macro to reach its M4 supply pins. The top grid is M8 and
M9 straps, joined to the slices' M6 pins through M7. The sign-off sources are
spread over bump pads of 16 um on a 40 um pitch for each rail, and the M8 and
M9 straps are sized for the 2% share. The slice's own drop was 0.22% at
170 x 144.99 um (slice-route-11).

The slice's M5 pairs stand on a 4.32 um pitch. Each pair stacks vias from
every M2 rail that it crosses through M3 and M4, so a denser grid takes
tracks from the logic strip, where the fold's cells carry the most pins per
area. At the first pitch of 2.16 um the slice's detailed route took 6 hours,
and at 4.32 um 3 hours (``runs/slice_route.rst``, slice-route-15b). A channel
that no pair on the pitch reaches gets a pair at its centre, and so does the
east edge, so that no rail in a channel is fed only from the channel's foot.
The slice's drop is 0.54% (slice-route-15b), against 0.22% on the first
grid.

The first top (430 x 346.68 um) dropped 2.73% on VDD and 3.51% on VSS in its
sign-off run (top-route-11). Its pad list in ``signoff/mtr_top.toml`` had been
generated on an earlier, 60 um lower floorplan, so the north strip had one
row of VDD pads and two of VSS pads too few, which is also why the rails
differed. With the pads generated again for that die (``make ir-sources``),
the same routed grid dropped 2.20% on VDD and 2.28% on VSS, the worst at the
slices' supply pins. The redrawn slices draw the same power from half the
area (about 5.4 W/mm2 over a slice), so the top's M8 and M9 straps go
from 1.6 um on an 8 um pitch to 2.0 um (the layers' widest) on a 6.4 um
pitch, which gives each rail 31% of the layer instead of 20% and lowers the
mesh's resistance by about 1.56. The pad list must be generated again whenever the die
changes.

On the redrawn top (top-route-16) VDD still dropped 2.007% against the 2%
share, worst at ``g_slice[1]``'s supply pins 7 um from a pad, while VSS
dropped 1.70%. Of the power lost in the straps' wires, M6 (mostly the
slices' supply pins) took about 52% and the top's M8 and M9 straps about
42% (summed from the drop analysis's segment currents and each layer's
sheet resistance, with M6 taken at the top's 0.288 um strap width; the
vias' share was not counted). M8 and M9 are at their widest, 2.0 um, so their
pitch goes from 6.4 to 6.08 um, with the 1.0 um the layers need between
wide straps and 0.04 um to spare: 5% more of each layer for each rail. The
pad list was generated again for the new straps (``make ir-sources``).

Hold and Vt budgets
-------------------

SLVT cells are at most 28% of the cells of each level, so synthesis maps to
LVT and RVT and timing repair may use SLVT. Hold buffers stay under 10% of the
cell area in the slice and 8% at the top in both revisions. The Rev B ECO adds
at most 2% of instances, so Rev A leaves room beside the SRAM inputs and the
port registers, holds utilization at 47% at the start, and keeps SLVT well
under its limit.

Protocol models
---------------

The repair messages, the slice pipeline and the register-port handshake are
model-checked with rumur (``make model``, about 2.5 minutes). What each model
covers and leaves out, and the counterexample of each deliberate fault, are in
``model/README.rst``. Each counterexample is a directed case of the testbench.
The models settled these rules, which the RTL follows:

- A trigger at any point of a pass, its last destination included, sets the
  pending pass.
- A sweep message restarts a full lap even in a cycle in which the sequencer
  advances. A lap never waits for a register commit, and a refold never waits
  for a lap.
- Repair done needs no pass, no pending pass, no dirty mark, every
  ``sweep_busy`` low and the 6-cycle hold-off after the last sweep message.
- A write's bank is the inverse of the version bit in the cycle of the write.
  The lookup bypass uses the writes made in that cycle, after the lookup has
  taken its SRAM, not the slots' valid bits. Both halves can flip on one edge.
- A member write takes the member SRAM for its cycle, and its refold reads the
  row no earlier than the next cycle, ahead of the sweep.
- The front end issues an access only when the core is ready, idle and its
  acknowledge is low, as seen through synchronizers that leave reset low. A
  one-cycle acknowledge of an access that the core finishes after a
  ``cfg_rst_n`` therefore never completes a later access, whatever the length
  of the cfg reset beyond its minimum.
- The front end learns of a core reset only from the core's ready flag, which
  is low from two ``core_clk`` cycles after ``core_rst_n`` falls until the
  post-reset clear ends. A flag taken at once would reach the front-end
  registers untimed, and one of them could act on it an edge before another.
  An access issued before the flag has crossed is aborted. The clear lasts
  longer than 3 ``cfg_clk`` edges plus 2 ``core_clk`` edges, so the withdrawn
  request has left the core's synchronizer before the core can take it. The
  front end acts on ``reg_req`` one edge after sampling it, and then sees the
  flag as it stood at the last ``cfg_clk`` edge before the request was raised,
  so a request raised after the core reset has ended waits.
- An access that the core finished before its reset can still complete with
  its own data. Only an access still outstanding at the core is aborted.
