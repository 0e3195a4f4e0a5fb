Fourth pass
===========

The build of the third pass (``third-pass.rst``) survived on this machine, so this pass worked on its
routed levels instead of building them again: the ECO stage was changed to route only what it changes
and to rebuild the supply grid, the top's M8 and M9 mesh was widened, the partition's M6 strap vias
were mended, and the partition clock pins' budget rule changed. RTL frozen at fe59803; flow as of the
commits named below. Threads are given for each run; two or three runs shared the machine's 15 cores.

Cause of the top's DRC markers
------------------------------

The 28 markers of M5.AUX.3 (M5 may not bend) at y = 143.807 um lie 0.575 um inside the partitions' south
edge (in ``u_agg1`` at x = 47.4, 52.8, 106.8, 112.2 and 117.6 um of the partition). They belong to the
partition's own layout: at the lowest M6 strap (VSS, 0.576 to 0.608 um), twelve M5 straps begin exactly
at the M6 strap's lower edge, and the VIA56 copies that ``flow/mpe_agg/pdn_straps.tcl`` placed on them
reach 0.565 um, 11 nm below the M5 strap's end, so the M5 outline has a notch. Four VDD vias at 86.645
um (straps interrupted by a bank) overhang by 2 nm the same way. The partition's own DRC run did not
meet them in its sampled windows. ``pdn_straps.tcl`` now places a via only where the strap encloses its
M5 shape; rebuilt on the routed partition, the grid loses those 28 vias and nothing else; the lowest VSS
M6 strap keeps its vias on the 14 M5 straps that reach below it.

Top IR drop
-----------

At the third pass's routed top the drop was 10.39% (VDD) and 8.94% (VSS). The top's M8 and M9 straps
were 1.6 um wide every 20 um per rail, and a bump's 1.6 um point fed one M9 strap. The mesh is now 2 um
straps (the deck's widest, M8.W.5 and M9.W.5) 1 um apart, a VSS and a VDD strap every 6 um. A trial:
the grid rebuilt on the routed top in a scratch session (``build/scratch/pdn``) and read by
``signoff run --only ir`` on a copy of the top's configuration whose supply points follow the new
straps gave VSS 3.58% (25.0 mV, at count RAM 0) and VDD 3.42% (23.9 mV, at count RAM 3); the
strip's middle dropped 3 to 5 mV and the partitions' nodes 6.6 to 19.8 mV. Everything below M8 came out
of the rebuild as it was, except that two M7 VSS straps now reach 1.75 um further south, where no M7
wire runs (checked on the routed DEF); the M8 offset was chosen for that.

The ECO stage
-------------

Two faults of the third pass's ECO stage are mended (commit 27381c3):

- The router keeps a net's existing wires and routes its first three passes around them, but it
  assigns tracks to every net that has guides, and the routed database holds the guides of the full
  route, so the third pass's ECO routed every net again. The stage now clears the guides of every net
  that keeps its wires (kept aside for a retry): on the partition, 36,484 nets keep their wires and
  1,410 are routed; at the top 34,862 and 4,977.
- A re-mastered cell was not legalized, and a net whose pins changed without a new or re-mastered cell
  of its own was not routed again. Both are now handled, the second by comparing every net's pins
  before and after the repairs.

The stage also runs design repair on the extracted parasitics (10% margin) before timing repair, and
with ``ECO_PDN_REBUILD`` rebuilds the supply grid from the level's grid scripts, stopping if any shape
or via up to M7 is added or moved.

The route is still slow. Its first pass goes over the whole die even when few nets are routed (23 min
for the partition on 6 threads, 40 min for the top on 8), and because the old wires cannot move in the
first three passes, the new nets end them with many markers (partition 6,930 after the first, 729 after
the second; top 17,720 and 1,009). Worse, a pin without access point (DRT-1231) stops the router, and
its results of that call are lost, so each retry routes everything again:

.. list-table::
   :header-rows: 1

   * - run
     - threads
     - what the repairs did
     - route
   * - partition, variant eco
     - 6
     - design repair 3 buffers on the 2 nets over its margin; 33 hold buffers for 109 endpoints under
       the 15 ps margin (hold +9.9 to +15.0 ps); the two lane-0 adder clock leaves sized to BUFx24 and
       twinned; 128 new cells, 130 new or re-mastered, nets of 541 cells routed again
     - DRT-1231 at ``g_lane[1].u_lane/u_add/sum[26]/SI`` in the third pass (about 55 min into the
       route), then at ``g_lane[3].u_lane/u_add/s1_high_sum[13]/SE`` in the retry's third pass; the second retry's
       passes left 7,986, 1,744, 1,478, 1,270, 1,268 and 1,265 markers (M1 and M2 spacing, 298 and 422,
       did not move) and it was stopped by hand; no database
   * - top, variant eco
     - 8
     - design repair 108 buffers in 139 nets and 10 resized; 149 hold buffers for 601 endpoints (hold
       -55.1 to +10.0 ps, setup +25.4 to +10.0 ps, on the extracted parasitics with estimates for
       changed nets); long-wire buffers sized up; 20 buffers on 11 nets with ``scan_en`` and
       ``test_mode`` free of case analysis; 785 new cells, 878 new or re-mastered, nets of 2,529 cells
       routed again
     - DRT-1231 at ``u_egress/flit[4][41]/SI`` in the third pass (about 1 h 30 min into the route); the
       retry was stopped in its first pass, since it could not end in time for a sign-off run in this
       session

A probe after the session's runs (the stage's repairs and placement replayed on the routed partition,
stopped before the route) found no new or re-mastered cell within 3 um of either partition flop whose
pin lacked access (``sum[26]``, ``s1_high_sum[13]``), so the rule that reroutes the neighbours of
changed cells does not reach the cause. Both are scan pins of unchanged flops whose nets were not among
those routed again; a likely cause, not shown, is that pin access is worked out with the kept wires in
place, so a pin that its own old wire covers gets no access point, and the router fails once a later
pass rips up that net. Why the partition's last markers stayed (M1 and M2 spacing, no change over four
passes) was not found either: the router writes its marker report only at its end. The next pass needs
the retry to keep the routes of the failed call, or the pins without access found before routing, and a
look at those markers.
The stage can also stop after the grid (``ECO_GRID_ONLY``, variants grid), which routes nothing.

