# Ceanothus-BFS

Ceanothus-BFS is the bottom-up BFS frontier engine of a graph analytics accelerator. For every unvisited
vertex it fetches the neighbor list and looks each neighbor up in the current frontier, and the first
neighbor in list order that is in the frontier becomes the vertex's parent. The engine, `bfs_engine`, is
built in ASAP7 at 1.0 GHz from four mirrored copies of one hardened partition, `bfs_part` (two lanes,
six 256x64 SRAMs), around a spine that holds a 9x9 lookup crossbar, the NoC, fetcher and writeback
ports, the AHB-Lite registers and level control.

![Routed top level at the frozen outline, run r12](runs/r12_bfs_engine_final.png)

The specification is in [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst), the
review of the plan in [doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration in [doc/integration.rst](doc/integration.rst).

## Status

The design is not signed off. The RTL is frozen, with the partition's outline fixed at 122.688 x
149.040 um and the top's at 295.488 x 309.960 um. At these outlines the partition passes its full
sign-off (`SIGNOFF PASS`, run r11), and the routed top (run r12) meets setup, hold, DRC, LVS and IR
drop but misses port skew and clock slew on one branch of the NoC port and the slew limit on 20 data
pins. Across both levels, the own checks miss skew by 6.6 ps and flat setup by 16.9 ps, both on the
NoC port. Every miss stands in `signoff/pending`.

| target | limit | measured | run |
|---|---|---|---|
| neighbor tests per 1000 cycles, local parents | 7920 or more | 8000 | bench `workload`, RTL, r12 |
| neighbor tests per 1000 cycles, uniform parents | reported only | 5248 | bench `uniform`, RTL, r12 |
| lookup round trip, worst lane to bank | 8 cycles or less | 7 | bench `latency`, RTL, r12 |
| mutants caught, partition draw / engine draw | 85% of 30, 70% of 20 control | 93% and 90% / 93% and 95% | r11, r12 |
| line and branch coverage | 90% | 99.4% and 99.4% (partition), 99.5% and 99.5% (engine) | r11, r12, CI |
| partition setup at SS, hold at FF | met | +15.8 ps, +8.0 ps | r11 |
| partition insertion delay and skew at SS | 380 ps share, 100 ps | 296.0 ps mean, 33.2 ps | r11 |
| partition IR drop | 0.6% share | 0.32% (estimate) | r11 |
| partition DRC and LVS | clean | clean | r11 |
| partition utilization | 53% | 52.8% routed | r11 |
| partition aspect | about 1:1.2 | 1:1.20 (core 120.96 x 144.72 um) | r11 |
| top setup at SS, hold at FF | met | +0.0 ps (16 fs), +3.9 ps | r12 |
| top slew | 320 ps | 398 ps on 20 pins, missed | r12 |
| top clock slew and port skew | 60 ps, 50 ps | 135.7 ps on one pin, 56.2 ps, missed | r12 |
| top DRC and LVS | clean | clean | r12 |
| top IR drop | 2.4% share | 1.95% (estimate) | r12 |
| clock at the partition pins, SS | 180 ps share | 178.8 to 181.0 ps | r12 |
| insertion delay across the hierarchy | 600 ps | 540.8 ps SS, 405.3 ps TT, 341.6 ps FF | r12, own check |
| skew across the hierarchy | 100 ps | 106.6 ps SS, missed; 80.1 ps TT, 76.6 ps FF | r12, own check |
| flat timing, setup and hold, both modes | met | func SS setup -16.9 ps, missed; the rest met | r12, own check |
| scan shift through every chain | passes | 4 chains (partition), 21 chains (top) | r12, own check |
| control outputs known after reset | passes | passes | own check |
| SLVT share | 35% or less | 10.2% (partition), 12.4% (top), 10.7% overall | r11, r12, own check |
| channels between partitions | 12 um or less | 11.88 um | r12 |
| partition cells, placed (estimate) | 24,000 | 26,999 | r11 |
| top's own cells, placed (estimate) | 15,000 | 34,782, missed | r12 |
| cells of all levels, placed (estimate) | about 110,000 | 142,778 (117,651 logic cells at synthesis), missed | r11, r12 |

Runs r11 and r12 were made from the files of commit 0e32176 and the scripts it holds, in a separate
working copy with its own build folder; this commit adds their records. The records are in
[runs/](runs/runs.rst). Slack on SRAM paths, power and IR drop rest on the SRAM's typical-only view
and are estimates. The top's own slack times the partitions by their Liberty views, and flat timing
reads both levels' netlists and SPEF. `make signoff` has not yet been run in one piece from a clean
checkout: its stages and checks were run one by one for r11 and r12.

The locked limits give 48,000 planned cells for `bfs_part` and 30,000 for `bfs_engine`, twice the
specification's estimates of 24,000 and 15,000. The sign-off size check is held to the locked figures,
and the table above compares against the specification's. The top's own cell count, over twice its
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
