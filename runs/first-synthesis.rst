First synthesis of both levels
==============================

The first synthesis of each level fixed the lane count, the scan chains and the planned size.

Partition (Yosys, hierarchical, LVT first, clock gates inferred on ICGx1, scan-replaceable flops):

.. code-block:: text

       31747 9.37E+03 mpe_agg
        9108 1.17E+03 mpe_agg_buffer
        2642  285.068   mpe_fp32_add (one of four lanes)
        2892  843.307   DFFHQNx1_ASAP7_75t_L
          35    9.185   ICGx1_ASAP7_75t_L
           4  5.5E+03   fakeram_256x128

Top (partitions as blocks): 32,754 cells, 6,781 flops (6,654 on clk, 127 on reg_clk), 64 clock gates.

Decisions:

- The partition came out at 31,747 cells with four lanes, against the estimate of 24,000. Two lanes would
  bring it near 24,000 (each lane is about 3,800 cells), but a partition with two lanes takes one edge every
  two cycles, and the specification asks for one edge message per cycle (the goal of 1000 edges per 1,000
  cycles). We kept four lanes and corrected the planned size in the plan. No logic was added or removed to
  reach a number.
- The partition's 2,892 flops (3,153 after the read-back change) go on four chains of under 800 flops.
- The top's 6,654 clk flops would give six chains of about 1,100, over the limit of 1,000, so the top has
  eight clk chains (831 or 832 flops) and one reg_clk chain (127). The tile has 25 scan ports.

Not checked in this run: timing (synthesis is not timed here) and the flop count of the final netlist.