Grid variants
-------------

``make flow-agg-grid`` (2 threads, 6 min with the final report and GDS) rebuilt the partition's grid
on its routed database: 46,720 of 46,748 supply shapes and vias up to M7 kept, none added. Its views
were written (``make flow-agg-views AGG_VIEWS_VARIANT=grid``, 3 min). ``make flow-tile-grid`` (4
threads, 8 min) rebuilt the top's: 54,801 of 54,801 kept, none added, and merged the partition's grid
GDS into the tile's.

``signoff run signoff/mpe_agg.toml -D variant=grid -j 8 --record`` read the partition's grid variant
whole in 16 min and ended SIGNOFF OPEN: 25 checks passed (among them ``drc`` on 42 of 208 windows,
``lvs``, ``routing``, ``ir`` and ``slack``: setup +31.0 ps, hold +8.7 ps; 26.8 mW), and ``electrical``
and ``clocks`` are open with the third pass's figures (the read-back select net at 0.3413 ns at FF on
43 pins; lane 0's two adder clock leaves at 71.8 ps at TT), since no signal net changed.

Top sign-off on the grid variants
---------------------------------

``signoff run signoff/mpe_tile.toml -D variant=grid -D agg=grid -j 8 --record`` read the top's grid
variant whole twice. The first run (about 58 min, drc 3,384 s on 205 of 1,024 windows) came before the
partition's grid variant had a run of its own, and sign-off takes a partition's power from that run, so
it counted the four partitions at no power: 38.0 mW for the tile, drop 3.16% (VSS) and 3.61% (VDD). The
second, after the partition's run, counted each partition at its 26.76 mW: 145.1 mW for the
tile, drop 3.25% and 3.77%. Both ended SIGNOFF OPEN: 24 checks passed, and ``ir``, ``slack``,
``clocks``, ``electrical`` and ``levels`` are open under their rows. The figures below are the second
run's.

=============================== ======================= ============================== ==============================
figure                          limit                   third pass (variant base)      this run (variant grid)
=============================== ======================= ============================== ==============================
setup slack, worst              0                       +25.4 ps                       +25.4 ps
hold slack, SS / TT / FF, func  0                       -15.4 / -40.5 / -49.0 ps       -13.2 / -37.2 / -48.2 ps
                                                                                       (2 / 5 / 188 endpoints)
hold slack, SS / TT / FF, shift 0                       -11.0 / -37.1 / -46.0 ps       -9.0 / -34.4 / -46.4 ps
data slew, SS, func             0.32 ns                 0.825 ns, 113 pins             0.825 ns, 116 pins
port skew, SS / TT / FF         55.6 ps                 99.6 / 100.9 / 100.8 ps        99.5 / 100.3 / 100.3 ps
static IR drop, VSS / VDD       2.2%                    8.94% / 10.39%                 3.25% / 3.77%
DRC                             none                    28 markers of M5.AUX.3         pass
LVS, macros, routing            clean                   pass                           pass
=============================== ======================= ============================== ==============================

