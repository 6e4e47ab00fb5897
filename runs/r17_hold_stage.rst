Hold stage of the 1.1 top, run r17
===================================

r16 left the 1.1 top routed, extracted and through its setup swaps, with the hold buffer stage and
everything after it not run. r17 carries that database on through the committed flow: the hold stage
(``flow/bfs_engine/eco_hold.tcl``), fill, GDS, the sign-off at both levels, the own checks and the
views. The hold stage failed on it six times before it passed, and the last fix changed how the top
meets hold after routing. r17 also tried the top's detailed route on jemalloc. It is not a release run:
its top comes from r16's databases (commit c373881) and its later stages from the commits named below,
each run by hand or by make in the r16 build.

Hold stage
----------

The stage reads 15 endpoints under its 8 ps margin at FF (worst +3.1 ps), ten of them D pins of the
writeback data register ``u_writeback.u_data.q`` and the rest scan inputs and NoC skid registers. Each
trial below started again from the same database (``8_eco.odb``).

===  ===================================  ==============================================================
try  stage as run                         outcome
===  ===================================  ==============================================================
1    as in r16 (c373881), on jemalloc     15 buffers placed, 17 decap cells (4.67 um2) removed at their
                                          sites; then ``invalid command name "NULL"``: a cut net looked
                                          up by STA's name was not found in the database
2    nets taken from the buffers' pins,   the router crashed (signal 11 in ``dbWireDecoder``) while
     on jemalloc                          reading the routed nets
3    the same, on glibc                   the router's first pass stopped at 60% with ``DRT-1231 Pin
                                          u_xbar_req.g_lane\[0\]...q\[33\]$_DFF_P_/D does not have
                                          access point``, on a net that no buffer touched
4    a restart that takes the wire off    two restarts, at ``q[33]/D`` and then at
     each such net (518fe0f)              ``u_xbar_rsp.stage_tag[4][3]/SI``; the third route found
                                          919 markers and kept 555 from its fifth pass to its 64th,
                                          466 of them clock wires under their non-default spacing
5    clock nets routed without their      the same two restarts; 163 markers in the first pass, 89 left
     non-default rule                     after 60 passes, and the new check failed the stage
6    decap taken out only around each     69 decap cells (16.53 um2) removed; the first route stopped at
     buffer                               ``q[33]/D`` again, so lifting all decap was not the cause
7    threshold swaps first (98345f7)      15 cells to RVT in one pass, hold +3.1 to +8.0 ps, setup
                                          unchanged at +13.8 ps; no endpoint left, no buffer and no
                                          route, 3 minutes
===  ===================================  ==============================================================

The router takes up the whole top in the first pass of such a route, however few nets changed. The
clock nets, read back from the database, broke their non-default spacing against the rails at their
pins, by gaps that still meet the kit's spacing (0.027 um on M2, whose rule is 0.018 um). Two flop
pins beside decap cells lost every access point although neither they nor their neighbours had
moved. We have not found why.

The stage now swaps first. On each path under the margin the cell nearest the endpoint that is LVT or
SLVT and keeps 25 ps of setup at SS through it moves to RVT, and a swap that takes a setup path under
10 ps is undone. The three thresholds share each cell's layout, so the routing stands. On r16's top
the swaps were ten launching flops (``u_level_ctrl.level`` bits 6, 11, 13 to 15, 17 and 19, and
three others), three inverters, one ``AO21`` and one buffer. The buffer step stays behind them as a
fallback for endpoints that no swap can reach. It takes out only the decap within two buffer widths
and one row of each buffer, routes without the non-default rules, and fails on any violation that the
route leaves. Its route is not proven: on this top it failed as above.

Why hold falls after routing
----------------------------

Hold at FF fell from +9.4 ps at global route to +3.1 ps on the extracted top. We timed the 4,000 or
so endpoints under 30 ps of hold at FF on both databases (global-route estimate on ``7_groute.odb``,
extracted SPEF on ``8_eco.odb``, scan enable free). The mean moved by 0.2 ps, but paths from the
spine's free-running registers into registers behind a clock gate lost up to 13.5 ps. The worst
writeback path::

                                        global route    routed
  launch clock, u_level_ctrl.level[15]  288.2 ps        246.9 ps   (clk_flops branch)
  capture clock, u_writeback.u_data.q   335.3 ps        296.1 ps   (clk_gates branch, ICG)
  data path                              57.0 ps         52.2 ps
  clock reconvergence credit            -14.7 ps        -11.5 ps
  hold slack                             13.6 ps          3.3 ps

