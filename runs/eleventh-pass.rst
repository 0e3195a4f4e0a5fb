Eleventh pass
=============

The tenth pass's build was still on the machine: the partition's eco2 (signed off) and the top's rounds
up to eco9. This pass read eco9 by sign-off, found which clock wires set the flat tile's skew there,
and tried to mend eco9 on its routed database without routing the level whole. RTL frozen at fe59803,
the partition unchanged, eco5 still the hand-off. The partition's two surviving mutants were proved
under the rules of its ports.

The ninth round by sign-off
---------------------------

``signoff run signoff/mpe_tile.toml -D variant=eco9 -D agg=eco2 --only parasitics,slack,electrical,clocks
-j 4 --out build/signoff/tile_eco9_quick`` (no sign-off, four checks):

=================================== ============= ============================ ============================
figure (sign-off)                   limit         eco5 (ninth pass)            eco9
=================================== ============= ============================ ============================
setup, SS                           0             +26.9 ps                     +12.4 ps
hold, FF, shift / func              0             +5.7 / +6.0 ps               -4.4 / -2.6 ps (10 / 9)
data slew, SS                       0.32 ns       3 pins, 0.355 ns             3 pins, 0.413 ns
clock slew, TT                      60 ps         58.2 ps                      153.1 ps (2 pins)
port skew, SS / TT / FF             55.55 ps      34.2 / 49.4 / 55.60 ps       30.6 / 27.6 / 40.9 ps
=================================== ============= ============================ ============================

The hold misses run from ``u_agg3/rb_data`` into ``u_readback/vec_sums``, the clock slew is
``vec_sums[257]/CLK`` (a register that eco9's port step moved up its tree), and the slow data pins are
``wire7306/A`` and ``eco_repeat_43/A``, on nets that eco9's whole route moved. Port skew passes at every
corner. The route's three markers were not read again (``drc`` and ``routing`` not run).

Where the flat skew comes from
------------------------------

Every clock pin's arrival in flat timing (the clock checks' session on eco9, mean of early and late)
puts the read-back registers behind the gate ``u_readback/_0547_`` at the top of the tile at both
corners, and the register block's leaves at the bottom:

============================================ ================ ================
clock pins of clk (flat, eco9)               SS (ps)          FF (ps)
============================================ ================ ================
earliest, ``clkbuf_leaf_26_clk_regs``        371.8            216.9
latest outside the read-back gate            463.1            291.4
read-back leaves 42 to 46                    456.6 to 463.6   309.0 to 319.8
read-back leaves 24 to 29                    470.0 to 480.7   323.0 to 333.2
============================================ ================ ================

