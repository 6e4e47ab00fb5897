Top closure, r13
================

The top was built again from synthesis on the views of the partition of r11, which is unchanged. The
run took up the misses of r12 at their causes, and both levels then passed their sign-off.

Causes and fixes
----------------

* NoC port clock. r12 spread the 145 flops of the NoC response input's skid buffer along the eastern
  channel, out to x = 281.5 um, and the response queue's entries over 60 um of the spine. A soft
  blockage now keeps the placer's logic out of the eastern channel, as one already did for the western
  one, and the port sits as one group in the spine.
* Gated branches. The tree builder makes each gate's branch alone. Two entries of the response queue
  were clocked 37 ps after the other entries' flops, and 75 ps after the earliest gated flops, through an ICGx1 that
  drove its branch's root with a 120 ps edge. Gates are now sized by the flops behind them, and every
  branch that is early by more than half a stage gets delay buffers ahead of its gate (38 buffers).
* Response slew. The 20 slew misses were ``lr_word`` nets from the response crossbar's lane registers to
  the partitions, 70 um of M7 driven by the INVx1 that synthesis puts behind a scan flop's QN. Global
  route estimated them at 13.4 fF and 240 ps, and extraction read 22.8 fF and 398 ps: over all response
  nets of more than 10 fF, extraction read 1.28 times the estimate, against 1.05 on other nets. The
  global-route stage now estimates M7 35% heavier, and its repair sizes those drivers.
* Port buffers. In the first placement of this run the nets of some NoC inputs ended at the timing-driven
  placer's own repeaters, which stood at the spine. buffer_ports left those ports alone, so each drove
  the 123 um channel itself (85 ps, with a 110 ps edge, on ``noc_rsp_o_ready``). Each port's only
  buffer is now moved to its pin and the net between them is held.
* Flat setup on ``noc_rsp_o_ready``. The RTL change recorded in the plan (changes after the freeze)
  keeps the ready away from the response queue's clock gates.
* Bus order. The floorplan script placed the bits of the NoC, AHB and writeback buses in the order of
  their object handles; it now sorts by name.

At global route the top met setup by 40.0 ps and hold by 10.0 ps, with no slew, capacitance or
overflow miss. Detailed routing went from 22,149 markers to none in 17 passes, and the stages from
routing to GDS took 85 minutes on 10 threads with 41.2 GB at peak::

  [INFO DRT-0199]   Number of violations = 22149.
  [INFO DRT-0199]   Number of violations = 42.
  [INFO DRT-0199]   Number of violations = 0.

ECO on the routed top
---------------------

The threshold ECO moved 13 cells to SLVT and took setup from -0.7 to +8.1 ps. The first sign-off of
that layout then passed everything except hold on one endpoint, at every corner::

  fail hold/func/FF: -0.011041 ns (at least 0), noc_req_i_tag[7] to u_noc_port.rq_tag[7]$_DFF_P_/D

Flat timing also missed setup by 7.2 ps from ``scan_in[6]`` into the NW copy's scan input, a path that
the top had read 98 ps better through the partition's view. It crosses the die from the south edge to
the copy's pin at y = 219 um, and its slow edge at the pin slows the hold buffers behind it inside
the partition. A new stage after the threshold ECO (``eco_hold.tcl``) moves the top's 34 buffers on
the scan inputs' nets to SLVT, which keeps their layout, and puts one hold buffer in front of each of
the 4 endpoints under 5 ps of hold. Only those buffers were legalized and only the nets that they cut
were routed again. The incremental routing went from 326 markers to none in 25 minutes.

Sign-off
--------

``signoff run signoff/bfs_engine.toml --record`` on the final layout, after the partition's own run::

  PASS  slack        30 of 30 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   13 of 13 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  levels       1 of 1 items passed
  PASS  goals        3 of 3 items passed
  SIGNOFF PASS bfs_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``signoff run signoff/bfs_part.toml --record`` on the partition of r11, with the locked outline goal::

  PASS  goals        1 of 1 items passed
  SIGNOFF PASS bfs_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed (``make checks``): scan shift through 4 and 21 chains, insertion and skew at SS,