The gated branch reaches these registers about 49 ps after the free-running branch reaches their
drivers, so their short paths carry a large hold requirement, and the global-route estimate overstated
their one-inverter data paths by about 5 ps. Raising the hold margin at global route from 10 to 16 ps
would have put 704 endpoints under it. The swaps after extraction cost no cell.

Detailed route on jemalloc
--------------------------

Under glibc the top's route kept what it freed: 17.0 GB resident at the end of its first pass, and 45 GB
after its first stubborn-tiles pass, which had peaked at 47.7 GB (r16). The same route from r16's
global-routed database on jemalloc (``LD_PRELOAD``, 8 threads) gave the same violation counts (21,368
after the first pass, 5,795 after the second) and held 2.8 GB at the end of each pass, with a peak of
17.3 GB inside the first (18.6 GB on glibc). That trial was stopped in its third pass to free the
machine for the hold stage. The top's route now runs on jemalloc at 8 threads (518fe0f). The hold stage
stays on glibc, since try 2 crashed under jemalloc.

A run of ``make signoff`` on a clean clone of 518fe0f then rebuilt the partition and the top up to the
same route, again with the same counts pass by pass (28 violations before the first stubborn-tiles
pass). Its partition's base-layer fingerprint is r16's (``c9d7eb6b...c6a8``), so the partition repeats
exactly from a clean checkout. Its stubborn-tiles pass grew much as on glibc: 25.1 GB resident at 30% of the pass against
26.6 GB on glibc, and 27.6 GB when we stopped the run, since its later hold stage was the one that had
failed and the machine was needed for try 7. So jemalloc lowers the memory between passes but not the
peak of the stubborn-tiles pass, which is the router's own working set. The route still fits at 8
threads with about 1% to spare (r16), and that is open.

Later stages
------------