At FF the read-back leaves stand 30 ps clear of everything else. Their feeds are long wires on M1 to
M5 in the centre and middle channels (session on eco9's extraction, SS)::

    eco_clock_detour_net_1   wire 64.3 ps to eco_split_19/A, 165 um half perimeter
    eco_split_net_19         wire 43.5 ps to clkbuf_leaf_24_u_readback/_0547_/A, 114 um
    eco_clock_detour_net_0   wire 44.4 ps to eco_split_18/A, 166 um
    net7398                  wire 50.3 ps to vec_sums[257]/CLK (slew 157 ps), 118 um

eco9's clock trunk rule took a net only if every flop below it lay after the mean less 25 ps. The two
detour nets also feed the gate's north subtree over 8 ps of wire, whose earliest leaf lies 51 ps before
the mean, so neither was taken. The rule now judges each sink by its own branch (``flow/trunk.tcl``): a
late branch behind over 20 ps of wire makes the net a trunk, as long as no branch that the trunk speeds
(half of each wire over 10 ps) then has a flop more than 50 ps before the mean. On eco9 it takes
``eco_clock_detour_net_1`` (branches +1.5 to +58.5 ps) and ``eco_clock_detour_net_0``; the slew rule
takes ``net7398`` and ``eco_split_net_19``, and three data nets over 300 ps (``net13364``, 412.5 ps,
and two in ``u_broadcast``).

Trunk spines off the partitions
-------------------------------

eco9's markers were one trunk's M6 spine drawn in its driver's row over ``u_agg0``. A spine now lies in
the driver's row only where that row is clear of the partitions over the comb's width; else in the
clear row with the least M7 run to the driver and the sinks, reached by M7 in the driver's column. On
eco9, ``clknet_1_0_0_clk_regs`` moves from row 440 (y = 251 um) to row 496 (y = 283 um, the north
strip), and ``eco_clock_detour_net_1`` from row 420 to row 249 (the middle channel, beside its sinks).
A first version took the nearest clear row and put the read-back feeds' spines in the north strip, 235
rows from their sinks (eco10).

Mending eco9 on its routed database
-----------------------------------

The ECO stage can route only the nets that it changes (``ECO_ROUTE_WHOLE=0``), and now draws trunk
combs there too and routes again the nets named in the input's route report (``ECO_FROM_DRC``). The
round on eco9 (eco10, stage of commit 86d85f6, 8 threads) ran the stage's steps on eco9's extraction:

- seven new trunks and eco9's marked trunk drawn again;
- the subtree shift took ``delaybuf_46_clk`` (27.0 ps) out of the register block's tree and put delay
  cells back on 40 of its leaves;
- the port step found ``vec_sums[423]`` 71.6 ps early at SS with the trunks estimated on M7, and gave
  five drivers of early port registers delay chains;
- the weight RAM and register file 3 got a delay cell each on their clock pins;
- setup +14.08 ps and hold -7.94 ps before the hold repair, +10.00 ps after it (6 hold buffers); 128
  new or re-mastered cells, 1,107 nets to route, 39,296 kept their wires.

Its detailed route did not converge. Three times the router stopped at the start of its third pass on
a scan pin without access point, each time a different one (``u_update/g_lane[1].u_lane/product[9]/SE``,
``u_ready_queue/tag[5][7]/SI``, ``u_egress/out_data[23]/SI``, all unchanged flops), and the stage ran it
again with that net's wires removed. The fourth attempt passed the third pass, but the markers stayed
at 3,231 to 3,157 from the third to the seventh pass::

    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0     10      0      6      0    122      0    114      0
    EOL                  0      6      5      0      0      0      0      0      0      0     96
    Metal Spacing      732    954     64      0      6      0      6      0      3      0    199
    Short                0     27     25      0      0      0     97      0    205      0      8
    eolKeepOut           0     51     23      0      0      0      1      0      0      0    288

It was stopped there, without a database. Most markers are M1 and M2 spacing, which we read as kept
wires over the new cells that the router can neither move nor route past; the M6 and M7 ones lie on the
trunks. The markers' places were not read, since the router writes its report only at the end.

The next round (eco10c, commit fa2d4e2, 12 threads) also routes every net whose guides on M1 to M3
cross a new or re-mastered cell or its neighbours (2,522 more nets, 3,629 to route), computes access
points again for every cell before the route, and on a pin without access point removes the wires of
every signal net of its cell, up to eight attempts. Its first pass ended at 10,189 markers and its
second at 1,180 (eco10: 3,393 and 960), but the router stopped on the same scan pins in the same order,
so these pins do not come from the kept wires over the new cells. The flops themselves are unchanged
and had access points on eco9 (none missing there after ``pin_access``). Each attempt costs about 25
minutes, and each started with more markers than the one before (10,189, 11,265 and 12,537). The third
attempt also named a fourth pin (``u_ingress/entry[3][135]/D``) beside ``u_egress/out_data[23]/SI``.
When the pass ended it was in its fourth attempt, with no database.

Mutant survivors of the partition
---------------------------------

Both survivors are now proved to change no output of the partition under the rules of its ports
(``make formal-mutants``, 377 s; the bad patches in ``make formal-mutants-bad`` each end in a
counterexample, 142 s):

=================================== ================================================ ==================
proof                               what it shows                                    engine, time
=================================== ================================================ ==================
``readback_contract``               the top never sends read-backs in consecutive    k-induction, 2 s
                                    cycles (read-back unit and ready queue)
``agg_entry_contract``              accumulator buffer entry 7 is never taken, with  k-induction, 5 s
                                    read-backs spaced and first edges only for a
                                    node with no edge in flight
``buffer_miter`` (mutant 3)         with entry 7 never taken, pinning it changes no  k-induction, 172 s
                                    output of the tags and buffer
``agg_bank_contract``               bank data is read only in the cycle after a      k-induction, 91 s
                                    read of that bank by the original
``bank_miter`` (mutant 109)         bank 0 enabled for idle reads returns the        k-induction, 8 s
                                    original's data in those cycles
=================================== ================================================ ==================

The round rule (a first edge only for a node with no edge in flight, Interface, Requests that meet) and
the read-back rules of the partition ports (a read-back only for a node with no edge in flight, no edge
of it for four cycles after) are assumed, not proved on the top; the message model checks them. With
read-backs free, entry 7 is taken at frame 18, and without the read-back rules bank 0's extra reads
change an operand at about frame 10, so both mutants do change the partition's ports outside these
rules. ``agg_entry_contract`` checks the condition that ``buffer_miter`` assumes from the third cycle
after power-up; both copies start equal and in reset before that.

Not done
--------

- No routed database came out of this pass: eco10 was stopped, eco10c had not ended its route at
  landing.
- eco9 was not read by ``drc``, ``lvs`` or the function checks, and its flat figures are the tenth
  pass's.
- The cause of the three scan pins without access point is not known.
