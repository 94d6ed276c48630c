Top sign-off, first full run
============================

``signoff run signoff/mtr_top.toml`` (signoff 1.6d, no ``--only``) on the
RTL of commit 22a378f and the constraints of commit c0cf38a, with the top's
synthesized netlist of run top-route-3 and slice views from the slice's
clock-tree database (slice-route-6). The top had no routed database (its global
route overflows, ``top_cts.rst``), so every check that reads
``6_final.odb`` or ``6_final.gds`` could not run. Verdict lines::

   N/A   faults       no [[fault]] is listed for this run
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  bench        13 of 13 items passed, 141 s
   PASS  coverage     3 of 3 items passed, 137 s
   PASS  design       14 of 14 items passed, 12 s
   FAIL  gatesim      0 of 10 items passed, 174 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 731 s
   PASS  size         2 of 2 items passed, 10 s
   ERROR antenna      0 of 1 items passed, 0 s
   ERROR clocks       0 of 1 items passed, 0 s
   ERROR constrained  0 of 1 items passed, 0 s
   ERROR corners      5 of 6 items passed, 0 s
   ERROR crossings    0 of 1 items passed, 0 s
   ERROR drc          0 of 1 items passed, 0 s
   ERROR electrical   0 of 1 items passed, 0 s
   ERROR equiv        0 of 1 items passed, 10 s
   ERROR exceptions   0 of 1 items passed, 0 s
   ERROR grid         0 of 1 items passed, 0 s
   ERROR ir           0 of 1 items passed, 0 s
   ERROR levels       0 of 1 items passed, 0 s
   ERROR lvs          0 of 1 items passed, 0 s
   ERROR macros       0 of 1 items passed, 0 s
   ERROR parasitics   0 of 1 items passed, 0 s
   ERROR placement    0 of 1 items passed, 0 s
   ERROR power        0 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   ERROR routing      0 of 1 items passed, 0 s
   ERROR rtl          0 of 1 items passed, 0 s
   ERROR sdc          0 of 1 items passed, 0 s
   ERROR slack        0 of 1 items passed, 0 s
   ERROR structure    0 of 1 items passed, 0 s

   SIGNOFF FAIL mtr_top (not signed off): 7 passed; failed: gat ...

``gatesim`` (the bench on the synthesized netlist, each run from four
starting states: seeds 1 to 3 and all ones) failed all ten items. The logs
show two kinds of error, for example in ``test=reach``::

   ERROR reach cycle 1: lk_req_ready 0110 while core_rst_n is low      (seed 1)
   ERROR reach cycle 1: lk_req_ready 1111 while core_rst_n is low      (all ones)
   ERROR reach cycle 1903: dest_lost 0, expected 1 (destinations lost 81f676a48da495c2)

The first is the reset synchronizer's output, which in the gate models
takes its reset only at the first clock edge, so the ready outputs follow
the starting state for that cycle. The second is a status bit that depends
on the starting state: some register on the path to ``dest_lost`` is not
cleared by the core reset. Neither is diagnosed further in this pass. Both
call for RTL changes, so the RTL is not frozen.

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
