Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who reported only faults that they could show
with a failing case. A second reading of the plan later found four more cases
(R2-1 to R2-4). Rows F-1 to F-7 are faults that the models, the testbench
and the layout runs found in the design itself. Rows SF-1 to SF-8 come from
a review of the slice's redrawn floorplan and of the fold's lane groups (``doc/plan.rst``,
Sizes and Floorplan), read with the requirements alone before the slice's
first full run at the new outline. Rows SG-1 to SG-4 come from a review of
the slice's sparser M5 grid (``doc/plan.rst``, Power), read with the
requirements and those two sections while slice-route-15 was being built,
with drop figures taken on copies of slice-route-12's routed database whose
grid alone was rebuilt, each with clock buffers moved in memory to the
longest rail runs. Each row names the test or run that covers it. Bench runs are
named by their plusargs (``test=NAME``). Every bench run passes (CI), and
misses of the layout and timing checks are in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 6 7 40 30 17

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - A member bitmap written after reachability has settled is never
       folded, because nothing is dirty. A sweep that reads the row between
       the two half writes folds a torn bitmap.
     - The low half is staged and the high half commits it. The commit writes
       the member SRAM and refolds the group, and the access is acknowledged
       after the flip.
     - ``test=member``
   * - DR-2
     - high
     - A link going down one cycle after a repair started waits for the
       running sweep and is repaired about 1,560 cycles later. One pending
       write that loses half its cycles doubles a sweep.
     - New marks join the running sweep as a sweep message that starts a full
       lap. Each SRAM of a pair has its own pending-write slot.
     - ``test=workload`` (second link-down at several points of a repair),
       ``test=relink``
   * - DR-3
     - medium
     - A mask accepted during a pass flips its epoch after the pass read the
       old copy, and nothing triggers another pass.
     - The epoch flip triggers the pass, and a trigger during a pass sets a
       pending pass.
     - ``test=reach``
   * - DR-4
     - medium
     - A core reset alone with links trained sees a link change during the
       post-reset clear, and sweeps stale rows.
     - Change detection, intake and the update channel wait for every clear,
       then one pass runs. A slice ignores sweep messages before its clear
       ends.
     - ``test=reset_core``, ``scripts/four_state.sh``
   * - DR-5
     - medium
     - One version read port shared by lookups, the sweep and read-back makes
       slice latency vary, so two untagged responses meet at one port.
     - Separate read ports for lookups and for the sweep and read-back.
       Nothing stalls the lookup pipeline.
     - ``test=workload``, ``test=contention`` (exact latency and order
       during sweeps)
   * - DR-6
     - high
     - Four ports hammering one SRAM starve a read-back of that SRAM, so
       ``reg_ack`` never comes, and a ``cfg_rst_n`` then pairs a stale
       acknowledge with the next access.
     - Read-back losses count into ``lk_hold``. The core captures address and
       data at the synchronized request. The front end raises a request after
       its reset only once the core's acknowledge is low.
     - ``test=contention``, ``test=reset_cfg``
   * - DR-7
     - high
     - A core reset clears the acknowledge and read data before the
       ``cfg_clk`` side samples them, and a member write just after reset is
       zeroed by the clear.
     - Acknowledge and data clear only after the request falls, the core waits
       to see the request low after reset, ``acc_ready`` stays low until the
       clear ends, and a core-in-reset flag holds the front end.
     - ``test=reset_core``, ``test=reset_both``
   * - DR-8
     - high
     - With synchronous resets behind a synchronizer, ready outputs stay high
       for up to three edges after ``core_rst_n`` falls.
     - Every ready output is gated by the synchronized reset, which asserts
       at once.
     - ``test=reset_core`` (valid held on every port at each reset phase)
   * - DR-9
     - high
     - At about 3.7 W/mm2 with point feeds, the top's drop is about 4%, over
       its 2% share.
     - Feeds spread over 16 um bump pads on a 40 um pitch, and M8 and M9
       straps sized from the 2% share at 5.6 W/mm2.
     - ``signoff`` ir on the routed top, fed at the bump pads of
       ``scripts/ir_sources.tcl``, and ``check ir_*`` of
       ``make check-targets-top``; the slice's own drop is 0.22%
       (slice-route-10 and -11), the top's 3.51% on VSS and 2.73% on VDD
       (top-route-11): a listed miss against the 2% share
   * - DR-10
     - medium
     - A 50 ps early SRAM clock built from tree buffers shrinks to about
       25 ps at FF and leaves no hold margin on the SRAM pins.
     - An early arrival of at least 45 ps at FF, with registers driving the
       SRAM pins directly. Rev A reports FF hold on SRAM pins at 10 ps too.
     - ``make clock-report-slice`` and ``-top``: SRAM clock lead at FF
       against 45 ps, and FF hold on every SRAM pin at 10 ps of uncertainty:
       slice 54.4 ps and +39.4 ps (slice-route-10 and -11, routed), top
       73.3 ps and +67.7 ps (top-route-11, routed); both pass
   * - R2-1
     - high
     - A sweep extend sent to a slice that has already finished its lap is
       ignored, so that slice's groups keep the dead link while ``irq``
       reports the repair done.
     - Start and extend are one message: the slice ORs in the marks and runs
       a full lap whether idle or sweeping. The top ignores ``sweep_busy``
       for the message's round trip.
     - ``test=relink``, model ``repair`` (``BUG_EXTEND_IDLE``)
   * - R2-2
     - high
     - A refold right behind a sweep of the same group reads the old version,
       targets the bank that the sweep is about to make active, and flips the
       group back to the set from before the repair.
     - A write's bank is resolved when it is made, from the version bit with
       the pending flip bypassed, and a fold waits while its slot is full.
     - ``test=member`` (both orders), model ``slice_pipeline``
       (``BUG_EARLY_TARGET``)
   * - R2-3
     - medium
     - Both pending-write slots can write on one edge, but the version array
       took one flip per cycle.
     - The version array is split by index bit 0, with one flip per half per
       cycle, and the lookup bypass compares with both.
     - ``test=contention``, model ``slice_pipeline`` (``BUG_ONE_FLIP``)
   * - R2-4
     - high
     - A core reset during a register access either hangs the port or
       replays the access without its staged low half.
     - The front end withdraws its request on the core-in-reset flag and ends
       the access with ``reg_ack`` and an aborted result. It never replays,
       and takes a new access only after ``reg_req`` falls.
     - ``test=reset_core``, model ``register_port`` (``BUG_REPLAY``,
       ``BUG_NO_ABORT``)
   * - F-1
     - high
     - A ``cfg_rst_n`` in the first cycle of a read leaves the access in the
       core. The front end, out of reset, issues the next access, and the
       core's one-cycle acknowledge of the old one completes it with the old
       data.
     - The core sends a registered idle flag. The front end issues only when
       the synchronized idle flag is high, and that synchronizer leaves reset
       low.
     - ``test=reset_cfg``, model ``register_port``
       (``BUG_SHORT_CFG_RESET``)
   * - F-2
     - medium
     - A request raised in the first ``cfg_clk`` cycle after a 16-cycle core
       reset is issued before the core's ready flag has crossed, and is
       aborted although the core was already out of reset.
     - The front end acts on ``reg_req`` one edge after sampling it, and so
       against the synchronized ready flag as it stood before the request
       rose. The flag falls two ``core_clk`` cycles after ``core_rst_n``.
     - ``test=reset_core``, ``test=reset_core_phase``, model
       ``register_port`` (``BUG_SHORT_FLAG``)
   * - F-3
     - high
     - A request raised as ``cfg_rst_n`` is released meets the front end still
       in its synchronized reset, which then waits for ``reg_req`` to fall
       while the user waits for ``reg_ack``.
     - The front end leaves reset idle once ``reg_req`` has been low at one
       of the reset's edges.
     - ``test=reset_cfg``, ``test=reset_both``, ``test=reset_cfg_held``
   * - F-4
     - high
     - The top's flow hung the slices' clock pins on the built tree by
       arrival alone, and a net of the ``cfg_clk`` tree came nearest: the
       slices' registers were timed against ``cfg_clk``, and the paths from
       ``scan_en`` into them took the register port's 889 ps crossing bound
       (-823.6 ps after the tree, top clock-tree run of this pass).
     - The flow picks tree nets of ``core_clk`` only
       (``flow/common/clock_hang.tcl``), and a slice that would fire early
       gets a short delay chain in front of its clock buffer instead of a
       place lower on the tree (``flow/common/block_clock.tcl``).
     - Top clock-tree run: ``block_clock`` lines of ``4_1_cts.log`` and
       ``make clock-report-top``
   * - F-5
     - high
     - With ``test_mode`` held at 0 by case analysis, placement repair skipped
       its net: the top's ``test_mode`` net (about 245 fF) stayed on the
       port's driver with 5.6 ns of slew at SS, which also reached the ready
       outputs through the core reset's bypass gate (-53.6 ps placed at the
       top), and the slice's with 266 ps.
     - The slice's flow leaves ``test_mode`` free with the multicycle of
       ``scan_en``; the top's flow lifts the case analysis for its placement
       repair alone (``flow/mtr_top/pre_resize.tcl``), because free it would
       time the reset's test bypass. The multicycle's assumption is checked
       by the testbench (``doc/plan.rst``, Test).
     - Top placement run of this pass (worst setup slack at SS), all nine
       testbench runs and ``+bad_test_controls``
   * - F-6
     - high
     - A write request raised just after a ``cfg_clk`` edge and held through
       a ``cfg_rst_n`` that fell before the next edge was issued at the
       release, because the front end left its reset idle whenever it had
       been idle as the reset began. ``IRQ_ENABLE`` took the held write, and
       its acknowledge answered the next read with 0.
     - A request that is high at the reset's first edge sends the front end
       to its hold state, which it leaves only once ``reg_req`` is low at an
       edge. The front end samples its synchronized reset and ``reg_req`` in
       one register stage, so every register of it acts on the reset of the
       same edge.
     - ``test=reset_cfg_held``
   * - F-7
     - high
     - The front end's copy of the core reset, asserted at once, was data for
       its state, request, acknowledge and read-data registers and for the
       clock gate of the address. A core reset within tens of picoseconds of
       a ``cfg_clk`` edge could split them, so that an access never ended or
       completed with data that was neither its own nor all ones, or that an
       old access was made again in the cleared core.
     - The front end reads the core's state only through the ready flag's
       synchronizer, which is low through the reset and its clear.
     - model ``register_port`` (``BUG_UNSYNCED_FLAG``),
       ``test=reset_core_phase``
   * - SF-1
     - low
     - 319 pins at two M5 tracks need 30.6 um, but the M5 straps take 8 of
       every 45 tracks, so the pins need about 38 um of the 110 um south
       edge. The south row of slices faces the spine only when mirrored.
     - The pins stay on the south edge, and the top places its south row MX.
     - ``make flow-check`` (pin edges) and the top's floorplan check
   * - SF-2
     - high
     - A pair's channel offers 166 M3 and 102 M5 tracks at the SRAMs' lower
       edge against 397 to 534 wires of read data, write data, address and
       controls, so the buses must also cross the SRAMs on M5 and M6.
     - The pair channels were widened from a quarter to three tenths of the
       free width, and the buses may use M5 and M6 over the SRAMs.
     - Global route of slice-route-12: overflow and the congestion map at
       the channels' mouths (``runs/slice_floorplan.rst``)
   * - SF-3
     - medium
     - The SRAM clock pins sit at the top of an 84 um edge. A branch from the
       strip cannot meet 70 ps of clock transition without a buffer up the
       channel, and a 45 ps lead at FF needs the registers' branch to be
       deliberately later.
     - The SRAMs' clock pins are taken off the tree and hung on it with a
       lead (``flow/common/sram_clock.tcl``).
     - ``make clock-report-slice`` (SRAM lead at FF against 45 ps) and the
       clock transition of ``make check-targets-slice`` on slice-route-12
   * - SF-4
     - medium
     - The slice's M6 straps meet the 1% share only if the top feeds them at
       most about 22 to 32 um apart.
     - The top's M7 straps cross every slice at a 5.4 um pitch and join its
       M6 pins (``flow/mtr_top/pdn.tcl``).
     - ``signoff`` ir on the slice and on the top, and ``check ir_*`` of
       ``make check-targets-top``
   * - SF-5
     - medium
     - The kept group nets survive Yosys's ``abc`` but not ``abc_new``, so a
       change of mapper would undo the fold's grouping without an error.
     - The flow checks the 1,024 group nets after synthesis
       (``scripts/checks/fold_groups.sh``, with a flat netlist that must
       fail in ``make check-targets-bad``).
     - ``make slice-synth``; equivalence of old and new fold at both widths
       (Yosys, 2,369 and 1,446 points), ``signoff`` equiv and rtl on the
       final slice, and the bench
   * - SF-6
     - high
     - With 110 x 116 um slices, two rows, a 15 um west column and a 10 um
       channel, a roughly 3:2 top needs an east column of about 150 um,
       mostly empty. A slice flat enough to avoid it leaves a strip of 10 to
       17 um, the outline that did not route.
     - The top is 395.982 x 272.97 um (1.45). The east column is 150.6 um
       wide and holds the keep-out, the mask SRAMs, the intake and the
       destination select, which leaves the spine.
     - The top's floorplan check (aspect ratio 1.35 to 1.65) in
       ``make top-check``
   * - SF-7
     - medium
     - Rev B's 100 ps slew limit on SRAM inputs 40 to 84 um up a channel
       needs a BUFx8 or more, and the Rev B ECO may add few cells.
     - Rev A repairs signal slew to 120 ps (``SLEW_MARGIN`` of 20%).
     - The Rev B ECO's figures in ``runs/`` (slew before and after, cells
       added)
   * - SF-8
     - low
     - The SRAM pins lie on M4 tracks only if each SRAM's origin is on the
       0.048 um M4 pitch. An SRAM aligned to the core's top edge would put
       every pin 6 nm off track.
     - ``flow/mtr_slice/macros.tcl`` rounds each SRAM's y down onto the M4
       pitch, and ``place_macro`` snaps x to the pin tracks.
     - Pin access in the detailed route of slice-route-12
   * - SG-1
     - medium
     - At the wider pitch the drop depends on where the clock buffers land.
       On slice-route-12's placement with a 6.48 um pitch, one ``BUFx12f``
       moved to the foot of the b0/member channel took the drop from 0.56%
       to 0.78%, and two leaf buffers there to 0.88%; at 4.32 um, a leaf
       buffer beside b1's SRAM clock buffer took it to 0.97% on ``VSS``,
       against the slice's 1% share.
     - One more M5 pair in each channel that the pitch misses and at the
       east edge (SG-2).
     - ``signoff``'s ``ir`` check on the final slice: 0.54% at 4.32 um
       (slice-route-15b)
   * - SG-2
     - medium
     - A channel can fall between two pairs on the wider pitch. At 6.48 um
       no pair on the pitch lay in the a1/b1 channel (the grid generator
       added one of its own, which ``pdn.tcl`` did not say), and the pairs
       beside the macros stop inside their halos, short of the SRAM clock
       buffers at the north edge.
     - ``flow/mtr_slice/pdn.tcl`` adds a pair at the centre of each channel
       with no pair on the pitch within 1 um, and one at the east edge.
     - The grid stage's log (pairs added at x 20.5, 89.5 and 108.8 um at
       4.32 um in slice-route-15b), ``signoff``'s ``ir`` check
   * - SG-3
     - low
     - Fewer straps reach each SRAM's M4 supply pins (two or three per rail
       at 6.48 um, seven or eight at 2.16 um), and the peak current per
       M4-M5 via rises from 136 to 211 uA. The ASAP7 kit gives no current
       limits, and ``signoff`` does not judge current density.
     - None.
     - Not checked: there is no limit to check against.
   * - SG-4
     - low
     - The M5-M6 vias fall from 2,727 to 958. The M6 path from the top's
       M7 vias to them lies in neither level's drop analysis, since the
       slice's analysis takes its M6 supply pins as ideal.
     - None.
     - Not checked.
