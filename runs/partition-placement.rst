Partition placement
===================

First placement (RTL of 15:29)
------------------------------

Utilization 50% of a 150.768 x 129.6 um die. Setup at SS: WNS -158 ps at global placement, -81.6 ps after
resizing and -78.8 ps after detailed placement (TNS -2.30 ns). Every failing path ends in stage 1 of the FP32
adder of a lane:

.. code-block:: text

   Startpoint: g_lane[0].u_lane/p4_forward$_SDFFE_PN0P_
   Endpoint: g_lane[0].u_lane/u_add/s1_low_sum[12]$_DFFE_PP_
    12   13.33   95.78  147.00  147.00 v g_lane[0].u_lane/p4_forward$_SDFFE_PN0P_/QN (SDFHx3_ASAP7_75t_R)
     5   14.59   75.32   53.54  264.28 v g_lane[0].u_lane/_238_/Y (OA21x2_ASAP7_75t_L)
    16   13.41   41.06   78.69  360.98 v g_lane[0].u_lane/u_add/place6622/Y (BUFx5_ASAP7_75t_R)
   ...
                                1206.23   data arrival time
                                -158.25   slack (VIOLATED)

Diagnosis: the adder's operand comes from the forward select, whose flop drives twelve loads through a
buffer before the mux, so the adder starts 360 ps into the cycle; its own stage 1 (exponent difference,
alignment, the low half of the 28-bit add) takes about 850 ps at SS.

Fix in the RTL: each lane keeps its own forward-select and coefficient registers, and the forward mux is one
AND-OR level from flops.

Second placement (RTL of 17:05)
-------------------------------

With the read-back window and the forward path above: WNS -55.6 ps at global placement and -62.2 ps after
detailed placement (TNS -2.36 ns), hold +1.8 ps at FF; utilization 51.2% (cells 4,247 um2, macros
5,618 um2, core 19,266 um2). The worst paths are still the adder's stage 1 behind the forward mux. The target
for this stage is -55 ps, so the partition missed it by 7 ps.

Third placement (LVT logic)
---------------------------

About half the cells on the failing paths of the second placement were RVT, chosen by the mapper from
the two flavours it was given. RVT cells are now barred from the logic (``flow/flow.mk``); RVT stays in
the libraries only for the driving cells the constraints name. Same RTL (commit 600f447, run in the flow
variant ``lvt`` with exactly the committed setting):

.. code-block:: text

   detailed place report_tns
   tns max 0.00
   detailed place report_worst_slack
   worst slack max 17.90
   clk period_min = 1093.10 fmax = 914.83
   Design area 9735 um^2 51% utilization.

Setup at SS is met at placement with 17.9 ps to spare (the trial target was -55 ps). Hold with ideal
clocks: 31 endpoints, the worst -0.5 ps, all at bank inputs, where the macros' 50 ps hold is planned to be
taken by hold buffers after the clock tree. The SLVT share stays 0; leakage rises with LVT, which the
specification does not limit.

Not run: clock tree, timing repair after the tree, routing.
