=======================
Abovyan-MPE design plan
=======================

Abovyan-MPE is the message-passing tile of our wafer-scale GNN processor. One tile sits beside
each mesh router. The router delivers edge messages, each with one of 1,024 local destination
nodes, a BF16 edge coefficient and the 16 BF16 features of the source node. The tile scales the
features by the coefficient and sums the products in FP32 per destination node. Once a node has
received as many edges as software wrote for it, the tile rounds the 16 sums to BF16, multiplies
them by a 16x16 BF16 weight matrix, applies ReLU and sends the 16 results back to the router.
The coefficient is the symmetric degree normalization of a GCN layer ("NDPGNN: near-data
processing for GNNs", section II-A). It is computed upstream, and the tile only multiplies by it.

The tile is built in ASAP7 with OpenROAD-flow-scripts for a 900 MHz core clock (1.111 ns). Its
targets are one edge message per cycle on evenly spread destinations and one node update per 64
cycles. Evenly spread destinations are all 1,024 nodes in random order, each once in every 1,024
messages. The tile meets the edge target with the nodes in turn, but in random order, with every
edge adding to a sum in progress, it takes 978 to 997 messages per 1,000 cycles depending on the
order, 989 on average (Accumulation), a miss that is listed. We build it on two levels:

- ``mpe_agg``, the aggregation partition, hardened once and placed four times as ``u_agg0`` to
  ``u_agg3``. Partition k holds features 4k to 4k+3 of every node.
- ``mpe_tile``, the top, with ingress, edge counting, broadcast, read-back, node update, egress,
  the register port and five SRAMs.

Ports, bit layouts, registers and the outcome of requests that meet are given in
``interface.rst``. This document does not repeat them.

Data flow
=========

::

   in_data --> ingress --> count stages --> broadcast --> u_agg0..3 (P0..P6, 4 banks each)
                               |                                   |
                          ready queue --> read-back <--------------+
                                              |
                                   update engine (weights) --> egress --> out_data

Normal operation is a stream of messages to many nodes. Each node's messages form a round that
starts with the first message after the node's previous round and ends when the arrived count
reaches the expected count.

Ingress
-------

A message is registered at the pins and written to an eight-entry buffer (``INGRESS_DEPTH``).
Each entry stands for one credit of the input link, and the buffer covers the whole credit loop,
so the router does not wait for credits at one message per cycle. The reserved bits are not
stored, so the pin register and buffer hold 9 x 282 = 2,538 bits.

The head of the buffer moves into the count stages unless one of the following holds. A held
head returns no credit.

- Its node is in the count stage, in the ready queue, or being read back (request sent, data not
  yet captured). This keeps an edge of the next round from joining a sum that has not been read.
- The ready queue has fewer free entries than the head and the message in the count stage need,
  each counted as needing one whether or not it completes its round.
- Some partition holds no edge credit.
- A register access takes the count macros in that cycle.

The first rule holds only behind the count stage, where ``done`` is decided, and the count
writes behind it are forwarded (Edge counting). A message to one node can then follow the
previous one every second cycle, which matches the partition's limit for a hot node. Holding for
the whole count pipeline would also be safe and would need no forwarding between messages, at a
lower rate for a hot node (finding 6).

Edge counting
-------------

Four count macros (128x64, one read and one write port, bit write mask) hold a 16-bit expected
and a 16-bit arrived count per node. Node n lives in macro n[1:0], row n[9:3], half n[2], and a
half holds the expected count in [15:0] and the arrived count in [31:16]. Messages write only the
arrived field and register writes only the expected field.

The count pipeline has a read stage, a count stage and a write stage. In the count stage:

- A message whose expected count is zero is dropped. It is not broadcast, its arrived count is
  written back unchanged and the saturating DROPPED register counts it.
- ``first`` is set when the arrived count is zero. The partitions then write the product as the
  new sum instead of adding to it, so the accumulators never need clearing.
- The node is done when the arrived count plus one is equal to or above the expected count
  (unsigned 16-bit). Its arrived count is then written as zero and it enters the ready queue.
  Otherwise the arrived count plus one is written.

The macro returns old data when a row is read while it is written, so the two writes ahead of a
read are forwarded to it field by field. A register access to a count takes a slot of the same
pipeline in place of a message. Its write is therefore forwarded to the messages behind it, and
no message writes back an old expected count.

Arrived counts are not trusted after power-up or a core reset. After each core reset a walk
writes zero into both arrived fields of each row of all four macros, one row a cycle for 128
cycles, and keeps the expected counts. The ingress takes no message and the count macros take no
register access until the walk is done.

Ready queue
-----------

The ready queue holds 16 completed nodes in completion order. An entry holds the node, a tag and
one written flag per partition. The tag is the 8-bit broadcast sequence number of the node's last
edge. Each partition's ``edge_done`` pulses advance an 8-bit count in the top, and a flag is set
when that count equals the entry's tag and stays set until the node is read back. A count moves by
one a pulse, so it meets each tag, and a node that waits long in the queue still reads as
written. Equality is safe while fewer than 256 edges lie between the broadcast and the top's done
count. There are at most about 14 (the partition FIFO, P1 to P6 and the two ``edge_done``
registers). The head is read back when its four flags are set and the update engine has a free
vector register. Nodes therefore leave the tile in completion order.

Broadcast
---------

A message leaving the count stage is loaded into one broadcast register stage, which drives the
input register of all four partitions in one cycle through wire and buffers alone. The top sends
only when each partition holds a credit, and it spends the credit in the cycle the message leaves
the ingress, before the count stages (finding 1 below). A message dropped in the count stage for
an expected count of zero returns its credits two cycles after it left the ingress. Each
partition returns a credit for each edge that leaves its input FIFO. The loop for one credit runs
as follows.

===== ================================================================================
cycle event
===== ================================================================================
0     ingress pop, one credit taken from each partition
1     count stage
2     broadcast register, at the partition pins
3     partition pin register. An edge that finds the FIFO empty moves on to P1 at the
      end of this cycle and frees its entry.
4     ``edge_credit`` high at the partition's output register
5     top credit register
6     credit counted, next pop on that credit
===== ================================================================================

The loop is six cycles, so six FIFO entries per partition (``AGG_FIFO_DEPTH``) sustain one edge
per cycle. There is no spare cycle. A partition that needs a cycle between its pin register and
P1 makes the loop seven cycles and needs a seventh entry.

Accumulation
------------

Each partition keeps the FP32 sums of its four features in four single-port 256x128 banks. Node n
uses bank n[1:0] and row n[9:2], and feature 4k+j sits at bits [32j +: 32]. ``LANES`` (4) lanes
each multiply the coefficient by one feature.

===== ===========================================================================================
stage work
===== ===========================================================================================
P0    pin register, or the head of the input FIFO while edges wait
P1    four BF16 products, exact in FP32. The node is compared with P2 to P6 and the buffer.
P2    bank arbitration and read, for a node that is not ``first`` and that P1 found nowhere
P3    operand select: -0 for ``first``, otherwise newest first the sum of the edge two ahead
      (taken into P4 from the adder output), the P6 register, the buffer entry, the bank data
P4    FP32 add, first half
P5    FP32 add, second half
P6    result register. This is the accumulator write, and ``edge_done`` follows a cycle later.
===== ===========================================================================================

The operand for ``first`` is -0, the identity of the addition, so the sum equals the product
exactly (+0 would turn a -0 product into +0). An edge one behind another to the same node waits
one cycle in P3, so a single hot node runs at one edge per two cycles. Additions
for one node happen in arrival order, and the sums are bit-exact against the model.

Each bank does one access a cycle, in this priority:

1. read-back read in the second cycle of its window (Read-back),
2. P2 edge read,
3. read-back read in the first cycle of its window,
4. P6 write,
5. combining-buffer write-back.

The combining buffer has eight entries, each with a node tag, four FP32 sums and a valid bit. An
edge in flight holds no entry. The sum in P6 goes as follows:

- If its node has a buffer entry, the sum updates that entry and not the bank.
- Otherwise, if a younger edge in P1 to P5 has the same node, or the bank is taken, the sum takes
  a free entry. The younger edge then finds it in P3, which closes the gap for edges four or five
  behind.
- Otherwise the sum is written to its bank.

An entry is written back and freed in a cycle when its bank is free and no edge in P1 to P6 has
its node. P6 takes only entries that are free at the start of the cycle, so an entry freed in a
cycle is taken again from the next cycle on. P1 compares against the buffer as
it stands at the start of the cycle, so an entry must not be written back while P1 holds an edge
of its node, or that edge would skip its bank read and find no operand in P3 (finding 3).

P1 takes a new edge from P0 only in the following cases, with the entries and the edges in P1 to
P6 counted at the start of the cycle:

- the free entries exceed the edges in P1 to P6,
- they are equal, and some write-back candidate's bank has no read request in this cycle. That
  candidate is then either written back now, or the P6 sum takes its bank and needs no entry.

When admission stops, the edge already in P1 moves on and the partition's credits stop. Every edge
in flight can then still find an entry at P6.

On evenly spread destinations in turn, the edge four behind a sum in P6 reads the same bank, so
each sum takes an entry for one cycle and is written back in the next, and one entry is always in
use at full rate. The second case is needed because of that entry. Without it, a read-back that
takes the bank of that entry keeps it a cycle longer, the next sum takes a second one, and the
partition loses an edge cycle (review case S7).

In random order the banks meet at random. A P6 write then loses to a P2 read of its bank about one
cycle in four and takes an entry, and when a second sum waits at the same time, admission stops
and with it the partition's credits. The rate depends on the order. Over 200 random orders of the
1,024 nodes, each sent three times (3,072 messages) after one edge to every node, so that every edge
adds to a sum in progress, with the router turning each credit into a message four cycles after it
reaches the pin, the tile takes 977.7 to 997.4 messages per 1,000 cycles, 989.4 on average, with 8 to
70 cycles in which the router holds a message and no credit (``scripts/random_order_rate.py``). An
edge that starts its node's round reads no bank (P2), so a stream of new rounds runs faster: with
about a third of the edges starting their round, as in the bench's random run, which prints the
figure of its own order, the same orders take 985 to 998. This misses the target of one message per
cycle. Meeting it needs entries beyond the edges in flight, or
a reserve that counts only the sums that can still lose their bank, and the partition's layout
would follow.

Partition input to accumulator write is seven stages, P0 to P6, against the limit of 8 cycles.

Read-back
---------

The top sends ``rb_valid`` and ``rb_node`` to all four partitions together. A partition answers
from P6, from the node's buffer entry or from the bank, always at the same time after the request.
The bank read has a window of two cycles. It takes the first cycle unless the P2 edge read wants
the bank, and otherwise the second cycle, where it wins over the edge read. The read-back needs no
flow control, and the ingress rule above keeps edges of the node away until the data is captured.

===== ===========================================================================================
cycle read-back stage
===== ===========================================================================================
0     top request register, ``rb_valid`` at the partition pins
1     partition pin register. ``rb_node`` is compared with P5 and the buffer. Bank rb_node[1:0]
      is read now unless the P2 edge read, or the second-cycle read of the previous read-back,
      wants that bank.
2     the matching P6 sum or buffer entry is captured, or else the bank data read in cycle 1.
      A buffer entry is freed, with no later write-back or update. A bank read deferred from
      cycle 1 happens now and wins unconditionally. A P2 read of that bank holds for this one
      cycle only.
3     answer register: the captured value, or the bank data of a deferred read when P6 and the
      buffer had no match
4     partition output register, ``rb_data_valid`` and ``rb_data`` at the partition pins
5     top capture register, 512 bits
===== ===========================================================================================

The entry is freed because the next round starts with ``first``, and a sum in P6 for the node is
answered and not stored. The top cannot send a read-back that early, since it registers
``edge_done`` before it sets a written flag, so only the pipeline model reaches the P6 answer
(finding 5). Request to captured data is five cycles against the limit of 7.

Node update
-----------

The 16 sums are rounded to BF16 into one of two vector registers, so that the next node's
read-back overlaps the current node's products. The weights macro (128x64, single port, no write
mask) holds two sets of 64 rows, and CTRL.WSET selects the set. Software loads one set while the
other is in use.

