Tenth pass
==========

The ninth pass's build was still on the machine: the partition's eco2 (signed off) and the top's ECO
rounds up to eco5, the hand-off. This pass worked on the top's clock: the port window at FF, the flat
tile's skew and the flat hold misses from the partitions' read-back outputs. RTL frozen at fe59803, the
partition unchanged. Two rounds ran side by side on eco5 at 7 threads each (eco8 from commit 7f97a57,
eco9 from commit 779d66c); neither replaces eco5 as the hand-off.

Port window at FF
-----------------

Sign-off counts the scan chains' heads and tails as port registers in the functional mode too, since
their scan input and output paths are timed: eco5's farthest register at FF, ``u_readback/vec_sums[423]``,
is the head of chain 23 and was not among the ECO stage's port registers at all. With ``scan_in`` and
``scan_out`` added, the stage finds 376 of them on eco5 (366 before). Read in a session with both corners
loaded (``arrival_max_rise`` is the slow corner's late arrival, ``arrival_min_rise`` the fast corner's
early one), the register stood +36.4 ps from the top flops' mean at SS and +51.8 ps at FF: its clock
comes through ``wire7406`` (BUFx24, 90.7 ps at FF) and ``clkbuf_leaf_27_u_readback/_0547_`` (64.7 ps),
both mostly wire, which shrinks less than a cell's delay between the corners.

The port step now judges each register at both corners. In eco8 and eco9 it also moved a register late
at FF alone up its tree. That was wrong: on eco8 sign-off read 131.4 ps of clock slew at TT on
``vec_sums[423]/CLK`` (limit 60), since the register then hung on the long net above its leaf, whose
wire the session had estimated from placement. Port skew itself passed (41.5 ps). The step now moves
only registers late at SS (commit 2e0388d), and a late register at FF is left to the late flops step.

Late flops, late leaves
-----------------------

The top's flops in the eco5 session lie 406.8 to 571.4 ps at SS (mean 462.1 ps; flat timing reads 381.0
to 537.1 ps). The latest are the register block's leaves (``clk_regs``), 40 to 109 ps after the mean,
behind long clock wires that the global router took round the partitions on M2 to M5. A clock-path
report of ``agg_rst_n[3]`` at SS::

      0.0    0.0   clock clk (rise edge)
     41.6   71.3 ^ delaybuf_42_clk/Y (BUFx12_ASAP7_75t_L)
     ...           six more delay buffers of the tree builder, 25 ps each
     24.9  249.7 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
     38.7  399.9 ^ clkbuf_3_1_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
     47.9  447.7 ^ wire7407/Y (BUFx16f_ASAP7_75t_L)
    120.4  568.1 ^ clkbuf_leaf_76_clk_regs/Y (BUFx12_ASAP7_75t_L)

of which 61.9 ps is the wire from ``wire7407`` to the leaves. Three steps were tried:

