Slice placement at 889 ps
=========================

Run slice-place-1 took ``mtr_slice`` at ``FOLD_WIDTH`` = 64 through synthesis,
floorplan, scan flip-flop swap, global placement, timing repair and detailed
placement with ``make slice-place`` (eight threads), on the RTL of commit
c08d6d8. Timing is the flow's, at SS with placement parasitics, 27 ps of setup
uncertainty and the slice's port budgets of 533 ps.

The worst paths all start at ``scan_en``, which the flow leaves free in the
``func`` mode so that shift paths get hold repair. It fans out to 2,153 scan
flip-flops through a buffer tree::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: update_link[4]$_DFF_P_
      533.400  533.400 v input external delay
       44.087  579.992 v input64/Y (BUFx12_ASAP7_75t_R)
       82.775  662.767 v place14934/Y (BUFx6f_ASAP7_75t_L)
       68.660  731.427 v place14933/Y (BUFx5_ASAP7_75t_L)
       79.879  811.305 v place14931/Y (BUFx5_ASAP7_75t_L)
      801.415   data required time
      -14.778   slack (VIOLATED)

No register-to-register path fails: the clock's minimum period is 903.8 ps
only because of the ``scan_en`` input budget. ``signoff`` times ``scan_en``
held at 0 in the ``func`` mode, so these paths do not exist there. In the
``shift`` mode the period is 10 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup slack, SS
     - -14.8 ps
   * - total negative slack, SS
     - -700.6 ps
   * - worst hold slack, FF, before the clock tree
     - -10.7 ps
   * - instances
     - 26,551
   * - standard-cell area
     - 3,121 um2
   * - core
     - 129.5 x 94.5 um, macros 7,022 um2, 59.8% of the rest after repair

Run slice-place-2 is the CI run of commit 4f8b224, with the fold written as
loops and the register-port fixes, from a clean clone. Synthesis gave 20,488
cells. The ``scan_en`` paths no longer fail, and the worst path is the
read-back version register in ``mtr_sweep``:

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-place-1
     - slice-place-2
   * - worst setup slack, SS
     - -14.8 ps
     - +14.9 ps
   * - total negative slack, SS
     - -700.6 ps
     - 0
   * - worst hold slack, FF, before the clock tree
     - -10.7 ps
     - -12.4 ps
   * - instances
     - 26,551
     - 25,994
   * - standard-cell area
     - 3,121 um2
     - 3,054 um2

The floorplan check of that run passed: starting utilization 49.9% (target
47 +- 3), 57.4% after placement, routing on M2 to M6, supply pins on M6, 319
pins on the south edge on M5, six SRAMs at the north edge with two mirrored,
and four scan chains of 538 flip-flops each.

Not checked in these runs: the clock tree, routing and anything after them.
The fold was rewritten as loops after this run (commit 8be14cc) to make the
bench build, which changes its netlist structure but not its logic. The CI run
repeats the placement on each landing.
