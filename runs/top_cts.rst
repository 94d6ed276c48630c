Top clock tree
==============

The top was placed at 430 x 286.74 um (commit 7dff8e4) with slice views
written from the slice's clock-tree database (``SLICE_VIEW_STAGE`` other than
6_final, by hand), so every figure here is an *estimate* until the views of
the routed slice are used.

Stock balancing of the slices
-----------------------------

With the slices' clock pins on the tree, the tree builder read the slices'
insertion delay from their timing models and balanced them through its macro
tree with delay buffers. The clock report (``make clock-report-top``) then
gave, at SS::

   clock_report level=mtr_top corner=SS clock=core_clk flops=3036 insertion_min_ps=631.3
     insertion_mean_ps=716.9 insertion_max_ps=797.5 skew_ps=166.2 srams=2 sram_early_ps=102.7
     blocks=4 block_early_ps=324.9

Hold repair then stopped::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 4782 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The worst endpoints were the top's input registers (``u_select.link_q[*]``
at -213 ps): with a minimum input delay of 0 at the registers' mean clock
arrival, which the specification fixes for the top's ports, every register
clocked late in a 166 ps spread needs its lateness in hold buffers.

Slices clocked by their insertion delay
---------------------------------------

``flow/common/block_clock.tcl`` takes the slices off the tree before it is
built and then clocks each slice pin from a buffer of its own, placed so that
the slice's registers (pin arrival plus the mean insertion that the slice's
views record, 342.9 ps at SS) meet the top's::

   block_clock: top registers 727.5 ps, slice pins 294.6 ps, slice insertion 342.9 ps, lag -90.0 ps
   block_clock: slice registers 18.7 ps after the top's

The top's own registers still arrive at about 700 ps on average, because the
builder balances the top's clock-gated branches against the free registers,
and hold repair still found 1,109 endpoints (worst -205 ps, again
``u_select.link_q[17]``) and inserted 4,688 buffers, far over the
specification's 8% of cell area, and hold still ended at -75.5 ps
(``u_reach_intake.ready_q``). Setup repair after the tree ended at
-1,041 ps, on paths from ``scan_en`` into the slices' ``scan_en`` pins,
which the flow leaves free so that shift paths get hold repair; in the
``func`` mode signoff holds ``scan_en`` at 0, and the shift mode runs at
10 ns, so these paths are the flow's own, and its multicycle on ``scan_en``
does not reach the slices' model arcs yet. Legalization passed.

Global route
------------

With the north and south pins on M7, the top's global route still ended 30
congestion iterations with 9,686 overflow, all of it over the north-east
slice between the register port's pins and the east column (M2 and M3
demand inside the slice's blockage). Repair after the route also buffered
those wires over the slice, where legalization failed (DPL-0036). The flow
stops at global routing until the register port's wires have a path: M7 is
the only free layer over the slice and runs vertically, so a pin over the
slice has no horizontal route east.

Not done
--------

The top's own skew was not reduced. The next step is the tree itself: the
clock-gated branches and the register tree need balancing without long delay
chains in their divergent parts, and the input registers of ``link_up`` and
``reach_*`` need to sit near the mean arrival that their port budgets count
from.
