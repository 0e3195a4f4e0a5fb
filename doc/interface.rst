=====================
Abovyan-MPE interface
=====================

The tile talks to its mesh router over two credit links on ``clk``, an input link that carries
edge messages and an output link that carries node results. Software reaches the weights, the
expected counts and the control and status registers over a request/acknowledge port on
``reg_clk``. Every signal is sampled on the rising edge of its clock, and every valid, credit,
request and acknowledge is active high. The arithmetic that turns messages into results is given
in ``plan.rst`` (Arithmetic).

Tile ports
==========

============= === ===== ========= ===== ===============================================
port          dir width clock     edge  function
============= === ===== ========= ===== ===============================================
clk           in  1               north core clock, 900 MHz
rst_n         in  1     clk       north core reset, low active, synchronized inside
in_valid      in  1     clk       north a message is on ``in_data``
in_data       in  288   clk       north message
in_credit     out 1     clk       north one credit returned per high cycle
out_valid     out 1     clk       north a flit is on ``out_data``
out_data      out 80    clk       north flit
out_credit    in  1     clk       north one credit granted per high cycle
reg_clk       in  1               south register clock, 50 MHz, unrelated to clk
reg_rst_n     in  1     reg_clk   south register port reset, low active, synchronized
reg_req       in  1     reg_clk   south request
reg_we        in  1     reg_clk   south 1 for a write
reg_addr      in  12    reg_clk   south word address
reg_wdata     in  32    reg_clk   south write data
reg_ack       out 1     reg_clk   south acknowledge
reg_rdata     out 32    reg_clk   south read data, valid while ``reg_ack`` is high
scan_en       in  1     static    south scan shift enable, low in ``func``
test_mode     in  1     static    south test mode, low in ``func``
scan_in       in  25    shift     south scan chain inputs
scan_out      out 25    shift     south scan chain outputs
============= === ===== ========= ===== ===============================================

A reset pin must stay low for at least three cycles of its clock.

Input link
==========

================ =====================================================
in_data bits     field
================ =====================================================
[9:0]            destination node
[25:10]          edge coefficient, BF16
[26+16f +: 16]   feature f of the source node, BF16, f = 0 to 15
[287:282]        reserved
================ =====================================================

The router may assert ``in_valid`` only in a cycle in which it holds a credit, and each
``in_valid`` uses one credit. The tile returns one credit in each cycle in which ``in_credit`` is
high, when a message leaves its buffer for the count stages. The tile holds eight messages
(``INGRESS_DEPTH``), and after a core reset it returns eight credits in eight consecutive cycles.

The loop for one credit, with the buffer empty and nothing holding the message:

===== =====================================================================
cycle event
===== =====================================================================
0     ``in_valid`` at the tile pin, one credit used
1     message in the pin register
2     message at the buffer head, leaves for the count stage
3     ``in_credit`` high at the tile pin, from a register
4-7   the router's share, assumed at most four cycles from ``in_credit``
      at the pin to the ``in_valid`` that uses the credit
===== =====================================================================

A credit therefore returns to the pin at most seven cycles after its use, and eight credits
sustain one message per cycle with a cycle to spare.

Messages are taken in arrival order. Each message adds its products to the sum of its node's
current round. A node's round ends with the message that brings its arrived count to its expected
count, and its result then leaves on the output link. A message to a node whose expected count is
zero is dropped and counted in DROPPED. The tile ignores the reserved bits and does not store
them. The tile does not count the router's credits:

- ``in_valid`` while the core is in reset or in the count walk is ignored.
- ``in_valid`` in cycle c is dropped if the buffer holds eight messages in cycle c+1. A message
  counts as held until the end of the cycle in which it leaves for the count stages. The messages
  held are unchanged, and no credit comes back for the dropped one.
- Any other ``in_valid`` is taken as a message, and its credit is returned when it leaves.

Output link
===========

================ =====================================================
out_data bits    field
================ =====================================================
[9:0]            node
[11:10]          flit index f
[12+16k +: 16]   result y[4f+k], BF16, k = 0 to 3
[79:76]          zero
================ =====================================================

A node leaves as four flits in the order f = 0, 1, 2, 3, back to back when credits allow. Nodes
leave in the order in which they completed, which is the order in which the tile received the
messages that completed them. The time from a node's last message to its first flit is not fixed.

The tile asserts ``out_valid`` only with a credit, and each ``out_valid`` uses one. Each cycle in
which ``out_credit`` is high grants one credit. The tile's credit count is zero after a core reset
and counts every pulse from the first cycle after the core reset ends. It holds up to 255
credits. The loop for one credit:

===== =====================================================================
cycle event
===== =====================================================================
0     ``out_credit`` high at the tile pin
1     pulse in the pin register
2     credit counted, flit chosen
3     earliest ``out_valid`` on that credit at the tile pin
===== =====================================================================

