Eighth pass
===========

The seventh pass's build was still on the machine: the partition through its two ECO rounds (variant
eco2, signed off) and the top's flow result and first ECO round (variants base and eco, flow of commit
ea2261d). This pass worked on the top's ECO stage alone; RTL frozen at fe59803, the partition unchanged.

Whole route along the old guides
--------------------------------

The seventh pass traced the top's hold misses after its first ECO round to the whole route: the
repairs had met hold with 10.0 ps on the flow's extraction, and the new global route gave every clock
net new wires (hold -27.7 ps at FF in sign-off). With ``ECO_KEEP_GUIDES`` (commit aa9291e) every net
keeps the guides of the level's last global route, a net that the repairs touched takes those of the
incremental global route, and only the wires are destroyed; the detailed router then lays the
unchanged nets, clock nets among them, along their old paths. A net of two or more pins without
guides stops the stage. On the first round's database every such net had guides (38,949 nets; ten
one-pin nets had none).

The second round with this alone (``make flow-tile-eco2``, 8 threads, variant eco2g after the pass)
repaired to setup +4.25 ps and hold +10.03 ps and routed clean in 50 min (12,485 markers after the
first pass, then 1,763, 1,124, 19 and 0). Read by ``signoff run signoff/mpe_tile.toml -D variant=eco2
-D agg=eco2 --only parasitics,slack,electrical,clocks -j 8 --out build/signoff/tile_eco2_quick``
(before the renaming below):

=================================== ============= ============================ ============================
figure (sign-off)                   limit         eco (first round)            eco2g (guides kept)
=================================== ============= ============================ ============================
setup, SS                           0             +19.1 ps (flow)              -1.3 ps (1 endpoint)
hold, FF, func / shift              0             -27.7 / -29.5 ps             met / -0.3 ps (3 endpoints)
data slew, SS                       0.32 ns       58 pins, 0.613 ns            53 pins, 0.712 ns
port skew, SS / TT / FF             55.6 ps       108.8 / 100.1 / 100.9 ps     108.6 / 106.9 / 107.1 ps
=================================== ============= ============================ ============================

Routed along the old guides, hold moved by 10.3 ps from the repairs' figure, against 37.7 ps with a
new global route. The make target itself ended in an error after the stage had written its database
and constraints: the stage's script was edited while the run went on, and OpenROAD reads a script as
it goes, so after the last command it read on into the new text. The report and GDS steps were run by
hand with the target's settings. No script is edited under a running stage since.

Clock steps in the ECO stage
----------------------------

The port skew and the read-back hold misses have one cause in the top's tree. The read-back registers
(540 flops in four rows: two along the north strip's lower edge at y = 276 um, two in the channel
between the partitions at y = 134 um, the two upper partitions between them) sit behind one clock
gate at (159, 211) um; the tree builder placed the gated tree's third level beside the northern rows,
so the southern rows' long-wire buffers were fed over 194 um (from (161, 240) up to (161, 272), then
down to (192, 141)) instead of 130 um. Those rows came 112 ps after the top flops' mean at FF, and
``u_readback/vec_sums`` captured ``u_agg3/rb_data`` late. On the early side, the ingress registers
``pin_data`` hung behind a clock gate with one buffer level fewer than their neighbours', 88 to 109
ps before the mean at SS. The clock register block had two more such detours.

