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

Full run on top-route-11
------------------------

``signoff run signoff/mtr_top.toml -j 12 --record`` (signoff 1.6d, no
``--only``) on top-route-11, whose detailed route ended after two
iterations with 6,002 markers (``top_cts.rst``), with the slices by
slice-route-11's routed views, in 27 minutes::

   SIGNOFF FAIL mtr_top (not signed off): 17 passed; failed: gatesim, equiv,
   rtl, crossings, routing, ir, drc, lvs, slack, clocks, electrical; open:
   levels; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup met in both modes at every corner; hold -23.8 ps at FF and
       -10.8 ps at TT on ``g_slice[2].u_slice/scan_out[3]`` to
       ``u_select.g_entry[61].entry_start_q[5]/SI`` (4 of 7,010 endpoints
       at FF), output hold -1.9 ps at FF on ``reg_ack``
   * - electrical
     - 271 pins over the 150 ps slew limit at SS (125 at TT, 117 at FF),
       worst the output ``scan_out[8]`` (714.0 ps) and ``lk_rsp_links[416]``
       (415.4 ps)
   * - clocks
     - port-register skew 45.7 ps at SS against 44.45 ps (6 of 897 port
       registers, earliest ``u_reach_intake.state_q[3]``)
   * - ir
     - static drop 2.73% on VDD (19.1 mV) and 3.51% on VSS (24.6 mV) against
       2%, both worst on a north slice
   * - routing, drc, lvs
     - 5,053 markers in 36 of 40 rule items; 16 of 19 deck rules fail on the
       301 of 1,505 windows sampled; 144 shorts, VDD to VSS among them: the
       unfinished route
   * - crossings
     - 91 crossings with no ``[[crossing]]`` entry: the register port's
       handshake, the two reset pins and the core reset brought to
       ``cfg_clk``, and the held request and read data
   * - equiv, rtl
     - 8 of 744 slice inputs (``g_slice[*].u_slice/scan_in[0]`` and ``[2]``)
       differ, rewired by the stitching; ``rtl`` also left
       ``u_reach_intake.ready_q`` unmatched beside three recoded state
       registers
   * - gatesim
     - every run passes on both netlists; the item fails only because the
       pending row for the final netlist is no longer needed
   * - levels
     - open: the slice's own run is OPEN
   * - bench, coverage, mutants, design, structure, placement, macros, grid,
       power, corners, parasitics, sdc, constrained, exceptions, goals
     - pass; power 293.5 mW

Three of the failures were the configuration's, not the layout's:

- ``signoff/mtr_top.toml`` now lists the six crossings of the register port
  (commit after 06de43d). ``--only crossings`` then passed 8 of 8 items.
- The slices' scan inputs are held at 0 in the functional comparison, as a
  slice reads none with ``scan_en`` at 0 (the slice's own ``equiv`` proves
  it). ``--only equiv`` then passed 6 of 6 items and ``--only rtl`` 6 of 6,
  ``u_reach_intake.ready_q`` matched.
- The pending row of ``gatesim`` is removed, and each failing check of the
  layout has its row in ``signoff/pending``.

The full run was then made again with those changes, on the same layout
(``signoff run signoff/mtr_top.toml -j 12 --record``)::

   SIGNOFF OPEN mtr_top (not signed off): 21 passed; open: routing, ir, drc,
   lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna,
   rebuilt, faults, record

Every open check is a row of ``signoff/pending``.
