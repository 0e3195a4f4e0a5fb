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

The routed tile of the first full pass (run "first full pass, mpe_tile" in `runs/index.rst`, 316.8 x
316.8 um): the four partitions are the dark squares, with the four count register files (west) and the
weight RAM (east) in the north strip. Colored cells are the top's units: update engine purple, ingress
pink, ready queue blue, counting orange, egress green, broadcast red, read-back brown, register block cyan
and register port olive; the picture is drawn by `make picture` (`scripts/layout_boxes.tcl` and
`scripts/layout_picture.py`) from the top's final database.

## Targets and results

The RTL is frozen at commit fe59803 (`doc/plan.rst`, RTL freeze). Bench, mutant and coverage figures come
from commit 600f447, whose RTL differs from the frozen one only in a comment, and were measured again by
both sign-off runs below. The partition's figures come from the run "first full pass, mpe_agg eco"
(`runs/index.rst`): the routed partition after its scan-control ECO, which the top is built with, read by
`signoff run signoff/mpe_agg.toml` whole at commit 4e0c2ad. The top's figures come from the run "first
full pass, mpe_tile": the routed tile (variant base) read by `signoff run signoff/mpe_tile.toml` whole
and by the own checks at commit 4e0c2ad, with the figures of its record in `runs/first-full-pass.rst`.
The SRAM views are abstract and typical-only, so every figure that rests on them is an estimate.

| target (from the specification) | limit | measured | where it comes from |
|---|---|---|---|
| edge messages on evenly spread destinations | 1000 per 1,000 cycles | 1000.0, no link stall in 7,552 messages | bench run `workload` |
| node updates | one per 64 cycles | 64.00 | bench run `updates` |
| partition input to accumulator write | at most 8 cycles | 7 cycles | RTL stages P0 to P6 |
| read-back, top request to data at the top | at most 7 cycles | 5 cycles | RTL, checked by an assertion in every run |
| setup and hold, routed partition, every corner and mode, 5% OCV | no negative slack | setup +26.0 ps (SS), hold +7.1 ps | sign-off `slack`, partition |
| setup and hold, routed top, every corner and mode | no negative slack | setup -30.6 ps (SS, 36 endpoints); hold -92.5 ps (SS), -85.1 ps (FF), 398 to 577 endpoints | sign-off `slack`, top |
| flat tile, setup at SS, hold at SS and FF, both modes | no negative slack | setup -30.56 ps; hold -91.98 ps (SS), -81.30 ps (FF) | `make flat-timing` |
| insertion delay, skew, latency budgets (flat tile) | 595 ps, 100 ps, 30 ps | 708.8 ps; 233.3 ps (SS), 167.8 ps (FF); pins from 106 ps early to 93 ps late | `make clock-checks` |
| partition utilization | 52% | 53.0% (after the ECO) | `make check-layout-agg` |
| tile outline | square | 316.832 x 316.832 um | `doc/plan.rst`, Floorplan; `make check-layout-tile` |
| static IR drop | 0.8% partition, 2.2% top | partition 0.43%; top 25.5% (VSS), 10.4% (VDD); estimates | sign-off `ir` |
| power, workload | none | partition 26.8 mW, tile 145.6 mW (estimates) | sign-off `power` |
| hold buffers | under 10% of cell area | partition 6.43%, top 7.42% | `make check-layout-agg`, `make check-layout-tile` |
| SLVT share | at most 25% | 0% at both levels | `make check-layout-agg`, `make check-layout-tile` |
| reserved M6 tracks | one in three free | partition: no wire on them | `make check-layout-agg` |
| DRC, LVS, routing | clean | partition clean; top: routing clean, 20 M5 bend markers (205 of 1,024 windows), LVS two shorts into partitions | sign-off `drc`, `lvs`, `routing` |
| scan chains | at most 1,000 flops, one clock each | 25 chains, 19,388 scan flops, all shift through the routed tile | `make scan-shift` |
| mutants | 26 of 30 and 14 of 20 | both levels pass | sign-off `mutants` |
| coverage | 90% of lines and branches | above 99% on both levels | sign-off `coverage` |
| four-state run after reset | no unknown control output | pass | `make xcheck` |

## What is closed and what is open

Nothing is signed off: neither level has given SIGNOFF PASS. The partition's run ends SIGNOFF OPEN with
`rtl` its only open check. The top's run ended SIGNOFF FAIL: nine checks open (`rtl`, `macros`, `ir`,
`drc`, `lvs`, `slack`, `clocks`, `electrical`, `levels`); `structure` open on the reserved input bits,
which are now listed (`signoff run --only structure` passes); and fourteen checks failed only because
their pending rows, written before the top was routed, had nothing under them. Those rows are gone, and
`signoff/pending` lists each open item with its figure.

