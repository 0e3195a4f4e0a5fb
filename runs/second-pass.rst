Second pass
===========

Both levels were built again from synthesis on the frozen RTL (fe59803), with the flow of commits 3644c69
to bbdf0dd and the partition's repair margins of dfc458d. The partition ran on 8 threads (6 for its
second routing), the top on 6, and 7 in detailed routing, while the other level's runs shared the
machine. Figures are the flow's own reports where marked (flow), and the sign-off command's elsewhere.

Register pairing in synthesis
-----------------------------

The first full pass left ``rtl`` open at both levels, because ``opt_mem_widen`` regrouped arrays that are
read whole and ``wreduce`` folded the four partition reset flops into one. Synthesis now maps every array
to flops before the memory passes (``memory_collect`` and ``memory_map`` right after elaboration), and
splits and keeps the registers named in ``SYNTH_KEEP_REGISTERS`` (the top's ``agg_rst_n``). The netlists
then name ``entry_word[4][0]`` and ``node[0][75]`` as the RTL does, and the top has four reset flops,
``agg_rst_n[0]`` to ``agg_rst_n[3]``.

``signoff run --only rtl`` on both synthesized netlists found nothing failing under the two ``rtl``
pending rows. Cell area after synthesis grew by 0.8% in the partition (9,598 against 9,525 um2 with the
banks) and by 4.2% at the top (45,937 against 44,079 um2 with the macros).

Partition
---------

Scan control is now built in the tree stage (``flow/scan_control.tcl``, called from ``flow/post_cts.tcl``):
the four scan_out ports get a buffer and design repair sees scan_en with its case analysis lifted, which
put 151 buffers on it. The ECO stage that did this on the routed partition is no longer a step of
``make signoff``, and the hand-off partition is the flow's own (variant base).

The partition went from synthesis to GDS in about two hours. Global routing had no overflow; detailed
routing took 1 h 23 min and seven passes (12,755 markers, then 2,048, 1,585, 18, 1, 1 and none). The
flow's final report gave setup +26.9 ps and hold +9.0 ps, and the floorplan check passed on the placed
database (46,050 checks). ``signoff run signoff/mpe_agg.toml -j 4`` then read it whole:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 731 s
           fail slew/func/FF: 5 pins over; worst u_readback/_2784_/A1 0.3203 ns (at most 0.32)
   FAIL  rtl          6 of 7 items passed, 962 s
           fail pending/*: nothing fails under the pending row mpe_agg:rtl: remove the row
   SIGNOFF FAIL mpe_agg (not signed off): 25 passed; failed: rtl, electrical

``rtl`` is closed and its row is gone. The slew miss is one select net of the read-back with 113 sinks,
driven by a BUFx10 from placement repair, which detailed routing left 0.3 ps over the fast corner's
limit. The partition's design repair now works to 90% of the slew and load limits (``SLEW_MARGIN`` and
``CAP_MARGIN`` of 10), and the partition was routed again from its global route in the variant slew;
its global route found two nets over the margin and buffered them.

Of the three partition mutants that survived the first full pass, ``rb_late[1]`` inverted in the
arbiter's ``rb_early`` is now caught (see Bench below); the other two survive, as expected.

Top grid
--------

The first routed top dropped 178 mV on the north strip's first VSS rail (y = 274.86 um), which had one
via stack to the M5 straps across the tile's width. The rows start 2 um above the partitions, where the
partition grid's 2 um halo cut the straps, so the rail lay on their cut edge. With the halo at 1 um, the
new floorplan gives that rail 59 via stacks from M2, as on every rail above (probe of the floorplan
databases of both runs):

.. code-block:: text

   first full pass  VSS M2 rail y 274.860 x 0.4-316.4: 1 vias
   second pass      VSS M2 rail y 274.860 x 0.4-316.4: 59 vias

The floorplan check passed on the placed top (57,277 checks, the eight clk chains of 831 or 832 flops and
the reg_clk chain of 127), where the first full pass had left 380 supply pins untied.

Top clock tree
--------------

A probe of the first routed top's tree showed where its latency went. From the tile pin, the register
tree runs through a chain of ten or eleven ``delaybuf`` cells, about 24 ps each, which the tree builder
inserts to balance the partitions' insertion delay from their view, and the partitions' pins still came
72 to 92 ps before their budget at SS. The builder balances against the register tree's own sinks, which
are mostly clock gates, and not against the flops behind them:

.. code-block:: text

   clkbuf_0_clk        BUFx12  (161.4, 239.5)    72.1 ps
   delaybuf_60_clk     BUFx12  (161.4, 236.8)    99.1 ps
   ...                 (eleven in a column)
   delaybuf_70_clk     BUFx12  (161.4, 208.4)   337.4 ps
   ...
   u_update/_5688_     ICGx1   (200.2, 291.1)   575.8 ps

A tree built without that balancing (``-no_insertion_delay``, one trial on the new placement) hung the
partitions on the register tree with the flops, at a depth of five or six, so their flops would come
279 ps after the top's. The stock balancing stays, and the tree stage corrects what it leaves, on
measured late arrivals at SS after the tree:

- each partition clock pin gets BUFx4 delay cells, one at a time, up to the top flops' mean arrival
  less the partition's insertion delay from its slow view (``PARTITION_CLOCK_VIEW``);
- each SRAM twin buffer moves one level up its branch while its SRAM is late, or gets a delay cell
  while it is early, until it lies within half a step of the mean.

.. code-block:: text

   CTS: top flops' mean late arrival 556.9 ps, partition insertion 279.4 ps
   CTS: u_agg0/clk at 284.4 ps after 2 delay buffers, budget 277.5 ps
   CTS: u_agg1/clk at 284.1 ps after 1 delay buffers, budget 277.5 ps
   CTS: u_agg2/clk at 268.6 ps after 1 delay buffers, budget 277.5 ps
   CTS: u_agg3/clk at 283.1 ps after 2 delay buffers, budget 277.5 ps
   CTS: u_count/g_ram\[0\].u_ram/u_macro/rclk at 571.3 ps (mean 556.9 ps) after up
   CTS: u_update/u_weight_ram/u_macro/clk at 529.2 ps (mean 556.9 ps) after up,up,up

These are placement estimates. The mean of 557 ps leaves little room under the 595 ps insertion limit
for the spread of the top's own flops, which was 163 ps at SS on the first routed top; the tree itself
is not changed by this.

The tree stage also buffered the top's scan control (335 buffers on nine nets, scan_en among them, and
three scan_out ports) and repaired hold with 4,633 buffers. Global routing then took 40 minutes, against
95 on the first pass, with no overflow; its repairs left setup at -3.5 ps on two endpoints (TNS -4.7 ps)
and hold at +9.1 ps (flow), against -51.7 ps and +2.6 ps on the first pass.

Bench
-----

Two of the mutants that survived the first full pass now fail a run. ``rb_late[1]`` inverted in the
arbiter (partition) makes bank-1 read-backs always take their second cycle, which the run ``buffer`` now
shows with edges to banks 1 to 3 in turn and read-backs of bank 1 meeting them at every phase, with no
link stall allowed. The mantissa-zero term of ``a_inf`` stuck at 0 in update lane 2 is caught by the run
``arith``, which now sends infinite, overflowing and subnormal weights against zero, small, large and
infinite features through every MAC lane. Each mutant was applied by hand to a copy of the RTL and made
its run fail. All twelve runs pass on the RTL in about 12 s.

The other seven survivors were traced through the RTL and change nothing at the tile's ports. This is
an analysis, not a proof:

- ``hit[39]`` stuck at 1 only keeps combining-buffer entry 7 from being written back. Entry 7 is taken
  only when entries 0 to 6 are all in use, which the entry reserve does not allow with edges in flight;
  no run used more than six entries. Entry 7 is therefore capacity that is never used.
- ``bank_ce`` held on for bank 0 adds reads while the bank is idle, whose data nothing samples.
- ``done_count[p] == tag[i]`` stuck at 1 in ``written``: the four partitions receive the same edge and
  read-back stream, so their done counts are always equal, and the early flag is ANDed with three that
  are set correctly.
- The count register file's write clock inverted lands writes half a cycle early, which differs only for
  a read of the same row in the same cycle; the count stage takes the written field from its forward
  path then.
- The adder's stage-one enable and ``p4_load`` held on change the registers only in cycles without an
  edge in P4, and such values never reach a valid sum.

End of the pass
---------------

The machine that held this pass's build was replaced while the partition's variant slew and the top
were in detailed routing, and its databases were lost with it. Its figures above stand as the record of
the runs that made them; the next build starts again from synthesis on the same RTL.
