Seventh pass
============

This machine came without the earlier build, so both levels were built again from the committed files:
the partition's flow by hand (``make flow-agg-finish FLOW_CORES=10``, 40 min), then ``make signoff
FLOW_CORES=8`` from commit 3056d49, which took the partition's flow as built and ran every later step.
That commit also changed two things: ``make signoff`` now runs the partition's two ECO rounds (6
threads) beside the top's flow (8 threads), and the top's ECO stage fixes the clock before the data
(``ECO_CLOCK_FIRST``, ``ECO_KEEP_CLOCK_WIRES`` in ``flow/mpe_tile/config.mk``). RTL frozen at fe59803.

Partition, rebuilt
------------------

.. list-table::
   :header-rows: 1

   * - variant
     - route, markers after each pass
     - setup (flow)
     - hold (flow)
     - slew pins
     - time, threads
   * - base
     - 12,371, 2,101, 1,630, 50, 7, 3, 3, 0
     - +31.0 ps
     - +5.4 ps
     - 28
     - 40 min, 10
   * - eco
     - 12,697, 2,154, 1,470, 27, 2, 1, 1, 0
     - -0.6 ps
     - -16.5 ps
     - 0
     - 46 min, 6
   * - eco2
     - 12,416, 2,036, 1,582, 32, 1, 1, 0
     - +11.0 ps
     - +2.8 ps
     - 0
     - 49 min, 6

The base route's marker counts follow the third pass's through its first six passes, and its final
report gives the same setup and hold. ``make signoff``'s sign-off run on eco2 (``agg_signoff``, 930 s,
``-j 4``) ended SIGNOFF PASS with 28 checks passed, setup +11.0 ps and hold +4.6 ps, the fifth pass's
figures. The partition comes out of a clean checkout as it did before.

Top's flow, rebuilt
-------------------

The top's flow took 94 min on 8 threads: synthesis to the tree in 11 min, global route in 21 min
without overflow, and detailed route in 58 min (12,186 markers after the first pass, then 1,811,
1,293, 21, 3, 3 and 0). The flow's final report gives setup +23.2 ps, hold -28.0 ps on 62
endpoints and 118 slew pins.

Read by ``signoff run signoff/mpe_tile.toml -D variant=base -D agg=base --only
parasitics,slack,electrical,clocks -j 4 --out build/signoff/tile_base_quick`` and by the own scripts
(``TILE_VARIANT=base AGG_VARIANT=base``):

=================================== ============= =============================================
figure                              limit         top, variant base
=================================== ============= =============================================
setup, SS, func                     0             +23.2 ps
hold, FF, func / shift              0             -23.1 ps (93 endpoints) / -18.8 ps (115)
data slew, SS                       0.32 ns       118 pins over, worst 0.670 ns
port skew, SS / TT / FF             55.6 ps       104.9 / 84.4 / 77.8 ps
flat setup, SS                      0             +23.24 ps
flat hold, FF, func / shift         0             -15.67 ps (179) / -17.49 ps (199)
flat insertion, SS                  595 ps        565.2 ps
flat skew, SS / FF                  100 ps        203.3 / 150.2 ps
=================================== ============= =============================================

The clock checks read the top's flops at a mean of 432.7 ps at SS (327.8 to 531.1 ps), on the
budget's 431.2 ps, but every partition bank 41 to 55 ps late and register file 3 45.8 ps early. The
tree stage budgets each partition pin against the top flops' mean as the placement estimate gives it:
476.4 ps there, 43.7 ps above the routed mean. The partition pins arrive at 206 to 208 ps against
their budget of 180.3 ps (inside the 30 ps tolerance), and the banks behind them follow. The tree
stage should budget against the routed mean of the budget file, or the ECO stage rebalance the pins;
neither was done in this pass.

ECO stage: clock before data
----------------------------

The sixth pass traced its top's misses to the ECO stage's order: clock buffers were sized and split
after the timing repairs, a clock twin was placed among its sinks, and the whole route gave every
clock net new wires. With ``ECO_CLOCK_FIRST`` the clock drivers are sized and split first and each
clock twin is placed beside its original; with ``ECO_KEEP_CLOCK_WIRES`` a clock net whose pins,
cells and neighbours are unchanged keeps its wires, where the rebuilt grid is unchanged. The partition
runs without either.

The first launch, inside ``make signoff``, stopped 55 s in:

.. code-block:: text

   worst slack max -22.17
   worst slack min -43.45
   [ERROR EST-0104] inconsistent parasitics state
   Error: eco_scan.tcl, 299 EST-0104

The clock step edits the database through odb, which leaves the estimator's nets stale, and the
resizer's next call refuses that state. The stage now estimates again and reads the extraction over
the estimate after the clock step (commit 357eab7). ``make signoff`` went on after the failure:
``tile_eco2`` (the same error), the partition's sign-off run above, and the steps after it, which
failed on the missing top ECO rounds. It ended ``signoff: 11 passed, 8 failed``:

.. code-block:: text

   PASS agg_flow                     8s
   PASS agg_views                   67s
   PASS tile_flow                 5656s
   PASS agg_eco                   2752s
   PASS agg_eco2                  2939s
   PASS agg_eco2_views              73s
   FAIL tile_eco                    55s
   FAIL tile_eco2                   62s
   PASS agg_signoff                930s
   FAIL tile_signoff               441s
   PASS agg_floorplan                6s
   PASS tile_floorplan               4s
   PASS agg_layout                  17s
   FAIL tile_layout                  0s
   FAIL flat_timing                 12s
   FAIL clock_checks                 6s
   FAIL scan_shift                   1s
   PASS four_state                   9s

