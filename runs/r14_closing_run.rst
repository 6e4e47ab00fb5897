Closing run, r14
================

``make signoff`` was run in one piece on a fresh clone of commit 69c0564, with ``build/`` a link to an
empty folder under ``/var/cache``. It rebuilt the partition and the top from synthesis to GDS (the
top's threshold and hold ECO stages included), drew both routed layouts, ran ``signoff run --record``
at both levels, every own check (``make checks``) and the hand-off views (``make views``). The thread
counts are those that the Makefile pins for this target, 8 for the partition and 10 for the top.

Both levels passed their sign-off and every own check passed. The design is signed off on this run.

Time and repeatability
----------------------

==============================  ===============  ==========
step                            started          took
==============================  ===============  ==========
partition, synthesis to GDS     03:42            55 min
top, synthesis to GDS           04:39            14 min to the start of detailed route, then
                                                 route 83 min, ECO, hold and GDS stages 31 min
sign-off, partition then top    06:47            8 and 13 min
own checks, then views          07:08            25 and 5 min
whole target                    03:42            3 h 57 min
==============================  ===============  ==========

The run repeated r11 (partition) and r13 (top). Both synthesized netlists equal those runs' apart from
the source paths in their attributes. Every later stage log matches line for line, apart from times,
memory and paths, with one exception: the partition's routing log of r11 goes on after the router's
clean pass with a further round (4 markers, then none) that r14's does not have, yet the routed
partitions of both runs have the same SHA-256. The top's detailed router took the same 17 passes as in
r13::

  [INFO DRT-0199]   Number of violations = 22149.
  [INFO DRT-0199]   Number of violations = 42.
  [INFO DRT-0199]   Number of violations = 0.

The top's final database has the same SHA-256 as that of r13, and so does the partition's as r11's. The partition's three Liberty views and
its LEF are the same byte for byte as r11's, and both routed pictures are the same files as
``runs/r11_bfs_part_final.png`` and ``runs/r13_bfs_engine_final.png``. Of the views, every Liberty, LEF,
netlist, SDC and pin-order file is the same byte for byte as those that ``make views`` wrote from r11
and r13. The SPEF files differ only in their ``*DATE`` line, and the GDS files have the same length and
differ in about 1,400 bytes, where the structures' date stamps stand (not compared further; sign-off's
DRC and LVS read the new ones). The figures of the sign-off reports, and so ``runs/signoff.csv``, came
out unchanged.

Sign-off
--------

``signoff run signoff/bfs_part.toml --record``::

  PASS  slack        36 of 36 items passed, 76 s
  PASS  mutants      2 of 2 items passed, 468 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS bfs_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/bfs_engine.toml --record``, after the partition's run::

  PASS  slack        30 of 30 items passed, 106 s
  PASS  clocks       16 of 16 items passed, 261 s
  PASS  drc          3 of 3 items passed, 742 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS bfs_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Own checks
----------

``make checks`` on the routed levels::

  PASS 4 chains of bfs_part shift 64 bits each
  PASS 21 chains of bfs_engine shift 64 bits each
  PASS SS insertion 491.3 ps (at most 600), skew 56.0 ps (at most 100)
  PASS TT insertion 378.0 ps (at most 600), skew 51.6 ps (at most 100)
  PASS FF insertion 319.0 ps (at most 600), skew 52.4 ps (at most 100)
  PASS func  SS setup WNS     12.5 ps TNS        0.0 ps
  PASS func  SS hold  WNS     14.6 ps TNS        0.0 ps
  PASS func  FF hold  WNS      6.1 ps TNS        0.0 ps
  PASS shift SS setup WNS    135.7 ps TNS        0.0 ps
  PASS shift FF hold  WNS      6.1 ps TNS        0.0 ps
  PASS slvt all               10.5% of 143019 cells (at most 35%), LVT 48988, RVT 79063, SLVT 14968, unknown 0
  PASS floorplan targets met
  PASS no control output unknown in 200 clk cycles from the end of the minimum resets
  FIGURE lookup_rt_cycles 7
  PASS lookup round trip of 7 cycles on both final netlists, limit 8
  PASS check-scan check-insertion check-flat-timing check-floorplan-targets check-reset-x check-netlist-latency

Sign-off's own netlist runs, which link each level with the other as RTL, gave
``bench_lookup_rt_cycles=7`` at both levels. Insertion and skew per copy at SS, from the corner pin
(``build/checks/final/insertion_SS.log``), are the same as in r13. Insertion is the latest late arrival,
and skew is taken between the midpoints of each clock pin's early and late arrivals:

