Runs
====

One row per run that reached a stage. WNS and TNS are setup at SS in the
``func`` mode, hold is the worst hold slack at FF, both from the flow's own
timing with placement parasitics. Area is the standard-cell area, taps and
buffers included, macros excluded. A dash marks a figure that the stage does
not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - slice-place-1
     - ``mtr_slice``
     - c08d6d8
     - detailed placement
     - -14.8
     - -700.6
     - -10.7
     - -
     - -
     - 3,121 (26,551 instances, 59.8% of the free core)
     - ``slice_place.rst``
   * - slice-place-2 (CI)
     - ``mtr_slice``
     - 4f8b224
     - detailed placement
     - +14.9
     - 0
     - -12.4
     - -
     - -
     - 3,054 (25,994 instances, 58.5% of the free core)
     - ``slice_place.rst``
   * - top-place-1
     - ``mtr_top``
     - c08d6d8 with later flow edits, not committed as run
     - detailed placement
     - -408.3
     - -198,082
     - +2.6
     - -
     - -
     - -
     - ``top_place.rst``
   * - top-place-2
     - ``mtr_top``
     - the tree of the commit after 298fdf5
     - detailed placement
     - +29.7
     - 0
     - +2.4
     - -
     - -
     - 21,268 instances
     - ``top_place.rst``
   * - slice-cts-trials
     - ``mtr_slice``
     - 6bd678e (130 x 95 um)
     - clock tree, trials 3 to 7
     - +0.1 (trial 7)
     - 0
     - +5.0 (trial 7)
     - -
     - -
     - 3,123, 410 hold buffers (trial 7)
     - ``slice_cts.rst``
   * - slice-grt-1
     - ``mtr_slice``
     - b55a4aa (130 x 95 um)
     - global route, stopped
     - -
     - -
     - -
     - 160,597 (96.6% of M2 to M6 in use)
     - -
     - -
     - ``slice_route.rst``
   * - slice-place-3
     - ``mtr_slice``
     - 7dff8e4 at density 0.62 (170 x 115 um)
     - clock tree; global route stopped
     - +81.7 (placement)
     - -
     - -
     - 20,696 after 2 iterations (probe)
     - -
     - 3,127
     - ``slice_route.rst``
   * - slice-place-4
     - ``mtr_slice``
     - 7dff8e4 (170 x 115 um, density 0.45)
     - detailed placement
     - +50.7
     - 0
     - -11.9
     - 1,345 after 2 iterations at 15% adjustment (probe)
     - -
     - 3,158 (27,249 instances)
     - ``slice_route.rst``
   * - top-place-3
     - ``mtr_top``
     - 7dff8e4 (430 x 286.74 um), slices by clock-tree views
     - detailed placement
     - -53.6
     - -136.2
     - +2.7
     - -
     - -
     - 2,552 (23,144 instances)
     - ``top_cts.rst``
   * - top-cts-2
     - ``mtr_top``
     - ffae343, slices by clock-tree views
     - global route with overflow
     - -
     - -
     - -
     - 9,686 after 30 iterations
     - -
     - 4,688 hold buffers added
     - ``top_cts.rst``
   * - slice-route-2
     - ``mtr_slice``
     - f34941c (170 x 115 um, density 0.45)
     - global route, 5 iterations, stopped (EST-0005)
     - -
     - -
     - -
     - 6,498 (45.9% of M2 to M6 in use)
     - -
     - 3,194 with 527 hold buffers (clock-tree database)
     - ``slice_route.rst``
   * - slice-route-3
     - ``mtr_slice``
     - 7d2a35e (pair-first read muxes)
     - global route, stopped after 10 iterations
     - -
     - -
     - -
     - 2,550 after 10 iterations (over B0)
     - -
     - -
     - ``slice_route.rst``
   * - slice-route-4
     - ``mtr_slice``
     - 22a378f, soft blockages over the full pair channels, 15%
     - global route, stopped after 15 iterations
     - +0.1 (CTS)
     - 0
     - +5.1 (566 hold buffers)
     - 1,862 after 15 iterations (member column corner)
     - -
     - -
     - ``slice_route.rst``
   * - slice-route-5
     - ``mtr_slice``
     - 22a378f, blockages above the read pins, 5%
     - global route failed (GRT-0116)
     - +48.0 placed, +0.3 (CTS)
     - 0
     - +5.0 (400 hold buffers)
     - 79 after 90 iterations
     - -
     - -
     - ``slice_route.rst``
   * - top-place-5
     - ``mtr_top``
     - 22a378f, slices by clock-tree views (estimate)
     - detailed placement
     - -24.0
     - -44.6
     - -
     - -
     - -
     - 2,357 (check-targets-top: channels and keep-out empty)
     - ``top_cts.rst``
   * - top-cts-4
     - ``mtr_top``
     - 22a378f with clock branch and leaf balancing (no gate delay)
     - clock tree
     - -92.7 (ICG enable)
     - -1,201
     - +5.0 (2,354 hold buffers, 761 endpoints)
     - -
     - -
     - -
     - ``top_cts.rst``
   * - slice-route-6
     - ``mtr_slice``
     - b95bfd4 (route at full capacity)
     - detailed route, stopped after 3 iterations
     - +0.4 (global route)
     - 0
     - +5.0 (428 hold buffers)
     - 0 (32.8% of M2 to M6 in use)
     - 133,830 after iteration 2
     - 3,245 (26,115 instances, clock-tree database)
     - ``slice_route.rst``
   * - top-route-3
     - ``mtr_top``
     - 57cdda7 with port buffers below the north pins, slices by clock-tree views
     - global route failed (GRT-0116)
     - -26.6 placed, -209.2 (CTS, ``scan_out[0]``)
     - -26.6 placed
     - -5.7 (2,899 hold buffers, 7.91%)
     - 6,079 after 90 iterations
     - -
     - 2,694 (18,966 instances, clock-tree database)
     - ``top_cts.rst``
   * - slice-route-7
     - ``mtr_slice``
     - 76c6938, 30% of M2 and 20% of M3 kept free in the route
     - global route failed (GRT-0116)
     - -
     - -
     - -
     - 34 after 30 iterations
     - -
     - -
     - ``slice_route.rst``
   * - slice-route-8
     - ``mtr_slice``
     - a57dcc3, 20% of M2 and 10% of M3 kept free, 60 iterations
     - detailed route, stopped after 3 iterations
     - -22.3 (global route)
     - -63.9
     - -10.9 (1,705 hold buffers in all)
     - 0 (M2 45.5%, M3 48.9% in use)
     - 97,717 after iteration 2
     - -
     - ``slice_route.rst``
   * - slice-route-8 probe
     - ``mtr_slice``
     - a57dcc3 (slice-route-8's global route)
     - detailed route, 2 iterations with markers written
     - -
     - -
     - -
     - -
     - 94,690 after iteration 1, in the south strip
     - -
     - ``slice_route.rst``
   * - var-h115, var-h130, var-h145
     - ``mtr_slice``
     - 22a378f netlist at 115.02, 129.87 and 144.99 um tall
     - global route probe, 25% adjustment, 20 iterations
     - +48.0, +74.5, +110.0 placed
     - -
     - -
     - 45,628, 2,787, 758
     - -
     - 3,220, 3,083, 3,132 (design area less macros)
     - ``slice_route.rst``
   * - top-route-4
     - ``mtr_top``
     - 1cfe0f5, 430 x 346.68 um, closed M8, slices by clock-tree views
     - global route failed (GRT-0116)
     - -
     - -
     - -
     - 560 (M6, north pins) after 30 iterations
     - -
     - -
     - ``top_cts.rst``
   * - top-route-5
     - ``mtr_top``
     - 1cfe0f5 with the north pins spread, 60 congestion iterations
     - global route and its repair
     - -172.9 after the route's repair (``u_mask_gate`` ICG enable); -224.4
       after the tree (shift path ``scan_in[2]`` of a slice)
     - -1,296.7
     - +5.0 (3,432 hold buffers)
     - 0 after 60 iterations (8 after 30)
     - -
     - -
     - ``top_cts.rst``
   * - slice-route-9
     - ``mtr_slice``
     - 1cfe0f5, 170 x 144.99 um, 25% adjustment (commit e02d411)
     - global route failed (GRT-0116)
     - +96.5 placed; no setup miss after the tree
     - 0
     - +5.0 (483 hold buffers)
     - 33 (M5 26, M3 5) after 60 + 60 iterations
     - -
     - 3,166 (25,293 instances, clock-tree database)
     - ``slice_route.rst``
   * - var-h145ref, var-h145m5
     - ``mtr_slice``
     - 1cfe0f5 at 144.99 um, M5 straps at 2.16 and 4.32 um
     - global route probe, 25% adjustment, 20 iterations
     - +97.2, +104.2 (placer's estimate)
     - -
     - -
     - 392, 652
     - -
     - -
     - ``slice_route.rst``
   * - var-mc60, var-mch, var-mcb
     - ``mtr_slice``
     - 1cfe0f5 at 144.99 um: centre channel 50.3 um; blockage over its upper
       half; blockage over all of it
     - global route probe, 25% adjustment, 20 iterations
     - +96.9, +96.0, +88.2 (placer's estimate)
     - -
     - -
     - 34, 58, 0
     - -
     - -
     - ``slice_route.rst``
   * - top-route-6
     - ``mtr_top``
     - 1cfe0f5 with clock gates placed at their registers and the resets
       timed from the clock edge
     - global route and its repair
     - -84.7 (``u_mask_gate`` ICG enable)
     - -1,865.3
     - +17.9
     - 0
     - -
     - -
     - ``top_cts.rst``
   * - top-route-7
     - ``mtr_top``
     - 7d2d01e (mask registers gated in eight groups), slices by clock-tree
       views
     - global route and its repair
     - -27.8 (shift path ``scan_in[2]`` of slice 2)
     - -234.2
     - +12.3
     - 0
     - -
     - -
     - ``top_cts.rst``
   * - slice-route-10
     - ``mtr_slice``
     - 1cfe0f5, centre channel kept free (commit 1537887)
     - GDS and views; full ``signoff`` run
     - -85.85 (signoff, SS); +0.1 after the global route's repair
     - -1,798 (signoff)
     - -10.2 (signoff, FF); 286 hold buffers
     - 0 (24 extra iterations)
     - 1 (M4 spacing at the member SRAMs)
     - 3,299 (25,959 instances)
     - ``slice_route.rst``, ``signoff_slice.rst``
   * - top-route-8
     - ``mtr_top``
     - 7d2d01e, slices by the views of slice-route-10's repaired global
       route, 8 threads
     - detailed route (see the record for how far)
     - -115.1 after the global route's repair (mask gates' enables);
       -110.6 after the tree (shift path ``scan_in[2]`` of slice 2)
     - -926.3
     - +9.4 (2,676 hold buffers, 6.93% of cell area)
     - 0
     - 14,332 and 5,135 after the first two iterations (stopped)
     - 2,814 (clock-tree database)
     - ``top_cts.rst``
   * - top-route-9
     - ``mtr_top``
     - 099935f (mask gates opened by the registered ready), slices by
       slice-route-10's routed views
     - global route and its repair
     - -204.3 (shift path ``scan_in[2]`` of slice 1 from a north pin);
       +4.8 on every other endpoint
     - -252.2
     - +17.8 (2,562 hold buffers)
     - 0
     - -
     - -
     - ``top_cts.rst``
   * - slice-eco-1
     - ``mtr_slice``
     - 1cfe0f5, the rounds of ``flow/mtr_slice/eco.tcl`` on slice-route-10's
       routed database, 4 threads
     - round ``timing``'s detailed route (ended by the machine's
       replacement)
     - -
     - -
     - -
     - -
     - 1 after round ``clock``; 17,150 after round ``timing``'s second
       pass
     - -
     - ``slice_route.rst``
   * - top-route-10
     - ``mtr_top``
     - 099935f, flow of commit 678ced4 (chains start on register-port read
       flops), slices by slice-route-10's routed views, 8 threads
     - detailed route (ended by the machine's replacement)
     - +0.01 after the global route's repair
     - 0
     - no violation (2,562 hold buffers)
     - 0
     - 14,680 and 6,422 after the first two iterations
     - -
     - ``top_cts.rst``
   * - slice-route-11
     - ``mtr_slice``
     - 1cfe0f5, flow of commit 678ced4 (as slice-route-10), new machine, 7
       threads
     - GDS and views; full ``signoff`` run
     - -85.85 (signoff, SS), as slice-route-10
     - -1,798 (signoff)
     - -10.2 (signoff, FF)
     - 0
     - 1 (the same M4 spacing marker)
     - 3,299 (25,959 instances)
     - ``slice_route.rst``, ``signoff_slice.rst``
   * - top-route-11
     - ``mtr_top``
     - 099935f, flow of commit 678ced4, slices by slice-route-11's
       clock-tree views, 8 threads
     - detailed route, stopped after four iterations
     - -19.1 after the global route's repair (output ``reach_ready``)
     - -19.1
     - +5.1 (1,992 + 44 hold buffers)
     - 0
     - 13,864, 6,002, 5,250 and 3,164 after the first four iterations
     - -
     - ``top_cts.rst``
   * - top-route-11, two iterations
     - ``mtr_top``
     - the same global route, detailed route ended after two iterations
       (commit 06de43d), 7 threads
     - GDS; full ``signoff`` run
     - setup met at every corner (signoff); +11.89 in the flow's final
       report
     - 0 (signoff)
     - -23.8 (signoff, FF)
     - 0
     - 6,002 after the route; 5,053 in ``signoff``'s routing check
     - 2,797.6 (signoff's cell area, the slices not counted)
     - ``top_cts.rst``, ``signoff_top.rst``
   * - fp-side, fp-row, fp-flank
     - ``mtr_slice``
     - 099935f
     - global-route probe, ten iterations (12,946 to 12,951 um2 outlines)
     - 0 placed (side -41.6); -157.1, -158.1, -38.2 routed
     - -19,052, -6,928, -38 routed
     - -
     - 123,029; 46,476; 67,720
     - -
     - -
     - ``slice_floorplan.rst``
   * - fp-row, fp-side, fp-flank with grouped fold
     - ``mtr_slice``
     - a12ca7b
     - global-route probe, ten iterations
     - -72.8, -17.7, 0 routed
     - -131, -280, 0 routed
     - -
     - 49; 4,775; 250
     - -
     - -
     - ``slice_floorplan.rst``
   * - slice-route-12a, -12b, -12c
     - ``mtr_slice``
     - a12ca7b
     - global route, stopped with overflow
     - -
     - -
     - -
     - 40 to 110; 149; 173 overflowed cells
     - -
     - -
     - ``slice_floorplan.rst``
   * - slice-route-12
     - ``mtr_slice``
     - a12ca7b, flow of commit ad3494c (5 threads to the global route, 8
       for the detailed route)
     - GDS; detailed route ended with no marker after 32 iterations
       (6 h 02 min); full ``signoff`` run
     - +7.97 after the global route's repair; -34.4 in ``signoff``
     - -156.1 (final report)
     - +6.05; -1.8 in ``signoff``
     - 0
     - 0 (27,599 after the first iteration)
     - 2,934.8 final (23,539 instances)
     - ``slice_floorplan.rst``
   * - slice-eco-2
     - ``mtr_slice``
     - slice-route-12's router database
     - four ECO rounds; the flavour round kept, then GDS and a full
       ``signoff`` run
     - +16.4 (ECO's extraction)
     - 0
     - +5.0
     - -
     - 0 (no wire changed); the rounds with new cells stopped at 32,352
       and 16,496 markers
     - 2,934.8
     - ``slice_route.rst``
   * - revb-slice-dry-1
     - ``mtr_slice``
     - slice-eco-2's final database
     - Rev B ECO up to legalization, no detailed route
     - met (estimate)
     - 0
     - met (estimate, 10 ps uncertainty)
     - -
     - -
     - -
     - ``revb.rst``
   * - top-probe-1 to -4
     - ``mtr_top``
     - a12ca7b, slice views from a placed slice
     - placement or global-route probe
     - -
     - -
     - -
     - 3,258; 12,088; 19 overflowed cells
     - -
     - -
     - ``top_floorplan.rst``
   * - top-route-12
     - ``mtr_top``
     - a12ca7b, flow of commit 401b48c, slice views from slice-route-12's
       global route, 6 threads
     - detailed route
     - +0.45 after the global route's repair
     - 0
     - -2.05
     - 0
     - -
     - 2,921.3 at global route
     - ``top_floorplan.rst``

   * - top-route-13
     - ``mtr_top``
     - a12ca7b, commit 9f35a7f, final slice views, 8 threads
     - detailed route, stopped after its first pass
     - -
     - -
     - -
     - 0
     - 16,039 after the first pass
     - -
     - ``top_floorplan.rst``
   * - top-route-14, -15
     - ``mtr_top``
     - a12ca7b, slice views of slice-route-12 before its ECO
     - global route (-14 also two passes of detailed route)
     - -217.0 (-14), -5.5 (-15), fresh constraints
     - -
     - -165.1 (-14), -11.6 (-15)
     - 0
     - 12,134 and 3,444 after two passes (-14)
     - -
     - ``top_floorplan.rst``
   * - top-route-16
     - ``mtr_top``
     - a12ca7b, commit 78b65d5, final slice views, 8 threads
     - GDS; full ``signoff`` run, check targets, clock report, flat timing
     - -19.4 at global route; -42.9 in ``signoff``
     - -244.9 (final report)
     - -13.4 at global route; -18.4 in ``signoff`` (-32.1 at SS)
     - 0
     - 0 after 8 iterations (33 minutes)
     - 2,608.1 final
     - ``top_floorplan.rst``
   * - slice-eco-3
     - ``mtr_slice``
     - slice-route-12's router database
     - ECO slew round (17 buffers, two gates resized), detailed route
       stopped after 11 passes
     - -
     - -
     - -
     - -
     - 2,707 after 11 passes (11,070 after the first)
     - -
     - ``slice_route.rst``
   * - top-route-17
     - ``mtr_top``
     - a12ca7b, top-route-16's placement, final slice views, 8 threads
     - GDS; ``signoff --only slack,clocks,electrical,ir``; ECO rerun
     - +0.2 at global route (clock scaled); -22.5 in ``signoff``
     - -
     - +5.3 at global route; -25.4 in ``signoff``
     - 0
     - 0 after 9 iterations (37 minutes)
     - -
     - ``top_floorplan.rst``
   * - top-route-18
     - ``mtr_top``
     - a12ca7b, placed again (M8 and M9 pitch 6.08 um), 8 threads
     - GDS with the flavour ECO; ``signoff --only
       slack,clocks,electrical,ir``; ECO rerun
     - +4.9 at global route; -18.8 in ``signoff``
     - -
     - +5.6 at global route; -1.6 in ``signoff``
     - 0
     - 0 after 9 iterations (35 minutes)
     - -
     - ``top_floorplan.rst``
   * - top-route-19
     - ``mtr_top``
     - a12ca7b, top-route-18's placement, 8 threads
     - GDS with the flavour ECO; full ``signoff`` run (a copy of the
       configuration, not recorded)
     - met at global route; +11.2 in ``signoff``
     - 0
     - +5.1 at global route; -12.0 in ``signoff``
     - 0
     - 0 after 8 iterations (34 minutes)
     - 2,480.4 (``signoff``)
     - ``top_floorplan.rst``
   * - top-route-20
     - ``mtr_top``
     - a12ca7b, top-route-18's placement, 8 threads
     - GDS with the flavour ECO; full ``signoff`` run, check targets,
       clock report, flat timing
     - +2.3 at global route; +16.5 in ``signoff``
     - 0
     - +5.0 at global route; +2.6 in ``signoff``
     - 0
     - 0 after 6 iterations (33 minutes)
     - 2,498.1 (``signoff``)
     - ``top_floorplan.rst``
   * - slice-eco-4
     - ``mtr_slice``
     - slice-route-12's router database
     - ECO slew round on free sites (23 drivers made SLVT, 7 buffers, one
       clock buffer moved), detailed route with marker passes; stopped in
       its second marker pass (trials a to c before it, in scratch folders)
     - +5.7 on the round's extraction (trial c)
     - -
     - +1.6 on the round's extraction (trial c)
     - -
     - 282 after the first route's 10 iterations, 349 after the first
       marker pass, 3,662 at the start of the second
     - -
     - ``slice_route.rst``
   * - top-eco-trial-1
     - ``mtr_top``
     - top-route-20's router database, 6 threads
     - route step's ECO with the boundary round and a split of each clock
       net over 65 ps (8 buffers), flavour round
     - +22.2 on the round's extraction
     - 0
     - -14.7 on the round's extraction
     - -
     - 0 after 3 iterations
     - -
     - ``top_floorplan.rst``
   * - top-route-21
     - ``mtr_top``
     - top-route-20's router database, 6 threads
     - route step's ECO with the boundary round (one delay cell), flavour
       round, GDS; ``signoff`` (not recorded), flat timing
     - +16.5 on the round's extraction and in ``signoff``
     - 0
     - +1.4 on the round's extraction; -5.2 in flat timing
     - -
     - 0 after 3 iterations (26 minutes)
     - -
     - ``top_floorplan.rst``
   * - top-route-22
     - ``mtr_top``
     - top-route-20's router database, 7 threads, commit 1776e08
     - route step's ECO with the boundary round on slice and input-port
       paths (16 delay cells), flavour round, GDS; full ``signoff`` run,
       check targets, clock report, flat timing
     - +16.5 in ``signoff``
     - 0
     - +3.0 in ``signoff`` and in flat timing
     - -
     - 0 after 4 iterations (23 minutes)
     - 2,499.8 (``signoff``)
     - ``top_floorplan.rst``
   * - slice-eco-probe
     - ``mtr_slice``
     - slice-route-12's router database, 4 threads
     - detailed route with no edit (only the ``DRT-1231`` cell's and its
       neighbours' 49 nets freed); stopped in its second iteration
     - -
     - -
     - -
     - -
     - 451 after the first iteration, 200 at 90% of the second
     - -
     - ``slice_route.rst``
   * - slice-eco-5
     - ``mtr_slice``
     - slice-route-12's router database, 8 threads
     - slice-eco-4's edits; first route of 6 iterations, then a marker pass
       freeing every net touching a marker (510 nets), up to 30 iterations;
       stopped after the pass's tenth iteration
     - -
     - -
     - -
     - -
     - 306 after the first route; 8,289 at the pass's first iteration, 696
       after its tenth
     - -
     - ``slice_route.rst``
   * - slice-eco-6
     - ``mtr_slice``
     - slice-route-12's router database, 8 threads
     - slice-eco-4's edits, then the whole slice routed again on guides
       drawn from its own wires; stopped after ten iterations
     - -
     - -
     - -
     - -
     - 25,184 after the first iteration, 505 after the tenth
     - -
     - ``slice_route.rst``
   * - revb-top-trial-1
     - ``mtr_top``
     - top-route-22's final database with the Rev A slice's views, 6
       threads, commit 6c19040
     - Rev B ECO to GDS (the route step's hook also added 1,505 buffers and
       29 hold buffers, beyond the ECO's budget)
     - -30.2 (Rev B, routed, extracted)
     - -
     - -3.6 (10 ps uncertainty)
     - -
     - 0 after 16 iterations (1 h 10 min)
     - -
     - ``revb.rst``
   * - revb-top-trial-2
     - ``mtr_top``
     - as trial 1, 6 threads
     - Rev B ECO with the routed flavour round, 92 ps repair slew, the top's
       barred cells and its ECO hooks, to GDS
     - met (routed, extracted)
     - -
     - met
     - -
     - 0 after 7 iterations (32 minutes)
     - -
     - ``revb.rst``
   * - revb-top-trial-3
     - ``mtr_top``
     - as trial 1, 6 threads
     - as trial 2, registers allowed a faster flavour; to GDS, cell count,
       ``signoff run signoff/mtr_top_revb.toml`` with the Rev A slice's
       views
     - met (routed, extracted)
     - -
     - met
     - -
     - 0 after its route (32 minutes)
     - -
     - ``revb.rst``
   * - revb-top-trial-4
     - ``mtr_top``
     - as trial 1, 5 threads, commit e487add
     - as trial 3, output ports among the slow nets; to GDS
     - met (routed, extracted)
     - -
     - met
     - -
     - 0 after 8 iterations (41 minutes)
     - -
     - ``revb.rst``
   * - revb-top-round-1
     - ``mtr_top``
     - revb-top-trial-4's routed database after its flavour round, 3
       threads
     - the routed resize-and-buffer round and a second flavour round; no
       GDS
     - met (routed, extracted)
     - -
     - -2.5 (10 ps uncertainty)
     - -
     - 0 after 7 iterations
     - -
     - ``revb.rst``
   * - revb-top-round-2
     - ``mtr_top``
     - as round-1, upsizes refused below 10 ps of hold, 4 threads
     - as round-1
     - met (routed, extracted)
     - -
     - -3.4 (10 ps uncertainty)
     - -
     - 0 after 9 iterations (43.6 minutes)
     - -
     - ``revb.rst``
   * - revb-top-trial-5
     - ``mtr_top``
     - as trial 1, 6 threads, commit 01cbcb6 with the delay cells held
     - Rev B ECO with the routed resize-and-buffer round, to GDS; cell
       count; ``signoff run signoff/mtr_top_revb.toml`` with the Rev A
       slice's views
     - met (routed, extracted)
     - -
     - met
     - -
     - 0 after each of its two routes (the second 29 minutes)
     - -
     - ``revb.rst``
   * - slice-route-13a
     - ``mtr_slice``
     - frozen netlist; branch ``slice-relief`` (fold cells padded, clock
       gates ``ICGx3`` moved to their registers, clock nets split over 65
       ps), 8 threads
     - clock tree; stopped (1,136 hold buffers, -112.8 ps of hold before
       repair)
     - -
     - -
     - -112.8 (before repair)
     - -
     - -
     - -
     - ``slice_route.rst``
   * - slice-route-13
     - ``mtr_slice``
     - as 13a, gates not moved, 8 threads (7 for the global route)
     - detailed route; stopped at the session's end in its 23rd iteration
     - -55.2 (after the global route)
     - -60.8
     - +5.1
     - 0
     - 103 after 22 iterations (4 h 39 min)
     - 3,016
     - ``slice_route.rst``
   * - slice-route-13b
     - ``mtr_slice``
     - slice-route-13's tree database, M2 and M3 35% and 30% free, 7
       threads
     - global route failed
     - -
     - -
     - -
     - 23
     - -
     - -
     - ``slice_route.rst``
   * - slice-route-13c
     - ``mtr_slice``
     - as slice-route-13 with two free sites beside the fold's cells, no
       improvement step, 6 threads
     - global route; stopped in its third round
     - -
     - -
     - -
     - not cleared
     - -
     - -
     - ``slice_route.rst``
   * - slice-route-14
     - ``mtr_slice``
     - as slice-route-13 on a 104.49 x 122.31 um die (centre channel 4.02
       um), 6 threads
     - global route; stopped in its second round
     - -
     - -
     - -
     - 390 cells after 55 iterations
     - -
     - -
     - ``slice_route.rst``
   * - slice-eco-7
     - ``mtr_slice``
     - slice-route-12's router database, 4 threads, ``ECO_SLEW_FLAVOURS=1``
     - flavour ECO to GDS; ``signoff --only slack,clocks,electrical``
     - +9.7 (routed, extracted)
     - 0
     - +1.6 (routed, extracted)
     - -
     - -
     - -
     - ``slice_route.rst``
   * - slice-route-15
     - ``mtr_slice``
     - frozen netlist; branch ``slice-r15`` commit 6492816 (M5 pairs on a
       6.48 um pitch with pairs added in the channels and at the east edge,
       fold cells padded, ``ICGx3`` gates moved beside their subtrees after
       the tree), 7 threads
     - detailed route; stopped in its 53rd iteration with 1 marker
     - +1.9 (after the global route)
     - 0
     - -
     - 0
     - 1 from the 16th iteration (1 h 43 min) to the 53rd
     - about 3,026
     - ``slice_route.rst``
   * - slice-route-15b
     - ``mtr_slice``
     - as slice-route-15 with a 4.32 um pitch (``SLICE_M5_PITCH=4.32``, the
       flow of commit fc210a8), 7 threads; ``signoff`` at commit 6b0417a
     - GDS; full ``signoff``: SIGNOFF OPEN (clocks, electrical)
     - +8.0 (routed, extracted)
     - 0
     - +7.7 (routed, extracted)
     - 0
     - 0 after 23 iterations (3 h 00 min)
     - 2,953
     - ``slice_route.rst``
   * - slice-route-16
     - ``mtr_slice``
     - commit e0e48bb (slice-route-15b's flow), 14 threads
     - GDS and the top's views; full ``signoff``: SIGNOFF OPEN (clocks,
       electrical) at commit fdb7377, after ``record`` had failed on the
       bench's figures at 516171c (renewed with ``--only bench --record``)
     - +8.0 (routed, extracted)
     - 0
     - +7.7 (routed, extracted)
     - 0
     - 0 after 23 iterations (2 h 36 min)
     - 2,953
     - ``slice_route.rst``
   * - top-trial-23a
     - ``mtr_top``
     - commit 622e744, slice views from slice-route-16's global-route
       database (estimated parasitics), 6 threads
     - detailed route, stopped in its first iteration
     - -73.5 (after the global route's repair, output ``reach_ready``)
     - -
     - -16.3
     - 0
     - 7,627 at 90% of the first iteration
     - -
     - ``top_floorplan.rst``
   * - top-trial-23b
     - ``mtr_top``
     - top-trial-23a's global placement, commit 516171c (the core reset
       synchronizer moved above ``reach_ready``), 6 threads
     - global route's repair, stopped
     - -181.1 (output ``reach_ready``, during the repair)
     - -
     - -
     - -
     - -
     - -
     - ``top_floorplan.rst``
   * - top-route-23
     - ``mtr_top``
     - commit 1881a1e, flow of commit fdb7377, slice-route-16's views, 12
       threads (placement repair onward; synthesis to global placement on
       10)
     - GDS; full ``signoff`` with ``--record``, check targets, clock
       report, scan shift, flat timing
     - +9.4 (routed, extracted, after the route step's ECO)
     - 0
     - +5.5 (routed, extracted)
     - 0
     - 0 after 8 iterations (35 minutes)
     - 2,564.9
     - ``top_floorplan.rst``
   * - top-eco-trial-2
     - ``mtr_top``
     - top-route-23's router database, the route step's ECO with its slew
       step as of commit 24fb887 but with ``ECO_CLOCK_PIN_SLEW=80``, 12
       threads
     - GDS; ``signoff`` in a worktree, not recorded: ``clocks`` failed on 3
       pins at 61.3 ps at TT
     - +9.4 (routed, extracted, after the ECO)
     - 0
     - +4.8 (routed, extracted)
     - -
     - 0 after 6 iterations of the ECO's route
     - 2,565.5
     - ``top_floorplan.rst``
   * - top-route-24
     - ``mtr_top``
     - top-route-23's router database, the route step's ECO with its slew
       step (register clock pins over 64 ps at SS), commit 24fb887, 12
       threads
     - GDS; full ``signoff`` with ``--record`` (SIGNOFF OPEN, ``levels``),
       check targets, clock report, scan shift, flat timing
     - +5.7 (routed, extracted, after the ECO); +9.5 in ``signoff``
     - 0
     - +1.7 (routed, extracted); +5.1 in ``signoff``
     - -
     - 0 after 7 iterations of the ECO's route (19 minutes)
     - 2,565.8
     - ``top_floorplan.rst``

``sizing.rst`` records the cell counts that set ``FOLD_WIDTH``.
``slice_floorplan.rst`` and ``top_floorplan.rst`` record the redrawn
slice at 47% and the top derived from it.
``signoff.csv`` is generated: ``signoff run ... --record`` writes each
level's main figures there, and later runs compare with it.
``signoff_slice.rst`` and ``signoff_top.rst`` record the first full
``signoff`` run of each level.
