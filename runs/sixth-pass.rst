Sixth pass
==========

The build of the fifth pass survived on this machine, so this pass ran the top's second ECO round
(variant eco2) against the signed-off partition, and beside it the clock balance stage and an ECO round
on it (variant balanced), both from the top's first ECO round (variant eco). RTL frozen at fe59803; flow
as of commits 6f1124c and 63990ac. The two top rounds shared the machine's 15 cores (8 and 7 threads).

Partition views of variant eco2
-------------------------------

``make flow-agg-views AGG_VIEWS_VARIANT=eco2 FLOW_CORES=4`` wrote the partition's abstract and its
Liberty for each corner, one session a corner (``flow/views.tcl`` refuses more than one), in about two
minutes. The clock-to-output of ``rb_data`` at the smallest load reads 361.4 ps (slow), 219.2 ps (fast)
and 271.1 ps (typical), within 0.4 ps of the first round's views. The top's two rounds of this pass
read these views and the partition's eco2 GDS.

ECO stage: buffers without a sink
---------------------------------

The top's first round had left 15 buffers (``wire1827`` to ``wire11995``, all BUFx24) whose output net
reaches no pin, which stopped flat timing and clock checks on that round (fifth pass). The stage now
takes out each buffer or inverter whose output net has no sink and no port, with that net, before its
repairs (commit 6f1124c). Its first launch also took out the clock tree builder's dummy loads
(``clkload195`` and on), which have no output net at all, and was stopped by hand within five minutes,
before its repairs; those cells now stay. The balanced round then stopped on a twin that took the name
of a removed buffer (``eco_split_8``) and so counted as an old cell with no recorded master; a removed
cell's name now leaves the list of old cells (commit 63990ac). The second launch of each round removed
15 (eco2) and 26 (balanced) such buffers; flat timing and clock checks now run on the top's ECO rounds.

Second ECO round at the top (variant eco2)
------------------------------------------

