Sixteenth pass
==============

This pass measured the random-order edge rate again with every node's round in progress, and laid out
the top once more from its flow result in one round (eco13) that carries the fifteenth pass's
remaining slew misses and the early leaf step. The fifteenth pass's build was still on the machine:
the partition (eco2, with its views and its own sign-off run) and the top's flow result (base) are the
fourteenth pass's.

Edge rate in random order, rounds in progress
---------------------------------------------

An edge that starts its node's round reads no bank (plan, Accumulation, P2), so it never takes a bank
from a P6 write. In the bench's random run the measured stream follows a section that touches only 96
nodes, so in the first of its three passes over the order nearly every edge starts its round: about a
third of the 3,072 edges read no bank. ``gen_vectors.run_random`` got an option,
``rounds_in_progress``, that sends one edge to every node (nodes 0 to 1,023 in turn, then the tile
idle) after the expected counts are written to 0xFFFF and before the measured stream; the order is
drawn before those edges, so each seed keeps its order. The bench's own vectors are unchanged (all
vector files written again and compared). ``scripts/random_order_rate.py`` measures with the option
unless given ``--new-rounds``.

Seed 148 (the slowest order of the fifteenth pass) gives 977.7 messages per 1,000 cycles with 70
cycles with a message and no credit, and 985.2 and 46 with ``--new-rounds``, its fifteenth-pass
figures. ``scripts/random_order_rate.py --first 1 --count 200 --jobs 4`` (12 min)::

   orders 200: rate 977.7 to 997.4, mean 989.4 messages per 1,000 cycles; 8 to 70 cycles with a message and no credit; 32 orders under 985.0

106 of the 200 orders run under 990. The slowest are seeds 148 (977.7, 70 stall cycles), 132 (978.3,
68), 125 and 157 (979.3, 65). Seed 3, the bench's own, gives 990.6 and 29 (993.9 and 19 as the bench
sends it). Every run ended in BENCH PASS. README, plan (opening and Accumulation) and
``signoff/pending`` give this range and mean; the faster figure of a stream of new rounds (985 to
998, fifteenth pass) stands beside it in the plan with its condition. The target stays missed.

The ECO stage's new settings
----------------------------

Each is off unless a round sets it (commits 059e5f5 and c8899db), so that eco11 repeats at the head:

- ``ECO_TRUNK_M7_SINKS``: a data net with at most that many sinks is judged for a trunk even where the
  flow's global route already put it on M7. On the flow result such guides are the global router's,
  not an earlier round's trunk; ``net6750`` (a BUFx16f to one buffer across the read-back partition)
  kept its route on eco11 and came out at 0.385 ns.
- ``ECO_TRUNK_DRIVER_PS``: a trunk net's driver is sized against that limit in place of the stage's
  288 ps, and never split.
- ``ECO_TRUNK_SCAN_NETS``: the long nets that the scan control's slew repair makes (after the timing
  repairs, on placement estimates) get trunks too; on eco11 two register block nets that it made
  were routed round a partition at 0.350 and 0.368 ns.
- ``ECO_CLOCK_FAR_SHARE``: the far flop's clock buffer stands that share of the way from the driver to
  the flops' centre (0.5 before).

Round eco13
-----------

``make flow-tile-eco13 AGG_VARIANT=eco2 FLOW_CORES=8`` on the flow result, from a worktree at commit
059e5f5 so that the checkout could be edited while it ran: eco11's settings with the early leaf step
(``ECO_LEAF_EARLY_PS=50``), ``ECO_TRUNK_M7_SINKS=1``, ``ECO_TRUNK_DRIVER_PS=240`` and
``ECO_CLOCK_FAR_SHARE=0.7``, with the trunks of the scan control's nets (at that commit part of
``ECO_TRUNK_NEW_UM``; ``ECO_TRUNK_SCAN_NETS`` since c8899db). In its session 146 slow nets got trunks
(116 on eco11; ``net6750`` among them), the early leaf step gave one delay cell each to three
read-back leaves (``clkbuf_leaf_12``, ``_8`` and ``_11`` of the read-back gate's tree, at -60.8,
-51.7 and -56.9 ps), the partition and SRAM pins came out as on eco11, and the two reset flops got
their buffers, ``eco_clock_far_0`` now at (152.4, 177.4) um (eco11: 206.2), both sized to BUFx16f.
After the slew repair one new net got a trunk, after the scan control's repair five more; 149 nets were
routed along trunks, and 452 cells were added. No trunk driver read over 240 ps in the session, so
that step sized none. Setup +17.39 ps and hold +10.01 ps after the repairs, in the session.

