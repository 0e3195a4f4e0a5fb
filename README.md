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

The routed tile of the top's first ECO round of the clean rebuild, the hand-off variant (run "twelfth
pass, mpe_tile, variant eco" in `runs/index.rst`, 316.8 x 316.8 um):
the four partitions are the dark squares, with the four count register files (west) and the weight RAM
(east) in the north strip. Colored cells are the top's units: update engine purple, ingress pink, ready
queue blue, egress orange, broadcast green, counting red, read-back brown, register block cyan and
register port olive; the picture is drawn by `make picture` (`scripts/layout_boxes.tcl` and
`scripts/layout_picture.py`) from the top's final database, which prints the legend it used.

## Targets and results

The RTL is frozen at commit fe59803 (`doc/plan.rst`, RTL freeze). Bench, mutant and coverage figures come
from commit 600f447, whose RTL differs from the frozen one only in a comment, and were measured again by
every sign-off run below. The layout figures come from two builds. The first is the third pass's routed
levels, built from synthesis with the flow of commit 2ba732e (`runs/third-pass.rst`), on which the
fourth to sixth passes ran by hand:

- the fourth pass (`runs/fourth-pass.rst`): both levels with their supply grids rebuilt (variant grid),
  read whole by `signoff run` and by the own checks;
- the fifth pass (`runs/fifth-pass.rst`): the ECO stage on both levels, routing each level whole again
  (variant eco, flow of commit 8e422ad; the top on a denser supply grid), each read whole by `signoff
  run`; and its second round (variant eco2, flow of commit 6defc27): routed at the partition and read there
  whole by `signoff run` (SIGNOFF PASS); stopped in its route at the top;
- the sixth pass (`runs/sixth-pass.rst`): the top's second ECO round (variant eco2, flow of commit
  63990ac) against the signed-off partition, routed whole and read whole by `signoff run` and by the own
  checks; and the clock balance stage with an ECO round on it (variant balanced), read by sign-off's
  parasitics, slack, electrical and clocks alone.

That build is gone. The seventh pass (`runs/seventh-pass.rst`) built both levels again from a clean
checkout with `make signoff` (flow of commits 3056d49 to ea2261d): the partition through its two ECO
rounds, signed off again with the same figures, and the top's flow result (variant base), read by
sign-off's parasitics, slack, electrical and clocks and by flat timing and the clock checks. The top's
first ECO round with the changed stage routed clean at the end of the pass (setup +19.1 ps, hold -27.7 ps
at FF, port skew 108.8 ps; quick sign-off and own checks only).

The eighth pass (`runs/eighth-pass.rst`) worked on that build's top. Its ECO stage now routes a level
whole along the old guides, and mends the top's clock tree before its repairs: detours taken out,
port registers brought into sign-off's window, the partition pins onto their budget (commits aa9291e to
888ce58). `make signoff SIGNOFF_REBUILD=0` at commit 48b4e5d read its second round (variant eco2) and
the partition whole, with every own check.

The ninth pass (`runs/ninth-pass.rst`) read the fourth round (eco4) whole, then added trunks to the ECO
stage: slow nets between the north strip and the middle channel, which the global router takes round
the upper partitions, are routed over them on M6 and M7 along guides that the stage draws (commit
746621f), and the top's SRAM clock pins are brought to their budget. The fifth round (variant eco5, on
eco4, three-cell trunk guides) was the hand-off variant, read whole by `signoff run` and by every own
check.

The tenth pass (`runs/tenth-pass.rst`) ran two more rounds on eco5 for the top's clock (commits 7f97a57
and 779d66c): eco8, with the port window judged at both corners and late flops hung on nearby leaves,
read whole by `signoff run` (SIGNOFF FAIL), and eco9, with clock trunks over the partitions and the
register block's subtree shifted earlier, read by the own clock checks. Neither replaces eco5.

The eleventh pass (`runs/eleventh-pass.rst`) read eco9 by sign-off's slack, electrical and clocks, found
the read-back registers' clock feeds behind the flat tile's skew, and tried to mend eco9 on its routed
database, routing only the nets that the ECO stage changes (commits 86d85f6 to fa2d4e2). Neither of its
two rounds (eco10, eco10c) routed clean, so it left no new layout. The partition's two surviving mutants
were proved under the rules of its ports.

The twelfth pass (`runs/twelfth-pass.rst`) found the machine without a build and ran `make signoff` from
a clean checkout. Its top's first ECO round (variant eco) routed clean, passes `clocks` and flat timing
and is the hand-off now; the partition port rules are proved on the top's units.

The SRAM views are abstract and typical-only, so every figure that rests on them is an estimate.