Register port
=============

The port uses a four-phase handshake.

1. The requester sets ``reg_addr``, ``reg_we`` and ``reg_wdata``, then raises ``reg_req`` in the
   same ``reg_clk`` cycle or a later one, and holds all four stable.
2. The tile performs the access and raises ``reg_ack``. For a read, ``reg_rdata`` is valid while
   ``reg_ack`` is high.
3. The requester drops ``reg_req`` after it sees ``reg_ack`` high.
4. The tile drops ``reg_ack``. The next request may start once ``reg_ack`` is seen low.

Every ``reg_*`` input must be stable 10 ns after the ``reg_clk`` edge that launches it, and the
tile's ``reg_ack`` and ``reg_rdata`` are stable 10 ns after the ``reg_clk`` edge that launches
them. The request level crosses into ``clk`` through a two-stage synchronizer, the core performs
the access within a few ``clk`` cycles, and the done level crosses back through a two-stage
synchronizer in ``reg_clk``. With the core idle, ``reg_ack`` therefore rises about four
``reg_clk`` cycles after ``reg_req`` and falls about two cycles after ``reg_req`` falls. A
requester must not count on these figures and waits for the acknowledge.

While the core is in reset, every access waits without an acknowledge. An access that the core
performed before the reset can still be acknowledged within four ``reg_clk`` cycles after
``rst_n`` falls, and a read then returns the value that it read. An access that the reset ends
while the core performs it is performed again after the reset. During the count walk
that follows, CTRL, STATUS, DROPPED and unmapped addresses are served, and COUNT and WEIGHT
accesses wait and are performed after the walk.

Register map
============

Addresses are 32-bit word addresses.

=========== ========== ====== =================================================================
address     name       access content
=========== ========== ====== =================================================================
0x000       CTRL       rw     bit 0 WSET, the weight set of node updates, reset 0. Other bits
                              read 0.
0x001       STATUS     ro     bit 0 READY, the count walk is done. Other bits read 0.
0x002       DROPPED    rw     [15:0] messages dropped for an expected count of zero,
                              saturating at 0xFFFF. Any write clears it. Other bits read 0.
0x400 + n   COUNT[n]   rw     n = 0 to 1023. Read {arrived[31:16], expected[15:0]}. A write
                              sets the expected count to wdata[15:0].
0x800 + w   WEIGHT[w]  rw     w = 0 to 255, half w[0] of weight row w[7:1]. Half 0 is row bits
                              [31:0], half 1 bits [63:32].
other                  rw     reads 0, writes ignored, acknowledged
=========== ========== ====== =================================================================

Writes to STATUS are ignored. READY reads 0 from the core reset until the walk is done, about
130 ``clk`` cycles after the reset ends, and 1 after that.

A write of half 0 of a weight row is held in a register and leaves the row unchanged. A write of
half 1 writes the whole row as {wdata, held word}. A read returns the half as stored in the row,
so a held word is not visible until its half 1 is written. A core reset clears the held word.

Weight rows
===========

Weight set s (0 or 1) holds the matrix W[o][j] of the node update, output o and input feature j,
in rows 64s to 64s + 63.

=========================== ===================================================
item                        value
=========================== ===================================================
row of W[o][j] in set s     r = 64s + 16m + j, with m = o[3:2]
bits of W[o][j] in the row  [16l +: 16], with lane l = o[1:0]
register word               w = 2r + l[1]
bits in the register word   [16 l[0] +: 16]
=========================== ===================================================

For example W[6][3] of set 1 is in row 64 + 16 + 3 = 83, lane 2, so it is bits [15:0] of
WEIGHT[167].

Partition ports
===============

Each partition ``u_aggk`` holds features 4k to 4k+3. Every signal pin is on its north edge and
registered next to the pin.

============== === ===== =====================================================================
port           dir width function
============== === ===== =====================================================================
clk            in  1     core clock
rst_n          in  1     reset, low active, synchronous, from a top register
edge_valid     in  1     an edge is on the edge inputs
edge_first     in  1     the edge starts the node's round, so its product becomes the sum
edge_node      in  10    destination node
edge_coef      in  16    edge coefficient, BF16
edge_feat      in  64    feature 4k+j at [16j +: 16], BF16
edge_credit    out 1     one input FIFO entry freed per high cycle
edge_done      out 1     one pulse per edge, in edge order, the cycle after its sum is in P6
rb_valid       in  1     read-back request
rb_node        in  10    node to read back
rb_data_valid  out 1     read-back answer valid
rb_data        out 128   FP32 sum of feature 4k+j at [32j +: 32]
scan_en        in  1     scan shift enable
test_mode      in  1     test mode
scan_in        in  4     scan chain inputs
scan_out       out 4     scan chain outputs
============== === ===== =====================================================================