The level was routed whole: 16,403, 1,644, 1,222, 40, 4, 4, 0 markers (detailed route 2 h 42 min,
peak memory 34.7 GB); the round took 3 h 8 min. The flow's final report: setup +19.42 ps, no setup
TNS, and three slew violators (``u_update/_3926_/D`` 358 ps, ``u_broadcast/_0741_/A`` 343 ps,
``u_broadcast/_0757_/A`` 326 ps).

Sign-off of eco13
-----------------

``signoff run signoff/mpe_tile.toml -D variant=eco13 -j 9 --record --out build/signoff/tile_eco13``
(52 min, at commit eb97b45, against the fifteenth pass's pending rows) ended::

   SIGNOFF FAIL mpe_tile (not signed off): 26 passed; failed: slack, clocks; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

- ``slack``: setup +19.4 ps (SS); hold fails at FF by 2.4 ps in func (22 endpoints) and 5.1 ps in
  shift (31 endpoints), all from ``u_agg1/rb_data`` into ``u_readback/vec_sums`` (eco11: hold
  +4.0 ps).
- ``clocks``: every clock item passes (clock slew 42.2 ps at TT, port skew 35.5, 29.3 and 26.6 ps at
  SS, TT and FF); the check fails only because nothing fails under the pending row of the clock slew
  any more.
- ``electrical``: data slew over 0.32 ns on 3 pins at SS and 1 at TT, none at FF (eco11: 6, 4, 3):
  ``u_update/_3926_/D`` 0.358 ns, ``u_broadcast/_0741_/A`` 0.343 ns and ``u_broadcast/_0757_/A``.
  ``net6750`` and the scan control's two nets are under the limit now. Open under the pending row.
- IR drop 1.99% and 1.93%, 145.3 mW, cell area 5,838.4 um2, DRC (205 windows), LVS, routing, levels
  and every other check pass.

``--record`` wrote eco13's figures over eco11's in ``runs/signoff.csv``; since eco13 is not the
hand-off, the file was put back to eco11's run (commit c1e35a3) and is unchanged by this pass.

Own checks on eco13
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing TILE_VARIANT=eco13``
     - fails at FF: hold -9.32 ps (func, 50 endpoints) and -11.97 ps (shift, 57 endpoints), the same
       paths; setup +15.96 ps, hold at SS +17.29 and +11.57 ps
   * - ``make clock-checks TILE_VARIANT=eco13``
     - passes at both corners: skew 94.2 ps at SS (eco11: 105.6), 58.3 ps at FF; insertion 521.0 and
       309.9 ps; top flops' mean 440.2 ps (394.7 to 488.8 ps) at SS; every partition, bank and SRAM pin
       -4.4 to +26.6 ps at SS and -2.7 to +14.7 ps at FF against its budget
   * - ``make scan-shift TILE_VARIANT=eco13``
     - passes: 25 of 25 chains, 19,378 scan flops (338 s)
   * - ``make check-layout-tile`` on eco13's database
     - passes: hold buffers 6.00% of cell area, SLVT 0%

Cause of the hold miss
----------------------

The worst path (flat, FF, shift) runs from ``u_agg1/rb_data[46]`` (clock at 260.0 ps) to
``u_readback/vec_sums[174]`` (clock at 310.2 ps). The capture clock passes
``clkbuf_2_3_0_u_readback/_0547_``, whose net feeds 14 read-back leaves along y = 276 um from
x = 166 to 300 um, and reaches ``clkbuf_leaf_21`` 93.5 ps after that buffer's output at FF. The early
leaf step had put a delay cell at the input of ``clkbuf_leaf_12``, one of that net's sinks, so the net's
pins changed: it lost its extraction and its guides, was estimated from placement in the session
(where hold repair saw no miss), and got a new global route in the whole route (guides on M1 to M5, 36
of them on M4), which took the long way to the eastern leaves. The session's hold (+10.01 ps) did not
see it; sign-off's partition views read -5.1 ps, flat timing -12.0 ps.

The leaf step now has a setting that keeps the net above a leaf: ``ECO_LEAF_DELAY_BELOW`` puts the
delay cells between the leaf and its flops (commit e3fe84d; since 1f6d90a in the early leaf step alone,
each cell a copy of the leaf's). A probe session on eco11's database put one such cell below
``clkbuf_leaf_12_u_readback/_0547_``: the parent net kept its pins, the leaf drove the cell alone, and
the cell drove the leaf's 12 flops. Round eco14's stage session (below) ran it; no round with it is
routed.

Decision
--------

eco13 passes the clock checks whole, flat and at sign-off, and leaves 3 data slew pins of 6, but it
misses hold at FF at sign-off and in flat timing, which eco11 meets. eco11 stays the top's hand-off;
its pending rows, README figures, picture and hand-off views stand (``make picture`` had drawn eco13
over the committed picture, which was put back; the build's hand-off views, flat timing and clock
checks were made again from eco11 after eco13's).

Next
----

- A round with eco13's settings and ``ECO_LEAF_DELAY_BELOW=1`` (and ``ECO_TRUNK_SCAN_NETS=1``), which
  would keep the read-back tree's route and with it hold, while carrying eco13's gains.
- The slew left on eco13: ``u_update/net5393`` (a BUFx3 placement buffer to one AND4 135 um north
  across a partition, under 240 ps on the flow result's extraction and 358 ps after the whole route),
  for which no step is written, and two trunk nets from BUFx3 placement buffers
  (``u_broadcast/net6356`` and ``net6389``), whose estimates on M7 read under 240 ps.
  ``ECO_TRUNK_MIN_DRIVE`` (commit 2925f15) moves a trunk's buffer driver up its family to at
  least that drive. A probe session on eco13's database, with the 26 trunk nets that its log names,
  sized 10 BUFx3 drivers to BUFx6f at a floor of 6, those two among them, and none on a second call.

``make flow-tile-eco14`` names that round (eco13's settings with ``ECO_LEAF_DELAY_BELOW=1`` and
``ECO_TRUNK_MIN_DRIVE=6``). Its stage session was run twice from a worktree, each time stopped by hand
before the detailed route, since a whole round (about 3 h 10 min) could not end within the session:

- At commit 384b0fc the below setting applied to every leaf cell, the subtree shift's too, with the
  BUFx4 delay cell driving the leaf's whole load. The shift's second round then found a subtree at up
  to +75.7 ps after the mean (+48.9 ps on eco13), took out a further clock buffer
  (``delaybuf_54_clk``) and gave 30 more leaves cells, and setup stood at -13.3 ps and hold at
  -47.3 ps before the repairs (eco13: +17.4 and -33.3 ps). Stopped.
- At commit 1f6d90a the below cells serve the early leaf step alone, on buffer leaves, each a copy of
  the leaf's own cell. The session then followed eco13's up to the early leaf step (same shifts, same
  three read-back leaves), the read-back parent net kept its pins (no SPEF pin warnings on it, where
  eco13's session had them), 76 trunk drivers were sized to at least BUFx6f, and after the repairs
  setup stood at +17.39 ps and hold at +10.01 ps, as on eco13; 483 new cells, 148 trunk nets. Stopped
  at the detailed route; not routed.