- Late leaves moved up their tree (first attempt of this pass, stopped in its ECO session, not routed):
  19 leaves moved by 69 to 95 ps, but each leaf's long wire then hung on the net above it, and the SRAM
  clock pins on those nets came about 60 ps later (u_count's register files from 467 to 526 ps). The
  step was dropped.
- Late flops onto a nearby leaf (``ECO_FLOP_LATE_PS``, eco8): a flop more than 38 ps after the mean
  takes the clock from the nearest leaf within 50 um behind the same gate whose flops lie inside the
  bound. Only 47 of about 200 late flops found one; ``agg_rst_n[2]`` and ``[3]`` found none, so the
  spread did not change (flat skew 154.6 ps on eco8).
- Clock trunks and the subtree shift (``flow/clock_shift.tcl``, eco9): a clock net with over 20 ps of
  wire above a subtree whose flops all lie after the mean less 25 ps, the latest more than 30 ps after
  it, is routed over the partitions on M7 like the data trunks; then the last of the tree builder's
  delay buffers above a subtree still more than 38 ps late is taken out, and its leaves pushed more than
  50 ps early get a delay cell back.

Trial sessions on eco5 (placement estimates on M7 for the trunks, not routed) gave, in session terms:

=============================================== ========= ========= ========= ========= =========
top flops of clk at SS (ps)                     mean      min       p99       p99.9     max
=============================================== ========= ========= ========= ========= =========
eco5                                            462.1     406.8     517.6     524.7     571.4
17 clock nets with over 30 ps of wire on M7     452.2     367.5     489.9     494.3     521.7
10 clock nets above late subtrees on M7         459.1     406.8     499.0     504.4     525.1
and two delay buffers out, 42 delay cells back  455.7     406.8     486.0     488.4     489.9
=============================================== ========= ========= ========= ========= =========

Trunking every slow clock wire moves the early subtrees as well, so the spread stays; taken above late
subtrees only, with the subtree shift, the top's flops span 83.1 ps in the session (flat skew about 80 ps
with the partitions' flops at 399 to 460 ps flat). Before the repairs that cost setup -2.3 ps on one
endpoint and hold -34.6 ps on eight.

Partition hold margin
---------------------

The top's hold repair now derates the partitions' arcs early by 0.90 in place of 0.95
(``ECO_PARTITION_HOLD_DERATE``). On eco8 it found the worst hold path elsewhere (+10.03 ps after repair
with and without the derate). Flat hold at FF still failed on eco8, for another reason: the read-back
registers behind ``eco_split_18`` (a twin of ``wire7406``) captured 93 ps after the top flops' mean at
FF, so 12 paths from ``u_agg3/rb_data`` missed by up to 14.2 ps flat and 7.4 ps at sign-off.

The eighth round
----------------

``make flow-tile-eco8`` (7 threads, about 1 h 15 min to GDS) routed clean. ``signoff run signoff/mpe_tile.toml
-D variant=eco8 -D agg=eco2 -j 5 --out build/signoff/tile_eco8_whole`` ended SIGNOFF FAIL, 27 passed:

=================================== ============= ============================ ============================
figure (sign-off)                   limit         eco5 (ninth pass)            eco8
=================================== ============= ============================ ============================
setup, SS                           0             +26.9 ps                     +29.8 ps
hold, FF                            0             +5.7 ps                      -9.2 ps (12 endpoints)
data slew, SS                       0.32 ns       3 pins, 0.355 ns             3 pins, 0.413 ns
clock slew, TT                      60 ps         58.2 ps                      131.4 ps (one pin)
port skew                           55.55 ps      55.60 ps (FF)                41.5 ps
power                               none          145.4 mW                     145.5 mW
=================================== ============= ============================ ============================

The three trunked nets passed; the slow pins are now ``wire7306/A`` (413 ps) and ``eco_repeat_43/A``
(348 ps), nets that the whole route moved. DRC, LVS, IR drop and the function checks pass. Own checks:
clock checks 154.6 ps skew at SS and 116.7 ps at FF, the weight RAM's clock pin 32.2 ps late (limit 30);
flat timing setup +15.86 ps, hold -14.17 ps (FF, func) and -15.99 ps (FF, shift) on 12 endpoints.

The ninth round
---------------

``make flow-tile-eco9`` (7 threads) took ten clock trunks and three data trunks, took out
``delaybuf_48_clk`` and ``delaybuf_47_clk`` and added 42 delay cells; after the repairs the session read
setup +15.24 ps and hold +10.03 ps. Its detailed route fell to 7 markers by the 12th pass and to 3 by
the 30th, where it stayed to the last pass (about 4 h 50 min to GDS). The markers (``eco_drc.rpt``)::

    violation type: Short
        srcs: inst:u_agg0 net:clknet_1_0_0_clk_regs
        bbox = (52.4050, 251.3920) - (152.4480, 251.4240) on Layer M6
    violation type: Short
        srcs: net:VDD net:clknet_1_0_0_clk_regs
    violation type: Metal Spacing
        srcs: net:VSS net:clknet_1_0_0_clk_regs

All three are the M6 spine of one clock trunk, drawn along its driver's row at y = 251.4 um from x = 52
to 152 um, which runs over ``u_agg0`` (the partitions block M1 to M6) and along its supply straps. The
comb takes the driver's row to lie in the north strip or the middle channel; this driver's row crosses
the upper-left partition, so the spine belongs on M7 there or in the strip.

Read by the own checks with its three markers (``TILE_VARIANT=eco9``), the clock steps worked as the
session trial said, short of the target:

=================================== ============= ============================ ============================
figure (own checks)                 limit         eco5 (ninth pass)            eco9
=================================== ============= ============================ ============================
top flops at SS (flat)                            381.0 to 537.1 ps            371.8 to 480.7 ps
skew, SS / FF                       100 ps        156.1 / 115.2 ps             108.9 / 116.3 ps
insertion, SS                       595 ps        571.4 ps                     514.0 ps
partition, bank and SRAM pins       30 ps         all within                   all within
flat setup, SS                      0             +15.87 ps                    +12.44 ps
flat hold, FF func / shift          0             +0.25 / -1.58 ps             -9.42 / -11.23 ps (12)
=================================== ============= ============================ ============================

Skew at FF did not fall: the trunks and the shift were sized at SS, where wire and cell delay scale
differently. The flat hold misses are again the read-back registers, which eco9's port step moved up
their tree like eco8's. Sign-off was not run on eco9.

Mutant survivors of the partition
---------------------------------

The partition's two survivors were read against the specification (Accumulation, Read-back) without a
test that kills them, and none was added:

- Mutant 3 (``u_buffer.hit[39]`` stuck at 1) pins accumulator buffer entry 7 for good. Entry 7 is
  allocated only when all eight entries are valid, and that needs one bank blocked in two consecutive
  cycles with P1 to P5 empty, which with an empty pipeline only back-to-back read-backs do. The top
  keeps one read-back in flight, so it never sends two in consecutive cycles. In all twelve bench runs
  and twenty extra scratch patterns aimed at filling the buffer, at most six entries were in use. On
  the partition alone, with read-backs free, a bounded model check fills all eight entries at frame 16,
  so the mutant does change the partition's ports; a proof under the top's read-back rule (PDR) did not
  finish in 25 minutes.
- Mutant 109 (the read and write terms of ``bank_ce`` stuck at 1) keeps a bank enabled for idle reads
  with its write enable unchanged; every reader of ``bank_rdata`` uses it one cycle after a read that the
  original enables too. It is the idle-read case that sign-off can set aside, but its analysis does not
  finish on this design.

The bench holds twelve runs, the most sign-off allows, so a test for either would have to join an
existing run.
