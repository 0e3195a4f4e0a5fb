Third pass
==========

Both levels were built again on a new machine from synthesis on the frozen RTL (fe59803), with the
flow of commit 2ba732e. The partition ran on 10 threads. The top started while the partition was being
routed: it was synthesized, floorplanned and placed with the partition's views written after the
partition's floorplan (its abstract is now the same from every stage), and took the routed partition's
views from its tree stage on. Figures are the flow's own reports where marked (flow), and the sign-off
command's elsewhere.

Partition
---------

The partition went from synthesis to GDS in 1 h 31 min on 10 threads (synthesis 2 min, placement 7 min,
tree 4.5 min, global route 7.5 min, detailed route 66 min in seven passes: 12,371 markers, then 2,101,
1,630, 50, 7, 3 and none). The flow's final report gave setup +31.0 ps and hold +5.4 ps, the slow view
an insertion delay of 286.3 ps, and the floorplan check passed on the placed database (46,049 checks).
The abstract written from the routed partition is the same, byte for byte, as the one written after its
floorplan, with which the top had started.

``signoff run signoff/mpe_agg.toml -j 4 --record`` read the routed partition (variant base) whole in
822 s (setup +31.0 ps, hold +8.7 ps, 26.8 mW on the workload, an estimate): 25 checks passed, among them ``rtl``, ``equiv``, ``lvs``, ``drc``, ``slack``, ``routing`` and
``ir``, and two failed:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 608 s
           fail slew/func/FF: 43 pins over; worst u_readback/_3110_/A1 0.3413 ns (at most 0.32)
   FAIL  clocks       8 of 10 items passed, 814 s
           fail slew/func/TT: 71.825 ps (at most 60), g_lane[0].u_lane/u_add/s1_low_sum[0]$_DFFE_PP_/CLK; 17 of 3150 pins over

The slew miss is again the read-back's 113-pin select net (``u_readback/net5124``, a BUFx10 from
placement repair), at 341 ps after routing against the 288 ps that repair at 90% of the limit had
aimed for. The clock miss is two leaf nets of lane 0's adder (BUFx12, 11 and 13 flops) at 76 ps at SS,
where their neighbours read about 46 ps. A probe of the routed database with its parasitics showed
that sizing alone does not mend either: at BUFx24, the strongest buffer, the select net still read 326
ps and the two leaves 70 ps, so the wire dominates.

The ECO stage on the routed partition (variant eco, ``make flow-agg-eco``) now reads the level's
extracted parasitics, repairs hold to its margin, then moves each buffer or clock gate whose sinks
exceed 288 ps (data) or 60 ps at SS (clock pins) up its family's drive strengths, and gives a driver
that is still over at the top of its family a twin on the same inputs for the far half of its sinks.