| target (from the specification) | limit | measured | where it comes from |
|---|---|---|---|
| edge messages on evenly spread destinations, nodes in turn | 1000 per 1,000 cycles | 1000.0, no link stall in 7,552 messages | bench run `workload` |
| edge messages on evenly spread destinations, all 1,024 nodes in random order | 1000 per 1,000 cycles | 993.9, 19 cycles with a message and no credit in 3,072 messages; **missed**, listed in `signoff/pending` | bench run `random` |
| node updates | one per 64 cycles | 64.00 | bench run `updates` |
| partition input to accumulator write | at most 8 cycles | 7 cycles | RTL stages P0 to P6 |
| read-back, top request to data at the top | at most 7 cycles | 5 cycles | RTL, checked by an assertion in every run |
| setup and hold, routed partition, every corner and mode, 5% OCV | no negative slack | eco2: setup +11.0 ps (SS), hold +4.6 ps (FF), both modes; SIGNOFF PASS (fifth and seventh passes) | sign-off `slack`, partition |
| setup and hold, routed top, every corner and mode | no negative slack | eco (twelfth pass, clean rebuild): setup +12.9 ps (SS), hold +4.7 ps (FF, both modes), every item passes; eco5 (ninth pass): setup +26.9 ps (SS), hold +5.7 ps (FF, shift), +6.0 ps (FF, func), every item passes; eco8 (tenth pass): setup +29.8 ps, hold -9.2 ps (FF, 12 endpoints); eco4: setup +27.4 ps, hold +0.3 ps; eco2 (eighth pass): setup +24.4 ps (SS), hold +5.2 ps (FF, shift), +5.4 ps (FF, func), every item passes; base (seventh pass): setup +23.2 ps, hold -23.1 ps (FF, func, 93 endpoints); eco2 (sixth pass): setup -74.9 ps (114 endpoints), hold -65.9 ps (SS, shift), -55.2 ps (FF, func, 199 endpoints); eco: setup -20.7 ps, hold -105.4 ps (FF, 352); grid: setup +25.4 ps, hold -48.2 ps (FF, 188) | sign-off `slack`, top |
| flat tile, setup at SS, hold at SS and FF, both modes | no negative slack | eco (twelfth pass): every session passes, setup +12.91 ps, hold +4.66 ps (FF, func), +3.03 ps (FF, shift); eco8 (tenth pass): setup +15.86 ps, hold -14.17 ps (FF, func), -15.99 ps (FF, shift), 12 endpoints from `u_agg3/rb_data`; eco5 (ninth pass): setup +15.87 ps, hold +0.25 ps (FF, func), -1.58 ps (FF, shift, 8 endpoints, from `u_agg3/rb_data`); eco4: every session passes (hold +0.34 ps at FF); eco2 (eighth pass): setup +14.62 ps, hold -1.07 ps (FF, func, 4 endpoints), -2.87 ps (FF, shift, 18); base (seventh pass): setup +23.24 ps, hold -15.67 ps (FF, func, 179 endpoints), -17.49 ps (FF, shift); eco2 (sixth pass): setup -74.92 ps; hold -65.89 ps (SS, shift), -55.16 ps (FF, func, 199 endpoints); grid: setup +25.37 ps, hold -44.09 ps (FF) | `make flat-timing` |
| insertion delay, skew, latency budgets (flat tile) | 595 ps, 100 ps, 30 ps | eco (twelfth pass): 520.3 ps; 121.0 ps (SS), 85.0 ps (FF); every partition pin, partition bank and SRAM pin within its budget (-15.2 to +12.0 ps at SS); eco8 (tenth pass): 571.9 ps; 154.6 ps (SS), 116.7 ps (FF); weight RAM clock pin 32.2 ps late; eco5 (ninth pass): 571.4 ps; 156.1 ps (SS), 115.2 ps (FF); every partition pin, partition bank and SRAM pin within its budget (register file 3 1.6 and 11.3 ps late at SS); eco4: 571.1 ps; 155.6 ps (SS); register file 3 47.6 ps early; eco2 (eighth pass): 570.9 ps; 158.1 ps (SS), 116.9 ps (FF); partition pins 32.7 ps late, banks 40 to 54 ps late, register file 3 48.5 ps early (SS); base (seventh pass): 565.2 ps; 203.3 ps (SS), 150.2 ps (FF); partition banks 41 to 55 ps late, register file 3 45.8 ps early; eco2 (sixth pass): 644.9 ps (SS, 72 pins over); 233.3 ps (SS), 172.3 ps (FF); two partition pins 33 ps early, register files 0 to 2 up to 81.2 ps late; grid: 578.3 ps, 172.1 ps (SS) | `make clock-checks` |
| port skew at port registers | 55.55 ps | eco (twelfth pass): 48.2, 37.6 and 44.5 ps at SS, TT and FF, passes; eco8 (tenth pass): 41.5 ps, passes; eco5 (ninth pass): 34.2 and 49.4 ps at SS and TT, 55.60 ps at FF (one register 0.05 ps over); eco4: 32.1, 47.3 and 53.5 ps, passes; eco2 (eighth pass): 34.5, 48.0 and 54.3 ps at SS, TT and FF, passes; base (seventh pass): 104.9 ps (SS); eco2 (sixth pass): 110.4 ps (SS); balanced: 91.0 ps; eco: 130.6 ps; grid: 99.5 ps | sign-off `clocks`, top |
| partition utilization | 52% | 53.7% (eco2) | `make check-layout-agg` |
| tile outline | square | 316.832 x 316.832 um | `doc/plan.rst`, Floorplan; `make check-layout-tile` |
| static IR drop | 0.8% partition, 2.2% top | partition passes; top eco (twelfth pass): 1.98% (VSS), 1.74% (VDD), but with the partitions' power left out (their own run was not yet made on that build), so too low; top eco5 (ninth pass): 1.99% (VSS), 1.93% (VDD), passes; eco2 (eighth pass) and eco: 1.99% (VSS), 1.93% (VDD), passes; grid with the same bump plan: 2.63% and 2.62%; estimates | sign-off `ir` |
| power, workload | none | partition 26.8 mW, tile 145.4 mW (eco5, ninth pass; estimates); eco (twelfth pass) read 38.1 mW without the partitions, not a tile figure | sign-off `power` |
| hold buffers | under 10% of cell area | partition 7.85% (eco2), top 5.93% (eco, twelfth pass; 6.75% on eco5) | `make check-layout-agg`, `make check-layout-tile` |
| SLVT share | at most 25% | 0% at both levels | `make check-layout-agg`, `make check-layout-tile` |
| reserved M6 tracks | one in three free | partition: no wire on them | `make check-layout-agg` |
| DRC, LVS, routing | clean | top eco (twelfth pass, 205 of 1,024 windows), eco5 (ninth pass) and eco2 (eighth pass) clean (DRC deck of 258 rules); both levels clean on their grid and eco variants (DRC on sampled windows: 42 of 208 and 205 of 1,024) | sign-off `drc`, `lvs`, `routing` |
| slew | 320 ps data, 60 ps clock at TT | partition eco2 passes (clock slew at most 34.7 ps); top eco (twelfth pass) 572 ps on 13 pins at SS, clock slew 44.0 ps, passes; top eco8 (tenth pass) 413 ps on 3 pins at SS, clock slew 131.4 ps on one pin; top eco5 (ninth pass) 355 ps on 3 pins at SS, clock slew 58.2 ps at TT, passes; eco4 762 ps on 38 pins, clock slew 73.6 ps; top eco2 (eighth pass) 686 ps on 48 pins at SS, clock slew 113.2 ps on one pin (`u_egress/out_valid`); top base (seventh pass) 670 ps on 118 pins at SS, clock slew 38.8 ps; top eco2 (sixth pass) 703 ps on 61 pins at SS (eco 757 ps on 80, grid 825 ps on 116) | sign-off `electrical`, `clocks` |
| scan chains | at most 1,000 flops, one clock each | 25 chains, 19,379 scan flops, all shift through the routed tile (variant eco, twelfth pass; eco5, eco4 and eco2 too) | `make scan-shift` |
| mutants | 26 of 30 and 14 of 20 | both levels pass; the top's five survivors proved to change no output of their unit; the partition's two proved to change no output of the partition under the rules of its ports, and those rules proved on the top units that drive the ports, with one joining step argued (`runs/twelfth-pass.rst`) | sign-off `mutants`; `make formal-mutants` |
| coverage | 90% of lines and branches | above 99% on both levels | sign-off `coverage` |
| four-state run after reset | no unknown control output | pass | `make xcheck` |

