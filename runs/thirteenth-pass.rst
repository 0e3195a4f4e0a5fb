Thirteenth pass
===============

This pass changed the register block after the RTL freeze and began to lay the top out again. The
machine came without a build, so the partition had to be rebuilt too, and its flow took about twice
as long as in the twelfth pass (82 min against 40 min at 10 threads). The new top's flow result was
routed clean, but its ECO round and the sign-off runs did not fit in the pass.

Register read across a core reset
---------------------------------

New cases of the ``core_reset`` run read WEIGHT[228] (row 114, half 0 = 0x5a5a553a) with ``rst_n``
falling 20 to 110 ``clk`` cycles after ``reg_req``, for 3 or 4 cycles and for 12 or 40 to 60 cycles,
and read CTRL with WSET set, the reset falling 20 to 85 cycles after the request for 40 to 60 cycles.
On the register block of the freeze the run failed::

   ERROR core_reset cycle 74441 [weight_read_across_reset]: read of 8e4 with rst_n low 53 cycles after reg_req for 4 cycles: 00000000, expected 5a5a553a
   reads of 8e4 across a core reset: 21 returned 00000000
   BENCH FAIL core_reset: 21 errors

and, with the weight cases left out, on CTRL::

   ERROR core_reset cycle 79175 [ctrl_read_across_reset]: read of 000 with rst_n low 52 cycles after reg_req for 52 cycles: acknowledged in reset with 00000000, not the 00000001 read before the reset

The core reset cleared ``core_done`` and ``core_rdata``. The done level of the read performed before
the reset was already in the ``reg_clk`` synchronizer and still raised ``reg_ack``, which then took
the cleared data, or data that the access restarted after the reset was rewriting. The request
synchronizer, ``core_done`` and ``core_rdata`` now lie outside the core reset, and a new access
starts only after the done level has fallen (commit fb1c5ab). On that RTL::

   reads of 000 across a core reset: 9 returned 00000000
   reads of 000 across a core reset: 47 returned 00000001
   reads of 8e4 across a core reset: 62 returned 5a5a553a
   reads of 000 across a core reset: 43 of 56 acknowledged in reset
   reads of 8e4 across a core reset: 11 of 62 acknowledged in reset
   BENCH PASS

The nine CTRL reads that returned 0 were performed again after the reset, which cleared WSET. The
bench checks the value of an acknowledge that rises in reset, and that it rises within four
``reg_clk`` cycles of ``rst_n`` falling; an acknowledge just after the reset ends may carry either
value and is not told apart.

``signoff run signoff/mpe_tile.toml --only design,bench,coverage,mutants`` on commit 335c739 and the
same on ``signoff/mpe_agg.toml`` both pass (four checks). The top's survivors are the five of the
twelfth pass, the partition's the two (3 and 109). ``make xcheck`` passes (25,238 cycles after
reset).

Edge rate in random order
-------------------------

The ``random`` run now also sends one permutation of the 1,024 nodes three times, with every expected
count at 0xFFFF so that no round completes, the router's share of the credit loop at 4 cycles::

   FIGURE edges_per_kcycle_random_order 993.9
   FIGURE credit_stall_cycles_random_order 19

Two other permutations, made with other generator seeds and not committed, gave 991.9 (25 cycles)
and 996.4 (11 cycles). The stalls follow two or three messages in a row to one bank. The miss is
listed in ``signoff/pending``; its cause is the partition's entry reserve (plan, Accumulation).

Layout
------

``make flow-agg-finish FLOW_CORES=10`` from a clean checkout, then the partition views, then the
top's flow from synthesis at 8 threads beside the partition's ECO rounds at 6, as ``make signoff``
runs them:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time, threads
   * - partition base
     - routed with the twelfth pass's markers after each pass (12,371, 2,101, 1,630, 50, 7, 3, 3,
       0); detailed route 56 min 46 s; no setup or hold violation in the flow's final report
     - 82 min, 10
   * - partition views (base)
     - written; the abstract keeps its whole-die obstructions on M1 to M6
     - 2 min
   * - partition eco (first ECO round)
     - routed with the twelfth pass's markers after each pass (12,697, 2,154, 1,470, 27, 2, 1, 1, 0)
     - 113 min, 6
   * - partition eco2
     - 12,416 markers after the first pass, as in the twelfth pass; still routing when the pass ended,
       no database
     - over 125 min, 6 (2,036 markers after its second pass)
   * - top base, from synthesis
     - global route repaired to setup -7.4 ps, TNS -5.8 ns on estimated wires (u_update lanes);
       detailed route 12,688 and 1,613 markers after its first two passes (the twelfth pass's top:
       12,186 and 1,811); route ended clean after seven passes (12,688, 1,613, 1,268, 36, 1, 1, 0; detailed route 2 h 29 min); the flow's final report on extracted parasitics: worst setup slack +2.05 ps, 16 hold violations at the flow's corner, not read further
     - about 240 min, 8

Every step took about twice as long as on the twelfth pass's machine, so the top's ECO round, the
sign-off runs at both levels and the own checks on a top of the head's RTL could not be made in this
pass. The partition's rounds came out exactly as before, so its sign-off of the twelfth pass stands for
its layout. The next pass continues from the top's flow result (``make flow-tile-eco``, then both
sign-off runs with ``--record``, flat timing, clock checks, scan shift, layout check, picture and
``make flow-tile-views``), or runs ``make signoff`` from a clean checkout if the build is gone.

Tile views and hand-off variants
--------------------------------

``make flow-tile-views`` (tile abstract and Liberty at SS and FF from the hand-off database) and its
use in ``make handoff`` were written in this pass but not yet run, for want of a routed top of the
head's RTL. The hand-off variants moved to ``signoff/handoff.toml``, which both sign-off configurations
include; a trial run with ``-D agg=eco`` and with ``-D variant=base`` on the partition's configuration
showed that the defaults and the overrides reach the file paths. ``make flow-tile-synth-ci`` and
``signoff run signoff/mpe_tile.toml --early`` on its netlist pass on the head (4 checks, 10 exceptions).
