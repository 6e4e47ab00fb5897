# Ceanothus-BFS

Ceanothus-BFS is the bottom-up BFS frontier engine of a graph analytics accelerator. For every unvisited
vertex it fetches the neighbor list and looks each neighbor up in the current frontier, and the first
neighbor in list order that is in the frontier becomes the vertex's parent. The engine, `bfs_engine`, is
built in ASAP7 at 1.0 GHz from four mirrored copies of one hardened partition, `bfs_part` (two lanes,
six 256x64 SRAMs), around a spine that holds a 9x9 lookup crossbar, the NoC, fetcher and writeback
ports, the AHB-Lite registers and level control.

![Routed top level, release run r15](runs/r13_bfs_engine_final.png)

The specification is in [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst), the
review of the plan in [doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration in [doc/integration.rst](doc/integration.rst).

## Status

Release 1.0. The design is signed off: the release run r15, `make signoff` in one piece from a clean
checkout of commit 84a4311, rebuilt both levels to GDS and gave `SIGNOFF PASS` at both levels, and every
own check passed (scan shift, four-state reset, insertion and skew across the hierarchy, flat timing in
both modes, floorplan targets, SLVT share and the lookup round trip on both final netlists).
`signoff run --release` at both levels on the same build also gave `SIGNOFF PASS` at both levels,
with the recorded figures matched. `signoff/pending` is empty. The records are
[runs/r15_release_run.rst](runs/r15_release_run.rst) and the table in [runs/runs.rst](runs/runs.rst).
Every figure below comes from r15 on commit 84a4311. Its stages repeated r14, r11 (partition) and r13
(top) with the same databases, so the layout pictures of those runs are this run's too
(`runs/r13_bfs_engine_final.png`, `runs/r11_bfs_part_final.png`). The commits from 84a4311 to 7c3c5d5
change documents only, and the later ones change the flow for release 1.1.

Release 1.1 is in progress. It adds spare cells and decap to both levels for a metal-only change after
tape-out, and clock-tree paths in the timing views that match the routed trees, with own checks for the
views' latency, the spare inventory and every driver without parasitics in flat timing
([runs/r16_eco_readiness.rst](runs/r16_eco_readiness.rst)). The flow at the head of `main` holds
these changes, so `make signoff` there builds the 1.1 layout and not r15's. Its first run, r16 on
commit c373881, built the partition to GDS and routed the top, whose detailed route came within 1% of
the machine's memory. r17 carried r16's databases on through the later stages
([runs/r17_hold_stage.rst](runs/r17_hold_stage.rst)). The top's hold stage, whose buffer route failed
there, now meets its margin with threshold swaps and no new cell. The top's route now runs on jemalloc,
which gives the same route and lowers the memory between its passes but not the peak of its
stubborn-tiles pass. On that layout every sign-off group passed at both levels except the record of the partition's
cell area against release 1.0 (2.1% more, with the spares) and the top's reading of that verdict, and
every own check passed. The top's hold at FF read +5.3 ps there, under release 1.0's floor of +6.1 ps,
so the swaps now work to 11 ps, and with them sign-off read +8.0 ps. Flat hold at FF stays at +6.0 ps,
0.1 ps under its floor. The views passed their checks, the engine's latest `clk` path now within
0.09 ps of flat timing. Release 1.1 is not signed off: it needs its run in one piece and its release
run.

Open, and listed in the documents:

- Release 1.1 needs `make signoff` in one piece from a clean checkout, with `--record`, and then
  `signoff run --release` at both levels, the views and their checks on that build.
- Flat hold at FF is +6.0 ps on the 1.1 layout of r17, 0.1 ps under release 1.0's +6.1 ps.
- The top's detailed route peaks at 47.7 GB of the machine's 48.3 GB in its stubborn-tiles pass at 8
  threads, on glibc as on jemalloc. It finished in r16, but with no room.
- The top's hold buffer route (the fallback of its hold stage) failed on r16's top, and the cause of
  its two pins without access point is not known. The gated and free-running branches of the top's
  tree stand about 49 ps apart at the writeback and NoC registers, which is why routing takes hold
  away there.
- Release 1.0's engine views give a latest clock-tree path on `clk` shorter than the earliest (144.0
  against 363.3 ps at SS), since `write_timing_model` leaves out the copies' own latency. The 1.1 flow
  rewrites those paths and checks them against flat timing, and the check fails on release 1.0's
  views. The integration notes give the full figures of release 1.0 at each corner.
