Fifteenth pass
==============

This pass measured the edge rate in random order over many orders, and laid out the top again from its
flow result with three more steps in the ECO stage, aimed at the hand-off's remaining misses, in two
rounds side by side: eco11 with the three steps, eco12 with delay cells on the early clock leaves as
well. The fourteenth pass's build was still on the machine: the partition (eco2, with its views and its
own sign-off run) and the top's flow result (base) are that pass's.

Edge rate in random order
-------------------------

``scripts/random_order_rate.py --first 1 --count 200 --jobs 6`` (13 min) writes the bench's random run
again with seeds 1 to 200 and runs the bench's simulator (built from the head's RTL and bench) on each.
The run's last section sends a random permutation of the 1,024 nodes three times (3,072 messages),
with no round completing and the router turning each credit into a message four cycles after it
reaches the pin; the bench prints the section's rate as messages over the cycles from the first to
the last message. Over the 200 orders::

   orders 200: rate 985.2 to 998.4, mean 993.0 messages per 1,000 cycles; 5 to 46 cycles with a message and no credit; 0 orders under 985.0

27 of the 200 orders run under 990. The slowest are seed 148 (985.2, 46 stall cycles) and seed 132
(985.6, 45). Seed 3, the bench's own, gives its 993.9 and 19 stall cycles again. Each run ended in
BENCH PASS; the script stops on a run without the verdict or without both figures (tried once with a
simulator that prints nothing: it stopped on the first seed).

The ECO stage's three steps
---------------------------

Three steps were added to the ECO stage (commit 881e268), each off unless a round sets it, so that the
earlier rounds are made as before:

- ``ECO_CLOCK_FAR_UM``: register clock pins further than that from their clock net's driver get a
  clock buffer of their own (``ECO_CLOCK_FAR_CELL``) halfway, moved out of a partition by the
  shortest way. On the hand-off of the fourteenth pass the clock driver step had split the net of
  the reset flop of partition 3, but the twin beside the driver took the near sinks and left the far
  flop where it was. A probe on that database listed every register clock pin over 60 um from its
  driver; over 100 um there were two, the reset flops of partitions 2 (153 um) and 3 (142 um).
- ``ECO_PIN_NEARER``: a delay cell that the partition and SRAM pin step added is taken out again in
  its next round where it left the pin further from its budget. On the fourteenth pass's round the
  cell gave 35 ps at the count register files' write clocks, 13.8 ps early, which then came 21.4 ps
  late, and 30.8 ps after the budget table's target in flat timing.
- ``ECO_TRUNK_NEW_UM``: after the slew repair, data nets that are new or have other pins, span at
  least that many microns over a box that overlaps a partition, and have one driver and no port or
  macro pin, get trunks. On the fourteenth pass's hand-off, sign-off's ten slowest register block
  pins were on nets that the slew repair had made from its long-wire buffers across a partition
  (spans of 166 to 171 um, routed round it; a probe found their global route guides 276 to 298 um
  long).

Both selections were tried on the fourteenth pass's database before the round: the far sink step
found the two reset flops and placed their buffers in the vertical channel; the new-net selection
took no net with every net unchanged and the three nets taken out of the old pin list (commit
79d95f6, which only shares the pin loop of the two selections).

A fourth step, ``ECO_LEAF_EARLY_PS`` (commit c1e35a3), gives a clock leaf whose earliest flop comes
more than that before the top flops' mean delay cells at its input, leaves of port registers
excepted. A flat clock session on the fourteenth pass's hand-off, with a copy of the clock checks
that prints the earliest and latest sinks, found the skew's ends: ten read-back node registers
(``u_readback/vec_node``) at 385.2 to 386.5 ps, 13 ps before the next earliest top flop, and the
product registers of update lane 2 at 489.8 ps.

Round eco11
-----------

``make flow-tile-eco11 AGG_VARIANT=eco2 FLOW_CORES=8`` on the fourteenth pass's flow result. In its
session the stage took out the same four clock detours as eco, gave 116 slow nets trunks, brought the
partition pins to 195 to 200 ps against 191.4 ps (session mean 474.2 ps), and added delay cells at
the nine SRAM clock pins; in its next round it took six of them out again (the write and read clocks of
count register files 0 to 2, then 14 to 16 ps early instead of 20 to 43 ps late) and kept three
(register file 3 and the weight RAM, 17 to 21 ps late against 18 to 34 ps early without them). The
two reset flops got their buffers (``eco_clock_far_0`` at (152.4, 206.2) um, ``eco_clock_far_1`` at
(163.5, 205.1) um, both then sized to BUFx16f by the clock driver step). After the slew repair 20
new nets got trunks (spans of 108 to 155 um), 134 nets were routed along trunks in all, and 515
cells were added. Setup +17.39 ps and hold +10.01 ps after the repairs, in the session.

The level was routed whole: 18,429, 1,684, 1,153, 76, 6, 6, 0 markers (detailed route 2 h 28 min,
peak memory 35.5 GB). The stage wrote its database and constraints, and then stopped with
``invalid command name "s]"`` at line 1260 of ``flow/eco_scan.tcl``, one line after the end of the
script that it had started with: the script had been edited while the round ran (the fourth step
above), and OpenROAD reads its script from the file as it goes. Every command of the original script
ran (the log shows the filler placement, the database and the constraints written once, in order),
so the rest of the make recipe was run by hand on that database: the constraints copied to
``6_final.sdc``, then ``make flow-tile-do-6_report`` and ``make flow-tile-do-gds`` with the round's
settings (6 min). The flow's final report: setup +21.48 ps, hold +1.38 ps.