The top holds six credits per partition after reset (``AGG_FIFO_DEPTH``) and sends an edge to
all four partitions in the same cycle, only when each holds a credit. ``rb_valid`` goes to all
four partitions together, only for a node whose every edge each partition has reported by
``edge_done`` and to which no edge is in flight. Each partition answers exactly four cycles after
``rb_valid`` is at its pins. Read-back has no flow control.

From reset on, the edges that the top sends to a partition never exceed six plus the
``edge_credit`` pulses that the partition has returned.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - An edge read and a read-back of the same bank in one cycle.
     - In the read-back's first cycle the edge read takes the bank, and the read-back reads it in
       its second cycle. In the second cycle the read-back takes the bank, and the edge read
       waits one cycle. The read-back answers at its fixed time in both cases, and no sum
       changes, since the two nodes differ.
   * - The first edge of a node's next round while a read-back of the node is pending.
     - The edge waits at the ingress, with its credit, until the read-back data is captured in
       the top. It then starts a new sum with ``first`` and never joins the old one.
   * - Two messages to one node back to back.
     - The second waits one cycle at the ingress. Both are counted in arrival order.
   * - A register write of COUNT[n] and messages to node n in the count stages.
     - The write takes a slot between two messages and is forwarded. Every message counted after
       the write's cycle uses the new expected count, every message before it the old one. The
       slot's place in the message stream depends on the crossing and is free at the ports, but
       each message sees exactly one of the two values.
   * - A register read of COUNT[n] while messages to n are in flight.
     - The read takes a slot the same way and returns the counts after every message ahead of it
       and none behind it.
   * - A new expected count at or below the arrived count.
     - The next message to the node completes its round. An expected count of zero drops every
       later message to the node and leaves its arrived count as it is.
   * - A register access to the weights and a node update.
     - The access takes one engine cycle, so the update in progress takes 65 cycles. Writing
       half 0 does not touch the macro and costs nothing.
   * - A write of a row of the weight set in use.
     - The update in progress reads that row either whole before the write or whole after it.
       Software loads the set that WSET does not select.
   * - A write of CTRL.WSET and node updates.
     - WSET is sampled at the start of each node update. An update in progress keeps its set,
       and all four flits of a node come from one set. Which node is the first on the new set is
       free at the ports.
   * - A message dropped for an expected count of zero in the cycle of a write to DROPPED.
     - The drop is counted after the write clears the register, so DROPPED reads 1.
   * - ``in_valid`` without a credit, and the reserved ``in_data`` bits.
     - As given under Input link.

Resets
======

The two resets are independent. The core reset empties every queue and pipeline and starts the
count walk (``plan.rst``, Clocks and resets). The register reset touches only the register port.
Each reset pin passes a two-stage synchronizer in both directions, so a reset takes effect at the
third edge of its clock after the pin falls and ends at the third edge after the pin rises.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - port
     - core reset (``rst_n``) alone
     - register reset (``reg_rst_n``) alone
   * - ``in_valid``, ``in_data``
     - Ignored in reset and walk. Messages held are lost. Taken again from the first
       ``in_credit`` pulse on.
     - Unaffected.
   * - ``in_credit``
     - Low in reset and walk. Then high for eight consecutive cycles, the first about 130 ``clk``
       cycles after ``rst_n`` rises.
     - Unaffected.
   * - ``out_valid``, ``out_data``
     - Low from the reset. Flits and nodes in the tile are lost, and the next flit is the first
       flit of a node.
     - Unaffected.
   * - ``out_credit``
     - The count drops to zero. Pulses are counted from the first cycle after the core reset
       ends, so a pulse is counted if it is sampled at the third ``clk`` edge after ``rst_n``
       rises or later.
     - Unaffected.
   * - ``reg_*``
     - An access that the core had performed is acknowledged, a read with the value that it
       read. Any other request waits without an acknowledge and is served as given under
       Register port, a second time if the reset ended it while the core performed it. A write of
       half 1 of a weight row then writes zero into half 0, since the held word is cleared.
     - ``reg_ack`` low. ``reg_req`` is sampled again from the third ``reg_clk`` edge after
       ``reg_rst_n`` rises. An access the core had started completes, except a COUNT or WEIGHT
       access that waits for the walk, which is dropped. A request still high after the reset is
       performed, once after the walk if it had been dropped, and a second time if the core had
       already performed it.
   * - registers and memories
     - CTRL.WSET, DROPPED, the held weight word and the arrived counts are cleared. Expected
       counts and weight rows are kept.
     - All kept, including the held weight word.

The router and the tile share ``rst_n`` (``integration.rst``). After a core reset the router
holds no input credits until the tile's first ``in_credit`` pulse, and it sends its initial
``out_credit`` pulses only after that pulse, so none is lost to the synchronizer.