Each engine cycle c = 0 to 63 reads row {WSET, m = {c[5], c[0]}, j = c[4:1]}, four BF16 weights.
Lane l multiplies weight W[4m+l][j] by x[j] and adds into the FP32 accumulator of output 4m+l. A
lane keeps two accumulators (m even and m odd) and alternates between them, so its two-stage
adder never depends on the result of the cycle before. Each output receives its 16 products in
order of j. ReLU, rounding to BF16 and four output flits follow. Outputs 0 to 7 are finished after
cycle 31 and outputs 8 to 15 after cycle 63. The four flits leave in order once all four are in.

WSET is sampled at the start of each node update. A register access to the weights macro takes
one engine cycle, and the engine waits for it. A register write of the even word of a row is held
in a register, and the row is written whole with the odd word, so loading a row costs the engine
one cycle.

Egress
------

A node leaves as four flits on the 80-bit output link. The egress buffer holds two nodes (eight
flits), so the engine starts the next node while the link is stalled.

Register port
-------------

The register port runs on ``reg_clk``, unrelated to ``clk``. The request level crosses into
``clk`` through ``mpe_sync``, and the address and data, held stable, cross as a qualified
crossing. The core's done level crosses back the same way. An access to the counts takes a slot
of the count pipeline, and an access to the weights takes an engine cycle.

