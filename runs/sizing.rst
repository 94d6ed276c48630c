Sizing and FOLD_WIDTH
=====================

The plan sizes the slice at 22,000 cells and the top at 15,000 cells of its
own, about 103,000 placed in all. ``FOLD_WIDTH`` (members folded per cycle,
accepted 32 to 64) moves the slice most, so it was set from the first
synthesis of each level at the SS corner.

Counts
------

.. list-table::
   :header-rows: 1

   * - Level
     - ``FOLD_WIDTH``
     - Cells after synthesis
     - Flip-flops
     - Source
   * - ``mtr_slice``
     - 64
     - 20,417
     - 2,153
     - ``make slice-synth``, ``synth_stat.txt`` (LVT and RVT, macros
       excluded from the count)
   * - ``mtr_slice``
     - 32
     - about 17,700
     -
     - Yosys with the same cells, per unit, outside the flow
   * - ``mtr_top``
     -
     - 10,718
     - 3,136
     - Yosys with the slices and SRAMs as black boxes, before scan

Per unit at 64, from the same Yosys runs: ``mtr_fold`` 8,258,
``mtr_version_array`` 4,214, ``mtr_sweep`` 2,939, ``mtr_slice_lookup`` 1,980,
``mtr_pick_shadow`` 1,869. At 32 the fold is 6,537 cells.

Choice
------

``FOLD_WIDTH`` stays at 64. It is the value nearest the planned 22,000 slice
cells (20,417 against about 17,700 at 32), and it keeps the repair bound at
about 790 cycles from an idle engine instead of about 1,300. The version array
is larger than its planned 1,500 cells because each of its three read ports
is a 256-to-1 multiplexer per half. Scan replaces flip-flops in place and
timing repair adds buffers, so the placed slice has 26,474 instances,
including taps.

The top's own logic is 10,718 cells before scan, against the planned 15,000.
It is below the plan because the pick table and mask reads use one-hot selects
that map to few cells. Nothing was added or removed to move either count
toward the plan.
