# Ceanothus-BFS

Ceanothus-BFS is the bottom-up BFS frontier engine of a graph analytics accelerator. For every unvisited
vertex it fetches the neighbor list and looks each neighbor up in the current frontier, and the first
neighbor in list order that is in the frontier becomes the vertex's parent. The engine, `bfs_engine`, is
built in ASAP7 at 1.0 GHz from four mirrored copies of one hardened partition, `bfs_part` (two lanes,
six 256x64 SRAMs), around a spine that holds a 9x9 lookup crossbar, the NoC, fetcher and writeback
ports, the AHB-Lite registers and level control.

![Routed top level, run r10](runs/r10_bfs_engine_final.png)

The specification is in [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst), the
review of the plan in [doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration in [doc/integration.rst](doc/integration.rst).

## Status

The design is not signed off. The RTL is frozen, with the partition's outline fixed at 122.688 x
149.040 um and the top's at 295.488 x 309.960 um. At that outline the partition passes its full
sign-off (`SIGNOFF PASS`, run r11). The top has been routed and signed off only at the earlier
partition outline (r10), where it ends `SIGNOFF OPEN` on three misses: setup at SS on the crossbar
request, slew on the long nets from the fetcher pipeline, and V6 cut spacing in its grid. The scripts
now carry a fix for each, which the next build of the top at the frozen outline takes. Flat timing
across both levels misses setup by 33 ps. Every miss stands in `signoff/pending`.

| target | limit | measured | run |
|---|---|---|---|
| neighbor tests per 1000 cycles, local parents | 7920 or more | 8000 | bench `workload`, RTL, r11 |
| neighbor tests per 1000 cycles, uniform parents | reported only | 5248 | bench `uniform`, RTL, r11 |
| lookup round trip, worst lane to bank | 8 cycles or less | 7 | bench `latency`, RTL, r11 |
| mutants caught, partition draw / engine draw | 85% of 30, 70% of 20 control | 93% and 90% / 93% and 95% | r11, r10 |
| line and branch coverage | 90% | 99.4% and 99.4% (partition), 99.5% and 99.5% (engine) | r11, r10, CI |
| partition setup at SS, hold at FF | met | +15.8 ps, +8.0 ps | r11 |
| partition insertion delay and skew at SS | 380 ps share, 100 ps | 296.0 ps mean, 33.2 ps | r11 |
| partition IR drop | 0.6% share | 0.32% (estimate) | r11 |
| partition DRC and LVS | clean | clean | r11 |
| partition utilization | 53% | 52.8% routed | r11 |
| partition aspect | about 1:1.2 | 1:1.20 (core 120.96 x 144.72 um) | r11 |
| top setup at SS, hold at FF | met | -25.2 ps (11 endpoints), +4.9 ps, missed | r10 |
| top slew | 320 ps | 438 ps on 189 pins, missed | r10 |
| top DRC and LVS | clean | 26,822 V6 spacing markers, missed; LVS clean | r10 |
| top IR drop | 2.4% share | 2.06% (estimate) | r10 |
| clock at the partition pins, SS | 180 ps share | 175.7 to 178.4 ps | r10 |
| insertion delay across the hierarchy | 600 ps | 493.6 ps SS, 383.4 ps TT, 324.0 ps FF | r10, own check |
| skew across the hierarchy | 100 ps | 60.0 ps SS, 54.8 ps TT, 54.6 ps FF | r10, own check |
| flat timing, setup and hold, both modes | met | func SS setup -33.1 ps, missed; the rest met | r10, own check |
| scan shift through every chain | passes | 4 chains (partition), 21 chains (top) | r10, own check |
| control outputs known after reset | passes | passes | own check |
| SLVT share | 35% or less | 10.2% (partition), 12.7% (top), 10.8% overall | r11, r10 |
| channels between partitions | 12 um or less | 11.88 um | r10 |
| partition cells, placed (estimate) | 24,000 | 26,999 | r11 |
| top's own cells, placed (estimate) | 15,000 | 34,398, missed | r10 |
| cells of all levels | about 110,000 | 117,651 | r10 |

Run r10 was made with the top's scripts of commit 41b0e8f on the partition of run r08 (outline 117.504
x 144.720 um, first port budgets). Run r11 and the freeze come from the commit that adds them. The
records are in [runs/](runs/runs.rst). Slack on SRAM paths, power and IR drop rest on the SRAM's
typical-only view and are estimates. The top's own slack times the partitions by their Liberty views;
flat timing reads both levels' netlists and SPEF.

The locked limits give 48,000 planned cells for `bfs_part` and 30,000 for `bfs_engine`, twice the
specification's estimates of 24,000 and 15,000. The sign-off size check is held to the locked figures,
and the table above compares against the specification's. The top's own cell count, double its
estimate, is reported and not cut: the request windows and the response crossbar alone are 14,600
cells at synthesis.

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD and OpenSTA,
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog and KLayout. Only `SIGNOFF PASS`
from `signoff` counts as signed off.

## Use

```
make ci            # the test command: lock, design and bench at both levels, partition placement and checks
make place-part    # partition through placement, under build/bfs_part
make place-engine  # top through placement, under build/bfs_engine
make signoff       # both levels to GDS, the sign-off at both levels and the own checks (hours)
make checks        # the own checks on the routed levels: scan shift, insertion and skew, flat
                   # timing, floorplan targets, four-state reset
```

`build/` may be a link to a cache folder. Stages rerun when the content of their committed inputs
changes.