Special cases
-------------

- Hot node. Messages to one node pass the ingress and P3 every second cycle. The throughput
  target applies to evenly spread destinations. A stream that comes back to a node within six
  messages is outside the target, and its rate is free.
- Round turn. The first edge of a node's next round waits at the ingress until the read-back data
  of the node is captured.
- Ready queue full. A burst of degree-one nodes against a stalled output link backs up into the
  router's credits.

Arithmetic
==========

The model, the RTL and the testbench follow these rules.

- BF16 has a sign, an 8-bit exponent and a 7-bit fraction. FP32 is IEEE binary32.
- Subnormal inputs are read as zero of the same sign. A result that would be subnormal is flushed
  to zero of the result's sign.
- Rounding is to nearest, ties to even. Overflow gives infinity of the result's sign.
- Any NaN result is the canonical NaN (FP32 0x7FC00000, BF16 0x7FC0). inf x 0 and inf - inf give
  NaN, and a NaN input gives NaN.
- A sum of two zeros follows IEEE (+0 unless both are -0), and x + (-x) is +0.
- Edge product: p = coef x feature, both BF16, computed exactly and rounded to FP32.
- Sum: the first edge of a round writes p as the sum. Each later edge computes sum + p in FP32.
- Node update: x[j] is the BF16 rounding of the sum of feature j. For output o, acc starts at +0
  and adds FP32(W[o][j] x x[j]) for j = 0 to 15 in order. y[o] is ReLU(acc) rounded to BF16.
- ReLU gives +0 for any value with the sign bit set (negative, -0, -inf), keeps the canonical
  NaN and passes positive values.

Memories
========

All 21 macros are kit abstracts, each behind one wrapper.

==================== ==================== ============== ===== ========= ==================
use                  master               size (um)      count level     wrapper
==================== ==================== ============== ===== ========= ==================
accumulator banks    fakeram_256x128      16.72 x 84.0   16    mpe_agg   ``mpe_bank_ram``
edge counts          fakeregfile_128x64   8.36 x 33.6    4     mpe_tile  ``mpe_count_ram``
weights              fakeram7_128x64      16.72 x 21.6   1     mpe_tile  ``mpe_weight_ram``
==================== ==================== ============== ===== ========= ==================

