# Ceanothus-BFS

Ceanothus-BFS is the bottom-up BFS frontier engine of a graph analytics accelerator. For every unvisited
vertex it fetches the neighbor list and looks each neighbor up in the current frontier, and the first
neighbor in list order that is in the frontier becomes the vertex's parent. The engine, `bfs_engine`, is
built in ASAP7 at 1.0 GHz from four mirrored copies of one hardened partition, `bfs_part` (two lanes,
six 256x64 SRAMs), around a spine that holds a 9x9 lookup crossbar, the NoC, fetcher and writeback
ports, the AHB-Lite registers and level control.

![Routed top level, run r18](runs/r18_bfs_engine_final.png)

The specification is in [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst), the
review of the plan in [doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration in [doc/integration.rst](doc/integration.rst).

## Status

The head of `main` is release 1.0's design with two RTL faults mended, on the 1.1 flow with spare
cells, decap and corrected clock-tree paths in the views. Its run r18
([runs/r18_cancel_reset.rst](runs/r18_cancel_reset.rst)) rebuilt both levels from a clean clone into
an empty build folder and gave `SIGNOFF PASS` at both levels with `--record`, and every own check of
`make checks` passed on it (scan shift, four-state reset, insertion and skew across the hierarchy,
flat timing in both modes, floorplan targets, SLVT share and the lookup round trip on both final
netlists). `make views` wrote and checked the views, but its spare inventory fails at the top: one of
the top's 578 spares, `eco_spare_c33_flop1`, was resized to SDFHx3 by the placement stage's first
`repair_design`, before the spares are fixed. That miss stands in `signoff/pending`, so the head is not
signed off in full, and no release run (`signoff run --release`) has been made of it. Every figure
below comes from r18: the partition from `make` at commit 268c751, whose partition inputs are those of
the head, the top's stages to its detailed route at b37ff61, and its swap, hold and finishing stages,
both sign-offs, the checks and the views at 2f35a63, whose flow differs from b37ff61 only in those swap
stages. The later commits change documents only.

The two faults, both at the top: a cancel held at `ef_cancel` by a low `ef_cancel_ready` outlived
LEVEL_DONE and INIT and could cut the next search's list of the same vertex, and after `frst_n` alone
the slave answered transfers sampled at the third and fourth `fclk` edge with ERROR. LEVEL_DONE now
waits for every cancel to be taken, and the synchronizer that carries the `clk` domain's out-of-reset
level has no fabric reset. The bench runs `cancel_search` and `fabric_reset` fail on the RTL before
the mend and pass after it. The top's hold-buffer fallback no longer routes without the clock nets'
non-default rules.

Release 1.0 (r15 on commit 84a4311, [runs/r15_release_run.rst](runs/r15_release_run.rst)) stays the
last release run. Its RTL has both faults, and its engine views give a latest `clk` tree path shorter
than the earliest (144.0 against 363.3 ps at SS), which the 1.1 flow's views correct and check.

Open, and listed in the documents:

- The top's spare inventory fails on one resized spare flop (above). Marking the spares don't-touch
  when they are created stopped placement (ODB-0369, since the tie and scan connections come later),
  and marking them before the first repair stopped it too (RSZ-3006, the scan enable could not be
  buffered in front of them). A fix has to keep their scan-enable and clock loads repairable.
- The top's hold buffer fallback is unproven. In r18 it failed in detailed placement (DPL-0036), and
  in r17 its route left clock spacing markers. Threshold swaps, now reaching the capturing register,
  met the stage's margin instead. The gated and free-running branches of the top's tree stand about
  49 ps apart at the writeback and NoC registers, which is why routing takes hold away there.
- The top's hold at FF is +5.0 ps at sign-off, under release 1.0's +6.1 ps, on a NoC input whose
  capturing register is the last cell a swap can reach. Flat hold at FF is +8.2 ps.
- The top's worst signal slew at SS is 319.5 ps against the 320 ps limit.
- The bench checks the slot field of `noc_req_o` tags against 12 where the design has 8 slots, so a
  tag naming slots 8 to 11 would pass.
- Cell counts are over the estimates and are reported, not cut (table below). The locked limits give
  48,000 planned cells for `bfs_part` and 30,000 for `bfs_engine`, twice the specification's estimates
  of 24,000 and 15,000. The sign-off size check is held to the locked figures, and the table compares
  against the specification's. The request windows and the response crossbar alone are 14,600 cells
  of the top at synthesis.
- Slack on SRAM paths, power and IR drop rest on the SRAM's typical-only view and are estimates.

| target | limit | measured (r18) |
|---|---|---|
| neighbor tests per 1000 cycles, local parents | 7920 or more | 8000 (bench `workload`, RTL) |
| neighbor tests per 1000 cycles, uniform parents | reported only | 5248 (bench `uniform`, RTL) |
| lookup round trip, worst lane to bank | 8 cycles or less | 7 (RTL, each level's netlist, both netlists linked) |
| mutants caught, partition draw / engine draw | 85% of 30, 70% of 20 control | 97% and 90% / 100% and 100% |
| line and branch coverage | 90% | 99.4% and 99.4% (partition), 99.5% and 99.5% (engine) |
| partition setup at SS, hold at FF | met | +25.6 ps, +8.6 ps |
| partition insertion delay and skew at SS | 380 ps share, 100 ps | 306.6 ps mean, 39.3 ps (the flow's final clock report) |
| partition IR drop | 0.6% share | 0.31% (estimate) |
| partition DRC and LVS | clean | clean |
| partition utilization | 53% | 53.4% with spares, 53.1% without |
| partition aspect | about 1:1.2 | 1:1.20 (core 120.96 x 144.72 um) |
| top setup at SS, hold at FF | met | +20.1 ps, +5.0 ps |
| top slew and capacitance | 320 ps, Liberty | met, worst 319.5 ps |
| top clock slew and port skew | 60 ps, 50 ps | 44.7 ps, 13.0 ps |
| top DRC and LVS | clean | clean |
| top IR drop | 2.4% share | 1.97% (estimate) |
| insertion delay across the hierarchy | 600 ps | 518.9 ps SS, 402.5 ps TT, 338.7 ps FF |
| skew across the hierarchy | 100 ps | 59.0 ps SS, 54.1 ps TT, 53.0 ps FF |
| skew within each copy, SS | 100 ps | 50.6 ps |
| flat timing, setup and hold, both modes | met | func SS +9.6 ps setup, +22.4 ps hold; FF hold +8.2 ps |
| scan shift through every chain | passes | 4 chains (partition), 21 chains (top) |
| control outputs known after reset | passes | passes |
| SLVT share | 35% or less | 10.0% (partition), 9.6% (top), 9.9% overall |
| channels between partitions | 12 um or less | 11.88 um |
| partition cells, placed (estimate) | 24,000 | 27,916 with 510 spares, 27,406 without |
| top's own cells, placed (estimate) | 15,000 | 35,748 with 578 spares, 35,170 without, missed |
| cells of all levels, placed (estimate) | about 110,000 | 147,412, missed |

The top's own slack times the partitions by their Liberty views, and flat timing reads both levels'
netlists and SPEF. Coverage and mutants are from the CI groups on the head. The clock arrival at the
partitions' clock pins (the top's 180 ps share) was not measured in r18 (r17: 167.5 to 168.1 ps).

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