Round eco12
-----------

``make flow-tile-eco12 AGG_VARIANT=eco2 FLOW_CORES=6``, started beside eco11, gave delay cells to
three early read-back leaves (``clkbuf_leaf_12``, ``_8`` and ``_11`` of the read-back gate's tree, at
-60.8, -51.7 and -56.9 ps in the session). In its first detailed route pass (18,459 markers) the
kernel ended it for lack of memory: the two routers held about 19 GB each, and eco11's later passes
peaked at 35.5 GB. Two top routes do not fit this machine's 48 GB side by side. eco12 is not routed.

Sign-off of eco11
-----------------

``signoff run signoff/mpe_tile.toml -D variant=eco11 -j 9 --record --out build/signoff/tile_eco11``
(49 min, at commit c1e35a3) ended::

   SIGNOFF OPEN mpe_tile (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Setup +21.5 ps (SS, func), hold +4.0 ps (FF, both modes), port skew 34.1, 28.5 and 31.3 ps at SS,
TT and FF, IR drop 1.99% and 1.93%, 145.3 mW with each partition at its own run's 26.8 mW, cell area
5,848.7 um2, DRC clean on 205 of 1,024 windows, LVS, routing, levels and every other check pass. The
two open checks, each matched by its row in ``signoff/pending``:

- ``electrical``: data slew over 0.32 ns on 6 pins at SS (4 at TT, 3 at FF), against 16 pins and
  0.480 ns on eco. The worst are ``wire6750/A`` at 0.385 ns, on a net that already ran on M7 on the
  flow result and so got no trunk, and ``u_regs/wire6607/A`` and ``u_regs/wire6621/A`` at 0.368 and
  0.350 ns, on nets that the scan control step's slew repair made across a partition after the trunks
  were chosen (``u_regs/wire12799``, a BUFx24, drives the first). Then ``u_update/_3926_/D`` (0.354 ns),
  ``u_broadcast/_0757_/A`` (0.336 ns) and ``u_regs/_1360_/ENA`` (0.331 ns), the last two on trunk nets.
  The ten register block pins of eco's list (its new long nets) are all under the limit.
- ``clocks``: clock slew 63.4 ps at TT on 1 of 6,783 clock pins, ``agg_rst_n[2]$_DFF_P_/CLK``, the
  reset flop of partition 2, now behind its own buffer, still about 76 um away. The reset flop of
  partition 3 (98.9 ps on eco) is under the limit.

The pending rows were rewritten to these figures after the run; the run itself read the rows of the
fourteenth pass, which name the same items. With the new rows and eco11 named in
``signoff/handoff.toml``, ``signoff run signoff/mpe_tile.toml --only clocks,electrical -j 4`` (9 min,
without ``-D``) read both checks as open on eco11 against the new rows.

Own checks on eco11
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing TILE_VARIANT=eco11``
     - passes in all four sessions: setup +15.96 ps (SS, func), hold +19.64 ps (SS, func), +14.69 ps
       (SS, shift), +4.01 ps (FF, func), +2.44 ps (FF, shift)
   * - ``make clock-checks TILE_VARIANT=eco11``
     - fails at SS on skew alone: 105.6 ps against 100 ps (eco: 104.7); insertion 522.1 ps; top flops'
       mean 441.1 ps (384.3 to 489.8 ps); every partition, bank and SRAM pin -5.1 to +25.9 ps against
       its budget (count register files 0 to 2 at -5.1 to -2.8 ps, eco: up to +30.8). Passes at FF:
       skew 66.5 ps, insertion 317.9 ps, mean 261.8 ps, pins -3.4 to +15.2 ps
   * - ``make scan-shift TILE_VARIANT=eco11``
     - passes: 25 of 25 chains, 19,378 scan flops (373 s)
   * - ``make check-layout-tile``
     - passes on eco11's database: hold buffers 6.07% of cell area, SLVT 0%, 25 of 25 items
   * - ``make picture TILE_VARIANT=eco11``
     - ``doc/layout.png`` drawn from eco11
   * - ``make handoff TILE_VARIANT=eco11``
     - the tile's abstract and Liberty at SS and FF from eco11, and both levels' views collected

eco11 replaces eco as the top's hand-off (``signoff/handoff.toml``): it passes everything that eco
passed, and of eco's misses it leaves 6 data slew pins of 16, one clock slew pin of 2, and the flat
skew, now 0.9 ps wider; the SRAM pin budgets pass. ``make signoff`` builds eco11 directly on the flow
result (``scripts/signoff_steps.sh``); it was not run end to end.

Next
----

- Flat skew at SS: a routed round with the early leaf step (eco12's settings), on its own on this
  machine.
- The data slew left: the trunk choice of the new long nets after the scan control's slew repair too,
  and slow nets that already ran on M7 on the flow result given trunks in a first round.
- The far reset flop of partition 2: its buffer placed nearer the flop, or the flop nearer the strip.