The ECO stage ran on the routed partition beside the top's detailed route (4 threads). Its repair put
in 24 hold buffers (hold +9.9 to +15.0 ps on the routed parasitics, flow), sized the select net's
driver and the two clock leaves up to BUFx24 and then gave each a twin, and with scan control added
125 cells and re-mastered 3; the nets of 535 cells were routed again. The router's first pass over the
partition left 6,034 markers (33 min) and its second 725; the third stopped on a pin without access
point (DRT-1231, a scan input in lane 1's adder), the stage destroyed that net's wires and ran the
router again, whose first pass left 6,617 markers. It was stopped by hand in the next pass, after
2 h 25 min, to give the machine to the top's sign-off run. The stage has no database on this build,
and whether the twins mend the two slew misses is not known. The router treats the ECO as about half
a full route (the partition's own first pass left 12,371 markers), which makes the stage slow.

Top clock tree trials
---------------------

Before the top's tree stage, the tree was built on the top's placement with the partition's views of its
tree stage (insertion 347.9 ps at SS, against about 280 ps routed), in five trials that stopped after the
tree, and the top flops' late arrivals at SS were grouped by unit and by the clock gates and delay
buffers on their path (a probe script outside the repository; estimated wires).

.. list-table::
   :header-rows: 1

   * - trial
     - delay buffers
     - partition pins (ps)
     - top flops (ps)
   * - the flow of the second pass (builder balances the partition pins with their insertion)
     - 90
     - 244 to 289
     - 547 to 728 (mean 662)
   * - the same with ``-delay_buffer_derate 0.7``
     - 90
     - the same
     - the same (the setting changed nothing)
   * - ``-no_insertion_delay``
     - none
     - 264 to 411, five or six buffers deep
     - 265 to 707; the read-back's one clock gate drives 522 flops across the tile (228 um of average
       sink wire), its flops 380 to 707
   * - clock gates cloned by location (67 clones, groups within 80 um), builder balancing
     - 144
     - 266 to 297
     - 544 to 752
   * - partition pins held off the tree
     - 50
     - not on the tree
     - 368 to 533
   * - partition pins held off the tree, clock gates cloned
     - 95
     - not on the tree
     - 430 to 614

The builder hung the partition pins five to seven buffers deep, zigzagging in the channel (about 30 ps
a buffer), and then delayed the whole register tree to reach them plus the partition's insertion. With
the pins off the tree it balances only the top's own registers. Cloned clock gates gave the builder more
subtrees to balance and it delayed them all further, so the cloning was dropped.

The flow now holds the partition pins off the tree (``PARTITION_CLOCK_BRANCH``) and, after the tree,
gives them a branch of their own: one BUFx12 at the centre of the four pins, fed from the clock root, and
a BUFx12 at each pin, followed by delay buffers up to the budget. On the same placement and views the
pins came at 193 to 195 ps from that branch, with the top flops at 396 to 556 ps (mean 474.7 ps); the
budget with the routed partition's insertion of about 280 ps would be about 195 ps.

Top
---

The top was synthesized (2 min), floorplanned and placed (11 min, 4 threads) with the partition's
early views while the partition was being routed, and the floorplan check passed on the placed top
(57,301 checks). Its tree stage then ran with the routed partition's views (7.5 min, 6 threads):

.. code-block:: text

   CTS: 6655 top flops of clk, late arrival 395.6 to 556.2 ps
   CTS: top flops' mean late arrival 474.7 ps, partition insertion 286.3 ps
   CTS: u_agg0/clk at 192.1 ps after 0 delay buffers, budget 188.5 ps
   CTS: u_agg1/clk at 191.2 ps after 0 delay buffers, budget 188.5 ps
   CTS: u_agg2/clk at 190.7 ps after 0 delay buffers, budget 188.5 ps
   CTS: u_agg3/clk at 189.7 ps after 0 delay buffers, budget 188.5 ps
   CTS: u_count/g_ram\[0\].u_ram/u_macro/rclk at 497.9 ps (mean 474.7 ps) after up
   CTS: u_update/u_weight_ram/u_macro/clk at 472.6 ps (mean 474.7 ps) after up,up

These are placement estimates at SS. The partition pins came within 4 ps of their budget from the
branch alone. Scan control took 340 buffers on nine nets, and repair put in 4,089 hold buffers and left
setup at -62.1 ps (flow). Global routing (33 min, 8 threads) ended with no overflow (M2 at 34%, M7 at
5.5% of its capacity); its repair put in 570 more hold buffers and ended at setup +2.8 ps and hold
+9.9 ps (flow).

Detailed routing (11 threads, beside the partition's ECO stage on 4) took 1 h 26 min and seven passes
(10,870 markers, then 1,102, 803, 25, 5, 5 and none); fill, the final report and the GDS with the four
partition copies took six minutes. The flow's final report gave setup +25.4 ps and hold -54.3 ps at FF
(190 endpoints), from ``scan_in[21]`` to a read-back register's scan input.

``signoff run signoff/mpe_tile.toml -j 8 --record`` then read the routed tile whole (the top's
figures):

=============================== ======================= =========================================
figure                          limit                   routed top, third pass
=============================== ======================= =========================================
setup slack, every corner/mode  0                       met (worst +25.4 ps at SS in func)
hold slack, SS / TT / FF, func  0                       -15.4 / -40.5 / -49.0 ps, 2 / 6 / 190
                                                        endpoints (TNS -3.15 ns at FF)
hold slack, shift               0                       -11.0 / -37.1 / -46.0 ps, 2 / 20 / 228
data slew                       0.32 ns                 0.825 ns at SS, 113 pins over
port skew, SS                   55.6 ps                 99.6 ps (5 of 376 port registers)
clock slew                      60 ps at TT             met
static IR drop                  2.2%                    VSS 8.94% (62.6 mV), VDD 10.39% (72.7 mV)
LVS, macros, rtl, equiv         clean                   pass
routing markers                 none                    none
=============================== ======================= =========================================

The run took 56 min on 8 jobs, most of it the DRC deck (3,377 s, 28 markers of M5.AUX.3 near (211.8,
143.8) um on 205 of 1,024 windows) and ended SIGNOFF FAIL: ``ir``, ``drc``, ``slack``, ``clocks``,
``electrical`` and ``levels`` open, and ``rtl``, ``macros`` and ``lvs`` failed only because their pending
rows from the first full pass had nothing under them (rows removed). Power on the workload was 145.1 mW
(an estimate). With those rows gone, ``signoff run signoff/mpe_tile.toml --only rtl,macros,lvs`` passed
all three, and ``signoff run signoff/mpe_agg.toml --only electrical,clocks`` read both partition checks
OPEN under their new rows. ``lvs``, ``macros`` and ``rtl`` pass at the top for the first time: the abstract is the final one, and
the top's synthesis keeps the four partition reset flops. The drop no longer peaks on the strip's first
row (178 mV on the first full pass) but at the tile's north-west corner beside the register files.

Own checks on the routed tile
-----------------------------

``make clock-checks`` first ran with the budget file of the first full pass (573.8 and 350.1 ps) and
failed on 30 pins at each corner. The file now holds this tile's measured means, and the second run
read:

.. code-block:: text

   Top flops of clk: 6655, mean 431.2 ps, 370.6 to 541.8 ps
   insertion             576.3      595.0  pass   agg_rst_n[3]$_DFF_P_/CLK
   skew clk              171.2      100.0  FAIL   19280 pins
   u_agg0/clk                                        176.0      144.9       31.1  FAIL
   u_agg2/clk                                        173.7      144.9       28.8  pass
   u_count/g_ram[3].u_ram/u_macro/rclk               383.4      431.2      -47.8  FAIL
   RESULT clock checks slow: FAIL (5 misses)
   Top flops of clk: 6655, mean 262.6 ps, 229.9 to 367.3 ps
   skew clk              137.5      100.0  FAIL   19280 pins
   RESULT clock checks fast: FAIL (5 misses)

``make flat-timing`` (four sessions, about four minutes each):

.. code-block:: text

   session      setup WNS     setup TNS     setup   hold WNS      hold TNS      hold    untimed
   slow-func        25.43          0.00         0     -13.40        -25.96         2          0
   slow-shift      483.28          0.00         0      -6.96        -10.83         2          0
   fast-func            -             -         -     -44.05      -4601.62       344          0
   fast-shift           -             -         -     -39.17      -5156.09       380          0

On the first full pass flat timing read setup -30.56 ps and hold -91.98 ps at SS and -81.30 ps at FF.

``make scan-shift`` passed all 25 chains (19,379 scan flops) on the final netlists of both levels in
393 s, ``make xcheck`` passed (25,238 cycles after reset), and ``make check-layout-tile`` and
``make check-layout-agg`` passed every item (hold buffers 5.74% of the top's cell area and 7.43% of the
partition's, SLVT 0%, partition utilization 53.6%).


Mutants
-------

Both sign-off runs passed ``mutants``. The partition's survivors are 3 and 109, the top's 5, 19, 28, 94
and 109; all but the top's 28 were traced on the second pass. Survivor 28 holds bit 3 of the adder's
stage-one register ``s1_high_sum_up`` at 0 on its hold path (``if (en)`` not taken). The adder's
enable is ``p4_valid | p5_valid`` and ``p5_valid`` follows ``p4_valid`` every cycle without a stall
(``rtl/mpe_agg_control.sv``), so stage one is loaded in every cycle with an edge in P4 and read by stage
two in the next, which is also enabled; a value that the hold path changes is overwritten before any
valid edge reads it. This is an analysis of the RTL, not a proof, and the mutant has no killing test.