We write a behavioural model of each macro in ``rtl/macros/``, with the kit's pin names. The kit
ships a register-file model with the wrong ports, no model for fakeram7_128x64 and a fakeram
model that ORs writes. Our models replace the addressed word (masked bits only for the register
file), hold read data between reads, and return old data when the register file reads a row in
the cycle it is written. Both register-file clocks are tied to ``clk``.

Each master has one Liberty view, at the typical corner (0.7 V, 25 C). Its instances therefore
carry a 10% timing derate at all corners, and any figure that rests on these views (timing
through macro pins, clock latency at macro pins, macro power, IR drop) is marked as an estimate
wherever it is reported.

Size
====

``LANES`` is a parameter of ``mpe_agg`` and stays at 4. The statement of work accepts two lanes,
which would bring a partition to about 24,000 cells but halve the edge rate to one edge every two
cycles. The requirement of one edge message per cycle, and this specification's goal of 1000
edges per 1,000 cycles in the workload run, need four. We therefore keep four lanes and correct
the planned size to the measured one instead: about 33,600 cells per partition and 32,800 at the
top, 167,000 in all before placement, against the estimate of 114,000. No logic is added or
removed to reach a number.

================================ ========= ======= =========== =========== ======================
level                            estimate  planned synthesized synthesized run
                                 cells     flops   cells       flops
================================ ========= ======= =========== =========== ======================
``mpe_agg``, four lanes          24,000    2,600   31,747      2,892       first synthesis,
                                                                           mpe_agg
``mpe_agg``, read-back window                      33,575      3,153       first synthesis,
                                                                           mpe_agg
``mpe_tile``, own logic          18,000    4,500   32,754      6,781       first synthesis,
                                                                           mpe_tile
tile, four partitions and top    114,000   14,900  167,054     19,393      sum of the above
================================ ========= ======= =========== =========== ======================

The planned flops come from the register list of this plan. The first partition synthesis has 35
clock gates and 9,366 um2 with its four banks. The top is counted with the partitions as blocks.
The sign-off limits allow twice the estimate at each level (48,000 and 36,000 cells), and both
levels are inside them.

Clocks and resets
=================

======== ========== =========================================================================
clock    period     use
======== ========== =========================================================================
clk      1.111 ns   core, both levels
reg_clk  20 ns      register port, unrelated to ``clk``
both     10 ns      ``shift`` mode, the tester clock on both pins
======== ========== =========================================================================

Setup uncertainty is 35 ps and hold uncertainty 8 ps in both modes. Derates are 5% early and late
on cells and nets, and 10% on macros.

Every reset is synchronous, because no ASAP7 scan flop has an asynchronous one. ``rst_n`` enters
through ``mpe_reset_sync`` in ``clk``. ``reg_rst_n`` enters through one in ``reg_clk`` and a
second one in ``clk``. In ``test_mode`` each synchronizer passes its pin. Each partition gets its
reset from its own top register, one cycle after the top.

A core reset alone (``rst_n``):

- empties the ingress buffer, count pipeline, ready queue, broadcast, partition FIFOs, pipelines
  and combining buffers, read-back, vector registers, MAC lanes and egress buffer,
- refills the partitions' edge credits and sets the output credit count and the sequence and
  done counts to zero,
- clears CTRL.WSET, DROPPED and the held even weight word,
- keeps the expected counts, the weight rows and the bank contents, and then starts the walk.

A node whose round was open at the reset starts a new round with its next message. The register
port's ``reg_clk`` side is not reset, and a request it holds is served after the reset as
``interface.rst`` gives.

A register reset alone (``reg_rst_n``) resets the ``reg_clk`` side of the port and, through the
``clk`` synchronizer, stops the core from starting a new access. An access the core has started
completes, unless it still waits for the walk. Nothing else in the tile changes.
``interface.rst`` gives what each reset does at each port.

Test
====

Every flop except the first stage of each synchronizer (``u_sync*``, register ``stage1``) becomes
an SDFH scan flop, swapped in by an odb script. No chain mixes clock domains. Chains are of about
equal length and at most 1,000 flops. Their number was set from the first synthesis. The top came
out at 6,781 flops against a plan of 4,500, so its ``clk`` chains went from six to eight.

============ ============================== ============== ============== =======================
level        chains                         planned flops  flops          flops per chain
============ ============================== ============== ============== =======================
``mpe_agg``  4 in ``clk``                   2,600          3,153          788 or 789
``mpe_tile`` 8 in ``clk``, 1 in ``reg_clk`` 4,500          6,781          831 or 832, and 127
============ ============================== ============== ============== =======================

The flops are those of the first synthesis of each level (runs "first synthesis, mpe_agg" after
the read-back change, and "first synthesis, mpe_tile"). The tile's 25 scan ports carry the
chains of the partitions and of the top, as mapped in ``integration.rst``.

Clock gates are inserted by Yosys ``clockgate`` as ICGx1_ASAP7_75t_R for registers of eight bits
or more with an enable. The gate's test enable is tied to ``scan_en``, so shift clocks all flops.
In ``func`` mode ``scan_en`` and ``test_mode`` are held low.