==========  ======  ==========  ===================  ======
level       pins    insertion   midpoints            skew
==========  ======  ==========  ===================  ======
u_part_sw   6,907   489.9 ps    422.3 to 453.6 ps    31.4 ps
u_part_nw   6,907   489.5 ps    421.9 to 453.2 ps    31.3 ps
u_part_se   6,907   491.3 ps    423.7 to 455.3 ps    31.6 ps
u_part_ne   6,907   490.4 ps    422.7 to 454.1 ps    31.5 ps
spine       5,125   482.9 ps    399.4 to 448.8 ps    49.5 ps
==========  ======  ==========  ===================  ======

The northeast copy, the farthest from the corner pin, is within 1.5 ps of the others.

Worst paths
-----------

The worst path of each report, as the tools printed it (times in ns for sign-off, ps for flat timing;
path lines left out).

Top, setup at SS in func (``build/signoff/bfs_engine/timing/func/SS/setup.rpt``)::

  Startpoint: u_part_sw (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_xbar_req.bq_addr[62]$_DFF_P_
                                          1.3524   data arrival time
                               -0.0300    1.3641   clock uncertainty
                                          1.3605   data required time
                                          0.0080   slack (MET)

Top, hold at FF in func (``.../func/FF/hold.rpt``)::

  Startpoint: u_writeback.g_lane[1].u_skid.spare_data[19]$_DFFE_PP_
  Endpoint: u_writeback.g_lane[1].u_skid.spare_data[23]$_DFFE_PP_
                                          0.2691   data arrival time
                                          0.2630   data required time
                                          0.0061   slack (MET)

Partition, setup at SS and hold at FF in func (``build/signoff/bfs_part/timing/func/``)::

  Startpoint: u_lane1.u_lookup_skid.out_data[24]$_DFFE_PP_
  Endpoint: lq_id[41] (output port clocked by clk)
                                          0.0158   slack (MET)

  Startpoint: lc_root[2] (input port clocked by clk)
  Endpoint: root_q[2]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
                                          0.0080   slack (MET)

Flat timing, both netlists and SPEF linked, func at SS and FF (``build/checks/final/timing_func_*.rpt``)::

  Startpoint: u_writeback.g_lane[3].u_skid.out_valid$_SDFFE_PP0P_
  Endpoint: u_writeback.u_data.q[26]$_DFF_P_
         1335.7   data arrival time
         1348.2   data required time
           12.5   slack (MET)

  Startpoint: u_writeback.g_lane[1].u_skid.spare_data[19]$_DFFE_PP_
  Endpoint: u_writeback.g_lane[1].u_skid.spare_data[23]$_DFFE_PP_
          269.1   data arrival time
          263.0   data required time
            6.1   slack (MET)

The top's own worst setup path starts at the SW copy's view; with the copy's netlist and SPEF in
its place, flat timing has no path under 12.5 ps. Flat timing reports 12 drivers without parasitics
and 2,555 dummy loads without a net at every corner, the same counts as on r13. The check fails above 100
drivers without parasitics; the 12 were not listed one by one in this run.

Release run
-----------

After the closing run, ``signoff run --release`` ran at both levels on the same build and checkout
(partition first), with the release bars applied and the figures compared with ``runs/signoff.csv``.
``--record`` cannot be given with ``--release``, so the record stays that of the closing run. Both
passed, from 07:41 to 08:03::

  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS bfs_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS bfs_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``"release": true`` and an empty ``not_run`` list. ``signoff/pending`` is empty. This
is release 1.0.

Not run or open
---------------

* Slack on the SRAM paths, power (176.9 mW on the workload at TT at the top, 41.6 mW in the partition)
  and IR drop rest on the SRAM's typical-only view and are estimates.
* The top places 35,023 cells of its own against the estimate of 15,000, and all levels 143,019
  against about 110,000. The counts are reported and not cut.
* One mutant of the partition's draw survives (the visited summary's full bit of word 203), as listed
  in the design review. It changes only the scan time, and no bench check fails on it.
* The copies' clock pins are reached at 179.2 to 180.3 ps at SS, the SE copy 0.3 ps
  over the plan's 180 ps share for the top. The 600 ps limit on insertion is met at 491.3 ps.
* The engine's Liberty views give a latest ``clk`` tree path shorter than the earliest. The
  integration notes take the engine's clock latency from the clock report.
