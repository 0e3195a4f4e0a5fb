First full pass
===============

Both levels taken from their placed databases through the clock tree, routing and GDS, with the flow of
commits dcc90ad to a8ec18f on the RTL frozen at fe59803, and finished (partition ECO, top routing, GDS
and sign-off runs) with the flow of commit 4e0c2ad. The partition ran on 8 threads and the top on
7 (11 in its first detailed routing, 10 in the restart). Figures below are the flow's own reports where named so, and the
sign-off command's elsewhere.

Partition clock tree
--------------------

The first tree gave the banks a tree of their own, as the tree builder does for macros, and clocked
them 186 to 218 ps from the partition pin while the flops sat at 326 to 411 ps (SS, placement estimate).
Hanging each bank on the nearest root-level leaf did not help, since every flop hangs behind a clock
gate or a balancing buffer. The banks now get a twin of the nearest ungated register leaf buffer, fed
from the same net, which put them at 342 to 353 ps against flops at 308 to 370 ps in a trial on the
same placement.

.. code-block:: text

   CTS: g_bank\[0\].u_bank/u_ram on clkbuf_sram_34868, a twin of clkbuf_leaf_1_clk_regs 21.888 um away
   [INFO RSZ-0046] Found 2195 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3824 hold buffers.

Most of the hold endpoints are scan inputs between flops of different clock-gate branches. The hold
buffers take 6.5% of the standard-cell area on the routed partition (limit 10%).

Partition routing
-----------------

Global routing had no overflow, with setup +9.3 ps and hold met with its 15 ps margin. Detailed routing
took 1 h 54 min and seven passes, from 13,247 markers (most of them end-of-line keep-out and shorts on
M2, between dense cells) to none. The partition then passed every check of ``signoff run`` that reads
the layout:

=============================== ======================= =========================================
figure                          limit                   routed partition
=============================== ======================= =========================================
setup slack, SS, func           0                       +25.5 ps
hold slack, worst corner        0                       +8.0 ps (FF, shift)
clock latency, skew at SS       595 ps, 100 ps (tile)   320 ps (shift), 53.8 ps
utilization                     52%                     52.8%
static IR drop                  0.8%                    0.43% (3.0 mV)
power, workload                 none                    26.8 mW, 22.2 mW of it the banks' estimate
DRC, LVS, routing markers       none                    none
hold-buffer area                under 10%               6.47%
reserved M6 tracks used         none                    0 of 3,093 signal shapes, 0 of 5,254 supply
=============================== ======================= =========================================

Three checks stay open (``signoff/pending``):

- ``electrical``: scan_en reaches all 3,189 scan inputs on one unbuffered net (52.8 ns of slew at SS),
  and each scan_out port hangs on the last flop of its chain. The flow's constraints hold scan_en by
  case analysis in both modes, so repair never saw the net. ``flow/eco_scan.tcl`` adds the buffers on
  the routed database (147 on scan_en, one per scan_out port) as the variant eco.
- ``rtl``: the check found no partner for 384 registers of the combining buffer's ``entry_word``
  array under the RTL's names, and so left them and the 512 bank data inputs that they feed unproved.
  Equivalence of the final against the synthesized netlist and every bench run on the final netlist
  pass. Synthesis that keeps flop names should settle it.
- ``record``: written from the run on the partition that the top is built with.

The floorplan check failed on the placed database of this pass, on eight supply pins of buffers that
placement repair added after the scan stitch had tied supplies. The tree's hook tied them later, and
the routed grid check passes; the flow now ties supplies again before detailed placement.

Partition scan-control ECO
--------------------------

``make flow-agg-eco`` (``flow/eco_scan.tcl``, 4 threads) took the routed partition as the variant eco:
fillers out, every placed cell locked, four scan_out port buffers, ``repair_design`` on scan_en with
its case analysis lifted (147 buffers on one net), detailed placement of the 151 new cells, their nets
routed again, fill and supplies. The router visits the whole partition even for this change: its first
pass took 40 minutes and left 1,918 markers, and the route ended clean after 1 h 50 min. The flow's
final report gave setup +26.0 ps and hold +4.7 ps. A whole ``signoff run -D variant=eco --record``
then passed ``electrical``, but ``parasitics`` failed on eight nets without parasitics:

