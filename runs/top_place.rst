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
