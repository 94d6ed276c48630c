Top placement at 889 ps
=======================

Run top-place-1 placed ``mtr_top`` with the four slices as hardened blocks,
read from abstract and timing views written from the placed slice of
slice-place-1. It was made with the flow scripts while they were still being
edited, so it is a trial, not a run of one commit.

The worst paths at SS with placement parasitics all start at ``test_mode``
or ``scan_en``, whose flow constraints gave them the 40% input budget of the
scan ports::

    Startpoint: test_mode (input port clocked by core_clk)
    Endpoint: lk_req_ready[2] (output port clocked by core_clk)
      355.6  355.6 ^ input external delay
      ...
      876.1   data arrival time
      512.0   data required time
     -364.1   slack (VIOLATED)

``reach_ready`` (-408 ps), the four ``lk_req_ready`` outputs (-365 ps) and the
scan enables of ``u_reach_intake.mask_q`` (-302 ps) fail this way. The worst
register-to-register path, from the reset register ``reset_n_q`` into
``u_select``, has +189 ps. ``test_mode`` is static in every mode, and the
``func`` mode of ``signoff`` holds it and ``scan_en`` at 0, so these paths are
not functional paths. The constraints of the flow must hold ``test_mode`` by
case analysis too, and give ``scan_en`` a multicycle path, before the top can
be judged at placement.

Run top-place-2 made that change: the flow holds ``test_mode`` at 0 and gives
``scan_en`` eleven core cycles, the multicycle that its 10 ns test clock
allows. It was placed from the working tree that was then committed, on slice
views written from the placed slice of the same tree, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-1
     - top-place-2
   * - worst setup slack, SS
     - -408.3 ps
     - +29.7 ps
   * - total negative slack, SS
     - -198,082 ps
     - 0
   * - worst hold slack, FF, before the clock tree
     - +2.6 ps
     - +2.4 ps
   * - instances
     - 20,552
     - 21,268

The slices are timed by their placed-database views and the fakerams by a
typical-only view, so these top figures are estimates.

Run top-place-3 (430 x 286.74 um)
---------------------------------

At the grown floorplan (commit 7dff8e4, slices by views from the slice's
clock-tree database, an *estimate*) the top placed at -53.6 ps worst setup
and -136.2 ps total. Every failing path is a ready output gated by the
synchronized core reset (the fix of DR-8), from ``u_core_reset.stage2`` in the
east column to the west lookup pins and the south reachability pins::

   Startpoint: u_core_reset.stage2$_DFF_PN0_
   Endpoint: reach_ready (output port clocked by core_clk)
        2    5.3 1023.1   28.9  110.2 v _10088_/Y (OAI21x1_ASAP7_75t_L)
        3   12.7  194.1  108.2  218.4 ^ _10089_/Y (INVx8_ASAP7_75t_L)
                                436.5   data arrival time
                                382.0   data required time
                                -54.5   slack (VIOLATED)

   reach_ready -54.5, lk_req_ready[2] -31.8, [1] -27.4, [3] -25.0, [0] -2.9 ps

The one OAI21x1 drives the gating of every ready output across the die, with
1,023 ps of slew on placement parasitics, which placement repair left in
place. No register-to-register path fails (the worst is +77.4 ps). A copy of
the reset gating next to each port group, or a registered reset per group,
would remove these paths; neither is made yet.