`make signoff SIGNOFF_REBUILD=0` ran end to end on this build (commit 6ec7bec, 2 h 36 min): both
sign-off runs ended SIGNOFF OPEN, the layout checks of both levels, the scan shift and the four-state
run passed, and the clock checks and the floorplan checks of both placed levels failed. Its flat-timing
step read PASS because the table script then failed only on a missing session; it now fails on the
slack misses too, and `make signoff` now counts only SIGNOFF PASS as a passed level. The rebuild from a
clean checkout has not run end to end.

Closed:

- The RTL of both levels, the bit-exact reference model and the bench (twelve runs), passing on RTL and on
  the final netlists of both levels (`gatesim`); both throughput goals; mutant and coverage bars; both
  Murphi models.
- The partition routed to GDS with its scan-control ECO: every sign-off check but `rtl` passes, among them
  slack at every corner and mode, electrical, parasitics, DRC, LVS, routing, grid, IR drop and power.
- The top routed to GDS (no routing marker after eight passes). Its run passes placement, grid, routing,
  parasitics, equivalence of the final against the synthesized netlist, crossings, constraints, power,
  gate-level simulation, bench, coverage and mutants.
- Own checks on the routed levels: layout checks of both levels (hold-buffer area, SLVT share,
  utilization, channels, outline, pin windows, clock pins, reserved M6 tracks, layers), the scan shift
  through all 25 chains of the routed tile, and the four-state run. Each own check fails on its bad input
  in `tests/cases/`.

Open, largest first:

- Top power grid: static drop of 25.5% on VSS and 10.4% on VDD against 2.2%. The worst is one row: the
  north strip's first row has a VSS rail across the whole tile with one via stack to the straps, against
  59 on each rail above (178 mV at its east end, at most 48 mV in the rows above).
- Top hold: -92.5 ps on 398 to 577 endpoints, from the partitions' read-back data outputs to the
  read-back registers. The read-back registers' clock branch arrives at 664 ps against about 205 ps at
  the partition pins: the top's tree and repairs used the partition's views from its tree stage, and a
  repair buffer sits on that branch. The same tree gives 233 ps of skew and 709 ps of insertion delay
  at SS (limits 100 and 595 ps); the register files are clocked late by their twin buffers.
- Top LVS and macros: two shorts into u_agg0 and u_agg1, because the top was placed and routed with the
  partition's abstract from its tree stage, whose obstructions differ from the final one's.
- Top electrical: scan_en unbuffered (6,936 scan inputs) and two scan_out ports on chain flops. The
  scripted ECO `make flow-tile-eco` (scan control, setup sizing and hold buffers on the routed top's
  parasitics) reached hold +10.0 ps and setup -18.7 ps before routing, but its detailed route stopped
  in the third pass on a pin left without access (DRT-1231), so it has no database yet.
- Top setup: -30.6 ps in the update engine's adder stage (36 endpoints).
- Top DRC: 20 markers of the rule that M5 may not bend, near (271.2, 143.8) um, in the 205 of 1,024
  windows that the deck ran on.
- `rtl` at both levels: synthesis regroups arrays that are read whole (384 registers of the partition's
  combining buffer, 33 of the top's ready queue) and merges the four partition reset copies into one
  flop, so these registers do not pair by name with the RTL. The fix is in synthesis and needs both
  levels rebuilt.
- The partition's own tree spans 62 ps at SS, above the plan's 40 ps.
- Detailed routing takes about two hours a level on 8 to 11 threads, most of it on M2.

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
    make flow-agg-eco   the scan-control ECO on the routed partition (variant eco)
    make flow-tile-eco  the ECO on the routed top: scan control, setup sizing and hold buffers on its
                        extracted parasitics (variant eco)
    make flow-agg-views the partition's abstract and Liberty views, one session a corner
    make signoff        both levels to GDS from a clean checkout, the sign-off command on both, and the
                        own checks (several hours); SIGNOFF_REBUILD=0 judges the build that is there
    make handoff        GDS, netlist, SPEF, SDC and database of both levels, with the partition's LEF
                        and Liberty, in build/handoff

Own checks, each with a `-bad` target that passes only when the check fails on a spoiled input:

    make flat-timing    flat tile in OpenSTA, setup at SS and hold at SS and FF in both modes
    make clock-checks   insertion delay, skew and clock-pin budgets in flat timing
    make check-layout-agg, make check-layout-tile   hold-buffer area, SLVT share, utilization,
                        channels, outline, pin windows, reserved M6 tracks, layer use
    make check-floorplan-agg, make check-floorplan-tile   floorplan, macro, supply and scan targets
    make scan-shift     a pattern through all 25 chains of the final tile netlist in Icarus
    make xcheck         four-state Icarus run: no control output unknown after reset
