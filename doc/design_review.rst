=============
Design review
=============

The plan was reviewed against the statement of work by reviewers who had no part in it. They
worked concrete cases through it and reported only faults they could show, R1 to R9. The plan was
fixed. A second reading of the plan gave S1 to S6, and the review of the read-back window and
reserve rule, by the pipeline model and by cases worked through the RTL, gave S7 and S8. The
runs named below are runs of ``mpe_tile_tb`` (``tb/``), and the models are the Murphi models
under ``model/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Credit loops were longer than their buffers. An edge broadcast in cycle 0 returned its
       credit to the top's register in cycle 3 and allowed the next send in cycle 4, so two
       partition credits gave one edge every two cycles. At the ingress four credits over a loop
       of five to seven cycles gave 0.57 to 0.8 messages per cycle.
     - high
     - Each loop is written cycle by cycle and its buffer covers it: six entries per partition
       FIFO, eight at the ingress with the router's share assumed at four cycles.
     - workload (``edges_per_kcycle``), message model
   * - R2
     - The ingress checked the ready queue but not the count stage. The last edge of a node was
       counted in cycle 20 and the first edge of its next round passed the check in cycle 21,
       so its ``first`` overwrote a sum not yet read. Two back-to-back last edges with 15 nodes
       queued overflowed the 16-entry ready queue.
     - high
     - The head is also compared with the count stage, and the ingress holds unless the queue
       has room for the head and the message in the count stage.
     - message model, roundturn
   * - R3
     - Arrived counts were never cleared. After power-up or a core reset in mid-traffic a stale
       count cleared ``first``, added into a stale row and completed the node early. An edge to
       a node whose expected count is zero wrapped its count.
     - high
     - A walk clears the arrived counts after every core reset, and credits and register
       accesses wait for it. Messages to a node whose expected count is zero are dropped and
       counted.
     - core_reset, roundturn (expected count zero), four-state Icarus run
   * - R4
     - A core reset alone left the link credits wrong (a dead link, or eight credits against a
       four-entry FIFO), and a register request held through ``reg_rst_n`` still wrote.
     - high
     - The router and the tile use one ``rst_n``. The tile returns eight credits after the walk
       and starts its output credit count at zero. ``reg_rst_n`` is also synchronized into
       ``clk``, where it stops new accesses, and ``reg_ack`` stays low.
     - core_reset, reg_reset
   * - R5
     - The combining buffer spent entries on plain misses in flight. Six or seven of the eight
       were busy at one edge per cycle, so two delayed write-backs stalled P1 about once in 64
       random edges. A hit three behind the previous edge to its node read a stale entry, and a
       hit on an entry under write-back added into a freed entry.
     - high
     - Entries are taken only at P6, by sums that lose their bank or that a younger edge will
       hit. P1 compares with P2 to P6 and the buffer, and P3 selects the adder output, P6, the
       entry or the bank. An entry is written back when its bank is free and can be reused in
       that cycle. In random order two waiting sums still stop P1 now and then, and the
       random-order rate of 0.994 messages per cycle misses the target (``plan.rst``,
       Accumulation).
     - pipeline model, random (rate printed, not bounded), hotnode, buffer
   * - R6
     - The 8-cycle bound to the accumulator write did not hold, since write-back had the lowest
       bank priority. A read-back timed from the stage list missed the third of three
       back-to-back edges that had each lost a cycle.
     - high
     - The accumulator write is the P6 register, seven stages from the partition input. Each
       partition reports every edge by ``edge_done``, and a node is read back only after all
       four have reported its last edge.
     - pipeline and message models, backpressure
   * - R7
     - Clocking SRAM pins early, with the 30 ps budget tolerance and the tree spread, gave 105
       to 130 ps of skew against 100 ps. The macros' 50 ps hold time from the typical view does
       not shrink at FF, so the 552 bank inputs of a partition missed hold by about 40 ps.
     - high
     - One target of about 450 ps at SS for every sink, SRAM pins included, partition trees
       within 40 ps and budgets per corner. Room for delay cells before each macro pin column,
       and hold-buffer area planned for about 45 ps on every macro input.
     - own clock-latency and hold-area scripts, flat timing at FF
   * - R8
     - The weights macro has no write mask, so a 32-bit register write could not keep the other
       half of its row, and each weight write took an engine cycle.
     - low
     - The even word is held and the row is written whole with the odd word. An update takes
       one cycle more when a row is written during it.
     - regport
   * - R9
     - A partition of 24,000 cells was planned with four chains of 1,100 flops, but its planned
       registers come to about 2,600 flops, and the top's ``clk`` chains would hold about 5,000.
     - low
     - Chains hold at most 1,000 flops, and their number is set from the first synthesis: four
       per partition, eight in ``clk`` and one in ``reg_clk`` at the top. The planned size
       follows the first synthesis, and no logic is added or removed to reach a number
       (``plan.rst``, Size and Test).
     - runs "first synthesis, mpe_agg" and "first synthesis, mpe_tile", scan shift script
   * - S1
     - With writes and edge reads taking a bank in turn, evenly spread destinations ran at about
       800 edges per 1,000 cycles, because on such traffic the write of each sum at P6 meets the
       read of another edge to the same bank.
     - high
     - Fixed priority: read-back, P2 edge read, P6 write, buffer write-back. A write that loses
       takes or updates a buffer entry.
     - workload, buffer, pipeline model
   * - S2
     - An edge four or five behind another to the same node had no valid operand. P1 had found
       the node in flight, so the edge skipped its bank read, but the earlier sum went to the
       bank before the edge reached P3.
     - high
     - While a younger edge of its node is in P1 to P5, the sum in P6 takes a buffer entry, where
       P3 finds it.
     - pipeline model, hotnode (distances 4 and 5)
   * - S3
     - A buffer entry that a later edge counted on was written back and given to another node,
       or the newer sum went to the bank and left the entry with the old one.
     - high
     - A sum whose node has an entry always updates the entry. An entry is written back only
       when no edge in P1 to P6 has its node.
     - pipeline model, hotnode, random
   * - S4
     - After a reset the router could send its initial ``out_credit`` pulses while the tile's
       reset synchronizer still held the core. They were lost, and the output link never started.
     - high
     - The output credit count takes pulses from the first cycle after the core reset ends, and
       the router sends its initial pulses only after the tile's first ``in_credit``, which
       comes after the walk.
     - core_reset
   * - S5
     - A message in the count stages that had read its row before a register write of the
       node's expected count completed the node on the old count, and writing its whole half
       back restored the old count.
     - high
     - Messages write only the arrived field and register writes only the expected field. The
       register write takes a slot in the count pipeline and is forwarded to the messages
       behind it.
     - roundturn (expected count changed between edges), regport (COUNT written and read while
       messages to its node pass the count stages)
   * - S6
     - The ready queue compared each partition's done count with a node's tag by a wrapping
       8-bit compare. A node that waited while more than 128 later edges passed looked unwritten
       again and was never read back.
     - high
     - One written flag per partition is set when the done count equals the tag and kept until
       the read-back.
     - backpressure (long output stalls), message model
   * - S7
     - At one edge per cycle on nodes in turn with a read-back every 64 edges, the workload run
       measured 999.7 to 999.9 edges per 1,000 cycles. On such traffic one buffer entry is
       always in use. A read-back that took the bank of that entry kept it a cycle longer, the
       next sum took a second entry, and the reserve rule (admit only while the free entries
       exceed the edges in P1 to P6) stopped P1 for a cycle, so an edge was lost.
     - high
     - P1 also admits when the free entries equal the edges in P1 to P6 and a write-back
       candidate's bank has no read request in that cycle. The read-back reads its bank in a
       two-cycle window, in the first cycle unless the P2 edge read wants the bank
       (``plan.rst``, Accumulation and Read-back).
     - workload (no link stall allowed), buffer; pipeline model at the new rule (856,279
       states, every cover hit), which fails when the equality admission ignores the deferred
       read-back's bank
   * - S8
     - A read-back whose request reaches the partition while the node's last edge is in P5
       answers from the bank row before that edge's sum and leaves an entry behind. The same
       held before the window.
     - none in the tile
     - No change: the top sends a read-back at the earliest five cycles after P6, because it
       waits for ``edge_done`` from every partition. The interface states this order.
     - pipeline model (arrival rule; the model fails without it)

The reviewers also recomputed budgets that held: the 144 x 122 um partition at 52% with
3,517 um2 for cells, the 300 um outline, about 2,250 M7 tracks over each north partition against
234 wires crossing it, setup slack in every listed stage, and read-back in five stages against
the limit of 7. The IR-drop split could not be judged without strap widths and is left to the
power-grid run.
