# Ceanothus-BFS

Ceanothus-BFS is the bottom-up BFS frontier engine of a graph analytics accelerator. For every unvisited
vertex it fetches the neighbor list and looks each neighbor up in the current frontier, and the first
neighbor in list order that is in the frontier becomes the vertex's parent. The engine, `bfs_engine`, is
built in ASAP7 at 1.0 GHz from four mirrored copies of one hardened partition, `bfs_part` (two lanes,
six 256x64 SRAMs), around a spine that holds a 9x9 lookup crossbar, the NoC, fetcher and writeback
ports, the AHB-Lite registers and level control.

![Routed top level, run r13](runs/r13_bfs_engine_final.png)

The specification is in [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst), the
review of the plan in [doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration in [doc/integration.rst](doc/integration.rst).

## Status

Both levels pass their sign-off (`SIGNOFF PASS`, partition r11 and top r13), and every own check
passes on them: scan shift, four-state reset, insertion and skew across the hierarchy, flat timing in
both modes, floorplan targets, SLVT share and the lookup round trip on both final netlists. The RTL and
the outlines are frozen (partition 122.688 x 149.040 um, top 295.488 x 309.960 um), with one later
change to the spine's response queue that the plan records with its reason.

The design is not yet signed off as a whole, because `make signoff` has not been run in one piece from
a clean checkout. The runs below were made stage by stage in this working copy, the partition's
database being that of r11. One mutant of the partition's draw (the visited summary's full bit of one
word) still survives: it changes only the scan time, and the interface gives no bound to test it
against. The engine's Liberty views from `make views` give a latest clock-tree path on `clk` shorter
than the earliest (144.0 against 363.3 ps at SS), which is not yet traced, so the integration notes
take the engine's clock latency from the clock report instead. `signoff/pending` is empty.

| target | limit | measured | run |
|---|---|---|---|
| neighbor tests per 1000 cycles, local parents | 7920 or more | 8000 | bench `workload`, RTL, r13 |
| neighbor tests per 1000 cycles, uniform parents | reported only | 5248 | bench `uniform`, RTL, r13 |
| lookup round trip, worst lane to bank | 8 cycles or less | 7 (RTL, each level's netlist, both netlists linked) | r13, own check |
| mutants caught, partition draw / engine draw | 85% of 30, 70% of 20 control | 93% and 90% / 100% and 100% | r13 |
| line and branch coverage | 90% | 99.4% and 99.4% (partition), 99.5% and 99.5% (engine) | r13, CI |
| partition setup at SS, hold at FF | met | +15.8 ps, +8.0 ps | r11, signed off again with r13 |
| partition insertion delay and skew at SS | 380 ps share, 100 ps | 296.0 ps mean, 33.2 ps | r11 |
| partition IR drop | 0.6% share | 0.32% (estimate) | r11 |
| partition DRC and LVS | clean | clean | r11 |
| partition utilization | 53% | 52.8% routed | r11 |
| partition aspect | about 1:1.2 | 1:1.20 (core 120.96 x 144.72 um) | r11 |
| top setup at SS, hold at FF | met | +8.0 ps, +6.1 ps | r13 |
| top slew and capacitance | 320 ps, Liberty | met, worst 304.5 ps | r13 |
| top clock slew and port skew | 60 ps, 50 ps | 48.2 ps, 24.7 ps | r13 |
| top DRC and LVS | clean | clean | r13 |
| top IR drop | 2.4% share | 1.95% (estimate) | r13 |
| clock at the partition pins, SS | 180 ps share | 179.2 to 180.3 ps | r13 |
| insertion delay across the hierarchy | 600 ps | 491.3 ps SS, 378.0 ps TT, 319.0 ps FF | r13, own check |
| skew across the hierarchy | 100 ps | 56.0 ps SS, 51.6 ps TT, 52.4 ps FF | r13, own check |
| skew within each copy, SS | 100 ps | 31.3 to 31.6 ps | r13, own check |
| flat timing, setup and hold, both modes | met | func SS +12.5 ps setup, +14.6 ps hold; FF hold +6.1 ps | r13, own check |
| scan shift through every chain | passes | 4 chains (partition), 21 chains (top) | r13, own check |
| control outputs known after reset | passes | passes | own check |
| SLVT share | 35% or less | 10.2% (partition), 11.4% (top), 10.5% overall | r13, own check |
| channels between partitions | 12 um or less | 11.88 um | r13 |
| partition cells, placed (estimate) | 24,000 | 26,999 | r11 |
| top's own cells, placed (estimate) | 15,000 | 35,023, missed | r13 |
| cells of all levels, placed (estimate) | about 110,000 | 143,019, missed | r11, r13 |

The figures come from r13, which was made with the flow scripts of commit ba1f193 (one comment in the
top's placement script was corrected after the run). Later commits change documents and make the
flow's synthesis run with -j1, as the sequential make of r13 already ran it. The records are in [runs/](runs/runs.rst), with the
routed partition in `runs/r11_bfs_part_final.png`. Slack on SRAM paths, power and IR drop rest on the
SRAM's typical-only view and are estimates. The top's own slack times the partitions by their Liberty
views, and flat timing reads both levels' netlists and SPEF.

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
make signoff       # both levels to GDS, the sign-off at both levels with --record and the own checks (hours)
make checks        # the own checks on the routed levels: scan shift, insertion and skew, flat
                   # timing, floorplan targets, four-state reset, lookup round trip on both netlists
make views         # hand-off views of both levels under build/views (doc/integration.rst)
```

`build/` may be a link to a cache folder. Stages rerun when the content of their committed inputs
changes.
