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

The routed tile of the top's second ECO round, the hand-off variant (run "sixth pass, mpe_tile, variant
eco2" in `runs/index.rst`, 316.8 x 316.8 um):
the four partitions are the dark squares, with the four count register files (west) and the weight RAM
(east) in the north strip. Colored cells are the top's units: update engine purple, ingress pink, ready
queue blue, egress orange, broadcast green, counting red, read-back brown, register block cyan and
register port olive; the picture is drawn by `make picture` (`scripts/layout_boxes.tcl` and
`scripts/layout_picture.py`) from the top's final database.

## Targets and results

The RTL is frozen at commit fe59803 (`doc/plan.rst`, RTL freeze). Bench, mutant and coverage figures come
from commit 600f447, whose RTL differs from the frozen one only in a comment, and were measured again by
every sign-off run below. The layout figures come from two passes on the same routed levels (the third
pass's, built from synthesis with the flow of commit 2ba732e, `runs/third-pass.rst`):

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

The SRAM views are abstract and typical-only, so every figure that rests on them is an estimate.

| target (from the specification) | limit | measured | where it comes from |
|---|---|---|---|
| edge messages on evenly spread destinations | 1000 per 1,000 cycles | 1000.0, no link stall in 7,552 messages | bench run `workload` |
| node updates | one per 64 cycles | 64.00 | bench run `updates` |
| partition input to accumulator write | at most 8 cycles | 7 cycles | RTL stages P0 to P6 |
| read-back, top request to data at the top | at most 7 cycles | 5 cycles | RTL, checked by an assertion in every run |
| setup and hold, routed partition, every corner and mode, 5% OCV | no negative slack | eco2: setup +11.0 ps (SS), hold +4.6 ps (FF), both modes; SIGNOFF PASS | sign-off `slack`, partition |
| setup and hold, routed top, every corner and mode | no negative slack | eco2: setup -74.9 ps (114 endpoints), hold -65.9 ps (SS, shift), -55.2 ps (FF, func, 199 endpoints); eco: setup -20.7 ps, hold -105.4 ps (FF, 352); grid: setup +25.4 ps, hold -48.2 ps (FF, 188) | sign-off `slack`, top |
| flat tile, setup at SS, hold at SS and FF, both modes | no negative slack | eco2: setup -74.92 ps; hold -65.89 ps (SS, shift), -55.16 ps (FF, func, 199 endpoints); grid: setup +25.37 ps, hold -44.09 ps (FF) | `make flat-timing` |
| insertion delay, skew, latency budgets (flat tile) | 595 ps, 100 ps, 30 ps | eco2: 644.9 ps (SS, 72 pins over); 233.3 ps (SS), 172.3 ps (FF); two partition pins 33 ps early, register files 0 to 2 up to 81.2 ps late; grid: 578.3 ps, 172.1 ps (SS) | `make clock-checks` |
| port skew at port registers | 55.6 ps | eco2: 110.4 ps (SS); balanced: 91.0 ps; eco: 130.6 ps; grid: 99.5 ps | sign-off `clocks`, top |
| partition utilization | 52% | 53.7% (eco2) | `make check-layout-agg` |
| tile outline | square | 316.832 x 316.832 um | `doc/plan.rst`, Floorplan; `make check-layout-tile` |
| static IR drop | 0.8% partition, 2.2% top | partition passes; top eco: 1.99% (VSS), 1.93% (VDD), passes; grid with the same bump plan: 2.63% and 2.62%; estimates | sign-off `ir` |
| power, workload | none | partition 26.8 mW, tile 145.4 mW (eco; estimates) | sign-off `power` |
| hold buffers | under 10% of cell area | partition 7.85% (eco2), top 8.11% (eco2) | `make check-layout-agg`, `make check-layout-tile` |
| SLVT share | at most 25% | 0% at both levels | `make check-layout-agg`, `make check-layout-tile` |
| reserved M6 tracks | one in three free | partition: no wire on them | `make check-layout-agg` |
| DRC, LVS, routing | clean | both levels clean on their grid and eco variants (DRC on sampled windows: 42 of 208 and 205 of 1,024) | sign-off `drc`, `lvs`, `routing` |
| slew | 320 ps data, 60 ps clock at TT | partition eco2 passes (clock slew at most 34.7 ps); top eco2 703 ps on 61 pins at SS (eco 757 ps on 80, grid 825 ps on 116) | sign-off `electrical`, `clocks` |
| scan chains | at most 1,000 flops, one clock each | 25 chains, 19,379 scan flops, all shift through the routed tile (variant eco2) | `make scan-shift` |
| mutants | 26 of 30 and 14 of 20 | both levels pass | sign-off `mutants` |
| coverage | 90% of lines and branches | above 99% on both levels | sign-off `coverage` |
| four-state run after reset | no unknown control output | pass | `make xcheck` |

## What is closed and what is open

Figures come from the build on this machine: the top's from its second ECO round with the flow of commit
63990ac, read by the whole sign-off run of the sixth pass (`runs/sixth-pass.rst`), the partition's from
the fifth pass (`runs/fifth-pass.rst`); RTL frozen at fe59803.

The partition is signed off: `signoff run signoff/mpe_agg.toml` on its hand-off variant eco2 (the ECO
stage's second round, `flow/variants.mk`) ended SIGNOFF PASS, 27 checks passed (fifth pass). The top is
not signed off: `signoff run signoff/mpe_tile.toml` on its hand-off variant eco2 ended SIGNOFF OPEN, 26
checks passed, with `slack`, `clocks` and `electrical` open; `signoff/pending` lists each open item with
the figure of that run.

The fourth to sixth passes did not build the levels again: the third pass's routed levels were still on
the machine, and the grid and ECO stages ran on them by hand. `make signoff`, which rebuilds every level
from a clean checkout and then runs the same checks, has not run end to end.

Closed:

- The RTL of both levels, the bit-exact reference model and the bench (twelve runs), passing on RTL and on
  the final netlists of both levels (`gatesim`); both throughput goals; mutant and coverage bars; both
  Murphi models.
- The partition, signed off on variant eco2: SIGNOFF PASS, 27 checks passed (slack at every corner and
  mode with setup +11.0 ps and hold +4.6 ps, electrical, clocks with clock slew at most 34.7 ps, DRC on
  42 of 208 sampled windows, LVS, routing, grid, IR drop, power 26.8 mW, `rtl`, `equiv`, gate-level
  simulation, bench, coverage and mutants); its layout check passes too.
- The top on variant eco2, routed clean to GDS: `drc` (205 of 1,024 sampled windows), `lvs`, `macros`,
  `routing`, `grid`, `parasitics`, static IR drop (1.99% VSS, 1.93% VDD against 2.2%, with the bump plan
  of `doc/integration.rst`, Power; estimates), `levels`, `rtl`, `equiv`, placement, crossings,
  constraints, power (145.7 mW, estimate), gate-level simulation, bench, coverage and mutants.
- Own checks on the top's eco2: the layout check (hold buffers 8.11%), the scan shift through all 25
  chains, and flat timing and clock checks, which now run on the ECO rounds (the stage takes out buffers
  left without a sink); the floorplan checks of both placed levels and the four-state run. Each own
  check fails on its bad input in `tests/cases/` or its `-bad` target.

Open, largest first:

- Top setup and hold: setup -74.9 ps at SS on 114 endpoints (lane 3's adder), hold -65.9 ps at SS in
  shift and -55.2 ps at FF in func (199 endpoints), worst `u_update/operand_cycle[0]` to
  `product_cycle[0]`; flat timing agrees (-74.92 ps, -55.16 ps at FF). The ECO round's repairs had met
  both with 10 ps to spare on the first round's extraction. Two causes are read in the sixth-pass record:
  the stage's clock slew fixes run after its timing repairs and place a clock twin among its sinks (the
  root net of the register block's tree went from 9.8 to 27.8 fF), and the whole route gives every clock
  net new wires each round.
- Top clock skew: port skew 110.4 ps at SS against 55.6 ps (91.0 ps on the balanced variant, whose setup
  is worse); flat skew 233.3 ps at SS and 172.3 ps at FF against 100 ps; insertion up to 644.9 ps at SS
  on 72 clock pins (limit 595 ps); register files 0 to 2 up to 81.2 ps late and two partition clock pins
  33 ps early against their budgets.
- Top data slew: 61 pins over 320 ps at SS, worst 703 ps on long wires between repair buffers in the
  register block.
- Mutant survivors: 2 in the partition and 5 at the top, each traced through the RTL as unobservable at
  the tile's ports (`runs/second-pass.rst`, Bench, and `runs/third-pass.rst`, Mutants); that is an
  analysis, not a proof, and none has a test that kills it.
- `make signoff` from a clean checkout: not run; with two ECO rounds of about 1.5 to 3 hours at each
  level after the flow, it takes longer than one working session.

Next: in the ECO stage, the clock buffers' slew step ahead of the timing repairs, a clock twin beside its
original, and the wires of each clock net whose pins do not change kept through the whole route; then a
round on the top, and the clock balance stage extended to gated leaves.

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
Icarus Verilog, Python 3 with docutils, and rumur for the Murphi models (Debian package `rumur`).

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the lock comparison, the model's self-test, the document build, the bench, coverage and mutants on
both levels through `signoff run --only`, the partition flow through global placement with the floorplan, scan, macro and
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
                        partition's views and GDS of the hand-off variant (AGG_VARIANT)
    make flow-tile-balance, make flow-tile-balanced   the top's clock leaves balanced on the routed
                        parasitics of its first ECO round (variant balance, not routed), then the ECO
                        stage on it (variant balanced); not part of make signoff
    make flow-agg-grid, make flow-tile-grid   the ECO stage's supply-grid rebuild alone (variant grid),
                        which routes nothing
    make flow-agg-views the partition's abstract and Liberty views, one session a corner
    make signoff        both levels to GDS from a clean checkout, the sign-off command on both, and the
                        own checks (several hours); SIGNOFF_REBUILD=0 judges the build that is there
    make handoff        GDS, netlist, SPEF, SDC and database of both levels' hand-off variants
                        (AGG_VARIANT, TILE_VARIANT: eco2), with the partition's LEF and Liberty, in build/handoff

Own checks, each with a `-bad` target that passes only when the check fails on a spoiled input:

    make flat-timing    flat tile in OpenSTA, setup at SS and hold at SS and FF in both modes
    make clock-checks   insertion delay, skew and clock-pin budgets in flat timing
    make check-layout-agg, make check-layout-tile   hold-buffer area, SLVT share, utilization,
                        channels, outline, pin windows, reserved M6 tracks, layer use
    make check-floorplan-agg, make check-floorplan-tile   floorplan, macro, supply and scan targets
    make scan-shift     a pattern through all 25 chains of the final tile netlist in Icarus
    make xcheck         four-state Icarus run: no control output unknown after reset
    make flow-grid-bad  the grid stage's own check (nothing up to M7 added or moved) stops on a partition
                        grid script whose M5 straps are 0.2 um off, and the whole route's (the rails on M1
                        and M2 kept) on one whose M2 rails are drawn 90 nm wide