- In release 1.0 the SE copy's clock pin is reached at 180.3 ps at SS, 0.3 ps over the plan's 180 ps
  share for the top (the 1.1 layout of r17: 167.5 to 168.1 ps). The 600 ps limit is met at 491.3 ps
  (r17: 516.3 ps).
- Cell counts are over the estimates and are reported, not cut (table below). The locked limits give
  48,000 planned cells for `bfs_part` and 30,000 for `bfs_engine`, twice the specification's estimates
  of 24,000 and 15,000. The sign-off size check is held to the locked figures, and the table compares
  against the specification's. The request windows and the response crossbar alone are 14,600 cells
  of the top at synthesis.
- Slack on SRAM paths, power and IR drop rest on the SRAM's typical-only view and are estimates.

| target | limit | measured (r15) |
|---|---|---|
| neighbor tests per 1000 cycles, local parents | 7920 or more | 8000 (bench `workload`, RTL) |
| neighbor tests per 1000 cycles, uniform parents | reported only | 5248 (bench `uniform`, RTL) |
| lookup round trip, worst lane to bank | 8 cycles or less | 7 (RTL, each level's netlist, both netlists linked) |
| mutants caught, partition draw / engine draw | 85% of 30, 70% of 20 control | 97% and 90% / 100% and 100% |
| line and branch coverage | 90% | 99.4% and 99.4% (partition), 99.5% and 99.5% (engine) |
| partition setup at SS, hold at FF | met | +15.8 ps, +8.0 ps |
| partition insertion delay and skew at SS | 380 ps share, 100 ps | 296.0 ps mean, 33.2 ps |
| partition IR drop | 0.6% share | 0.32% (estimate) |
| partition DRC and LVS | clean | clean |
| partition utilization | 53% | 52.8% routed; 1.1 flow (r16): 53.4% with spares, 53.1% without |
| partition aspect | about 1:1.2 | 1:1.20 (core 120.96 x 144.72 um) |
| top setup at SS, hold at FF | met | +8.0 ps, +6.1 ps |
| top slew and capacitance | 320 ps, Liberty | met, worst 304.5 ps |
| top clock slew and port skew | 60 ps, 50 ps | 48.2 ps, 24.7 ps |
| top DRC and LVS | clean | clean |
| top IR drop | 2.4% share | 1.95% (estimate) |
| clock at the partition pins, SS | 180 ps share | 179.2 to 180.3 ps |
| insertion delay across the hierarchy | 600 ps | 491.3 ps SS, 378.0 ps TT, 319.0 ps FF |
| skew across the hierarchy | 100 ps | 56.0 ps SS, 51.6 ps TT, 52.4 ps FF |
| skew within each copy, SS | 100 ps | 31.3 to 31.6 ps |
| flat timing, setup and hold, both modes | met | func SS +12.5 ps setup, +14.6 ps hold; FF hold +6.1 ps |
| scan shift through every chain | passes | 4 chains (partition), 21 chains (top) |
| control outputs known after reset | passes | passes |
| SLVT share | 35% or less | 10.2% (partition), 11.4% (top), 10.5% overall |
| channels between partitions | 12 um or less | 11.88 um |
| partition cells, placed (estimate) | 24,000 | 26,999; 1.1 flow (r16): 27,916 with 510 spares, 27,406 without |
| top's own cells, placed (estimate) | 15,000 | 35,023, missed |
| cells of all levels, placed (estimate) | about 110,000 | 143,019, missed |

The top's own slack times the partitions by their Liberty views, and flat timing reads both levels'
netlists and SPEF.

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD and OpenSTA,
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog and KLayout, and jemalloc (Debian package `libjemalloc2`), on which the top's detailed
route runs. Only `SIGNOFF PASS`
from `signoff` counts as signed off.

## Use

```
make ci            # the test command: lock, design and bench at both levels, partition placement and checks
make place-part    # partition through placement, under build/bfs_part
make place-engine  # top through placement, under build/bfs_engine
make signoff       # both levels to GDS, the sign-off at both levels with --record, the own checks
                   # and the hand-off views (about 4 hours; 8 threads for the partition, 10 for
                   # the top and 8 for its detailed route)
make checks        # the own checks on the routed levels: scan shift, insertion and skew, flat
                   # timing, floorplan targets, four-state reset, lookup round trip on both netlists
make views         # hand-off views of both levels under build/views, with each level's spare inventory,
                   # base-layer fingerprint and the views' clock-tree paths checked (doc/integration.rst)
```

`build/` may be a link to a cache folder. Stages rerun when the content of their committed inputs
changes.
