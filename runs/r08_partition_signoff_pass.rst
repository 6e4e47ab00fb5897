Partition sign-off pass, r08
============================

The fixes from r07 went into the flow before this run: the chains were stitched again by clock leaf
after the tree, a hold stage on the extracted routing moved five cells from LVT to RVT, and the bank
bits that each lane drives as a constant were listed with their reason. We then ran
``signoff run signoff/bfs_part.toml --record`` on the rebuilt partition, so that its figures went into
``runs/signoff.csv``.

::

  PASS  slack        36 of 36 items passed, 100 s
  PASS  clocks       10 of 10 items passed, 364 s
  PASS  drc          3 of 3 items passed, 479 s
  PASS  ir           2 of 2 items passed, 593 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS bfs_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=============================  ============  ============
figure                         r07           r08
=============================  ============  ============
setup at SS, func              +40.1 ps      +27.8 ps
hold at FF, func               -2.0 ps       +2.6 ps
hold at SS, func               not read      +10.7 ps
clock latency at SS            not read      301.9 ps
register skew at SS            not read      39.5 ps
port skew                      not read      19.7 ps
IR drop                        0.49%         0.49%
power on the workload          41.8 mW       41.8 mW
placed cells                   26,869        26,869
utilization                    56.8%         56.8%
=============================  ============  ============

Setup lost 12 ps against r07, because the clock-leaf restitch moved scan paths and the hold swaps slowed
a few shared cells. The worst hold path at FF is a port path on ``lc_limit``, and the worst between
registers is +5.6 ps. Both are within the 4 to 6 ps by which hold inside a block can read worse in flat
timing, so the flat run decides whether the partition needs more margin.

The run is a pass at this outline, but the utilization of 56.8% misses the 53% target, which the
project's own floorplan check reports. The outline is enlarged at RTL freeze (run r10). Slack on SRAM
paths, power and IR drop rest on the typical-only SRAM view and are estimates.