.. code-block:: text

   [WARNING STA-1648] .../parasitics/SS.spef line 133359, instance scan_out\[0\]_buffer:A not found.
   fail SS: 8 of 36620 loaded nets have no or partial parasitics (unrouted or open?): _0025_, ...

The ECO had named each new buffer and net after its port (``scan_out[0]_buffer``), and the sign-off
extraction escapes the bracket in a way that the netlist's name does not match, so the four buffers'
input and output nets went unannotated, and the power and IR checks stopped on the same mismatch. The
ECO now names them ``scan_out_0_buffer`` and ``scan_out_0_port`` (commit 4e0c2ad). Rerun of
``make flow-agg-eco`` on 4 threads (the router again took its whole-partition first pass; 1,918 ->
367 -> 285 -> 0 markers) gave the same flow figures, setup +26.0 ps and hold +4.65 ps, and the views
were written again, one session a corner.

The whole ``signoff run signoff/mpe_agg.toml -j 4 --record`` on that variant (the hand-off partition)
took 36 minutes and ended SIGNOFF OPEN, with ``rtl`` the only open check:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 675 s
   PASS  parasitics   3 of 3 items passed, 677 s
   PASS  slack        36 of 36 items passed, 678 s
   PASS  power        3 of 3 items passed, 1328 s
   PASS  drc          3 of 3 items passed, 1966 s
   OPEN  rtl          4 of 6 items passed, 1690 s
   figures: ... power_mw=26.817 period_ns=1.111 setup_slack_ns=0.026013 hold_slack_ns=0.007073
   SIGNOFF OPEN mpe_agg (not signed off): 26 passed; open: rtl

Its figures are the partition's row in ``runs/signoff.csv``.

The ECO script reads the database without the flow's cell policy, so ``repair_design`` built the
scan_en tree from RVT buffers (29 BUFx6f and 118 BUFx8 of the RVT flavour), which the flow bars from
the logic. Sign-off has no rule against them and scan_en is not timing-critical, but the partition's
ECO does not yet follow the policy; the top's ECO applies it.

Top clock tree and global routing
---------------------------------

The top's first tree trial, with location-only scan chains, found 6,683 hold endpoints, most of them
scan inputs between flops of clock-gate branches up to 150 ps apart, and hold repair stopped at its
buffer limit (RSZ-0060) with -121.7 ps left. The chains now follow the clock branches within each stripe
(14 to 34 crossings per chain). With that, the repair after the tree met hold with 2,627 buffers and left
setup at -21.9 ps. Global routing had no overflow (M2 and M3 keep 50% and 35% of their tracks free),
but its repairs took 70 minutes and ended at setup -51.7 ps (TNS -2.1 ns, 139 endpoints), hold +2.6 ps.
The worst paths run from the count register files to the ready queue's clock-gate enables:

.. code-block:: text

   2  232.1  793.9 ^ clkbuf_sram_36919/Y (BUFx12_ASAP7_75t_L)
   1  239.8 1038.9 v u_count/g_ram[0].u_ram/u_macro/rdata_out[50] (fakeregfile_128x64)
   ...
             1607.3 v u_ready_queue/_3333_/ENA (ICGx1_ASAP7_75t_L)
             -99.8   slack (VIOLATED)

(after the tree, placement estimate). The twin buffer of each register file is placed at the macro's
clock pins, up to 100 um from the net that feeds it, and clocks the macro late. The next run places
the twin next to the leaf buffer that it copies, or drives it from a level nearer the root.

Top detailed routing, GDS and sign-off
--------------------------------------

The session that routed the top stopped in its fourth pass. Detailed routing was started again from
the saved global route (``make flow-tile-do-5_2_route``, 10 threads, with the partition's eco views on
the command line) and ended clean after eight passes; the stage took 3 h 03 min, 2 h 24 min of it in the router and most
of the rest in two antenna checks:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 11940.
   [INFO DRT-0199]   Number of violations = 1465.
   [INFO DRT-0199]   Number of violations = 921.
   [INFO DRT-0199]   Number of violations = 53.
   [INFO DRT-0199]   Number of violations = 0.