Floorplan
=========

The tile is square. A 44 um strip along the north edge, below the clock and link pins, holds the
top's logic and its five macros. The four partitions sit below it in a 2x2 array with channels of
at most 12 um. The partition is sized from its placed cell area at 52% utilization, counted as
standard cells and macros over the core, and the tile outline follows from the partition.

=================================== ========================================= ==============
quantity                            arithmetic                                value
=================================== ========================================= ==============
banks per partition                 4 x 16.72 x 84.0 um                       5,618 um2
standard cells, placed with scan    partition placement (``runs/``)           4,117 um2
standard cells with tree and hold   4,117 um2 + 7%                            4,400 um2
partition core at 52%               (5,618 + 4,400) / 0.52 um2                19,266 um2
partition core                      149.904 x 128.52 um                       19,266 um2
partition die                       core + 0.432 um each side, two rows       150.768 x 129.6 um
tile width                          1.680 + 150.768 + 11.976 + 150.768        316.832 um
                                    + 1.640 um
tile height                         1.664 + 129.6 + 11.968 + 129.6 + 44.0 um  316.832 um
top macros                          4 x 8.36 x 33.6 + 16.72 x 21.6 um         1,485 um2
top strip                           316.832 x 44 um                           13,941 um2
M7 tracks over a partition          150.768 um / 0.064 um                     2,355
wires of a south partition          92 + 11 in, 2 + 129 out                   234
M6 tracks left to the top           129.6 um / 0.192 um                       675
=================================== ========================================= ==============

The tile outline is therefore 316.832 x 316.832 um. The partition is 21.168 um wider than it is
tall, which makes the tile square: two partition widths and one channel across, against the strip,
two partition heights and one channel down. Partition origins sit on the M5 pitch (0.048 um, half
a pitch off in the mirrored column) and the M6 pitch (0.064 um), so that the partitions' pins and
free M6 tracks fall on the top's tracks, and the two channels come out at 11.976 and 11.968 um.
The 7% allowance for the tree and hold repair is checked on the routed partition (``runs/``).

``u_agg0``
(north-west) and ``u_agg2`` (south-west) are placed R0, and ``u_agg1`` (north-east) and
``u_agg3`` (south-east) mirrored MY, so that all four clock pins lie beside the vertical centre
channel. Every partition signal pin is on its north edge. The south row's broadcast and read-back
wires cross the north row on M7 and on the reserved M6 tracks, then drop into the horizontal
channel, where the top places its repeaters. The register port and scan pins sit at the south end
of the vertical channel and reach the strip through it.

Inside a partition the four banks stand along the south edge as two back-to-back pairs. Their
pins (M4, on one edge) face outward into logic columns, and the pipeline runs from the north pins
down towards them. Each pin column keeps room for hold delay cells. In the top strip the count
macros and the register port are placed west, the ingress and broadcast in the centre under
``in_data``, and the weights macro, MAC lanes and egress east under ``out_data``.

Power grid
==========

