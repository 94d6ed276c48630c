Slice clock tree trials
=======================

The trials ran ``cts.tcl`` on a copy of the placed slice of commit 6bd678e
(130 x 95 um, before the access-port register), with the flow's settings
changed one step at a time. The last step is the flow of commit b55a4aa.

Failure
-------

With the stock tree, hold repair stopped detailed placement::

   [INFO RSZ-0046] Found 630 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1321 hold buffers.
   [INFO DPL-0034] Detailed placement failed on the following 67 instances:
   [ERROR DPL-0036] Detailed placement failed.

Three causes were read off the paths before repair:

- The tree builder gave the SRAM clock pins a tree of their own, so their
  clock arrived with the registers' or later, and every SRAM input pin needed
  the fakeram's 50 ps of hold from buffers.
- The chains were stitched by place before the tree existed. Most shift
  steps crossed between clock leaves, and between gated and free branches,
  so 148 scan inputs missed hold at SS, by up to 53 ps.
- Input hold counted from a minimum input delay of 0 at the mean clock
  arrival, so every late input register in the south strip needed buffers
  (458 of the 829 hold buffers of one trial lay in the lowest 10 um).

The clock port's own driver (BUFx4, from the port budget) also drove the wire
to the root buffer in the middle of the block at 120 ps of slew.

Fixes
-----

- ``flow/common/pre_cts.tcl`` buffers each clock port at its pin and takes the
  SRAM clock pins off the clock net.
- ``flow/common/sram_clock.tcl`` (from ``post_cts.tcl``) drives each SRAM
  clock pin from a BUFx12f of its own, fed from the tree net that, measured,
  lands nearest 100 ps (SS) ahead of the registers' mean clock arrival.
- ``flow/common/scan_reorder.tcl`` reorders every chain segment after the
  tree so that flops of one clock leaf follow each other, keeping each
  segment's first input and last flop.
- The slice's inputs, each driven from a top register, have a 20 ps minimum
  delay, the hold margin of repair is 5 ps, and clock wires are estimated on
  M5.

Results
-------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Hold endpoints
     - Hold buffers
     - Legalized
   * - 3
     - port buffer, SRAMs taken off the tree
     - 630
     - 1,321
     - no (67 cells)
   * - 4
     - smaller clusters, ``-balance_levels``
     - 744
     - -
     - stopped
   * - 5
     - chains reordered by leaf
     - 374
     - 829
     - no (35 cells)
   * - 6
     - 20 ps input minimum, 5 ps margin, SRAM nets chosen by prediction
     - 591
     - 943
     - no (1 cell)
   * - 7
     - SRAM nets chosen by measurement
     - 297
     - 410
     - yes

In trial 6 the predicted SRAM nets landed up to 125 ps late, so the SRAM
inputs needed buffers again. Measuring the best few nets for each SRAM put all
six within 9 ps of the target in trial 7. After trial 7's repair, setup was
+0.1 ps and hold +5.0 ps at the flow's corners. The clock report
(``make clock-report-slice``) on that database, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion min / mean / max (ps)
     - Skew (ps)
     - SRAM clock lead (ps)
   * - SS
     - 334.6 / 365.2 / 429.3
     - 94.6
     - 99.2
   * - FF
     - 213.3 / 237.9 / 283.7
     - 70.3
     - 57.0 (45 needed)

The skew is high: the tree builder balances the nine clock-gated branches
against the free registers with delay buffers, which it does coarsely. It was
not improved here and stays a weakness.

The same flow on the slice with the registered access port (commit b55a4aa)
found 333 hold endpoints and inserted 817 buffers, and three cells in a full
channel could not be legalized within the default 100 rows. Detailed
placement after repair now may move a cell up to 400 rows, and that database
legalized. Its global route is in ``slice_route.rst``.

Layout
------

``slice_cts.png`` (made by ``scripts/layout_image.py`` from the slice's
clock-tree database at 170 x 115 um, commit a5ee0de) shows the macro row
along the north edge, the cells packed into the centre channel and the
south strip west of the member column, and the east pin channel nearly
empty. The read buses of the two east SRAMs therefore cross the member
column to reach their logic, which is where global routing overflows.

.. image:: slice_cts.png

Third pass: the sweep vector's clock gate
-----------------------------------------

After the slice's tree of slice-route-3 (commit 7d2a35e), setup repair ended
at -52.8 ps, worst on a clock-gating check. With placement parasitics::

   Startpoint: u_sweep.entry_refold[0]$_SDFFE_PN0P_
   Endpoint: u_sweep.u_vector_gate.u_icg
             (rising clock gating-check end-point clocked by core_clk)
                         447.7  447.7   clock network delay (propagated)
                                974.4   data arrival time
                          95.4  984.4   clock network delay (propagated)
                                -75.5   slack (VIOLATED)

The gate sits near the root, 350 ps ahead of the registers that compute its
enable through ``busy_next``. The RTL (commit 22a378f) now runs the gate
while the sweep is busy, from registers only, and holds the vector's
registers until the sweep's last cycle, which gives the same values cycle by
cycle. The next tree (slice-route-4) ended setup repair at +0.1 ps and hold
at +5.1 ps with 566 hold buffers, and slice-route-5 at +0.3 ps and +5.0 ps
with 400.
