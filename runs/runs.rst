Runs
====

Every run below is at SS (0.63 V, 100 C) with 5% OCV, 10% on the SRAMs, 30 ps setup uncertainty, scan
flops and clock gates in. Runs r01 to r05 have ideal clocks, since no clock tree is built yet. Slack on the SRAM paths
rests on the typical-only SRAM view and is an estimate. Hold, routing overflow and DRC are not
measured before the clock tree and routing exist, so those columns read "not run".

=====  ==========  =======================  =========  ======  ======  =======  ============  ======  =============  ==========================
run    level       change                   stage      WNS ps  TNS ps  hold     overflow      DRC     placed cells   area (die, um)
=====  ==========  =======================  =========  ======  ======  =======  ============  ======  =============  ==========================
r01    bfs_part    first full RTL,          placement  +47.3   0       not run  not run       not     26,812         122.688 x 149.040,
                   LOOKUPS 12                                                                 run                    53.0% utilization
r02    bfs_part    LOOKUPS 8                placement  +80.6   0       not run  not run       not     24,322         122.688 x 149.040,
                                                                                              run                    49.4% utilization
r03    bfs_part    outline for 53%          placement  +97.2   0       not run  not run       not     24,322         117.504 x 144.720,
                                                                                              run                    53.2% utilization
r04    bfs_engine  first top, r01 views     placement  +15.2   0       not run  218, clk net  not     31,196 own     295.488 x 309.960
                                                                                only          run
r05    bfs_engine  r03 views                placement  +3.7    0       not run  not run       not     31,119 own     285.120 x 301.320
                                                                                              run
r06    bfs_part    clock tree and routing   detailed   +16.0   0       +6.1     0             0       27,762         117.504 x 144.720,
                                            route      at GR           at GR                                         59% after the tree
r07    bfs_part    fill, extraction, GDS    sign-off   +40.1   0       -2.0 at  0             0       26,869         117.504 x 144.720,
                                                                       FF                                            56.8% utilization
r08    bfs_part    hold stage, restitch,    sign-off   +27.8   0       +2.6 at  0             0       26,869         117.504 x 144.720,
                   recorded                                            FF                                            56.8% utilization
r09    bfs_engine  clock trunk, routing     sign-off   -44.4   -1511   +7.2 at  0             not     34,398 own     285.120 x 301.320
                                            without                    FF                     run
                                            drc
r10    bfs_engine  names and supplies,      sign-off   -25.2   -107    +4.9 at  0             26,822  34,398 own     285.120 x 301.320
                   threshold ECO                                       FF                     V6
r11    bfs_part    frozen outline, revised  sign-off   +15.8   0       +8.0 at  0             0       26,999         122.688 x 149.040,
                   budgets, 15 ps hold                                 FF                                            52.8% utilization
r12    bfs_engine  frozen outline, r11      sign-off   +0.0    0       +3.9 at  0             0       34,782 own     295.488 x 309.960
                   views, grid and repair                              FF
                   fixes
r13    bfs_engine  NoC port placement,      sign-off   +8.0    0       +6.1 at  0             0       35,023 own     295.488 x 309.960
                   gated branches, port                                FF
                   buffers, M7 estimate,
                   queue RTL, hold ECO
r14    both        make signoff from a      sign-off   +8.0    0       +6.1 at  0             0       26,999 and     122.688 x 149.040 and
                   clean checkout (closing             top,            FF top,                        35,023 own     295.488 x 309.960
                   run), release run                   +15.8           +8.0 at
                                                       part            FF part
r15    both        scan-time check in the   sign-off   +8.0    0       +6.1 at  0             0       26,999 and     122.688 x 149.040 and
                   bench, make signoff                 top,            FF top,                        35,023 own     295.488 x 309.960
                   from a clean checkout,              +15.8           +8.0 at
                   release run                         part            FF part
r16    both        spare cells, decap,      sign-off   +25.6   0       +8.6 at  0             not     27,916 part    122.688 x 149.040,
                   clock pin buffer,        part;                      FF part                run     (510 spares)   53.4% utilization
                   views' clock-tree        top                                                                      (53.1% without spares)
                   paths; top stopped in    stopped
                   detailed route (memory)
r17    both        r16's databases; hold    sign-off   +13.8   0       +5.3 at  0             0       27,916 part,   122.688 x 149.040 and
                   by threshold swaps, no   (not                       FF top,                        35,746 own     295.488 x 309.960,
                   hold buffers; top route  recorded)                  +8.6 at                        (578 spares)   53.4% utilization
                   on jemalloc                                         FF part
r18    both        cancel and fabric reset  sign-off   +20.1   0       +5.0 at  0             0       27,916 part,   122.688 x 149.040 and
                   mends; hold swaps reach  (spare                     FF top,                        35,748 own     295.488 x 309.960,
                   the capturing register;  inventory                  +8.6 at                        (578 spares)   53.4% utilization
                   setup swaps to 20 ps     fails)                     FF part
=====  ==========  =======================  =========  ======  ======  =======  ============  ======  =============  ==========================

Placed cells leave out taps and fill. The records are in :doc:`r01_r03_partition`,
:doc:`r04_r05_engine`, :doc:`r06_partition_route`, :doc:`r07_partition_signoff`,
:doc:`r08_partition_signoff_pass`, :doc:`r09_engine_route`, :doc:`r10_engine_signoff`,
:doc:`r11_partition_freeze`, :doc:`r12_engine_freeze`, :doc:`r13_engine_closure`, :doc:`r14_closing_run`,
:doc:`r15_release_run`, :doc:`r16_eco_readiness`, :doc:`r17_hold_stage` and :doc:`r18_cancel_reset`. The DRC column of r06 counts the router's own markers, and the later ones
the sign-off deck's. From r06 on, the hold column and the top's overflow and DRC columns are measured;
the note at the head of this table holds for r01 to r05. The partition of r11 passed its sign-off again
with r13, under the locked outline goal. r14 and r15 rebuilt both levels from a clean checkout and
repeated r11 and r13 stage by stage. r16 ran the 1.1 flow, whose placed cells include the spares and
leave out decap, and its partition's slack is from sign-off's slack group alone. r17 carried r16's
databases through the later stages, and its WNS column is the top's, as is r18's.
