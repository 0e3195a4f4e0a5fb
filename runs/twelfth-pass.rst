Twelfth pass
============

This machine came without the earlier build, so the pass began with ``make signoff FLOW_CORES=8
AGG_ECO_CORES=6 SIGNOFF_CORES=4`` from a clean checkout of commit 6e803b1 (the partition's flow by hand
first, ``make flow-agg-finish FLOW_CORES=10``, as in the seventh pass). Its top rounds are the current
ECO stage from round one, so they are new layouts, not the ninth pass's eco1 to eco5 again. RTL frozen at
fe59803. The pass also reproduced the incremental route's stop on a pin without access point on the
partition, where it takes half an hour instead of an hour, and proved the partition port rules on the
top.

Clean rebuild
-------------

Every step up to the top's first round gave the seventh pass's figures exactly, marker for marker:

.. list-table::
   :header-rows: 1

   * - step
     - route, markers after each pass
     - flow's final report
     - time, threads
   * - partition base
     - 12,371, 2,101, 1,630, 50, 7, 3, 3, 0
     - setup +31.03 ps, hold +5.37 ps
     - 40 min, 10
   * - partition eco
     - 12,697, 2,154, 1,470, 27, 2, 1, 1, 0
     - setup -0.59 ps
     - 58 min, 6
   * - partition eco2
     - 12,416, 2,036, 1,582, 32, 1, 1, 0
     - setup +10.98 ps
     - 60 min, 6
   * - top base
     - 12,186, 1,811, 1,293, 21, 3, 3, 0
     - setup +23.24 ps
     - 117 min, 8
   * - top eco (first round, current stage)
     - 16,711, 2,155, 1,199, 35, 2, 2, 0
     - setup +12.91 ps
     - 81 min, 8

The partition's rounds and the top's flow ran side by side (6 and 8 threads) and took longer than in the
seventh pass (46 and 94 min), since a proof run shared the cores for part of the time.

The top's first round
---------------------

In its session the round took out four clock detours (two read-back feeds behind ``u_readback/_0547_``
of 65 um, two register block feeds of 57 and 63 um), drew 132 nets as trunks over the partitions, two of
them the ingress clock branches that the per-branch trunk rule picked, and repaired to setup +15.22 ps
and hold +10.01 ps. The whole route ended clean.

``signoff run signoff/mpe_tile.toml -D variant=eco -D agg=eco2 --only parasitics,slack,electrical,clocks
-j 3 --out build/signoff/tile_eco_quick`` and the own checks (``TILE_VARIANT=eco AGG_VARIANT=eco2``):

=================================== ============= ============================ ============================
figure                              limit         eco5 (ninth pass, hand-off)  eco (this pass)
=================================== ============= ============================ ============================
setup, SS                           0             +26.9 ps                     +12.9 ps
hold, FF, func / shift              0             +6.0 / +5.7 ps               +4.7 / +4.7 ps
data slew, SS                       0.32 ns       3 pins, 0.355 ns             13 pins, 0.572 ns
clock slew, TT                      60 ps         58.2 ps                      passes
port skew, SS / TT / FF             55.55 ps      34.2 / 49.4 / 55.60 ps       48.2 / 37.6 / 44.5 ps
flat setup, SS                      0             +15.87 ps                    +12.91 ps
flat hold, FF, func / shift         0             +0.25 / -1.58 ps             +4.66 / +3.03 ps
flat insertion, SS                  595 ps        571.4 ps                     520.3 ps
flat skew, SS / FF                  100 ps        156.1 / 115.2 ps             121.0 / 85.0 ps
=================================== ============= ============================ ============================

Sign-off's ``clocks`` check passes whole on this round; it failed only on the pending row, which no
longer fails. Flat timing passes in all four sessions. What is left is data slew and the flat skew at
SS. The slowest pins, ``u_regs/wire7213/A`` and ``u_regs/wire7227/A``, are on nets that the stage left
alone because their wires already run on M7 (``u_regs/net7213, sinks at 375.0 ps against 240.0 ps, no
trunk (already on M7)``): a trunk cannot help them, and no repeater can stand under M7 over a partition.
The round was not read by ``drc``, ``lvs``, ``ir`` and the other layout checks.

The first round, whole
----------------------

``signoff run signoff/mpe_tile.toml -D variant=eco -D agg=eco2 -j 5 --out build/signoff/tile_eco_whole``
(46 min) ended:

.. code-block:: text

   SIGNOFF FAIL mpe_tile (not signed off): 27 passed; failed: levels, record; open: electrical; not applicable: frozen, antenna, rebuilt, faults
   fail mpe_agg: no run of its own has judged this GDS; see 'signoff help levels'
   fail cell_area_um2: 5842.5, recorded as 6028.8 (within 121)
   fail power_mw: 38.103, recorded as 145.43 (within 2.91)

Both failures come from the rebuild. The partition's GDS is new on this machine, and ``levels`` wants a
run of the partition's own on it; the top counts each partition copy with that run's power, so without
it the partitions added nothing (``u_agg0`` to ``u_agg3`` at 0 W in the power report) and the tile read
38.1 mW against 145.4 mW recorded for eco5. For the same reason the IR drop read here (1.98% VSS, 1.74%
VDD) is too low. The cell area is that of a new layout, recorded from eco5. The partition's own run, made
after this one (``signoff run signoff/mpe_agg.toml -D variant=eco2 -j 4 --out
build/signoff/agg_eco2_whole``, 17 min), ended SIGNOFF PASS with 28 checks passed, setup +11.0 ps, hold
+4.6 ps and 26.8 mW, the seventh pass's figures. The top's run must now be made again with ``--record``;
it was not, for lack of time. ``clocks`` passes whole
(clock slew 44.0 ps), ``drc`` is clean on 205 of 1,024 windows, and ``lvs``, ``routing``, ``grid``,
``gatesim`` and ``mutants`` pass. The layout check (hold buffers 5.93%, 25 checks) and the scan shift
(25 chains, 19,379 flops, 293 s) pass too.