A trial session on the first round's database also showed that ``read_spef`` drops every estimate:
a net that the extraction lacks, or whose pins changed, was timed without wires (the rebuilt
read-back net's buffer switched 98 ps early at SS). The stage now gives each such net its placement
estimate back after reading the extraction, with clock wires estimated on M5 as in the tree stage
(the routed read-back net extracted at 20.6 ohm/um and 0.24 fF/um, the platform's clock estimate is
51 ohm/um).

Commit ee9749e added, ahead of the repairs: detours over 30 um taken out (four: two in the read-back
tree, two in the register block's); port registers earlier than the mean less 35 ps moved to a chain
of BUFx4 cells and a twin of their driver, later ones than the mean plus 35 ps moved up one level (26
drivers, 34 chain cells, one register moved up); and a repeater of the driver's kind halfway along a
slow data net of one sink (49). In the trial session the port registers went from 345.5-567 ps to
417.3-491.4 ps around a mean of 460.2 ps (the session's own arrivals, about 6% above the flat tile's).

The second round with these (variant eco2, the hand-off variant; run by hand as variant eco2x with
the target's settings on 7 threads, and renamed eco2 afterwards, when the guides-only round became
eco2g) repaired to setup +28.12 ps and hold +10.03 ps and routed clean in 50 min (12,570, 1,653,
1,120, 33, 2, 2 and 0 markers), 62 min with report and GDS; 600 new cells. The flow's final report
gives setup +24.4 ps, hold +0.9 ps and 48 slew pins. Read by the same four checks (``--out
build/signoff/tile_eco2x_quick``) and by the own scripts (``TILE_VARIANT=eco2x``, ``FLAT_RUN=eco2x``,
before the renaming):

=================================== ============= ============================================
figure                              limit         eco2 (clock steps, guides kept)
=================================== ============= ============================================
setup, SS (sign-off)                0             +24.4 ps
hold, FF, func / shift (sign-off)   0             +5.4 / +5.2 ps; every slack item passes
port skew, SS / TT / FF             55.6 ps       34.5 / 48.0 / 54.3 ps, passes
clock slew, TT                      60 ps         113.2 ps on one pin, ``u_egress/out_valid``
data slew, SS                       0.32 ns       48 pins, 0.686 ns
flat setup, SS                      0             +14.62 ps
flat hold, FF, func / shift         0             -1.07 (4) / -2.87 ps (18)
flat insertion, SS                  595 ps        570.9 ps
flat skew, SS / FF                  100 ps        158.1 / 116.9 ps
partition pins, SS                  30 ps         32.7 ps after the budget of 174.0 ps
=================================== ============= ============================================

Slack now passes at every corner in both modes, and port skew at every corner, for the first time at
the top. The one clock slew miss is the register that the port step moved up: its new net's driver is
now judged at a register pin, which the next round's clock step sizes. The data slew misses are nets
between the north strip and the middle channel, across an upper partition: the halfway repeaters
could only be legalized at the channel's edge, so their first half still crosses the partition
(``eco_repeat_28`` at (233.6, 140.9) um driving ``u_regs/wire7215`` at (248.9, 275.1) um). Flat hold
is 4 to 6 ps worse than sign-off's with the partition by its views, as the partition's own flops are
timed flat. The flat skew falls from 206.9 to 158.1 ps; the partition pins are still 32.7 ps late and
the banks 40 to 54 ps, since the tree stage budgets them on placement estimates.

Partition pins on the budget
----------------------------

Commit 888ce58 brings the partition clock pins to their budget in the ECO stage
(``ECO_PARTITION_PINS``): the budget table's target less the mid-point of the partition view's clock
tree paths, scaled by the session's top-flop mean over the target. In a trial session on eco2 the
four pins read 219.7 ps against a budget of 185.9 ps; each lost the tree stage's BUFx4 delay cell
(50.1 ps) and read 179.0 ps. Setup stayed at +24.38 ps and hold went from +5.42 to -13.03 ps before
the repairs.

The third round (``make flow-tile-eco3 FLOW_CORES=7``, commit 888ce58, with the first two rounds'
results marked up to date by ``make -o``; 74 min to GDS, on eco2's extraction) took
out the four partition pins' delay cells, moved 17 early port registers onto chains, split the clock
driver of the moved register (``wire7408``, 115.2 ps against 60 ps), repaired hold from -15.34 to
+10.01 ps with setup at +24.38 ps, and routed clean (12,824, 1,683, 1,253, 37, 6, 6 and 0 markers;
311 new cells). Read by the same four checks (``--out build/signoff/tile_eco3_quick``) and the own
scripts (``FLAT_RUN=eco3``):

=================================== ============= ============================ ============================
figure                              limit         eco2                         eco3
=================================== ============= ============================ ============================
setup, SS (sign-off)                0             +24.4 ps                     +23.8 ps
hold, FF (sign-off)                 0             +5.2 ps                      -1.7 ps (7 func, 9 shift)
port skew, SS / TT / FF             55.6 ps       34.5 / 48.0 / 54.3 ps        34.7 / 48.8 / 54.9 ps
clock slew, TT                      60 ps         113.2 ps (1 pin)             77.6 ps (1 pin)
data slew, SS                       0.32 ns       48 pins, 0.686 ns            39 pins, 0.620 ns
flat hold, FF, func / shift         0             -1.07 / -2.87 ps             -6.51 (15) / -8.32 ps (25)
flat skew, SS / FF                  100 ps        158.1 / 116.9 ps             156.8 / 117.1 ps
partition pins, SS / FF             30 ps         +32.7 / +27.3 ps             -2.1 / +9.3 ps
partition banks, SS                 30 ps         40.0 to 53.6 ps late         pass
register file 3, SS                 30 ps         48.5 ps early                47.4 ps early
=================================== ============= ============================ ============================

The partition pins and banks now meet their budget, but the earlier partition clock costs hold: the
misses are ``u_regs/held_even`` into the weight RAM's write data (the macro's 50 ps hold time), 10
ps short of what the repairs left. The layout check passes (hold buffers 6.65%) and so does the scan
shift (25 of 25 chains). Flat skew hardly moves: it is the spread of the top's own flops (380 to 537
ps at SS) behind their clock gates. eco2 stays the hand-off variant, since its slack passes; a fourth
round on eco3 was started at the end of the pass.

The fourth round (by hand with the stage of commit 888ce58 and the target's settings, as variant
eco4 on eco3's extraction, 8 threads, about 60 min to GDS; no make rule) split the moved register's
clock driver again and routed clean (12,731, 1,763, 1,215, 20, 5, 5 and 0 markers). Read by the same
four checks (``--out build/signoff/tile_eco4_quick``, ``-j 12``) and by flat timing and the clock
checks (``FLAT_RUN=eco4``): setup +27.4 ps and hold +0.3 ps at sign-off, every slack item passing;
port skew 32.1 / 47.3 / 53.5 ps at SS / TT / FF; clock slew 73.6 ps at TT on ``u_egress/out_valid``
(one pin); data slew 38 pins, worst 0.762 ns; flat timing passes in all four sessions (setup +15.87
ps, hold +0.34 ps at FF in both modes); flat skew 155.6 ps at SS and 116.1 ps at FF; partition pins
1.0 ps before their budget at SS; register file 3 47.6 ps early. It was not read whole by ``signoff
run`` before the pass ended, so eco2 stays the hand-off variant; eco4 is the best top layout so far.

Cross-partition nets
--------------------

The data slew misses sit on nets between the north strip (y about 275 um) and the middle channel (y
about 141 um). The partition abstract blocks M1 to M6 only, and the global router had M7 resources
(315,880 after derating on the top's flow), yet it took these nets around the upper partitions
through the centre channel: ``eco_repeat_net_28`` has guides of 152 um on M2 and 135 um on M3, for a
straight distance of about 150 um. A probe session (not a stage of the flow) routed eco2 globally
again with ``global_route -resistance_aware``: of five such nets, one moved onto M7 (140 um) and three
stayed in the centre channel on M3. Guides drawn by the ECO stage over the partition on M7 are the
next thing to try.

Whole reading of the hand-off variants
--------------------------------------

``make signoff SIGNOFF_REBUILD=0 SIGNOFF_CORES=6 SIGNOFF_RECORD=1`` at commit 48b4e5d judged the build
that was there (the partition's eco2 and the top's eco2, the pending rows written from the quick run
above) and ran every step:

.. code-block:: text

   SKIP agg_flow agg_views agg_eco agg_eco2 agg_eco2_views tile_flow tile_eco tile_eco2: SIGNOFF_REBUILD=0, the existing build is judged
   PASS agg_signoff                719s
   PASS tile_signoff              2133s
   PASS agg_floorplan                5s
   PASS tile_floorplan               4s
   PASS agg_layout                  15s
   PASS tile_layout                 14s
   FAIL flat_timing                225s  (build/signoff_steps/flat_timing.log)
   FAIL clock_checks               105s  (build/signoff_steps/clock_checks.log)
   PASS scan_shift                 200s
   PASS four_state                   9s
   agg_signoff: SIGNOFF PASS mpe_agg: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   tile_signoff: SIGNOFF OPEN mpe_tile (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: 8 passed, 3 failed

The top's run passed ``slack`` (setup +24.4 ps at SS, hold +5.2 ps at FF in shift), ``drc`` (deck of
258 rules), ``lvs``, ``ir`` (1.99% VSS at the count register file 0, 1.93% VDD at ``u_agg0``),
``power`` (145.3 mW), ``parasitics``, ``routing``, ``macros``, ``rtl``, ``equiv``, ``gatesim``,
``mutants`` and the rest; ``clocks`` is open on the one clock pin's slew (port skew passes at every
corner) and ``electrical`` on the 48 data slew pins, as the pending rows say. The layout check passes
with hold buffers at 6.33% of standard-cell area, and the scan shift through 25 of 25 chains. Flat
timing and the clock checks give the figures in the table above.