The partition routes and carries power on M1 to M6 and leaves every third M6 track free for the
top. Its rails are on M1, its straps on M5 (which also reach the macros' M4 supply pins) and M6.
The M6 straps, on tracks the partition owns, are its power pins. The top uses M1 to M7 for
signals and power and M8 and M9 for its power mesh. Its M7 straps come down from the mesh onto
the partitions' M6 pins. The tile is fed at bumps, each rail's on a 50 um grid, the two rails
staggered by 25 um in x and y (VDD at 25 + 50 k um, VSS at 50 + 50 k um in x and y), each on a
16 um pad joined to the M9 straps of its rail under it (``integration.rst``, Power).

The static IR-drop limit of 3% per rail is split between the levels, since their drops add.

=========== ====== ======================= ===========================================
level       share  at 0.70 V (typical)     macro power for analysis
=========== ====== ======================= ===========================================
``mpe_agg`` 0.8%   5.6 mV                  4 x 3 mW = 12 mW per partition
top         2.2%   15.4 mV                 5 x 2 mW = 10 mW
tile        3.0%   21.0 mV                 58 mW
=========== ====== ======================= ===========================================

Strap widths and pitches are set in the power-grid scripts. The top's M8 and M9 straps are 2 um wide
(the widest the deck allows) and 1 um apart, a VSS and a VDD strap every 6 um, so that the mesh
carries the current from the bumps to the M7 straps with little loss. With narrower straps (1.6 um
every 20 um) a routed top dropped about 10% at its north-west corner. Its M7 straps (every 5.4 um)
and M5 straps (every 2.7 um) are twice as dense as the partition's pitch would give, which took
sign-off's drop from about 2.6% to under 2% on a routed top. The M6 straps stay every 5.4 um,
since at 2.7 um they would block about a quarter of the strip's M6 tracks. The drop at each level
is an estimate, because the macro power is assumed. Sign-off reads 0.43% in the partition (eco2)
and 1.99% at the top (VSS; VDD 1.93%), on the hand-off of the fifteenth pass with the partitions'
power counted.

Clock distribution
==================

The clock enters at the centre of the north edge. The top's tree drives the strip's flops, the
nine top macro clock pins (four register files with two clock pins each, and the weights macro)
and the four partition clock pins beside the vertical channel. Each partition balances its
flops and bank clock pins behind its pin.

Both trees are built by the flow's tree builder from BUFx12 cells, with clock wires estimated on M5
(19 ohm/um, against the platform's default of 51). The builder gives macros a tree of their own,
which clocked the partition's banks about 170 ps ahead of its flops in a first run. The SRAM clock
pins are therefore taken off the net before the tree is built. Afterwards each SRAM gets a twin of
the nearest leaf buffer that drives flops and reaches the root through buffers alone, fed from the
same net, so that it is clocked with those flops and the leaf keeps its load. The top's tree stage
reads each partition's insertion delay from the partition's Liberty view (``max_clock_tree_path`` on
``clk``) and budgets the partition pins with it, on a branch of their own (below).

We plan every sink of the flat tile, SRAM clock pins included, at one target of about 450 ps from
the tile pin at SS. A partition clock pin is budgeted at the target less that partition's measured
insertion delay, planned at about 200 ps, which gives about 250 ps. The insertion delay is the
mid-point of the minimum and maximum clock tree paths of the partition's Liberty view, so that the
partition's flops lie about the target. The budget is met in flat timing within 30 ps. Each partition's tree is held within 40 ps (plus or minus 20 ps about its
mean). Partition sinks then lie within 450 +/- 50 ps, a 100 ps window, and the top's sinks
must lie in the same window. The latest arrival, 500 ps, leaves 95 ps below the 595 ps limit.

The budget is written for each corner in ``flow/clock_budget.csv``, which the clock checks read. At
each corner the target is the mean arrival of the top's flops there, and a partition pin's budget is
that target less the partition's insertion delay at the same corner, read from the partition's Liberty
view. The file holds 431.2 ps at SS and 262.6 ps at FF, means of the top's flops that ``make
clock-checks`` measured on a routed tile.

The top's tree stage builds to this rule from placement estimates. The partition clock pins stay off
the tree that the tree builder makes for the top's own registers and, after it, get a branch of their
own from the clock root (one BUFx12 at the centre of the four pins and one at each pin), with delay
buffers up to their budget if they come early. SRAM clock pins hang on a twin of a nearby leaf buffer,
moved up its branch or delayed until it lies within half a step of the top flops' mean.

=========================================== ============== ============== ====================
figure                                      SS             FF             limit
=========================================== ============== ============== ====================
target, mean of the top's flops             431.2          262.6          ``flow/clock_budget.csv``
measured mean of the top's flops            441.1          261.8
latest sink (insertion delay)               522.1          317.9          595
skew over every flop and SRAM clock pin     105.6          66.5           100
partition, bank and SRAM pins less budget   -5.1 to +25.9  -3.4 to +15.2  30
=========================================== ============== ============== ====================

Values are in ps, measured by ``make clock-checks`` on the hand-off, the top's ECO round eco11 of
the fifteenth pass (``runs/fifteenth-pass.rst``). Figures at macro clock pins are estimates. At
SS the skew misses its limit by 5.6 ps; every partition, bank and SRAM pin lies within its budget.
The skew is the spread of the top's own flops behind their clock gates and long-wire buffers (384.3
to 489.8 ps at SS), on top of the partition's own spread of about 70 ps. The earliest are the
read-back node registers, about 13 ps before the next earliest top flops on the fourteenth pass's
layout; the latest are the product registers of update lane 2.

The ECO stage at the top mends the tree on the routed parasitics before its timing repairs
(``flow/eco_scan.tcl``; settings in ``flow/mpe_tile/config.mk``). A clock buffer that drives one
other buffer and stands more than 30 um off the way between its driver and that buffer is taken out,
since the tree builder can feed a far row of registers over a detour. Port registers earlier than the
top flops' mean less 35 ps at SS move to a chain of delay cells fed from their clock driver, and later
ones than the mean plus 35 ps move up one level of their tree, so that sign-off's port window (5% of
the period, 55.6 ps) holds. With ``ECO_PARTITION_PINS`` the partition pins are brought to their budget
on the routed parasitics, and with ``ECO_SRAM_PINS`` the top's SRAM clock pins are brought to the
target the same way. With ``ECO_PIN_NEARER`` a delay cell that this leaves a pin further from its
budget than before is taken out again: at an SRAM pin the cell gives 35 to 50 ps, more than the
25 ps step that decides on it. With ``ECO_CLOCK_FAR_UM`` (100 um) a register clock pin further than
that from its clock net's driver gets a clock buffer of its own halfway, outside the partitions: the
partitions' reset flops stand in the channel far from their north-strip clock buffers. With
``ECO_LEAF_EARLY_PS`` a clock leaf whose earliest flop comes more than that before the top flops'
mean gets delay cells at its input, unless it drives port registers; this step is written but no
routed round carries it yet.

Nets between the north strip and the middle channel cross the upper partitions, which leave M7 free,
but the global router takes them round the partitions on M2 to M5, where no repeater can stand. With
``ECO_TRUNK_MIN_UM`` the ECO stage routes each such net whose sinks are over its slew limit along
guides of its own, up to M6 in the driver's row and down M7 in each sink's column
(``flow/trunk.tcl``). With ``ECO_TRUNK_NEW_UM`` (100 um) the nets that the slew repair makes or
changes across a partition get such guides as well, since their estimate does not see the way round.

