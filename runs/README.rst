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

``sizing.rst`` records the cell counts that set ``FOLD_WIDTH``.
