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
be judged at placement. That run has not been made.
