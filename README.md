# Abovyan-MPE

Abovyan-MPE is the graph message-passing tile of a wafer-scale GNN processor. Each cycle it takes one edge
message from its mesh router (a destination node, a BF16 edge coefficient and 16 BF16 neighbor features),
scales the features by the coefficient, and accumulates them in FP32 per destination node. When a node has
received all of its edges, the tile runs the node update (a 16x16 BF16 matrix-vector product with ReLU) and
sends the result back to the router. It is built in ASAP7 at 900 MHz with OpenROAD-flow-scripts, in two
levels: four copies of the aggregation partition `mpe_agg` (four 256x128 accumulator banks each) and the top
`mpe_tile` (ingress, edge counting, read-back, node update, egress and the register port, with four 128x64
count register files and one 128x64 weight RAM).

![Routed tile](doc/layout.png)

The routed tile of the hand-off, the top's ECO round eco11 of the fifteenth pass (run "fifteenth
pass, mpe_tile, variant eco11" in `runs/index.rst`, 316.8 x 316.8 um): the four partitions are the dark
squares, with the four count register files (west) and the weight RAM (east) in the north strip.
Colored cells are the top's units: update engine purple, ingress pink, ready queue blue, egress
orange, counting green, broadcast red, read-back brown, register block cyan and register port olive;
the picture is drawn by `make picture` (`scripts/layout_boxes.tcl` and `scripts/layout_picture.py`)
from the top's final database, which prints the legend it used.

## Targets and results