The second launch, by hand (``make flow-tile-eco AGG_VARIANT=eco2 FLOW_CORES=8``), got past the
repairs but was stopped by hand in its route after about half an hour: the clock step had sized or split 40
clock drivers (37 splits) and setup read -22.2 ps after it, against +23.2 ps before, and the setup
repair left -16.3 ps. The step measured every input pin on a clock net against 60 ps at SS, clock
gates' and tree buffers' inputs too (``u_update/_5811_/CLK``, a clock gate at the end of a 36 fF
leaf wire, at 136 ps), while sign-off's clock slew reads the clock pins of registers and macros and
found at most 38.8 ps at TT on this top. At the top the step now reads only pins for which the timer
gives ``is_register_clock`` (flops, SRAMs and partition pins), ``ECO_CLOCK_SLEW_PINS = register``.

The third launch (commit 357eab7) left the clock alone: no register or macro clock pin was over
its limit, setup stayed at +23.24 ps, hold was repaired from -28.46 to +10.01 ps, and the data slew
step sized the repair buffers over 288 ps. Of 540 new cells and 598 new or re-mastered ones, 795
clock nets kept their wires. The route then stalled:

============================== ===== ===== ===== === === === === ===
pass                           1     2     3     4   5   6   7   8
============================== ===== ===== ===== === === === === ===
markers                        16399 1900  1231  388 361 361 361 361
============================== ===== ===== ===== === === === === ===

A net that keeps its wires has no guides, and the router does not move it, as in the fourth pass's
incremental route; the markers were not read, since the router writes its report only at the end. The
run was stopped by hand after an hour, and the top now routes its clock nets again with the rest
(``ECO_KEEP_CLOCK_WIRES = 0``, commit ea2261d).

The fourth launch routed clean (12,297 markers after the first pass, then 1,584, 1,085, 19, 1, 1 and
0; an hour on 8 threads) and wrote its GDS. Read by ``signoff run signoff/mpe_tile.toml -D variant=eco
-D agg=eco2 --only parasitics,slack,electrical,clocks -j 3 --out build/signoff/tile_eco_quick`` and by
the own scripts (``TILE_VARIANT=eco AGG_VARIANT=eco2``):

=================================== ============= ============================ ============================
figure                              limit         base                         eco (first round)
=================================== ============= ============================ ============================
setup, SS (flow's final report)     0             +23.2 ps                     +19.1 ps
hold, FF, func / shift (sign-off)   0             -23.1 / -18.8 ps             -27.7 (118) / -29.5 ps (118)
data slew, SS (sign-off)            0.32 ns       118 pins, 0.670 ns           58 pins, 0.613 ns
port skew, SS (sign-off)            55.6 ps       104.9 ps                     108.8 ps (105 over)
flat setup, SS                      0             +23.24 ps                    +14.62 ps
flat hold, FF, func / shift         0             -15.67 / -17.49 ps           -36.00 (175) / -37.85 ps (211)
flat skew, SS / FF                  100 ps        203.3 / 150.2 ps             206.9 / 180.8 ps
=================================== ============= ============================ ============================

The repairs had met hold with 10 ps to spare on the flow's extraction; routed whole, with every clock
net rewired, hold is short again, worst on ``u_agg3/rb_data`` into ``u_readback/vec_sums``. The
layout check passes (hold buffers 5.60% of standard-cell area) and the scan shift passes 25 of 25
chains. The second round (``make flow-tile-eco2``) was started at the end of the pass.

Not run in this pass
--------------------

- The top's second ECO round, and the top's whole sign-off run on any variant of this build.
- A whole sign-off run on the top's flow result: only parasitics, slack, electrical and clocks.
- The clock balance stage, and any fix of the partition pins' budget in the tree stage.

Mutant proofs
-------------

All five of the top's surviving mutants are now proved to change no output of the unit they sit in
(``make formal-mutants``, about 2 min, in CI):

- the adder's stage-one hold path and enable (28, 109) and the lane's product load (94), by
  k-induction on a miter of two lanes. The lane proof assumes the P4 to P6 valid pattern and two rules
  on ``use_sum`` and ``p3_forward``, which a PDR proof on the whole partition shows to hold for any
  input;
- the ready queue's early done flag (5), by PDR on a miter of two queues. It assumes equal done counts
  in the four partitions, and a proof on two partitions fed one control stream with different data
  shows that their done and credit pulses are equal;
- the write clock of count register file 1 inverted (19), in three parts: the mutated macro against
  the original, one solver step per clock edge, returns the same word except for a read of the row
  written on that edge; a miter of the two count units with their macros cut and tied by that relation
  gives equal outputs; and a contract proof on the ingress and count units shows the pop rule that the
  miter assumes.

Some steps are argued from the RTL and not checked by a tool: that the rest of the partition reads
the lane's sum only where the miter compares it, that the broadcast keeps the four done counts equal,
that the count macros' pins change only at rising edges, and that the macro relation may stand in for
the macros in the count miter. ``make formal-mutants-bad`` shows each proof ending in a
counterexample on a patch that changes an output (1 to 76 s). The signoff command still counts the
mutants as survivors, since it reads only its own proofs.

The partition's survivors 3 (``hit[39]`` stuck at 1 in the combining buffer) and 109 (a bank-0
``bank_ce`` term stuck at 1) are undecided. A search over the partition with the top's credit and
spacing rules found at most six valid buffer entries in 39 cycles, never entry 7. For 109, a PDR
check that every use of bank-0 read data follows a bank-0 read in the cycle before, under the
partition interface's rules, ran 15 minutes without a verdict; the harness is not kept.