eco replaces eco5 as the hand-off. It is the only routed top on this machine, and it closes the clocks,
flat hold and flat skew at FF that eco5 left open, at the cost of more slew pins (13 at 0.572 ns against 3
at 0.355 ns). ``make signoff`` now builds the top's rounds only up to the hand-off variant. The run in
this pass was started with the five-round chain and went on into eco2 and eco3.

The second round
----------------

The rebuild's second round (eco2, on eco) repaired to setup +2.40 ps and hold +10.00 ps in its session,
added 225 cells, and its whole route ended clean (17,774, 2,324, 1,196, 57, 2, 2, 0 markers; 80 min to GDS).
``signoff run ... -D variant=eco2 --only parasitics,slack,electrical,clocks -j 3 --out
build/signoff/tile_eco2_quick``: setup +12.0 ps, hold -0.9 ps at FF in shift (9 endpoints, from
``u_update/g_lane[0].u_lane/u_add/sum[28]`` into ``u_update/flit_payload[76]``), data slew on 5 pins
with the worst at 0.685 ns (``u_regs/wire7229/A``), clocks pass (port skew 40.6 ps, clock slew 45.6
ps). It fixed 8 of eco's slew pins and made the worst one slower, and it misses hold, so eco stays the
hand-off. The landing ended the chain in its third round.

The incremental route on the partition
--------------------------------------

The ECO stage's route of only the changed nets (``ECO_ROUTE_WHOLE=0``) stopped on the top's rounds with
DRT-1231. A copy of the stage with two more report lines (the failing pin's cell and its pins, and the
count of placed cells that legalization moved) and a switch ``ECO_KEEP_WIRE_GUIDES`` stands on branch
incr-route (commit a509f7a), not merged, since the clean rebuild's rounds read the stage on main. That
copy on the routed partition base (4 threads, probe variant incr1; 128 new cells,
4,874 nets routed, 33,020 keeping their wires) stopped the same way at the start of the router's third
pass, after 13,691 and 1,379 markers:

.. code-block:: text

   [ERROR DRT-1231] Pin g_lane\[3\].u_lane/u_add/s1_high_sum\[13\]$_DFFE_PP_/SE does not have access point
   ECO: g_lane\[3\].u_lane/u_add/s1_high_sum\[13\]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L, PLACED) at 103680 107460 MX, before the stage 103680 107460 MX
   ECO:   SE net net5288, pin 103891 107260 104930 107433, access 225 153 M1, wire 1, guides 0

The cell did not move, and its net kept its wires but, as the stage does for every kept net, lost its
guides. In the router, a worker takes a pin into a net where the net's wires touch it inside the
worker, and stops with DRT-1231 when none of the pin's access points lies inside the worker (read in the
router's source). The scan enable pin is 1 um long, so a worker's edge can cross it; where its wire joins
it was not read. From the third pass on the router also opens kept nets near markers. Re-running pin access on the unchanged routed
partition moved no preferred access point (132,094 pins), so the stage's own pin access is not the cause.
A second probe (incr2) keeps the guides of the nets that keep their wires (``ECO_KEEP_WIRE_GUIDES``).
It stopped on the same pin at the same point (pass 3, after 10,665 and 1,119 markers), now with the
scan enable net holding 65 guides:

.. code-block:: text

   ECO:   SE net net5288, pin 103891 107260 104930 107433, access 225 153 M1, wire 1, guides 65

So the lost guides are not the cause. On the routed partition base, the net's wire joins the pin by a
via at (104877, 107415), at the right end of the pin, while the pin's preferred access point is at its
left end (103905, 107307 in the die). If the router's access points for this cell in the ECO session
differ from those of the partition's own route, the kept wire ends where no access point lies, and a
worker whose edge crosses the pin stops. We could not read the router's access point lists (odb gives
them to Tcl and Python only as an opaque vector), so the cause stays open. Both probes were stopped
after their first attempt, and routing only the changed nets stays open.

Partition port rules
--------------------

The partition's mutant proofs took the rules of its ports as assumptions. Two new proofs show on the top
units that drive those ports that the rules hold, with the core reset taken after its synchronizer and
every other tile input free:

.. list-table::
   :header-rows: 1

   * - proof
     - units
     - what it proves
     - result
   * - ``edge_contract``
     - ingress, count unit, broadcast, partition reset flops, four partitions cut to their pins, input
       FIFO, stage control and output registers
     - edges only while each partition holds a credit, never within two cycles of a partition's reset;
       no edge of a node in flight in a partition whose done count has met the node's last tag
     - proved, 44 s
   * - ``round_contract``
     - ingress, count unit, broadcast, ready queue, read-back unit, partition outputs free
     - read-backs never in consecutive cycles; a first edge or a read-back only once every done count
       has met the node's last tag; no edge of the node with its read-back or in the four cycles after
     - proved, 16 s

The round rule and the read-back rule follow by joining the two through their shared tag condition.
That step is argued, since the joined proof did not finish in ten minutes. In ``round_contract`` the
count macros are cut and a read of the watched node's row returns the count last written, as the macro
model does. Four bad patches (the ingress ignoring the queue match, the ready queue launching on any
written flag, credits taken from any partition, done counts counting credits) each end in a
counterexample, at steps 134 to 137, where the first assertion to fail is an invariant of the proof.
``make formal-mutants`` (9 min) and ``make formal-mutants-bad`` (11.5 min) both pass on the landed tree.
