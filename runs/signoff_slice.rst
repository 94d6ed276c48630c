Slice sign-off, first full run
==============================

``signoff run signoff/mtr_slice.toml --record`` (signoff 1.6d, no
``--only``) on the RTL of commit 22a378f and the constraints of commit
c0cf38a, with the slice's synthesized netlist of run slice-route-6. The slice
had no routed database (its detailed route did not converge,
``slice_route.rst``), so every check that reads ``6_final.odb`` or
``6_final.gds`` could not run. Verdict lines::

   N/A   faults       no [[fault]] is listed for this run
   N/A   frozen       the configuration freezes nothing
   N/A   goals        no [[goal]] has a bound
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   record       7 figures were written to runs/signoff.csv, not compared
   PASS  bench        12 of 12 items passed, 96 s
   PASS  coverage     3 of 3 items passed, 114 s
   PASS  design       14 of 14 items passed, 13 s
   FAIL  gatesim      0 of 10 items passed, 140 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 262 s
   PASS  size         2 of 2 items passed, 12 s
   ERROR antenna      0 of 1 items passed, 0 s
   ERROR clocks       0 of 1 items passed, 0 s
   ERROR constrained  0 of 1 items passed, 0 s
   ERROR corners      5 of 6 items passed, 0 s
   ERROR crossings    0 of 1 items passed, 0 s
   ERROR drc          0 of 1 items passed, 0 s
   ERROR electrical   0 of 1 items passed, 0 s
   ERROR equiv        0 of 1 items passed, 12 s
   ERROR exceptions   0 of 1 items passed, 0 s
   ERROR grid         0 of 1 items passed, 0 s
   ERROR ir           0 of 1 items passed, 0 s
   ERROR lvs          0 of 1 items passed, 0 s
   ERROR macros       0 of 1 items passed, 0 s
   ERROR parasitics   0 of 1 items passed, 0 s
   ERROR placement    0 of 1 items passed, 0 s
   ERROR power        0 of 1 items passed, 0 s
   ERROR routing      0 of 1 items passed, 0 s
   ERROR rtl          0 of 1 items passed, 0 s
   ERROR sdc          0 of 1 items passed, 0 s
   ERROR slack        0 of 1 items passed, 0 s
   ERROR structure    0 of 1 items passed, 0 s

``gatesim`` (the top's bench with this slice's synthesized netlist in each
slice, each run from four starting states) failed all ten items. The errors
of ``test=workload``::

   ERROR workload cycle 1: port 3 response without an accepted request      (seed 1)
   ERROR workload cycle 1: lk_req_ready 1111 while core_rst_n is low        (all ones)
   ERROR workload cycle 10: reg_ack 1 during cfg_rst_n                      (seed 3)
   ERROR workload cycle 2823: dest_lost 0, expected 1 (destinations lost 6ebbbd5989da21d3)

The outputs that the bench requires quiet during a reset follow the starting
state until the first clock edge of the reset (the slice resets
synchronously, and the reset synchronizers' flops take their reset at that
edge in the gate models), and ``dest_lost``, from the top's own logic,
depends on the starting state. These call for RTL
changes: the outputs concerned gated by the reset pins themselves, and the
register behind ``dest_lost`` found and cleared by the reset. The
``record`` check wrote the run's figures to ``runs/signoff.csv``.

gatesim after the bench fix
---------------------------

The diagnosis above was wrong: the RTL needed no change. The same failures
came up on the RTL with Verilator's random initialization
(``+verilator+rand+reset+2``), and all three causes were in the bench or in
assertions:

* The bench's monitors ran on each clock's first value at time 0 (a falling
  edge from a random start of 1), before any rising edge had let the
  synchronizers take the reset, which was low from time 0.
* ``expected_lost_events``, a bench variable, was never cleared before the
  first repair, so its random start value was expected as lost destinations.
* The sweep's two assertions fired at the first edge, before the reset
  reached the slice.

Commit 1cfe0f5 judges each side from the falling edge after its clock's
second rising edge, clears the variable, and lets the assertions wait until
a reset has been seen. ``scripts/run_bench.sh`` now runs every entry from
zeros, from ones and from a random state (27 runs, all pass).
``signoff run ... --only bench,gatesim`` then passed 9 of 10 items: every run
on the synthesized netlist, from all four starts. The final netlist's item
cannot run until there is a ``6_final.odb``.

Full run on the routed slice
----------------------------

``signoff run signoff/mtr_slice.toml -j 4 --record`` (signoff 1.6d, no
``--only``) on run slice-route-10, with the bench of commit 066dfef. It took
20.5 minutes. Verdict::

   SIGNOFF FAIL mtr_slice (not signed off): 22 passed; failed: gatesim,
   routing, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -85.85 ps at SS in ``func`` (78 of 5,107 endpoints, -1,798 ps
       in all), +132.3 ps at TT, +177.0 ps at FF; hold -10.2 ps at FF and
       -1.1 ps at TT (``acc_wdata[15]`` to ``u_sweep.access_wdata_q[15]``),
       +2.6 ps at SS; ``shift`` meets setup by 3.69 ns and has the same hold
       misses
   * - electrical
     - 969 pins over the 150 ps slew limit at SS, 101 at TT, 73 at FF
       (worst ``_34754_/A2``, 316.6 ps at SS)
   * - clocks
     - clock-pin slew 159.6 ps at TT against 60 ps (28 of 2,199 pins,
       worst ``u_sweep.g_slot[0].data[94]``); skew 98.6 ps, latency 331.9 ps
       at SS
   * - routing
     - one M4 spacing marker at (96.52, 102.74) um, between
       ``u_member1.u_ram`` and ``u_member0.rdata[0]``
   * - gatesim
     - every run passes on both netlists; the item fails only because the
       pending row for the final netlist is no longer needed
   * - drc, lvs, equiv, ir, power, crossings, constrained, sdc, exceptions
     - pass; static drop 1.56 mV (0.22%) with ideal supplies on the slice's
       M6 pins, power 69.0 mW (65.0 mW of it in the SRAMs)
   * - mutants, coverage, bench
     - pass (93.3% of all mutants, 100% of control mutants, 100% of lines
       and branches)

The setup misses, the slews and the clock-pin slews come from the clock
gates' place in the tree (``slice_route.rst``). The hold misses at FF are
two port paths of 10 ps or less.

Full run on slice-route-11
--------------------------

``signoff run signoff/mtr_slice.toml -j 7 --record`` (signoff 1.6d, no
``--only``) on slice-route-11, the same build as slice-route-10 made again
on a new machine from commit 678ced4, in 14 minutes::

   SIGNOFF OPEN mtr_slice (not signed off): 23 passed; open: routing, slack,
   clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
   goals, faults, record

Every figure of the table above came out the same, and each open check is
one of the rows of ``signoff/pending``. ``gatesim`` now passes (18 of 18
items) with no pending row, the final netlist's item among them. ``make
check-targets-slice`` failed on utilization (15.0%) and clock-net
transition (211.4 ps), and ``make clock-report-slice`` passed (SRAM clock
lead 54.4 ps at FF, hold on the SRAM pins +39.4 ps).
