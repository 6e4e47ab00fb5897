Top at the frozen outline, r12
==============================

The top was built again from synthesis on the views of the frozen partition (r11), with the fixes that
r10 called for: the V6 pitch of the grid's rail stacks, global-route repair to a 40 ps setup and 30%
slew margin with nets over 150 um split, and the bump table of the new die. The die is 295.488 x
309.960 um. Global routing left no overflow outside the partitions' edge cells, and repair there ended at
+3.6 ps. The detailed router took 1 h 47 min on 10 threads (14.6 h of CPU, 39.7 GB at peak) and needed 42 passes for the last 43
markers, all on M3 in the spine::

  [INFO DRT-0199]   Number of violations = 23120.
  [INFO DRT-0199]   Number of violations = 43.
  ...
  [INFO DRT-0199]   Number of violations = 0.

The threshold ECO moved 41 cells to SLVT and took setup from -19.7 to -0.4 ps in its session. The full
run ``signoff run signoff/bfs_engine.toml --record``::

  OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 20 pins over; worst _29338_/Y 0.3984 ns (at most 0.32), ...
  FAIL  clocks       11 of 16 items passed
        fail port_skew/func/SS/clk: 0.056208 ns (at most 0.05), u_noc_port.u_rsp_in.spare_data[14]$_DFFE_PP_/CLK at 0.4779, mean 0.4217; 71 of 1292 port registers over
        fail slew/func/TT: 135.73 ps (at most 60), u_noc_port.u_rsp_in.spare_valid$_SDFF_PP0_/CLK; 1 of 5217 pins over
  FAIL  slack        30 of 31 items passed
        fail pending/setup/func/SS: nothing fails under the pending row bfs_engine:slack:setup/func/SS: remove the row
  FAIL  drc          3 of 4 items passed
        fail pending/rule/V6.S.1-2-3: nothing fails under the pending row bfs_engine:drc:rule/V6.S.1-2-3: remove the row
  SIGNOFF FAIL bfs_engine (not signed off): 24 passed; failed: drc, slack, clocks; open: electrical

Setup and DRC are now met, and their rows have left ``signoff/pending``. A run of lock, slack, clocks
and electrical on the same layout then ended open on clocks and electrical alone. The run was made in a separate
working copy of the project, so the lock check was not applicable there.

=================================  ==================  ==================
figure                             r10                 r12
=================================  ==================  ==================
setup at SS                        -25.2 ps            +0.0 ps (16 fs)
hold at FF                         +4.9 ps             +3.9 ps
slew over 320 ps                   189 pins, 438 ps    20 pins, 398 ps
V6 spacing markers                 26,822              0
port skew at SS                    25.4 ps             56.2 ps
clock latency at the spine, SS     417 ps              422 ps
skew across the hierarchy, SS      60.0 ps             106.6 ps
flat setup at SS, func             -33.1 ps            -16.9 ps
IR drop                            2.06%               1.95%
placed cells of the top            34,398              34,782
=================================  ==================  ==================

The new clock misses sit on the NoC port. The 145 flops of its response input's skid buffer are
spread from the spine along the eastern channel, out to x = 281.5 um, and the latest of them is clocked
56 ps after the mean of the port registers (477.9 against 421.7 ps at SS), with a 136 ps edge at TT on
one of them. The tree step had already shown a late branch among the gated flops (533.9 to 641.6 ps at
SS, against 546.1 to 603.6 for the plain flops), and we read it only after routing. The fix belongs to
the tree stage and the placement of the NoC port, which the next run takes up. The remaining 20 slew misses have moved to the response crossbar, on ``lr_word`` nets into the partitions that single-strength inverters drive. Flat setup
misses by 16.9 ps on the NoC response-out ready input, whose budget counts from the mean arrival over
all registers of both levels in the flat run.

IR drop and power rest on the SRAM's typical-only view and are estimates.
