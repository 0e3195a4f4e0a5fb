Runs
====

Every run of the flow that decided something, in order. All runs are at 1.111 ns (900 MHz) with the
slow corner (SS, 0.63 V, 100 C) for setup and the fast corner for hold, 5% derates and the specification's
uncertainty (35 ps setup, 8 ps hold). Slack is the flow's own report at the stage reached, with ideal clocks
and estimated wires; nothing here is signed off. The SRAM views are typical-only abstracts, so every
figure that includes a macro path is an estimate. Area is the standard-cell area the flow reports, with the
level's utilization (cells and macros over the core).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - area
     - record
   * - first synthesis, mpe_agg
     - mpe_agg
     - working tree of 14:29, before d31c2f0
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 31,747 cells, 9,366 um2 with the banks
     - `first-synthesis.rst`
   * - first floorplan, mpe_agg
     - mpe_agg
     - working tree of 14:29, before d31c2f0
     - power grid, stopped by hand after 28 minutes
     - none
     - none
     - none
     - none
     - none
     - none
     - `partition-grid-stall.rst`
   * - first placement, mpe_agg
     - mpe_agg
     - working tree of 15:29, d31c2f0 with partition edits
     - detailed placement
     - -78.8
     - -2.30
     - not reported
     - none
     - none
     - 9,704 um2, 50%
     - `partition-placement.rst`
   * - first synthesis, mpe_tile
     - mpe_tile
     - working tree of 15:55
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 32,754 cells, 6,781 flops
     - `first-synthesis.rst`
   * - first placement, mpe_tile
     - mpe_tile
     - working tree of 16:00
     - detailed placement
     - -9,393 (a hold path)
     - not read
     - -9,393
     - none
     - none
     - 84,962 um2, 85%
     - `tile-placement.rst`
   * - second placement, mpe_agg
     - mpe_agg
     - working tree of 17:05, committed as 140d516
     - detailed placement
     - -62.2
     - -2.36
     - +1.8
     - none
     - none
     - cells 4,247 um2, 51.2%
     - `partition-placement.rst`
   * - second placement, mpe_tile
     - mpe_tile
     - working tree of 17:40, committed as fc7356d
     - detailed placement
     - -20.5
     - -0.39
     - see record
     - none
     - none
     - 84,846 um2, 85%
     - `tile-placement.rst`
   * - third placement, mpe_agg (LVT logic)
     - mpe_agg
     - commit 600f447
     - detailed placement
     - +17.9
     - 0
     - -0.5 (31 endpoints, bank inputs)
     - none
     - none
     - 9,735 um2, 51%
     - `partition-placement.rst`
   * - third placement, mpe_tile (LVT logic)
     - mpe_tile
     - commit 600f447
     - detailed placement
     - +10.8
     - 0
     - -13.5 (82 endpoints, SRAM inputs)
     - none
     - none
     - 84,764 um2, 85%
     - `tile-placement.rst`

   * - first full pass, mpe_agg
     - mpe_agg
     - commit fe59803
     - routed, GDS, whole sign-off run
     - +25.5
     - 0
     - +8.0
     - none
     - none
     - 4,476 um2, 52.8%
     - `first-full-pass.rst`

   * - first full pass, mpe_agg eco
     - mpe_agg
     - commit fe59803
     - scan-control ECO on the routed partition (flow of 4e0c2ad), GDS, whole sign-off run: SIGNOFF OPEN
       (rtl)
     - +26.0
     - 0
     - +7.1
     - none
     - none
     - 4,501 um2, 53.0%
     - `first-full-pass.rst`
   * - first full pass, mpe_tile
     - mpe_tile
     - commit fe59803
     - routed (restarted from global route, flow of 4e0c2ad), GDS, whole sign-off run: nine checks open
     - -30.6
     - -0.374
     - -92.5
     - none
     - router: none; deck: see record
     - 7.42% of cell area in hold buffers
     - `first-full-pass.rst`
   * - first full pass, mpe_tile eco
     - mpe_tile
     - commit fe59803
     - ECO on the routed top (flow of 649f1de); detailed route stopped in its third pass (DRT-1231)
     - -18.7 (flow, before routing)
     - not read
     - +10.0 (flow, before routing)
     - none
     - router: 1,005 markers after two passes
     - 1,957 new cells
     - `first-full-pass.rst`

   * - second pass, mpe_agg
     - mpe_agg
     - commit fe59803
     - routed (flow of bbdf0dd), GDS, whole sign-off run: SIGNOFF FAIL (electrical; rtl only for a stale
       pending row); build lost with the machine
     - +26.9
     - 0
     - +10.3
     - none
     - none
     - 4,629 um2
     - `second-pass.rst`
   * - second pass, mpe_tile
     - mpe_tile
     - commit fe59803
     - global route (flow of 1d389c4); detailed route stopped when the machine was replaced
     - -3.5 (flow)
     - -0.005 (flow)
     - +9.1 (flow)
     - none
     - not routed
     - 4,633 hold buffers after the tree
     - `second-pass.rst`
   * - third pass, mpe_agg
     - mpe_agg
     - commit fe59803
     - routed (flow of 2ba732e), GDS, whole sign-off run: SIGNOFF FAIL (electrical, clocks)
     - +31.0
     - 0
     - +8.7
     - none
     - none
     - 4,629 um2; 53.6% utilization (layout check)
     - `third-pass.rst`
   * - third pass, mpe_tile
     - mpe_tile
     - commit fe59803
     - routed (flow of 2ba732e, top started from the partition's early views), GDS, whole sign-off run
     - +25.4
     - 0
     - -49.0
     - none
     - router: none
     - see record
     - `third-pass.rst`
   * - fourth pass, mpe_agg, variant eco
     - mpe_agg
     - commit fe59803
     - ECO stage on the third pass's routed partition (commit 27381c3): repairs, then an incremental route
       stopped by hand at 1,265 markers after two DRT-1231 retries; no database
     - not routed
     - not routed
     - not routed
     - none
     - 1,265 (router)
     - 128 new cells
     - `fourth-pass.rst`
   * - fourth pass, mpe_agg, variant grid
     - mpe_agg
     - commit fe59803
     - third pass's routed partition with its grid rebuilt (commit cd942e9), GDS, whole sign-off run:
       SIGNOFF OPEN (electrical, clocks)
     - +31.0
     - 0
     - +8.7
     - none
     - none
     - 4,629 um2; 53.6% utilization (layout check)
     - `fourth-pass.rst`
   * - fourth pass, mpe_tile, variant eco
     - mpe_tile
     - commit fe59803
     - ECO stage on the third pass's routed top (commit 27381c3): repairs, then an incremental route stopped
       by DRT-1231 in its third pass; the retry was stopped by hand; no database
     - not routed
     - not routed
     - not routed
     - none
     - 1,009 (router, second pass)
     - 785 new cells
     - `fourth-pass.rst`
   * - fourth pass, mpe_tile, variant grid
     - mpe_tile
     - commit fe59803
     - third pass's routed top with its M8/M9 mesh rebuilt and the partition's grid variant (commit
       cd942e9), GDS, whole sign-off run: SIGNOFF OPEN (ir, slack, clocks, electrical, levels)
     - +25.4
     - 0
     - -48.2
     - none
     - none
     - see record
     - `fourth-pass.rst`
   * - fifth pass, mpe_agg, variant eco
     - mpe_agg
     - commit fe59803
     - ECO stage (first round) on the third pass's routed partition, routed whole (commit 8e422ad), GDS,
       whole sign-off run: SIGNOFF FAIL (slack; a stale electrical row), clocks open
     - -0.6
     - -0.00
     - -16.3
     - none
     - none
     - 4,643 um2; 53.7% utilization (layout check)
     - `fifth-pass.rst`
   * - fifth pass, mpe_tile, variant balance
     - mpe_tile
     - commit fe59803
     - clock balance stage on the third pass's routed top (commit 8bfb1fc); not routed, figures on the
       third pass's extraction with estimates for the changed nets
     - -18.2 (flow)
     - not reported
     - -44.8 (flow)
     - not routed
     - not routed
     - 118 delay buffers
     - `fifth-pass.rst`
   * - fifth pass, mpe_tile, variant eco
     - mpe_tile
     - commit fe59803
     - ECO stage (first round) on the third pass's routed top with the denser supply grid, routed whole
       (commit 8e422ad), GDS, whole sign-off run: SIGNOFF FAIL (a stale
       ir row; ir passes), slack, clocks, electrical and levels open
     - -20.7
     - -0.19
     - -105.4
     - none
     - none
     - 785 new cells
     - `fifth-pass.rst`
   * - fifth pass, mpe_agg, variant eco2
     - mpe_agg
     - commit fe59803
     - ECO stage (second round) on the first round's partition (commit 6defc27), routed whole, GDS;
       whole sign-off run: SIGNOFF PASS (27 checks)
     - +11.0
     - 0
     - +4.6
     - none
     - none (router)
     - 4,737 um2; 53.7% utilization (layout check)
     - `fifth-pass.rst`
   * - fifth pass, mpe_tile, variant eco2
     - mpe_tile
     - commit fe59803
     - ECO stage (second round) on the first round's top (commit 6defc27): repairs, then a whole route,
       stopped by hand in its first pass; no database
     - +10.3 (flow, before routing)
     - not reported
     - +10.0 (flow, before routing)
     - none
     - not routed
     - 1,099 new cells
     - `fifth-pass.rst`
   * - sixth pass, mpe_tile, variant eco2
     - mpe_tile
     - commit fe59803
     - ECO stage (second round) on the first round's top against the partition's eco2 views (commit
       63990ac), routed whole (2 h 34 min, 8 threads), GDS; whole sign-off run: SIGNOFF OPEN (26
       checks pass; slack, clocks, electrical open)
     - -74.9
     - -4.45
     - -65.9 (SS, shift); -55.2 at FF in func
     - none
     - none (router)
     - 6,177 um2 of standard cells; 1,032 new cells
     - `sixth-pass.rst`
   * - sixth pass, mpe_tile, variant balanced
     - mpe_tile
     - commit fe59803
     - clock balance stage on the first round's top, then the ECO stage on it (commit 63990ac), routed
       whole (2 h 50 min, 7 threads), GDS; sign-off's parasitics, slack, electrical and clocks only
     - -96.5
     - -5.00
     - -66.9 (SS, shift); -64.8 at FF in func
     - none
     - none (router)
     - 6,126 um2 of standard cells; 510 new cells
     - `sixth-pass.rst`
   * - seventh pass, mpe_agg, variant base
     - mpe_agg
     - commit fe59803
     - flow from a clean checkout to GDS (commit 3056d49), 40 min on 10 threads
     - +31.0 (flow)
     - 0
     - +5.4 (flow)
     - none
     - none (router)
     - 4,712 um2 of standard cells
     - `seventh-pass.rst`
   * - seventh pass, mpe_agg, variant eco
     - mpe_agg
     - commit fe59803
     - ECO stage (first round) in make signoff, routed whole, GDS
     - -0.6 (flow)
     - -0.00
     - -16.5 (flow)
     - none
     - none (router)
     - 4,727 um2
     - `seventh-pass.rst`
   * - seventh pass, mpe_agg, variant eco2
     - mpe_agg
     - commit fe59803
     - ECO stage (second round) in make signoff, routed whole, GDS, views; make signoff's whole sign-off
       run: SIGNOFF PASS (28 checks)
     - +11.0
     - 0
     - +4.6
     - none
     - none (router)
     - 4,737 um2
     - `seventh-pass.rst`
   * - seventh pass, mpe_tile, variant base
     - mpe_tile
     - commit fe59803
     - flow from a clean checkout to GDS in make signoff (commit 3056d49), 94 min on 8 threads;
       sign-off's parasitics, slack, electrical and clocks only
     - +23.2
     - 0
     - -23.1 (FF, func, 93 endpoints)
     - none
     - none (router)
     - 5,873 um2 of standard cells
     - `seventh-pass.rst`
   * - seventh pass, mpe_tile, variant eco
     - mpe_tile
     - commit fe59803
     - ECO stage (first round) with the clock step first: stopped on EST-0104 (commit 3056d49); stopped
       by hand after clock sizing took setup to -22.2 ps (commit 3056d49 with the re-estimate); routed
       with clock wires kept and stopped by hand at 361 markers (commit 357eab7); fourth launch
       (commit ea2261d) routed whole (an hour, 8 threads), GDS; sign-off's parasitics, slack,
       electrical and clocks only
     - +19.1 (flow)
     - 0
     - -27.7 (FF, func, 118 endpoints)
     - none
     - none (router)
     - 5,954 um2 of standard cells; 540 new cells
     - `seventh-pass.rst`
   * - eighth pass, mpe_tile, variant eco2g
     - mpe_tile
     - commit fe59803
     - ECO stage, second round on eco, whole route along the old guides (commit aa9291e), 50 min on
       8 threads, GDS; sign-off's parasitics, slack, electrical and clocks only
     - -1.3 (1 endpoint)
     - -0.001
     - -0.3 (FF, shift, 3 endpoints)
     - none
     - none (router)
     - 495 new cells
     - `eighth-pass.rst`
   * - eighth pass, mpe_tile, variant eco2
     - mpe_tile
     - commit fe59803
     - ECO stage, second round on eco with the clock steps (commit ee9749e), 62 min on 7 threads to
       GDS; read whole by make signoff SIGNOFF_REBUILD=0 (SIGNOFF OPEN: clocks, electrical)
     - +24.4
     - 0
     - +5.2 (FF, shift)
     - none
     - none (router)
     - 600 new cells
     - `eighth-pass.rst`
   * - eighth pass, mpe_tile, variant eco3
     - mpe_tile
     - commit fe59803
     - ECO stage, third round on eco2 with the partition-pin step (commit 888ce58), 7 threads to GDS;
       sign-off's parasitics, slack, electrical and clocks, flat timing and clock checks
     - +23.8
     - 0
     - -1.7 (FF, 7 endpoints func, 9 shift)
     - none
     - none (router)
     - 311 new cells
     - `eighth-pass.rst`
   * - eighth pass, mpe_tile, variant eco4
     - mpe_tile
     - commit fe59803
     - ECO stage, fourth round on eco3 by hand (stage of commit 888ce58), 8 threads to GDS; sign-off's
       parasitics, slack, electrical and clocks, flat timing and clock checks
     - +27.4
     - 0
     - +0.3 (FF)
     - none
     - none (router)
     - not counted
     - `eighth-pass.rst`
   * - ninth pass, mpe_tile, variant eco4
     - mpe_tile
     - commit fe59803
     - the eighth pass's fourth round read whole by signoff run (SIGNOFF OPEN, 28 passed: clocks,
       electrical) and by every own check; hand-off from commit 64e74ec
     - +27.4
     - 0
     - +0.3 (FF)
     - none
     - clean
     - not counted
     - `ninth-pass.rst`
   * - ninth pass, mpe_tile, variant eco5n
     - mpe_tile
     - commit fe59803
     - ECO stage, fifth round on eco4 with one-cell trunk guides and the SRAM pins, 8 threads, 1 h 41
       min to GDS; sign-off's parasitics, slack, electrical and clocks
     - +28.3
     - 0
     - +5.9 (FF, shift)
     - none
     - 8 shorts (router), one trunk
     - 41 new cells
     - `ninth-pass.rst`
   * - ninth pass, mpe_tile, variant balance
     - mpe_tile
     - commit fe59803
     - clock balance stage on eco4, three rounds, not routed (did not converge)
     - -5.24 (session)
     - not read
     - -39.75 (session, before repair)
     - not routed
     - not routed
     - 171 delay buffers
     - `ninth-pass.rst`
   * - ninth pass, mpe_tile, variant eco5
     - mpe_tile
     - commit fe59803
     - ECO stage, fifth round on eco4 with three-cell trunk guides (stage of commit 746621f), 8 threads,
       1 h 16 min to GDS; read whole by signoff run (SIGNOFF OPEN, 28 passed: clocks, electrical) and
       by every own check; hand-off
     - +26.9
     - 0
     - +5.7 (FF, shift)
     - none
     - clean
     - 41 new cells
     - `ninth-pass.rst`
   * - ninth pass, mpe_tile, variant eco6
     - mpe_tile
     - commit fe59803
     - ECO stage, sixth round on eco5 (trunk threshold 240 ps, 33 more trunks), 8 threads; stopped in
       its detailed route after 26 passes at 135 to 150 markers
     - +26.88 (session)
     - not read
     - +10.03 (session)
     - none
     - not converged
     - not counted
     - `ninth-pass.rst`
   * - tenth pass, mpe_tile, late leaves up
     - mpe_tile
     - commit fe59803
     - ECO stage on eco5 with the top's late leaves moved up their tree, stopped in its session (the SRAM
       clock pins on the nets above came about 60 ps later); not routed
     - +26.88 (session)
     - not read
     - not read
     - not routed
     - not routed
     - none
     - `tenth-pass.rst`
   * - tenth pass, mpe_tile, variant eco8
     - mpe_tile
     - commit fe59803
     - ECO stage of commit 7f97a57 on eco5 (port window at both corners, late flops onto nearby leaves,
       partition hold derate, trunk threshold 300 ps), 7 threads, about 1 h 15 min to GDS; read whole by
       signoff run (SIGNOFF FAIL, 27 passed: slack, clocks, electrical) and by the clock checks and flat
       timing
     - +29.8
     - 0
     - -9.2 (FF, 12 endpoints)
     - none
     - clean
     - 117 new cells
     - `tenth-pass.rst`
   * - tenth pass, mpe_tile, variant eco9
     - mpe_tile
     - commit fe59803
     - ECO stage of commit 779d66c on eco5 (eco8's steps with ten clock trunks and the register block's
       subtree shifted by two delay buffers, 42 delay cells), 7 threads, about 4 h 50 min to GDS; flat
       timing and clock checks (skew 108.9 ps at SS)
     - +12.44 (flat)
     - 0
     - -11.23 (flat, FF, shift, 12 endpoints)
     - none
     - 3 markers (router): one clock trunk's M6 spine over u_agg0
     - 260 new cells
     - `tenth-pass.rst`
   * - eleventh pass, mpe_tile, variant eco9 read by sign-off
     - mpe_tile
     - commit fe59803
     - signoff run --only parasitics,slack,electrical,clocks on eco9 (no sign-off): hold, clock slew 153.1
       ps and data slew 0.413 ns fail, port skew passes (40.9 ps at FF)
     - +12.4
     - 0
     - -4.4 (FF, shift, 10 endpoints)
     - none
     - not read
     - 260 new cells
     - `eleventh-pass.rst`
   * - eleventh pass, mpe_tile, variant eco10
     - mpe_tile
     - commit fe59803
     - ECO stage of commit 86d85f6 on eco9's routed database, routing only the changed nets (1,107), 8
       threads; detailed route stopped three times on a scan pin without access point, then held at 3,231
       to 3,157 markers from its third to its seventh pass and was stopped, no database
     - +14.08 (session)
     - not read
     - +10.00 (session)
     - none
     - not converged
     - 128 new or re-mastered cells
     - `eleventh-pass.rst`
   * - eleventh pass, mpe_tile, variant eco10c
     - mpe_tile
     - commit fe59803
     - ECO stage of commit fa2d4e2 on eco9 (nets crossing the new cells routed too, 3,629 nets), 12
       threads; detailed route stopped on the same scan pins as eco10 and was in its fourth attempt when the
       pass ended, no database
     - +14.08 (session)
     - not read
     - +10.00 (session)
     - none
     - not converged
     - 128 new or re-mastered cells
     - `eleventh-pass.rst`
   * - twelfth pass, clean rebuild to the top's flow result
     - both
     - commit fe59803
     - make signoff from a clean checkout of 6e803b1 (partition flow by hand, 10 threads): partition base,
       eco and eco2 and the top's flow result, each marker for marker as in the seventh pass
     - +23.24 (flow, top base)
     - 0
     - not read
     - none
     - 0
     - as in the seventh pass
     - `twelfth-pass.rst`
   * - twelfth pass, mpe_tile, variant eco (first round of the clean rebuild), read whole
     - mpe_tile
     - commit fe59803
     - ECO stage of commit 6e803b1 on the top's flow result, whole route clean (81 min, 8 threads);
       signoff run whole: SIGNOFF FAIL, 27 passed, electrical open (13 slew pins, 0.572 ns), levels and
       record failed (the partition's own run not yet made on this machine); clocks, DRC and LVS pass;
       flat timing passes, flat skew 121.0 ps at SS
     - +12.9
     - 0
     - +4.7 (FF)
     - none
     - 0
     - 726 new cells, hold buffers 5.93%
     - `twelfth-pass.rst`
   * - twelfth pass, mpe_tile, variant eco2 (second round of the clean rebuild)
     - mpe_tile
     - commit fe59803
     - ECO stage of commit 6e803b1 on eco, whole route clean (80 min, 8 threads); signoff run --only
       parasitics,slack,electrical,clocks: hold -0.9 ps at FF in shift (9 endpoints), slew 5 pins at
       0.685 ns, clocks pass
     - +12.0
     - 0
     - -0.9 (FF, shift, 9 endpoints)
     - none
     - 0
     - 225 new cells
     - `twelfth-pass.rst`
   * - twelfth pass, mpe_agg, probes incr1 and incr2
     - mpe_agg
     - commit fe59803
     - ECO stage copy of branch incr-route (a509f7a) on the partition base, routing only the changed nets
       (4,874), 4 threads; both stopped with DRT-1231 on the same scan enable pin in the router's third
       pass, with and without the kept nets' guides, and were stopped
     - not read
     - not read
     - not read
     - none
     - not converged
     - 128 new cells
     - `twelfth-pass.rst`
   * - thirteenth pass, register block change, partition rebuilt
     - mpe_agg
     - commit fb1c5ab (partition RTL of the freeze)
     - make flow-agg-finish from a clean checkout (10 threads, 82 min), views, ECO round eco (6 threads),
       each marker for marker as in the twelfth pass; the second round (eco2) was in its route when the
       pass ended
     - not read
     - not read
     - not read
     - none
     - 0 (base, eco)
     - as in the twelfth pass
     - `thirteenth-pass.rst`
   * - thirteenth pass, mpe_tile, variant base (register block changed)
     - mpe_tile
     - commit fb1c5ab
     - flow from synthesis at 8 threads; global route repaired to setup -7.4 ps (estimated); detailed
       route clean after seven passes (12,688, 1,613, 1,268, 36, 1, 1, 0); final report: setup +2.05 ps, 16 hold violations; not read by sign-off
     - +2.05 (flow, final)
     - 0 (flow, final)
     - 16 violations (flow, final)
     - none
     - 0
     - not read
     - `thirteenth-pass.rst`
   * - fourteenth pass, mpe_agg, variant eco2 (hand-off)
     - mpe_agg
     - commit fb1c5ab (partition RTL of the freeze)
     - second ECO round's report and GDS on the thirteenth pass's routed database (12,416, 2,036,
       1,582, 32, 1, 1, 0 markers); views one corner a session; sign-off with ``--record``: SIGNOFF PASS
     - +10.98
     - 0
     - +4.57
     - none
     - 0
     - 4,653 um2 (sign-off), 53.7%
     - `fourteenth-pass.rst`
   * - fourteenth pass, mpe_tile, variant eco (hand-off)
     - mpe_tile
     - commit fb1c5ab
     - first ECO round on the thirteenth pass's base, routed whole (15,161, 1,644, 1,076, 35, 1, 1, 0
       markers; 165 min at 8 threads); sign-off with ``--record``: SIGNOFF FAIL, 27 passed, ``clocks``
       failed (clock slew 98.9 ps on 2 pins), ``electrical`` open (data slew 0.480 ns on 16 pins)
     - +18.38
     - 0
     - +3.33
     - none
     - 0
     - 5,850 um2 (sign-off)
     - `fourteenth-pass.rst`
   * - fourteenth pass, mpe_tile, variant mend (clock mend on eco, stopped)
     - mpe_tile
     - commit fb1c5ab
     - one clock buffer added on the routed eco and two nets routed alone; the router's first pass
       ended with 474 markers (417 M1 and M2 spacing), stopped in its second pass
     - not read
     - not read
     - not read
     - none
     - 474 (first pass)
     - not read
     - `fourteenth-pass.rst`
   * - fifteenth pass, mpe_tile, variant eco11 (hand-off)
     - mpe_tile
     - commit fb1c5ab
     - first ECO round on the thirteenth pass's base with the far clock sink, pin delay and new long
       net steps, routed whole (18,429, 1,684, 1,153, 76, 6, 6, 0 markers; 2 h 28 min of detailed
       route at 8 threads); sign-off with ``--record``: SIGNOFF OPEN, 27 passed, ``clocks`` open (clock
       slew 63.4 ps on 1 pin), ``electrical`` open (data slew 0.385 ns on 6 pins)
     - +21.48
     - 0
     - +4.01
     - none
     - 0
     - 5,849 um2 (sign-off)
     - `fifteenth-pass.rst`
   * - fifteenth pass, mpe_tile, variant eco12 (killed)
     - mpe_tile
     - commit fb1c5ab
     - eco11's settings and delay cells on three early read-back leaves; ended by the kernel for lack of
       memory in its first detailed route pass (18,459 markers), beside eco11
     - not read
     - not read
     - not read
     - none
     - 18,459 (first pass)
     - not read
     - `fifteenth-pass.rst`
   * - sixteenth pass, mpe_tile, variant eco13
     - mpe_tile
     - commit fb1c5ab
     - first ECO round on the thirteenth pass's base with eco11's steps, the early leaf step and the
       remaining slew steps, routed whole (16,403, 1,644, 1,222, 40, 4, 4, 0 markers; 2 h 42 min of
       detailed route at 8 threads); sign-off with ``--record``: SIGNOFF FAIL, 26 passed, hold at FF
       -5.1 ps (31 endpoints), clock checks pass (flat skew 94.2 ps), data slew 0.358 ns on 3 pins; not
       the hand-off
     - +19.42
     - 0
     - -5.07
     - none
     - 0
     - 5,838 um2 (sign-off)
     - `sixteenth-pass.rst`

Slack, overflow and DRC of the full pass are the sign-off command's figures on the routed layout with
extracted parasitics, except where marked (flow), which are the flow's own report at the stage reached.
The earlier rows are the flow's own figures at placement.
