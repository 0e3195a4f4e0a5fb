Top placement
=============

First placement (RTL of 16:00)
------------------------------

The top placed at 85% utilization (the partitions count as macros) with a setup WNS of -9,393 ps at global
placement, and hold paths of about -520 ps from the partitions' read-back outputs at the fast corner:

.. code-block:: text

   Startpoint: u_agg2 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_readback/vec_sums[298]$_DFFE_PP_
   Corner: fast
       1    1.00    5.78 -517.28 -517.28 v u_agg2/rb_data[42] (mpe_agg)

Diagnosis:

- The setup figure came from paths through the reset bypass: the flow's constraints left scan_en and
  test_mode free, so the timer mixed the test path into functional paths. The flow now reads the functional
  mode (scan_en and test_mode held at 0); shift-mode hold on the scan inputs is still checked, because
  SDFH's scan-input hold check stays active.
- The partition's three timing views were written with one library name, so the fast view was dropped when
  all three were read, and the top saw the slow clock-to-output at the fast corner. Each view is now written
  in a session of its own, with a library name per corner and no driving cell.

Second placement (RTL of 17:40)
-------------------------------

Setup WNS -8.3 ps at global placement and -20.5 ps after detailed placement (TNS -0.39 ns, 47 endpoints); the
worst paths are stage 1 of the FP32 adder in the update engine's MAC lanes, starting at ``product_cycle``. This
meets the trial target of -55 ps. Hold with ideal clocks is -7.5 ps on 71 endpoints, all SRAM data inputs,
which the hold repair after the clock tree is planned to take (the floorplan leaves room in front of each
macro's pin column). The floorplan check passes (57,584 checks), with the eight clk chains of 831 or 832
flops and the reg_clk chain of 127.

Third placement (LVT logic)
---------------------------

With RVT barred from the logic as in the partition's third placement, and the partition's views written
from that placed partition (one corner per session), the top places with:

.. code-block:: text

   detailed place report_tns
   tns max 0.00
   detailed place report_worst_slack
   worst slack max 10.79
   hold violation count 82
   clk period_min = 1100.21 fmax = 908.91
   Design area 84764 um^2 85% utilization.

Setup at SS is met with 10.8 ps to spare. Hold with ideal clocks fails on 82 endpoints, the worst -13.5 ps
at a count register file's input (``u_count/g_ram[3].u_ram/u_macro``); the macros' hold is taken by the repair
after the clock tree. The floorplan check passes (56,908 checks).

Not run: clock tree, timing repair, routing; the partition views come from the placed partition, and its
abstract still blocks every layer, so the top cannot use the partition's free M6 tracks yet.