## What is closed and what is open

Figures come from the twelfth pass (`runs/twelfth-pass.rst`): a rebuild from a clean checkout of commit
6e803b1 by `make signoff`, which gave the partition (variant eco2) and the top's flow result exactly as in
the seventh pass, and the top's first ECO round on it (variant eco, the stage of 6e803b1 with its clock,
trunk and port steps), read whole by `signoff run` and by every own check. RTL frozen at fe59803. The
partition's sign-off figures are those of the seventh and eighth passes on the same layout; the ninth
pass's eco5, hand-off until this pass, stands in `runs/ninth-pass.rst`.

The partition is signed off: `signoff run signoff/mpe_agg.toml` on its hand-off variant eco2 (the ECO
stage's second round, `flow/variants.mk`) ended SIGNOFF PASS (setup +11.0 ps, hold +4.6 ps) in the
seventh and eighth passes, and again on this pass's rebuild. The top is not signed off: `signoff run signoff/mpe_tile.toml -D variant=eco`
ended SIGNOFF FAIL with 27 checks passed, `electrical` open (data slew on 13 pins) and two checks failed
for want of the partition's own run on that build: `levels` (no run of the partition had judged its
rebuilt GDS) and `record` (power read without the partitions, 38.1 mW against 145.4 mW recorded, and a
cell area 3% under eco5's). The partition's own run on the rebuilt GDS, made after it, ended SIGNOFF PASS with
the same figures; the top's must now run again with `--record`. `signoff/pending` lists the slew and the one own check that fails.

`make signoff` rebuilds both levels and the top's ECO rounds up to its hand-off variant, then runs the
command and the own checks. From a clean checkout it has run end to end once (seventh pass, 8 failures
behind an estimator error since fixed); in this pass it rebuilt every step through the top's first round
without a failure, with the chain then set to five rounds.

Closed:

- The RTL of both levels, the bit-exact reference model and the bench (twelve runs), passing on RTL and on
  the final netlists of both levels (`gatesim`); both throughput goals; mutant and coverage bars; both
  Murphi models.
- The partition, signed off on variant eco2: SIGNOFF PASS (slack at every corner and mode with setup
  +11.0 ps and hold +4.6 ps, electrical, clocks, DRC, LVS, routing, grid, IR drop, power 26.8 mW,
  `rtl`, `equiv`, gate-level simulation, bench, coverage and mutants); its layout check passes too.
- The top on eco: setup and hold at every corner in both modes (setup +12.9 ps at SS, hold +4.7 ps at
  FF), `clocks` whole (port skew 48.2 / 37.6 / 44.5 ps at SS / TT / FF, clock slew 44.0 ps), `drc`,
  `lvs`, `macros`, `routing`, `grid`, `parasitics`, `rtl`, `equiv`, placement, crossings, constraints,
  gate-level simulation, bench, coverage and mutants; flat timing in all four sessions (hold +3.03 ps at
  FF in shift); its layout check (hold buffers 5.93%) and the scan shift through all 25 chains; in the
  clock checks, insertion delay (520.3 ps), every partition pin, partition bank and SRAM clock pin
  within its budget, and skew at FF (85.0 ps).
- The top's five surviving mutants, each proved to change no output of the unit it sits in, and the
  partition's two, proved to change no output under the rules of the partition ports, which two proofs
  on the top's units show they keep, with one joining step argued (`make formal-mutants`, in CI).
- The floorplan checks of both placed levels and the four-state run. Each own check fails on its bad
  input in `tests/cases/` or its `-bad` target.

Open, largest first:

- Top data slew: 13 pins over 320 ps at SS, worst 572 ps on `u_regs/wire7213/A` (eco). The worst nets
  already run on M7 over the partitions, so the ECO stage gives them no trunk, and no repeater can stand
  there. The rebuild's next round (eco2) left 5 pins, the worst at 685 ps, and missed hold by 0.9 ps.
- Top clock skew over the flat tile at SS: 121.0 ps against 100 ps (eco; 156.1 ps on eco5). It passes
  at FF (85.0 ps).
- The top's `levels` and `record`, and its power and IR drop with the partitions counted: the top's run
  must follow the partition's own run on the rebuilt GDS. The drop read on eco (1.98% VSS) leaves the
  partitions' power out and is too low.
- Routing only the changed nets: the router stops with DRT-1231 on a scan pin of an unchanged cell, on
  the partition too, with or without the kept nets' guides; the cause is not found. Every round is
  routed whole (eco: 81 min).
- `make signoff` end to end with the top's round passing: not yet run to the end.

Next: run the top's sign-off again after the partition's, with `--record`; give the slow nets on M7
stronger drivers or a repeater at the partition edge; find the access point mismatch behind DRT-1231.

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
supply check, and `signoff run --early` on both levels. It takes about 40 minutes on 15 cores.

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
                        routes the level along the old guides (eco is the hand-off variant); make flow-tile-eco3 to flow-tile-eco6 run
                        the further rounds, each on the one before (eco5 the ninth pass's hand-off), and
                        flow-tile-eco8 and flow-tile-eco9 two more on eco5; make flow-tile-eco10c mends
                        eco9 on its routed database, routing only the nets that it changes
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

The hand-off variants (partition eco2, top eco) are named once, in `signoff/handoff.toml`, which both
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