With the hold stage of 98345f7, make ran the top's hold, fill, GDS and picture stages in the r16
build (the partition and the top's earlier stages stood as r16 built them). The hold stage ran in 3
minutes and left ``hold buffers: 0, decap removed at their sites: 0 cells``. ``signoff run`` then
checked both levels in full, without ``--record``, into a folder of its own::

  FAIL  record       16 of 17 items passed, 0 s
          fail cell_area_um2: 5062.2, recorded as 4956.2 (within 99.1)
  SIGNOFF FAIL bfs_part (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

  FAIL  levels       0 of 1 items passed, 0 s
          fail bfs_part: .../signoff_check/bfs_part/report.json says FAIL
  SIGNOFF FAIL bfs_engine (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

Every other group passed at both levels, equivalence, LVS, DRC, IR drop, the bench, gate-level
simulation and mutants included. The partition's record group compares with release 1.0's recorded
figures, and its cell area is 2.1% over them with the spares and the swaps; the top fails only because
it reads the partition's verdict. A run with ``--record`` writes the new figures, as ``make signoff``
does. ``make checks`` passed every own check on the same build.

====================================  =====================  =====================
figure                                r15 (release 1.0)      r17
====================================  =====================  =====================
partition setup at SS, hold at FF     +15.8 ps, +8.0 ps      +25.6 ps, +8.6 ps
top setup at SS, hold at FF           +8.0 ps, +6.1 ps       +13.8 ps, +5.3 ps
flat setup at SS, hold at FF (func)   +12.5 ps, +6.1 ps      +16.5 ps, +6.0 ps
placed cells, partition               26,999                 27,916 (27,406 without spares)
placed cells, top's own               35,023                 35,746 (35,168 without spares)
partition utilization                 52.8%                  53.4% (53.1% without spares)
clock at the partition pins, SS       179.2 to 180.3 ps      167.5 to 168.1 ps
insertion across the hierarchy        491.3 / 378.0 / 319.0  516.3 / 400.4 / 336.9
(SS / TT / FF)
skew across the hierarchy             56.0 / 51.6 / 52.4     58.1 / 57.5 / 58.8
top clock slew, worst                 48.2 ps                57.5 ps (limit 60)
IR drop, partition                    0.32%                  0.31% (estimate)
IR drop, top VDD / VSS                1.88% / 1.95%          1.89% / 1.97% (estimate)
power, partition / engine at TT       41.6 / 176.9 mW        42.0 / 178.5 mW (estimate)
decap, partition / top                none                   30,083 cells 6,703.1 um2 /
                                                             49,542 cells 11,620.0 um2
SLVT share, all levels                10.5%                  10.4%
====================================  =====================  =====================

Two figures fall under release 1.0's floors. Sign-off reads the top's hold at FF as +5.3 ps, from
``noc_rsp_i_word[18]`` into ``u_noc_port.u_rsp_in.spare_data[18]``, where the flow read +8.0 ps, and flat
timing reads +6.0 ps at FF against the floor of +6.1 ps. The swaps therefore work to 11 ps. A first try
at 11 ps for buffers too left five scan paths from a flop's QN straight to the next SI, with no cell to
swap, and went on to the buffer route, so it was stopped. Buffers now take only endpoints under 8 ps.
Run again from the same database with that stage, the top took 78 swaps (one moved back for setup) and
no buffer, and ``signoff run --only slack,clocks,electrical`` passed::

  setup/func/SS 0.013751 ns (at least 0), u_part_sw/lq_id[16] to u_xbar_req.bq_valid[1]$_SDFF_PP0_/D
  hold/func/FF  0.008041 ns (at least 0), eco_spare_c32_flop1/QN to g_fetch[4].u_fetch.u_nbr.spare_data[9]$_DFFE_PP_/SI

The top's hold at FF is then +8.0 ps at sign-off. Flat timing on the same build read +16.1 ps setup at
SS and still +6.0 ps hold at FF, so the flat hold floor is missed by 0.1 ps on a path that the top's
swaps do not reach. That is open.

``make views`` then wrote and checked the views of both levels on that build. Its read-back check
first failed on the partition, whose latest clock-tree path is now a table over the clock pin's slew,
which ``scripts/views_check.py`` read as a missing scalar (``FAIL clock tree through the views falls
from slow to typical to fast``). The check now compares every point of the table, and it passed. The
clock-tree paths of the views then passed against the gate-level design at every corner, for the first
time on a 1.1 top: the engine's latest ``clk`` path is 464.1 ps at SS, 366.6 ps at TT and 311.7 ps at
FF, within 0.09 ps of flat timing (release 1.0's view gave 144.0 ps at SS). The spare inventory passed at
both levels (``PASS 510 spares in 30 clusters, 64.2978 um2`` and ``PASS 578 spares in 34 clusters,
72.8708 um2``). The base-layer fingerprints, which a release run must repeat before they stand for 1.1:

============  ================================================================  =========================
level         SHA-256 of the base-layer list                                    placed instances
============  ================================================================  =========================
bfs_part      c9d7eb6b2d87dd6294a65e96124f3d2a8ce1ce58f32da28ac5028bcdc80dc6a8  77,404, as in r16
bfs_engine    ad27cc3e2cf933467c7afca523a1e37e6471ed4495dc960acb307f6af7907611  112,052 (33,919 logic,
                                                                                578 spare, 3,062 tap,
                                                                                49,542 decap, 23,698
                                                                                fill, 1,249 clock)
============  ================================================================  =========================

The picture ``r17_bfs_engine_final.png`` is the top of this build, with the decap in green and the spare
clusters marked. It was drawn before the swaps to 11 ps, which change no placement.

Not run or open
---------------

* Release 1.1 needs its run in one piece: ``make signoff`` from a clean checkout of the head of the
  flow, with ``--record``, then ``signoff run --release`` at both levels. r17 ran sign-off without
  ``--record``, so its figures are not in ``runs/signoff.csv``.
* The sign-off of the top with the 11 ps swaps ran only its slack, clocks and electrical groups, and
  flat timing ran in the functional mode at SS and FF and the shift mode at SS. The full sign-off and
  the own checks above are of the 8 ps stage, whose layout differs in 63 more RVT swaps.
* Flat hold at FF is +6.0 ps, 0.1 ps under release 1.0's +6.1 ps.
* The top's detailed route peaks within about 1% of the machine's memory in its stubborn-tiles pass.
* The hold buffer route is unproven on the top (tries 3 to 6), and no cause was found for the two pins
  without access point.
* The free-running and gated branches of the top's tree stand about 49 ps apart at the writeback and
  NoC registers. That is the cause of the hold that routing takes away, and it is not changed here.