Sign-off judges the port window at every corner, and counts the scan chains' heads and tails among
the port registers in the functional mode too (their scan input and output paths are timed). A port
register behind a long clock wire can sit well inside the window at SS and outside it at FF, because a
wire's delay shrinks less than a cell's between the corners. The port step therefore counts
``scan_in`` and ``scan_out`` with the link ports and judges each register at both corners loaded in
the session (its late arrival at SS and its early one at FF, each against the top flops' mean at that
corner). Moving such a register up its tree does not help where the wire is the delay, because the
register's own wire then hangs on the long net above. A late top flop (with ``ECO_FLOP_LATE_PS``, 38 ps
after the mean at SS) or a late port register instead takes the clock from the nearest other leaf
within 50 um behind the same clock gate whose flops lie inside the bound, at most four flops to a leaf.

Flat timing reads hold on paths that a partition launches a few picoseconds worse than sign-off does
with the partition's views. The top's hold repair therefore runs with the partitions' arcs derated
early by 0.90 in place of the constraints' 0.95 (``ECO_PARTITION_HOLD_DERATE``), which gives those
paths about 10 ps more margin. The constraints' derate comes back before anything is written.

The macros' hold time of about 50 ps comes from the typical view and does not shrink at FF, where
a flop's clock to output is about 20 ps. Every macro input therefore needs about 45 ps of added
delay at FF. That is 4 x 138 = 552 inputs per partition and 4 x 144 + 73 = 649 at the top. The
hold buffers must stay under 10% of standard-cell area at each level, at most 440 um2 in a
partition whose cells fill the 4,400 um2 of the floorplan. They take 7.85% of the partition's cell
area (eco2) and 6.07% of the top's (eco11 of the fifteenth pass).

Timing budgets
==============

================================= ====== ============================================ ===========
interface                         mode   budget                                       path left
================================= ====== ============================================ ===========
router links ``in_*``, ``out_*``  func   445 ps input and output, minimum 0           631 ps
register port ``reg_*``           func   10 ns input and output on ``reg_clk``        9,965 ps
every port                        shift  3 ns input and output                        6,965 ps
partition inputs and outputs      func   500 ps on the top side                       576 ps
crossings, asynchronous inputs    func   ``set_max_delay`` of 1.111 ns with
                                         ``-ignore_clock_latency``
================================= ====== ============================================ ===========

The last column is the period less the budget and the 35 ps setup uncertainty, left for the path
inside the level. Port delays count from the mean clock arrival at the level's registers.

The partition port budget comes from the top's wires. The south row's wires run up to about
300 um from the broadcast register, and the top side of each crossing takes about 45% of the
period, 0.45 x 1,111 = 500 ps. The rest, 611 ps, is inside the partition, where each port is
registered next to its pin. The budget stays at 500 ps, against which the routed top meets setup,
as does the flat tile. Hold is the harder side, because the buses are wide, the wires short and
the 5% derate acts on about 450 ps of clock, so both sides keep registered boundaries and hold is
repaired on the receiving side.

SLVT cells stay under 25% of the cells at each level, and LVT is the main flavour. The logic is
mapped to LVT alone: with RVT allowed, the mapper put RVT cells on the adder's stage 1 and the
partition missed setup by 62 ps at placement, and with LVT alone it met (``runs/``, partition
placement). RVT stays in the libraries for the driving cells that the constraints name.

Verification
============

The specification (``doc/``) and the Python reference model (``model/mpe_model.py``) come first.
The model is bit-exact with the RTL and produces the expected ``out_data`` words and register
reads for the testbench vectors, which ``tb/gen_vectors.py`` generates from it.

Two Murphi models run under ``make model``, outside CI. The message model (``model/message.m``)
covers edges, counts, ``done``, read-back, ``first`` and the credits between the top and the
partitions. The pipeline model (``model/pipeline.m``) runs the partition cycle by cycle with P0
to P6, the combining buffer, the bank priority, the read-back and the bypasses of this plan. Each
counterexample becomes a testbench case.

Model-checking results
----------------------

``make model`` runs both models with Rumur on two threads, each within five minutes. A sum is
modelled as the number of edges of the round added into it, so every operand and every read-back
is checked exactly. Floating-point values are left to the Python model.

======== ==================================================================== ==========
model    size                                                                 result
======== ==================================================================== ==========
message  3 nodes, 2 partitions, 2 ingress entries, 2 count stages, 2 ready      no error
         entries, 2 credits, 2 pipeline slots, 2 vector registers, degree up
         to 2, 3-bit sequence numbers
pipeline one partition, 4 nodes (3 on one bank), 3 buffer entries, 2 edges     no error
         a round, drain within 15 cycles
======== ==================================================================== ==========

The models check buffer ownership, that each P3 operand and read-back holds exactly the earlier
edges of the round, order, credits, overflows and that everything drains once input stops. Each
cover point must be hit.

The message model leaves out register accesses during traffic (so the forwarding of an expected
count write is not checked), the count pipeline and the walk (counting is one step), the
router's side of the ingress loop, the update engine and resets. The pipeline model leaves out
the other banks and nodes, the input FIFO (a head register the environment fills freely),
resets and scan. It models the read-back window cycle by cycle and the present reserve rule.
The earlier size (two nodes on each bank, three edges a round) no longer finishes in five
minutes, and three nodes on one bank are needed to reach back-to-back deferred read-backs.