The RTL was frozen at commit fe59803 (`doc/plan.rst`, RTL freeze). The register block is the one part of
the RTL changed since the freeze (commit fb1c5ab); the partition's RTL is unchanged. The bench, coverage and mutant figures below come
from `signoff run signoff/mpe_tile.toml --only design,bench,coverage,mutants` on commit 335c739, whose
RTL and bench are those of the head, and were read again by the whole sign-off runs of the fourteenth
and fifteenth passes. The partition's layout figures come from the fourteenth pass
(`runs/fourteenth-pass.rst`): its eco2, judged by `signoff run ... --record` at commit 185b280. The
top's come from the fifteenth pass (`runs/fifteenth-pass.rst`): its ECO round eco11 on the flow result
of the thirteenth pass, made with the ECO stage of commit 881e268 (unchanged at the head for that
round's settings) and judged by `signoff run signoff/mpe_tile.toml -D variant=eco11 --record` at
commit c1e35a3, with the own checks on the same build. The random-order edge rate comes from the
sixteenth pass (`runs/sixteenth-pass.rst`), measured by `scripts/random_order_rate.py` at commit
059e5f5. The sixteenth pass also routed and judged a further top round, eco13, which is not the
hand-off (below). The SRAM views are abstract and typical-only, so every figure that rests on them is an
estimate.

| target (from the specification) | limit | measured | where it comes from |
|---|---|---|---|
| edge messages on evenly spread destinations, nodes in turn | 1000 per 1,000 cycles | 1000.0, no link stall in 7,552 messages | bench run `workload` |
| edge messages on evenly spread destinations, all 1,024 nodes in random order | 1000 per 1,000 cycles | 977.7 to 997.4 depending on the order (mean 989.4 over 200 orders) with every edge adding to a sum in progress, 8 to 70 cycles with a message and no credit in 3,072 messages; **missed**, listed in `signoff/pending` | over 200 orders by `scripts/random_order_rate.py`; bench run `random` prints its own order's figure |
| node updates | one per 64 cycles | 64.00 | bench run `updates` |
| partition input to accumulator write | at most 8 cycles | 7 cycles | RTL stages P0 to P6 |
| read-back, top request to data at the top | at most 7 cycles | 5 cycles | RTL, checked by an assertion in every run |
| setup and hold, routed partition, every corner and mode, 5% OCV | no negative slack | eco2: setup +11.0 ps (SS), hold +4.6 ps (FF), both modes; SIGNOFF PASS | sign-off `slack`, partition |
| setup and hold, routed top, every corner and mode | no negative slack | eco11: setup +21.5 ps (SS), hold +4.0 ps (FF, both modes) | sign-off `slack`, top |
| flat tile, setup at SS, hold at SS and FF, both modes | no negative slack | eco11: every session passes, setup +15.96 ps, hold +2.44 ps (FF, shift) | `make flat-timing` |
| insertion delay, skew, latency budgets (flat tile) | 595 ps, 100 ps, 30 ps | eco11: 522.1 ps; skew 105.6 ps at SS, **missed**, 66.5 ps at FF; every partition pin, bank and SRAM pin within its budget (-5.1 to +25.9 ps at SS, -3.4 to +15.2 ps at FF) | `make clock-checks` |
| port skew at port registers | 55.55 ps | eco11: 34.1, 28.5 and 31.3 ps at SS, TT and FF | sign-off `clocks`, top |
| partition utilization | 52% | 53.7% (eco2) | `make check-layout-agg` |
| tile outline | square | 316.832 x 316.832 um | `doc/plan.rst`, Floorplan; `make check-layout-tile` |
| static IR drop | 0.8% partition, 2.2% top | partition 0.43% (eco2); top 1.99% (VSS) and 1.93% (VDD) with the partitions' power counted (eco11); estimates | sign-off `ir` |
| power, workload | none | partition 26.8 mW (eco2); tile 145.3 mW (eco11, each partition counted at its own run's 26.8 mW); estimates | sign-off `power` |
| hold buffers | under 10% of cell area | partition 7.85% (eco2), top 6.07% (eco11) | `make check-layout-agg`, `make check-layout-tile` |
| SLVT share | at most 25% | 0% at both levels | `make check-layout-agg`, `make check-layout-tile` |
| reserved M6 tracks | one in three free | partition: no wire on them | `make check-layout-agg` |
| DRC, LVS, routing | clean | partition eco2 and top eco11 clean (DRC deck of 258 rules, on 205 of 1,024 sampled windows at the top) | sign-off `drc`, `lvs`, `routing` |
| slew | 320 ps data, 60 ps clock at TT | partition eco2 passes; top eco11: data slew 385 ps on 6 pins at SS (4 at TT, 3 at FF), **missed**; clock slew 63.4 ps at TT on 1 of 6,783 clock pins, **missed** | sign-off `electrical`, `clocks` |
| scan chains | at most 1,000 flops, one clock each | 25 chains, 19,378 scan flops, all shift through the routed tile (eco11) | `make scan-shift` |
| mutants | 26 of 30 and 14 of 20 | both levels pass; the top's five survivors proved to change no output of their unit; the partition's two proved to change no output of the partition under the rules of its ports, and those rules proved on the top units that drive the ports, with one joining step argued (`runs/twelfth-pass.rst`) | sign-off `mutants`; `make formal-mutants` |
| coverage | 90% of lines and branches | above 99% on both levels | sign-off `coverage` |
| four-state run after reset | no unknown control output | pass | `make xcheck` |

The figures of earlier layouts stand in `runs/index.rst` and the run records.

## What is closed and what is open

The partition is signed off: `signoff run signoff/mpe_agg.toml --record` on its hand-off variant eco2
ended SIGNOFF PASS (27 checks passed, setup +11.0 ps, hold +4.6 ps, 26.8 mW) in the fourteenth pass.
The top is not signed off: `signoff run signoff/mpe_tile.toml -D variant=eco11 --record` on its
hand-off variant eco11, laid out from the head's RTL, ended SIGNOFF OPEN with 27 checks passed and
`electrical` and `clocks` open (data slew on 6 pins and clock slew on one pin, both listed in
`signoff/pending`). Its levels check passes against the partition's own run on the same build, and
both levels' runs wrote their figures to `runs/signoff.csv`.

Closed:

- The RTL of both levels, the bit-exact reference model and the bench (twelve runs), the node update
  goal and the edge goal with the nodes in turn; mutant and coverage bars on the head's RTL; both
  Murphi models; the four-state run.
- A register read across a core reset: the acknowledge carries the data of the performance that it
  reports, for every placement of the reset in the bench's 118 cases (run `core_reset`), and the top
  is laid out and judged with that register block.
- The partition, signed off on variant eco2 (its layout check passes too).
- The top's layout of the head's RTL: routed clean, setup and hold met at sign-off and in flat timing
  in every session, port skew, scan shift through all 25 chains, layout check, IR drop (1.99%) and
  power with the partitions counted, LVS and the levels check against the partition's own run; every
  partition, bank and SRAM clock pin within its budget in flat timing.
- The hand-off views: `make handoff` collects GDS, netlist, SPEF, SDC, database, abstract and Liberty
  (SS and FF, and TT for the partition) of both levels; the hand-off variants are named once, in
  `signoff/handoff.toml`, so `signoff run` without `-D` judges the hand-off.
- The top's five surviving mutants and the partition's two, proved as described in the table
  (`make formal-mutants`, in CI). Each own check fails on its bad input in `tests/cases/` or its `-bad`
  target.

Open, largest first:

- Top data slew: 6 pins over 320 ps at SS (4 at TT, 3 at FF), worst 385 ps: a net that already ran on
  M7 over a partition on the flow result, two nets across a partition that the ECO stage's late slew
  repair made after it chose its trunks, and three nets up to 354 ps (`signoff/pending`). Round eco13
  took the first three under the limit and left 3 pins at SS (worst 358 ps: a BUFx3 placement buffer
  to one gate 135 um away across a partition, and two trunks driven by BUFx3 placement buffers).
- Top clock slew: 63.4 ps at TT against 60 ps on 1 clock pin, the reset flop of partition 2 in the
  channel between the partitions, which the ECO stage gave a clock buffer of its own halfway to its
  driver, still about 76 um away (`signoff/pending`). On eco13, whose far buffer stands 0.7 of the
  way to the flop, the clock slew passes (42.2 ps).
- Flat clock checks at SS: skew 105.6 ps against 100 ps, from ten read-back node registers about
  13 ps before the next earliest top flop to the update lanes' product registers (`signoff/pending`).
  Round eco13 carried the ECO stage's early leaf step (`ECO_LEAF_EARLY_PS`) and met it (94.2 ps at
  SS), but its delay cell at a read-back leaf's input changed the pins of the leaf's 14-leaf parent
  net, whose new global route took the long way: the leaves behind it came late at FF, and hold failed
  by 5.1 ps at sign-off (12.0 ps flat) on read-back sums, so eco13 is not the hand-off. The setting
  `ECO_LEAF_DELAY_BELOW` puts the cells below the leaf instead, keeping the parent net; round eco14
  carries it, and its stage session kept that net, but the round is not routed.
- Edge rate on evenly spread destinations in random order: under one message per cycle for every order
  measured (targets table, `signoff/pending`), from the partition's entry reserve (`doc/plan.rst`,
  Accumulation).