TT and FF, flat timing in both modes at SS and FF, floorplan targets, the four-state reset and the
lookup round trip of 7 cycles on both final netlists.

=================================  ==================  ==================
figure                             r12                 r13
=================================  ==================  ==================
setup at SS, top                   +0.0 ps (16 fs)     +8.0 ps
hold at FF, top                    +3.9 ps             +6.1 ps
slew over 320 ps                   20 pins, 398 ps     none, 304.5 ps
clock slew at TT                   135.7 ps            48.2 ps
port skew at SS                    56.2 ps             24.7 ps
insertion, SS                      540.8 ps            491.3 ps
skew across the hierarchy, SS      106.6 ps            56.0 ps
skew across the hierarchy, TT/FF   80.1 / 76.6 ps      51.6 / 52.4 ps
flat setup at SS, func             -16.9 ps            +12.5 ps
flat hold, func SS / FF            met                 +14.6 / +6.1 ps
setup at global route              +3.6 ps             +40.0 ps
IR drop, VDD / VSS                 1.95% (worse rail)  1.88% / 1.95%
placed cells of the top            34,782              35,023
=================================  ==================  ==================

Clock per copy
--------------

Insertion is the latest arrival from the corner pin, and skew is taken among each copy's own clock
pins, between the midpoints of their early and late arrivals (``scripts/clock_insertion.tcl``).

==========  ======================  ======================  ======================
level       SS, insertion / skew    TT, insertion / skew    FF, insertion / skew
==========  ======================  ======================  ======================
u_part_sw   489.9 / 31.4 ps         376.6 / 29.4 ps         317.6 / 30.0 ps
u_part_nw   489.5 / 31.3 ps         376.1 / 29.3 ps         317.2 / 30.0 ps
u_part_se   491.3 / 31.6 ps         378.0 / 29.6 ps         319.0 / 30.2 ps
u_part_ne   490.4 / 31.5 ps         377.2 / 29.5 ps         318.3 / 30.1 ps
spine       482.9 / 49.5 ps         365.4 / 38.4 ps         300.5 / 34.0 ps
hierarchy   491.3 / 56.0 ps         378.0 / 51.6 ps         319.0 / 52.4 ps
==========  ======================  ======================  ======================

The northeast copy, two partitions and the spine away from the corner pin, is within 1.5 ps of the
others. Its clock pin is reached at 179.5 ps at SS, against 179.2 to 180.3 ps for the others.

Worst paths
-----------

=====================  ===========  ================================================================
check                  slack        path
=====================  ===========  ================================================================
top setup, func SS     +8.0 ps      ``u_part_sw/lq_id[16]`` to ``u_xbar_req.bq_addr[62]``
top hold, func FF      +6.1 ps      ``u_writeback.g_lane[1].u_skid.spare_data[19]`` to ``[23]``
partition setup, SS    +15.8 ps     ``u_lane1.u_lookup_skid.out_data[24]`` to output ``lq_id[41]``
partition setup, SS    +78.1 ps     ``pw_ready[1]`` to ``u_lane1.u_pair_skid.out_data[25]``, the
                                    worst path ending at a register
partition hold, FF     +8.0 ps      ``lc_root[2]`` to ``root_q[2]``
flat setup, func SS    +12.5 ps     ``u_writeback.g_lane[3].u_skid.out_valid`` to
                                    ``u_writeback.u_data.q[26]``
flat hold, func SS     +14.6 ps     ``noc_req_i_vertex[10]`` to ``u_noc_port.rq_index[4]``
flat hold, func FF     +6.1 ps      ``u_writeback.g_lane[1].u_skid.spare_data[19]`` to ``[23]``
=====================  ===========  ================================================================

Not run or open
---------------

* These runs were made step by step in this working copy, with the partition's database of r11. A
  ``make signoff`` in one piece from a clean checkout has not been run.
* Slack on the SRAM paths, power (176.9 mW on the workload at TT) and IR drop rest on the SRAM's
  typical-only view and are estimates.
* The top places 35,023 cells of its own against the estimate of 15,000, as in r12.