Fill, the final report (setup -30.56 ps, TNS -0.374 ns, which sign-off repeats to the ps) and the GDS
with the four partition copies took ten minutes. ``signoff run signoff/mpe_tile.toml -j 6 --record``
then read the routed tile whole; its open checks, with their figures, are in ``signoff/pending``:

=============================== ======================= =========================================
figure                          limit                   routed top
=============================== ======================= =========================================
setup slack, SS, func           0                       -30.6 ps, 36 endpoints, TNS -0.374 ns
hold slack, SS / TT / FF        0                       -92.5 / -85.8 / -85.1 ps, 398 to 577
                                                        endpoints
scan_en slew                    0.32 ns                 325 ns, 6,936 pins on one net
port skew, SS                   55.6 ps                 70.6 ps (24 of 376 port registers)
static IR drop                  2.2%                    VSS 25.5% (178 mV), VDD 10.4% (73 mV)
LVS                             clean                   two shorts into u_agg0 and u_agg1
DRC                             clean                   20 M5 bend markers (205 of 1,024 windows)
power, workload                 none                    145.6 mW (estimate)
routing markers                 none                    none
hold-buffer area                under 10%               7.42% (own layout check)
=============================== ======================= =========================================

The worst hold path runs from a partition's read-back data output into a read-back register:

.. code-block:: text

     202.91 ^ u_agg2/clk (mpe_agg)
     543.83 v u_agg2/rb_data[93] (mpe_agg)
     562.99 v u_readback/vec_sums[349]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
     ...
     526.69 ^ wire6750/A (BUFx24_ASAP7_75t_L)
     664.64 ^ u_readback/vec_sums[349]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     -92.48   slack (VIOLATED)

The read-back registers' branch runs through six balancing buffers behind its clock gate and a BUFx24
that repair put on a long branch wire, and arrives 460 ps after the partition pin. The top was
started before the partition was routed, so its tree and its repairs used the partition's views from
the partition's tree stage; on those views the flow met hold after global routing (+2.6 ps), and on
the final views, with which the tile is judged, it misses by 92 ps.
A related cause is behind ``lvs`` and ``macros``: the top was placed and routed with the partition's abstract from its tree stage, whose obstructions on M1 to M3 and the threshold
layers differ from the final abstract's, and two top nets run through metal inside u_agg0 and u_agg1.
The drop of the power grid rises only in the north strip, to 178 mV on VSS at its east end and 69 mV
on VDD at its west end (bins of 40 um read from sign-off's voltage tables); in the channels between
the partitions it stays under 40 mV, under the same M7 to M9 mesh and bump grid. Read by row, the
drop is in one row: the strip's first row, at y = 274.86 um, reaches 178 mV on VSS, and the rows
above it at most 48 mV. Its VSS rail runs the tile's full width at y = 274.86 um, just past the 2 um
halo that the partitions' grid keeps above their top edge (272.832 um), and a probe of the database
found one via stack from it to the M5 straps, against 59 on each rail above it. The next run gives
that rail its vias (or keeps cells out of that row); the top rows beside the register files (65 mV
on VDD) want the same look.

Own checks on the routed tile
-----------------------------

``make flat-timing`` (both netlists and SPEF, four sessions): setup -30.56 ps at SS in func, hold
-91.98 ps at SS and -81.30 ps at FF, 680 to 865 hold endpoints, within a ps of sign-off's figures.
``make clock-checks``: insertion up to 708.8 ps at SS (the weight RAM; 4,426 clock pins over 595 ps),
skew 233.3 ps at SS and 167.8 ps at FF. The top's flops of ``clk`` arrive at 573.8 ps on average at SS
(495.1 to 658.1 ps) and 350.1 ps at FF; ``flow/clock_budget.csv`` now holds these means, and the
partition pins come 72 to 92 ps before their budget. ``make scan-shift`` passed all 25 chains (19,388
scan flops) on the final netlists of both levels in 369 s. ``make check-layout-tile`` passed all 25
items (hold buffers 7.42%, SLVT 0%, channels 11.976 and 11.968 um, outline, pin windows, signal routing
on M1 to M7, straps on M8 and M9).

Top ECO
-------

``make flow-tile-eco`` (commit 649f1de, 8 threads) runs ``flow/eco_scan.tcl`` on the routed top as the
variant eco: setup by sizing and pin swaps and hold by buffers (the HB delay cells allowed), both on the
routed top's extracted parasitics and the partition's final views, then the scan_out port buffers and
the scan_en tree. Buffer moves in setup repair stopped the first try (RSZ-0074: the incremental global
route holds no routes of routed nets), so setup is repaired by sizing alone. Before routing, the
flow's own figures were setup -18.7 ps (22 endpoints) and hold +10.0 ps, with 179 hold buffers, 331
buffers on eight nets that ``repair_design`` found (scan_en among them) and 1,957 new cells in all.

The router's first pass over the whole tile left 5,930 markers (30 minutes) and its second 1,005 (28
minutes). The third stopped four minutes in:

.. code-block:: text

   [ERROR DRT-1231] Pin u_update/g_lane\[0\].u_lane/u_add/s1_high_sum_up\[2\]$_DFFE_PP_/D does not have access point
   Error: eco_scan.tcl, 101 DRT-1231

That register was neither resized nor moved; a new or resized neighbour left its pin no access point
among the wires that the ECO kept. So the top ECO has no database, and ``electrical`` and ``slack``
stay open on the routed base. The next try destroys the wires of every net on the cells next to a new
or resized cell as well, before the incremental global route ends.

Register pairing in ``rtl``
---------------------------

The ``rtl`` check pairs the final netlist's registers with the RTL's by name, and both levels left some
unpaired. The Yosys log of a rerun of the flow's synthesis steps shows why:

.. code-block:: text

   Widening base width of memory entry_word in module mpe_agg_buffer$mpe_agg.u_buffer by factor 4.
   Removed top 3 bits (of 4) from FF cell mpe_tile.$driver$agg_rst_n ($dff).

An array that is read whole (the combining buffer's ``entry_word``, 8 x 128, and the ready queue's
``node``, ``tag`` and ``written``) is regrouped by ``opt_mem_widen`` before it becomes flops, so the
netlist's ``entry_word[1][0]`` is the RTL's ``entry_word[4][0]``, and the check compares the wrong
elements. ``wreduce`` merges the four partition reset copies ``agg_rst_n`` into one flop, which drives
all four partitions. With the names mapped back, a Yosys ``equiv_induct`` run of the synthesized
modules against the RTL proved every point (2,680 in the combining buffer, 508 in the ready queue;
the same run without the mapping left 62 open). That run is an analysis, not a project check. The
next synthesis maps the arrays to flops ahead of the memory passes (``memory_collect`` and
``memory_map``, or ``memory -nowiden``) and keeps the reset copies, which asks for the whole flow of
both levels again.

Mutant survivors
----------------

Both whole runs passed ``mutants`` above the specification's bars, but some mutants survived the
bench. Each is a weakness of the bench that wants a better test; none has one yet:

- partition: ``rtl/mpe_agg_tags.sv`` line 27, ``u_buffer.hit[39]`` stuck at 1;
  ``rtl/mpe_agg_arbiter.sv`` line 70, the bank enable's first three terms stuck at 1;
  ``rtl/mpe_agg_arbiter.sv`` line 53, ``rb_late[1]`` inverted in ``rb_early``.
- top: ``rtl/mpe_ready_queue.sv`` line 69, the done-count match stuck at 1 in ``written``;
  ``rtl/mpe_bf16_mul.sv`` line 20, the mantissa-zero test stuck at 0 in the infinity flag;
  ``rtl/mpe_count_ram.sv`` line 13, a count register file's write clock inverted;
  ``rtl/mpe_fp32_add.sv`` line 169, one bit of ``s1_high_sum_up`` stuck at 0 and the adder's enable
  stuck at 1; ``rtl/mpe_agg_lane.sv`` line 87, ``p4_load`` stuck at 1.