``make flow-tile-eco2 AGG_VARIANT=eco2 FLOW_CORES=8`` (the first round's GDS held as old with ``-o``),
on the first round's database and extraction:

- supply grid rebuilt (4,572 rail shapes and vias on M1 and M2 kept, none added);
- design repair 35 buffers in 91 nets; setup -20.67 to +10.26 ps (57 cells sized up, pins swapped on
  56); hold -105.36 to +10.03 ps (826 endpoints, 75 hold buffers);
- then the slew step sized or split the drivers over their limit on the routed parasitics, among them
  clock buffers of the read-back and ``clk_regs`` trees (``clkbuf_1_0_0_u_readback/_0547_`` at
  152.5 ps, BUFx12 to BUFx16f; ``clkbuf_3_2_0_clk_regs`` at 77.7 ps, BUFx24, split); 21 splits;
- 1,032 new cells; global route without overflow; detailed route 13,134 markers after its first pass,
  then 1,675, 1,206, 51, 2, 1, 1 and 0 (2 h 34 min on 8 threads, beside the balanced round).

``signoff run signoff/mpe_tile.toml -D variant=eco2 -D agg=eco2 --only
parasitics,slack,electrical,clocks -j 4 --out build/signoff/tile_eco2_quick`` (about 10 minutes):
``parasitics`` passes; ``slack``, ``electrical`` and ``clocks`` fail. The flow's own final report
gives the same worst setup and hold figures.

Clock balance stage and its ECO round (variant balanced)
--------------------------------------------------------

The balance stage now starts from the top's first ECO round (``TILE_BALANCE_FROM``, commit 6f1124c).
``make flow-tile-balanced AGG_VARIANT=eco2 FLOW_CORES=7`` read the first round's leaves from 425.2 to
619.5 ps at SS (target 477.2 ps, window 432.2 to 522.2 ps). Three rounds moved 45 leaves up their
chains and added 78 delay buffers; after the first round the leaves read 353.8 to 548.9 ps and after
the second 377.5 to 548.9 ps. Twelve gated leaves of lane 1 of the update engine and of ``u_update``'s
clock gates (543.6 to 548.9 ps) had no earlier net within reach and stayed late. Setup went from
-20.67 to -99.22 ps and hold from -105.36 to -54.33 ps (on the routed parasitics, estimates for the
changed nets). The ECO stage on it: setup -100.78 to +10.60 ps (79 cells sized up, pins swapped on
64), hold -46.68 to +10.02 ps (672 endpoints, 30 hold buffers), 14 splits, 510 new cells; global route
without overflow; detailed route 12,277 markers after its first pass, then 1,748, 1,096, 45, 9, 9 and
0 (2 h 50 min on 7 threads).

Results
-------

Sign-off figures from the runs named above (``--only`` runs for both variants; the whole run on eco2
below); flat timing and clock checks from ``make flat-timing`` and ``make clock-checks`` with
``TILE_VARIANT=eco2 AGG_VARIANT=eco2 FLAT_RUN=eco2``, all four sessions complete.

=============================== ============= ============================ ============================ ============================
figure                          limit         first round (eco)            second round (eco2)          balanced
=============================== ============= ============================ ============================ ============================
setup, SS, func                 0             -20.7 ps (18 endpoints)      -74.9 ps (114)               -96.5 ps (109)
hold, SS / TT / FF, func        0             -95.3 / -103.3 / -105.4 ps   -56.0 / -54.8 / -55.2 ps     -56.9 / -61.0 / -64.8 ps
hold endpoints at FF, func                    352                          199                          322
data slew over 0.32 ns, SS      none          80 pins, 0.757 ns            61 pins, 0.703 ns            68 pins, 0.769 ns
port skew, SS                   55.6 ps       130.6 ps                     110.4 ps (83 registers over) 91.0 ps (84 over)
flat setup / hold FF, func      0             did not run                  -74.92 / -55.16 ps           not run
flat clk skew, SS / FF          100 ps        did not run                  233.3 / 172.3 ps             not run
=============================== ============= ============================ ============================ ============================

Both rounds' repairs had met setup and hold with 10 ps to spare on the first round's extraction; the
routed result missed both again. Two causes were read in the paths and the extraction:

- The slew step runs after the timing repairs and sizes or splits clock buffers, whose new arrivals
  the repairs never saw. A split twin stands at the middle of the sinks it takes, so its input wire
  runs from the parent's net to there: ``clknet_0_clk_regs``, the root net of the register block's
  tree, went from 5.4 fF (grid) and 9.8 fF (eco) to 27.8 fF in eco2, with 47.7 ps of wire delay and
  147 ps of slew at the twin ``eco_split_39``, whose output feeds ``clkbuf_2_2_0_clk_regs``.
- Routed whole, every clock net takes new wires in each round. The worst hold path in eco2,
  ``u_update/operand_cycle[0]`` to ``product_cycle[0]``, is launched behind a clock gate on clk leaf 9
  at 405.9 ps and captured from the ``clk_regs`` tree at 538.6 ps (SS).

The balance stage lowered port skew (110.4 to 91.0 ps against the second round) but cost setup in lane
2's adder and moved no gated leaf; it is not the hand-off.

The next round should fix the clock before the data: the clock buffers' slew step ahead of the timing
repairs, a clock twin beside its original rather than among its sinks, and the wires of every clock net
whose pins do not change kept through the whole route (the router keeps a net's wires when it has no
guides). Neither change was run in this pass.

Whole sign-off run on the hand-off variant
------------------------------------------

``signoff run signoff/mpe_tile.toml -D variant=eco2 -D agg=eco2 -j 12 --record --out
build/signoff/tile_eco2`` (46 min; ``drc`` 2,740 s on 205 of 1,024 windows, beside the own checks below)
ended SIGNOFF OPEN: 26 checks passed, and ``slack``, ``clocks`` and ``electrical`` are open with the
figures above, each listed in ``signoff/pending``. Among those that pass: ``drc``, ``lvs``, ``routing``,
``macros``, ``grid``, ``parasitics``, ``gatesim``, ``rtl``, ``equiv``, ``mutants``, ``levels`` (the
partition's run on eco2 passed) and ``ir``: 1.9916% on VSS (13.9 mV at count register file 0) and
1.9293% on VDD (13.5 mV at ``u_agg0``) against 2.2%, static, on the abstract SRAM power (estimates).
Power 145.7 mW (estimate). ``runs/signoff.csv`` now holds this run's figures for the top.

Own checks on the second round
------------------------------

- ``make check-layout-tile`` on eco2: every item passes (hold buffers 8.11% of standard-cell area,
  SLVT 0%, channels 11.976 and 11.968 um, square outline, pin windows, detailed routes on all 40,871
  signal nets).
- ``make scan-shift TILE_VARIANT=eco2 AGG_VARIANT=eco2``: 25 of 25 chains pass, 19,379 scan flops
  (465 s).
- ``make flat-timing`` and ``make clock-checks``: figures above and in ``signoff/pending``; clock checks
  also find insertion up to 644.9 ps at SS on 72 clock pins (limit 595 ps), the partition clock pins of
  ``u_agg0`` and ``u_agg1`` 32.7 and 33.1 ps early (tolerance 30 ps), and register files 0 to 2 up to
  81.2 ps late at SS.
- ``make flat-timing`` and ``make clock-checks`` on variant balanced stopped in every session: the clock
  buffer ``clkbuf_2_2_0_u_readback/_0547_`` there has no output net (its pin Y is unconnected) and so no
  parasitics; the stage's removal keeps a cell without output net, as it must for the tree's dummy
  loads. How the balanced round left it so was not traced.