The DRC markers are gone with the partition's strap vias. Slack, slew and port skew are those of the
third pass, since no signal net changed; the small differences come from the new extraction.

The partition's grid variant keeps the third pass's figures too: its ``electrical`` and ``clocks`` stay
open, and so the top's ``levels`` (no partition GDS has passed a whole run of its own).

Own checks on the grid variants
-------------------------------

``make flat-timing TILE_VARIANT=grid AGG_VARIANT=grid FLAT_RUN=grid``:

.. code-block:: text

   session      setup WNS     setup TNS     setup   hold WNS      hold TNS      hold    untimed
   slow-func        25.37          0.00         0     -12.57        -24.65         2          0
   slow-shift      482.97          0.00         0      -4.83         -6.91         2          0
   fast-func            -             -         -     -44.09      -4532.29       341          0
   fast-shift           -             -         -     -37.76      -5102.80       381          0

``make scan-shift`` passed all 25 chains (19,379 scan flops, 436 s) on the grid netlists, and
``make check-layout-tile`` and ``make check-layout-agg`` on the grid databases passed every item (hold
buffers 5.74% and 7.43%, SLVT 0%, partition utilization 53.6%; M8 and M9 straps of both rails
present). ``make xcheck``, the four-state run on the RTL, passed again (25,238 cycles after
reset).

Clock budget rule
-----------------

The partition's view gives a minimum clock tree path of 215.4 ps and a maximum of 286.3 ps at SS (139.1
and 179.4 ps at FF). The budget took the maximum, which put the partition's latest flop at the target
and its earliest 71 ps before it, while the plan places the partition's flops about the target. The
clock checks and the top's tree stage now take the mid-point (commit ee8479c).

``make clock-checks TILE_VARIANT=grid AGG_VARIANT=grid FLAT_RUN=grid`` with the mid-point rule and the
third pass's budget file (431.2 and 262.6 ps):

.. code-block:: text

   Target 431.2 ps from flow/clock_budget.csv; partition insertion 250.9 ps (mid-point of 215.4 and 286.3 ps)
   Top flops of clk: 6655, mean 432.7 ps, 371.6 to 543.7 ps
   insertion             578.3      595.0  pass   agg_rst_n[3]$_DFF_P_/CLK
   skew clk              172.1      100.0  FAIL   19280 pins
   u_agg0/clk                                        177.1      180.3       -3.3  pass
   u_agg3/clk                                        174.6      180.3       -5.7  pass
   u_count/g_ram[3].u_ram/u_macro/rclk               385.7      431.2      -45.5  FAIL
   RESULT clock checks slow: FAIL (3 misses)
   Top flops of clk: 6655, mean 263.4 ps, 230.6 to 367.5 ps
   skew clk              136.9      100.0  FAIL   19280 pins
   u_agg0/clk                                        114.2      103.3       10.9  pass
   u_count/g_ram[3].u_ram/u_macro/rclk               231.5      262.6      -31.1  FAIL
   RESULT clock checks fast: FAIL (3 misses)

Under the old rule the partition pins were 31.1 ps late at SS (two over the 30 ps tolerance); under the
mid-point rule all four are within 11 ps at both corners. Skew and register file 3 are unchanged.

Clock balance trial
-------------------

The top's clock leaves (the cells that drive flop clock pins) were grouped at SS on the routed top of
the third pass: 689 leaves, each within about 2 ps inside, from 396.3 to 576.3 ps. The late ones sit
behind long-wire buffers on clock nets (``wire7389``, a BUFx24 at 122 ps, before read-back leaves at 552
to 567 ps; ``max_length7393`` before register-block leaves at 552 to 576 ps). ``flow/clock_balance.tcl``
moves a late leaf's input up its buffer chain and puts delay buffers before early leaves and the
partition pins. In a scratch session on the routed top (SPEF, no routing, half window 45 ps, BUFx4 delay
cells, three rounds) it moved 49 leaves and placed 118 delay buffers: leaves 411.0 to 496.8 ps,
partition pins 219.5 to 222.4 ps. Setup fell from +25.4 ps to -18.2 ps on three endpoints of lane 3's
adder sum, whose capture leaf had been 57 ps later than now and whose path had used that skew. The step
meant to move such a path's launch leaf up crashed the timer in path search after nets had been renamed,
and on placement estimates alone the leaves diverged (451 to 842 ps). No stage sources the script.