- `make signoff` end to end from a clean checkout with the top passing: not run (the top does not
  pass; its steps were run one by one on one build in the thirteenth to fifteenth passes).
- Routing only the changed nets on a routed database: the ECO stage's incremental route stopped on
  DRT-1231 (a scan pin of an unchanged cell, cause not found), and a clock mend that reroutes two nets
  alone (`make flow-tile-mend`) ended the router's first pass with 474 markers, mostly M1 and M2
  spacing across the die, and was stopped. Every ECO round therefore routes its level whole (about
  2 h 20 min of detailed route at the top on this machine).

## Layout of the repository

| path | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds the behavioural models of the three SRAM macros |
| `tb/` | self-checking top-level bench `mpe_tile_tb`, its vector generator and the generated vectors |
| `model/` | bit-exact Python reference model and the two Murphi models |
| `constraints/` | SDC of each level, both modes (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks of each level |
| `scripts/` | scan insertion and stitching, floorplan and scan target check, CI steps |
| `signoff/` | sign-off configuration of each level, the specification's limits and the pending list |
| `doc/` | specification (`plan.rst`), interface, design review table, integration notes |
| `runs/` | table of flow runs and a record of each run that decided something |

## Tools

The project needs the installed sign-off command `signoff` (the project's sign-off: only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, Verilator 5,
Icarus Verilog, SymbiYosys with Yices for the mutant proofs, Python 3 with docutils, and rumur for the Murphi
models (Debian package `rumur`).

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the lock comparison, the model's self-test, the document build, the bench, coverage and mutants on
both levels through `signoff run --only`, the mutant proofs and their bad cases, the partition flow through global placement with the floorplan, scan, macro and
supply check, and `signoff run --early` on both levels. It took 56 minutes in CI at the last landing (3,361 s).

Other targets:

    make bench          every bench run in Verilator, with the FIGURE lines
    make vectors        regenerate the bench vectors from the reference model
    make model          run both Murphi models (outside CI)
    make flow-agg-N     the partition flow up to ORFS step N (for example place, cts, finish)
    make flow-tile-N    the same for the top
    make flow-agg-eco   the ECO stage on the routed partition (variant eco): design, setup and hold repair,
                        and slew mended by sizing and twin drivers, on its extracted parasitics, the supply
                        grid rebuilt, and the level routed whole again from a new global route
    make flow-agg-eco2  the ECO stage again on the first round's result and extraction (variant eco2, the
                        hand-off variant)
    make flow-tile-eco, make flow-tile-eco2   the same two rounds on the routed top, against the
                        partition's views and GDS of the hand-off variant (AGG_VARIANT); at the top the
                        stage first mends the clock tree (detours, port registers, partition and SRAM
                        clock pins), routes slow nets over the partitions on M6 and M7 (trunks), and
                        routes the level along the old guides; make flow-tile-eco3 to flow-tile-eco6 run
                        the further rounds, each on the one before (eco5 the ninth pass's hand-off), and
                        flow-tile-eco8 and flow-tile-eco9 two more on eco5; make flow-tile-eco10c mends
                        eco9 on its routed database, routing only the nets that it changes
    make flow-tile-eco11  a first round on the top's flow result with three more steps: far register
                        clock pins get a clock buffer of their own, a pin delay cell that leaves its
                        pin further from budget comes out again, and the long nets that the slew repair
                        makes across a partition get trunks (the hand-off variant); make flow-tile-eco12
                        adds delay cells on early clock leaves (not routed: out of memory beside eco11);
                        make flow-tile-eco13 adds those and the remaining slew steps (routed, hold
                        misses at FF, not the hand-off); make flow-tile-eco14 is eco13 with the leaf
                        cells below the leaves and a floor on trunk drivers (its stage session run up
                        to the detailed route, not routed)
    make flow-tile-mend a clock buffer halfway along the clock wire of partition 3's reset flop on the
                        routed eco, routing only its two nets (variant mend); stopped in its first
                        routing pass, not part of make signoff
    make flow-tile-balance, make flow-tile-balanced   the top's clock leaves balanced on the routed
                        parasitics of its first ECO round (variant balance, not routed), then the ECO
                        stage on it (variant balanced); not part of make signoff
    make flow-agg-grid, make flow-tile-grid   the ECO stage's supply-grid rebuild alone (variant grid),
                        which routes nothing
    make flow-agg-views the partition's abstract and Liberty views, one session a corner
    make flow-tile-views the tile's abstract and Liberty views at SS and FF, from its hand-off variant
    make signoff        both levels to GDS from a clean checkout, the sign-off command on both, and the
                        own checks (several hours); SIGNOFF_REBUILD=0 judges the build that is there,
                        SIGNOFF_CORES sets the cores of each sign-off run, SIGNOFF_RECORD=1 writes the
                        runs' figures to runs/signoff.csv
    make handoff        GDS, netlist, SPEF, SDC, database, abstract (LEF) and Liberty for each corner of
                        both levels' hand-off variants, in build/handoff

Rounds and stages that the hand-off no longer needs stay in the tree: the top's eco, eco2 to eco6,
eco8, eco9, eco10c, eco12 and eco13, the balance, balanced and grid variants, and the clock mend. CI runs
none of them, and `make signoff` builds only the rounds up to the hand-off variants (the partition's
eco and eco2, the top's eco11, which stands on the flow result alone). Each reads the current ECO stage, which has changed since most of them ran, so a
round repeats its record only at the commit of the stage it was made with, which its run record
names: the top's eco13 at 059e5f5, the top's eco (the fourteenth pass's hand-off) at 1eb0abf, eco3 and eco4 at 888ce58, eco5 and eco6 at 746621f, eco8 at 7f97a57, eco9 at 779d66c, eco10c at
fa2d4e2, the top's eco2 of the twelfth pass at 6e803b1, the balance stage at 8bfb1fc and the balanced
round at 63990ac, the grid variants at cd942e9, the clock mend at 2377170.

The hand-off variants (partition eco2, top eco11) are named once, in `signoff/handoff.toml`, which both
sign-off configurations include and make reads: `signoff run signoff/mpe_tile.toml` without `-D` judges
the hand-off, and `-D variant=NAME`, `-D agg=NAME` (or `AGG_VARIANT` and `TILE_VARIANT` on make's command
line) judge another.

Own checks, each with a `-bad` target that passes only when the check fails on a spoiled input:

    make flat-timing    flat tile in OpenSTA, setup at SS and hold at SS and FF in both modes
    make clock-checks   insertion delay, skew and clock-pin budgets in flat timing
    make check-layout-agg, make check-layout-tile   hold-buffer area, SLVT share, utilization,
                        channels, outline, pin windows, reserved M6 tracks, layer use
    make check-floorplan-agg, make check-floorplan-tile   floorplan, macro, supply and scan targets
    make scan-shift     a pattern through all 25 chains of the final tile netlist in Icarus
    make xcheck         four-state Icarus run: no control output unknown after reset
    make formal-mutants proofs that the top's five surviving mutants change no output of their unit, and
                        that the partition's two change none of the partition under its port rules,
                        which the top's units keep (`tests/formal/`); make formal-mutants-bad shows
                        each proof failing on a patch that breaks what it proves
    make flow-grid-bad  the grid stage's own check (nothing up to M7 added or moved) stops on a partition
                        grid script whose M5 straps are 0.2 um off, and the whole route's (the rails on M1
                        and M2 kept) on one whose M2 rails are drawn 90 nm wide