Findings and the decisions they led to:

1. A credit checked at the ingress but not spent there lets a broadcast go out without a credit.
   The top spends the credit at the ingress pop (Broadcast).
2. The first reserve rule, which held P1 with its own edge counted, deadlocks with two buffer
   entries. The present rule gates only the pop into P1 and passes with two. We have eight.
3. A write-back must also wait for an edge of its node in P1.
4. The first P6 rule of the plan loses a sum (review case S2).
5. The P6 answer to a read-back cannot be reached from the top, so no run covers it.
6. The ingress hold is wider than needed. We keep it with the count forwarding.
7. The 8-bit written-flag compare has a wide margin over the edges in flight.
8. Additions for one node keep arrival order, and nodes leave in completion order.

The counterexamples and the runs that reach their cases:

===== ================================================================ ========================
trace failing case                                                      run
===== ================================================================ ========================
M1    broadcast without a credit, partitions one credit short           backpressure
M2    next round joins an unread sum, degree-one node twice in a row     roundturn
M3    ready queue overflow, burst of degree-one nodes                   roundturn
M4    early read-back through aliased 2-bit counters                    none at 8 bits
P1    P6 writes its bank while a younger edge of the node is in P1      hotnode
P2    write-back while the node's next edge is in P1                    backpressure
P3    buffer stall deadlock with two entries                            not reachable at eight
P4    no one-cycle wait in P3 for back-to-back edges                    hotnode
P5    read-back that leaves the node's entry in the buffer              buffer, backpressure
P6    no buffer stall, an edge in flight without an entry               random, backpressure
===== ================================================================ ========================

The self-checking testbench ``mpe_tile_tb`` is written from this specification, independently of
the RTL. The partition is tested where it stands, as ``dut.u_agg0``. Its
twelve runs are listed below.

============== =====================================================================================
run            covers
============== =====================================================================================
workload       64 nodes of degree 64 in turn at one message per cycle, so a read-back every 64
               edges, with no link stall allowed. Prints ``FIGURE edges_per_kcycle`` (nodes in
               turn).
updates        degree-one nodes at full rate, the update engine sets the pace. Prints
               ``FIGURE cycles_per_update``.
random         uniformly random destinations over 96 nodes, stall cycles reported, then the 1,024
               nodes in random order three times with no round completing. Prints
               ``FIGURE edges_per_kcycle_random_order`` and the cycles without a credit, and
               fails only when the stream is not taken whole.
hotnode        a single hot node, repeats at distances 1 to 9 in one bank and across banks, a hot
               node between others of its bank with the partitions one credit short
roundturn      round turns, degree-one bursts against a full ready queue, ``in_valid`` without a
               credit, expected count zero, DROPPED saturation, expected count changed between
               edges, special values
backpressure   bank conflicts in one bank, long and short output stalls
regport        register map, weight set 1 loaded while updates run on set 0, COUNT writes and reads
               while messages to the node pass the count stages, CTRL.WSET written while updates
               are pending, a row of the set in use written during updates
core_reset     core reset alone in mid-traffic, the credits after it, accesses in its first cycle,
               STATUS.READY during the walk, ``in_valid`` during reset and walk, a core reset
               between the two halves of a weight row, WEIGHT and CTRL reads with the reset
               falling 20 to 110 cycles after the request, for 3 to 60 cycles
reg_reset      register reset alone with accesses in flight, at each phase of an access, links busy
stress         random nodes, degrees, gaps, hot bursts and output stalls, with router jitter
arith          FP32 additions at every exponent distance, with ties, sticky bits and cancellation,
               in the partitions and in the update engine, and infinite, overflowing and subnormal
               weights against zero, small, large and infinite features in every MAC lane
buffer         one-bank streams that fill the combining buffer, read-backs answered from entries,
               read-backs against edge reads in either cycle of their window, bank patterns run
               with no link stall allowed, and edges to banks 1 to 3 in turn with read-backs of
               bank 1 meeting them at every phase, again with no link stall allowed
============== =====================================================================================

The assertions in the RTL are for simulation. They are off while the synchronized core reset is
low and until it has been applied once, and the flow removes them.

Scripts of the project cover a scan shift through each chain, a four-state Icarus run in which no
control output is unknown after reset, flat timing across both levels with extracted parasitics,
and the targets that ``signoff`` does not measure: insertion delay, skew, latency budgets,
hold-buffer area, SLVT share, utilization, channel widths, pin edges and routing layers.

RTL freeze
==========

The RTL is frozen at commit fe59803. Its RTL files are those that the first full pass through both
levels was built from, and they differ from those of commit 600f447, where the bench, mutant and
coverage figures were taken, only in a comment. The first full pass called for no RTL change: the
partition met setup and hold at global routing, and the top's remaining setup misses after its
tree are small enough for timing repair. From now on an RTL change needs a reason from a report, a
review or a failing test, written in its commit. The outline that goes with the freeze is the
square tile of 316.832 x 316.832 um derived under Floorplan.

The register block is the one part of the RTL changed since the freeze (commit fb1c5ab). The
partition's RTL is unchanged, and the top was laid out again from synthesis.
