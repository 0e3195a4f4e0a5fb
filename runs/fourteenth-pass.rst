Fourteenth pass
===============

This pass finished the layout that the thirteenth began: the partition's second ECO round, and the
top's first ECO round on its flow result of the changed register block. The build of the thirteenth
pass was still on the machine. The top's first ECO round (eco) is the hand-off, and both levels were
signed off on it with ``--record``.

Partition
---------

The second round (eco2) had ended its detailed route clean when the thirteenth pass stopped (12,416,
2,036, 1,582, 32, 1, 1, 0 markers, those of the twelfth pass), and had written its database but not its final report or
GDS. ``make flow-agg-do-6_report`` and ``make flow-agg-do-gds`` with
``FLOW_VARIANT=eco2`` wrote them (4 min at 6 threads). Its views were written one corner a session
(``make flow-agg-views AGG_VIEWS_VARIANT=eco2``). The report step rewrote the SPEF while the first
view was being written, so the views were written a second time and compared: all four files were
identical.

``signoff run signoff/mpe_agg.toml -j 4 --record --out build/signoff/agg_eco2`` (35 min) ended::

   SIGNOFF PASS mpe_agg: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with setup +10.98 ps, hold +4.57 ps and 26.794 mW, the twelfth pass's figures. ``make
check-layout-agg`` on eco2 passes (hold buffers 7.85%, utilization 53.7%).

Top
---

``make flow-tile-eco AGG_VARIANT=eco2 FLOW_CORES=8`` on the thirteenth pass's flow result (variant
base) took 165 min. In its session the stage took out four clock detours, gave 116 slow nets trunks
over the partitions (114 routed along them), brought the partition pins from 235 to 240 ps down to
195 to 200 ps against a budget of 191.4 ps on its session's mean of 474.2 ps, and delayed the nine
SRAM clock pins to about that mean; 528 cells were added. Nets that already run on M7 over the
partitions got no trunk (``u_regs/net6627, sinks at 303.4 ps against 240.0 ps, no trunk (already on
M7)``). The level was routed whole: 15,161, 1,644, 1,076, 35, 1, 1, 0 markers (detailed route
2 h 23 min).

``signoff run signoff/mpe_tile.toml -j 9 --record --out build/signoff/tile_eco`` ended::

   SIGNOFF FAIL mpe_tile (not signed off): 27 passed; failed: clocks; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

(47 min). Setup +18.4 ps (SS, func), hold +3.3 ps (FF, both modes), port skew 39.5, 32.7 and 30.6
ps at SS, TT and FF, IR drop 1.99% (VSS) and 1.93% (VDD), 145.3 mW with each partition at its own
run's 26.8 mW, DRC clean on 205 of 1,024 windows, LVS, routing, grid, levels and every other check
pass.

Two checks miss:

- ``electrical``: data slew over 0.32 ns on 16 pins at SS (13 at TT and FF), worst
  ``u_regs/wire6627/A`` at 0.480 ns, then ``u_update/_3926_/D`` at 0.458 ns. The worst is the
  register block net that the stage left without a trunk because it already runs on M7 over a
  partition (twelfth pass: 13 pins, worst 0.572 ns). It is listed in ``signoff/pending``.
- ``clocks``: clock slew 98.9 ps at TT against 60 ps on 2 of 6,783 clock pins, worst
  ``agg_rst_n[3]$_DFF_P_/CLK``. That flop stands at (164.5, 133.7) um, in the horizontal channel
  between the partitions, and hangs on the net of ``clkbuf_3_4__f_clk_regs`` at (164.3, 274.9) um
  in the north strip, about 141 um away; the same net feeds two of the stage's delay cells. The stage had seen
  66.4 ps on that net in its session and split its sinks, but left the far flop on the driver's
  net. The miss had no row in ``signoff/pending`` when the run was made, so ``clocks`` failed. With
  the row added, ``signoff run signoff/mpe_tile.toml --only clocks -j 4`` (10 min) reads it as OPEN,
  14 of 16 items passed.

Port skew passes at every corner.

Own checks on the hand-off
--------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing``
     - passes in all four sessions: setup +15.96 ps (SS, func), hold +21.75 ps (SS, func), +15.45 ps
       (SS, shift), +3.33 ps (FF, both modes)
   * - ``make clock-checks``
     - fails at SS: skew 104.7 ps against 100 ps; the write clock pins of count register files 0
       and 1 at +30.8 and +30.1 ps against their budget (limit 30); insertion 522.1 ps; top flops'
       mean 441.6 ps (385.2 to 489.8 ps). Passes at FF: skew 65.5 ps, insertion 317.6 ps, mean
       262.2 ps, every pin +6.0 to +16.3 ps
   * - ``make scan-shift``
     - passes: 25 of 25 chains, 19,378 scan flops (311 s)
   * - ``make check-layout-tile``
     - passes: hold buffers 6.08% of cell area, SLVT 0%, channels, outline, pin windows, layers
   * - ``make picture``
     - ``doc/layout.png`` drawn from the hand-off
   * - ``make handoff``
     - writes the tile's abstract and its Liberty at SS and FF (first run of ``make
       flow-tile-views``, which had stopped after its first corner's abstract on a ``return`` outside
       a procedure in ``flow/views.tcl``; mended), and collects both levels' views

The tile's Liberty views hold setup and hold checks, clock-to-output arcs and the clock tree paths of
``clk`` (331.4 to 449.3 ps at SS for the rising edge) and ``reg_clk``, without power figures. They
are written without driving cells. In one session at SS the latest flop's clock arrives at 471.7 ps
without the BUFx4 that the constraints put on ``clk`` and at 522.1 ps with it, which is the flat
figure.

Clock mend on the routed database
---------------------------------

A buffer halfway along the clock wire of ``agg_rst_n[3]$_DFF_P_`` should halve the wire that the
clock slew comes from, and only two nets change, so it was tried as a scripted ECO on the routed eco
(``flow/clock_mend.tcl``, ``make flow-tile-mend``): fillers out and every cell locked, a
BUFx12f at (157.95, 204.12) um in the vertical channel, the old clock net's wire destroyed, an
incremental global route, the guides of every net that keeps its wires cleared, so that only
``clknet_3_4__leaf_clk_regs`` and the new net are routed. A first version of the script, with the
same steps but without the stage's input checks, ran at 8 threads outside the make rule; its
router's first pass ended after 45 min with::

   [INFO DRT-0199]   Number of violations = 474.
   Viol/Layer          M1     M2     M3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0     12      0      1      0
   EOL                  0      0      0      1      0      0      0      0
   Metal Spacing      177    240      0      1      0      0      0      0
   Recheck              0      0      0      8      0      4      0      0
   Short                0      1      4      0      3     15      0      1
   eolKeepOut           0      3      0      3      0      0      0      0

The markers grew steadily as the pass walked the die (98 at 20%, 276 at 60%), so they are not where
the two nets run: the router finds M1 and M2 spacing between wires that it kept and passed clean
before. The run was stopped in its second pass; ``make flow-tile-mend`` itself (the committed stage,
6 threads, beside it) was stopped at 10% of its first pass. The cause of these markers
is not found. They are the same class as the tenth round's incremental route, which held at about
3,200 markers, mostly M1 and M2 spacing.

Next
----

- The SRAM clock pins: the ECO stage aims them at its session's mean, while the clock checks judge
  them against the table's target, which the flat tile's mean exceeds by 10.4 ps at SS.
- The far flop on ``clkbuf_3_4__f_clk_regs``: a leaf of its own beside it, or a place nearer the
  strip.
- The slow nets already on M7 over the partitions: a stronger driver, or a repeater in a channel
  where the net leaves the strip.
