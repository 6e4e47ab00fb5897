Cancel path and fabric reset mended, run r18
============================================

Two faults were found in the RTL of release 1.0, and one in the fallback of the top's hold stage.
All three change the top only, so they went into one new layout of the top on the 1.1 flow, with the
partition rebuilt unchanged. r18 rebuilt both levels from a clean clone into an empty build folder,
signed both off with ``--record``, and ran the own checks and the views.

The faults
----------

**A cancel outlived its search.** A cancel held at ``ef_cancel`` by a low ``ef_cancel_ready`` waited in
the spine's cancel buffer (``u_cancel`` of each fetch lane), which neither the level control's
``quiet`` input nor the lane's ``idle`` covered. LEVEL_DONE was set with the cancel still waiting, INIT
did not remove it, and a fetcher that took it during the next search cut that search's list of the
same vertex. The vertex was then not found on that level, and the closing beat's ID, which the
interface ignores, could be looked up as a neighbor. ``quiet`` now includes ``~|ef_cancel_valid``, so
LEVEL_DONE stays clear until the fetcher has taken every cancel, and the interface note gives the rule
that software writes INIT only while LEVEL_DONE is set.

**ERROR after a fabric reset alone.** The synchronizer that carries the ``clk`` domain's out-of-reset
level into ``fclk`` (``u_alive_sync``) was cleared by ``frst_n``, so after ``frst_n`` alone the slave saw
the engine as in reset for two more ``fclk`` cycles and answered transfers sampled at the third and
fourth edge with ERROR. That synchronizer now has no reset. The ``clk`` domain drives its input low
in its own reset, and the 12-cycle minimum of ``frst_n`` flushes both stages.

**The hold-buffer fallback dropped the clock nets' rules.** Its route took the non-default rule off
every net of the top, and the router takes up the whole top in that route, so a clock wire that it
ripped up came back at default width and spacing, and the database lost the rules. Every net now
keeps its rule. The fallback did not run in r17 or r18 (no endpoint was left for a buffer), so it
stays unproven, and r17's trials of it with the rules in place left clock spacing markers.

Bench
-----

Two bench runs were added, ``cancel_search`` (seed 13) and ``fabric_reset`` (seed 14). The bench takes
twelve runs at most, so they replace the engine's second seeds of ``lists`` and ``remote``, which the
partition's bench still runs. On the RTL before the mend, ``signoff run --only design,bench`` failed in
these two runs alone::

  cancel_search,seed=13
    ERROR cycle 519 (519.470 ns): STATUS reads 00000002, LEVEL_DONE while the cancel of 120000 waits at ef_cancel
    ERROR cycle 1013 (1013.500 ns): noc_req_o looks up 140000 for lane 0, the ignored ID of a closing beat
    ERROR cycle 1051 (1051.470 ns): level 1 gave 3 pairs, expected 4
  fabric_reset,seed=14
    ERROR cycle 640 (639.570 ns): read of STATUS sampled at fclk edge 3 after frst_n rose got ERROR
    ERROR cycle 718 (717.570 ns): read of STATUS sampled at fclk edge 4 after frst_n rose got ERROR

On the mended RTL every run passed. The CI groups on a clean clone (lock, design, bench, coverage and
mutants at both levels, and the placement flow) passed in 10 min 47 s. Coverage is 99.5% of lines and
99.5% of branches on the engine's runs, the engine's draw caught 30 of 30 mutants and 20 of 20 in
control logic (3 more were equivalent), and the partition's draw is unchanged at 29 of 30 and 18 of 20,
with the three survivors of the design review. The new cancel term was drawn as a mutant
(``cancel_quiet`` inverted) and ``cancel_search`` caught it.

The run
-------

r18 ran the stages of ``make signoff`` by hand, in its order, on a fresh clone with ``build/`` a link to
an empty folder under ``/var/cache``, at the thread counts that the Makefile pins (8 for the partition,
10 for the top, 8 for the top's detailed route). The partition was built by ``make gds-part
abstract-part image-part-final`` at commit 268c751, whose partition inputs (RTL, constraints and
scripts) are those of the head, so the later commits left its stages up to date. The top, the sign-off
of both levels with ``--record``, the own checks and the views ran at the commits named below, in the
same build. No release run was made.

==============================  ======  ==================================================================
step                            took    outcome
==============================  ======  ==================================================================
partition, synthesis to GDS     86 min  base-layer fingerprint ``c9d7eb6b...c6a8``, r16's, so the partition
                                        repeats exactly
top to its detailed route       18 min  global route +23.7 ps setup, +10.0 ps hold (flow figures)
top detailed route              90 min  0 violations after 21 stubborn-tiles passes, router's peak 36,504
                                        MB (r16: 47,728 MB)
top hold stage (b37ff61)        3 min   failed: 3 endpoints under 8 ps after 72 swaps, then DPL-0036 on
                                        one of three hold buffers
top hold stage (0973edd)        3 min   76 swaps, no endpoint under 5 ps, +6.7 ps hold at FF
top sign-off, flat timing       15 min  top SIGNOFF PASS at +10.4 ps setup, flat func SS setup -2.4 ps
top setup swaps to 20 ps        7 min   212 cells to SLVT, +20.1 ps setup, then hold, fill and GDS again
(2f35a63)
sign-off of both levels         8 and   SIGNOFF PASS at both levels
                                13 min
own checks, views               about   every own check passed; the views passed but for the top's spare
                                30 min  inventory
==============================  ======  ==================================================================

The first hold stage found three endpoints that no swap could reach: ``noc_req_i_tag[6]`` through its
RVT port buffer into ``u_noc_port.rq_tag[6]`` (+1.3 ps at FF) and two scan paths from an RVT flop's QN
straight into an SI (+5.6 and +5.1 ps). Its buffer fallback then stopped in detailed placement::

  [INFO DPL-0034] Detailed placement failed on the following 1 instances:
  [INFO DPL-0035]  hold_eco_010161
  [ERROR DPL-0036] Detailed placement failed.

Moving the capturing register itself to RVT shortens its hold requirement. On that database the three
endpoints went to +6.7, +8.6 and +8.2 ps, with setup through the flops' outputs still over 140 ps at SS.
The swaps now take the capturing register where no cell of the path is eligible, and buffers take only
what stays under 5 ps. With that stage the top passed sign-off, but flat timing failed on one input
path that the top's own timing read at +10.4 ps, just over the 10 ps margin of the setup swaps::

  FAIL func  SS setup WNS     -2.4 ps TNS       -2.4 ps

  Startpoint: noc_rsp_i_valid (input port clocked by clk)
  Endpoint: u_noc_port.u_rsp_in.spare_data[48]$_DFFE_PP_
   493.9 ^ u_part_ne/u_bank1.g_row[0].u_full.q[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   550.0 1043.9 v input external delay
   140.7 1214.7 v _43475_/Y (AND3x4_ASAP7_75t_SL)
          -2.4   slack (VIOLATED)

Flat timing launches that input from a clock arrival of 493.9 ps at SS, 19.4 ps later than the top's
own timing does (474.5 ps), since its port budget counts from the clock arrival over the registers of
both levels. The setup swaps after extraction now work to 20 ps, and the later stages ran again from
the extracted database.

Sign-off and checks
-------------------

``signoff run signoff/bfs_part.toml --record`` (the partition, unchanged, was signed off twice in the
run, since the first record was lost from the working copy when the top was restarted; both runs gave
the same verdict and figures)::

  PASS  gatesim      24 of 24 items passed, 479 s
  PASS  mutants      2 of 2 items passed, 498 s
  SIGNOFF PASS bfs_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/bfs_engine.toml --record``::

  PASS  slack        30 of 30 items passed
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS bfs_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

  setup/func/SS 0.020061 ns (at least 0), u_part_nw/lq_id[16] to u_xbar_req.bq_valid[2]$_SDFF_PP0_/D
  hold/func/FF  0.005008 ns (at least 0), noc_req_i_tag[6] to u_noc_port.rq_tag[6]$_DFF_P_/D
  slew/func/SS  0 pins over; worst _29054_/Y 0.3195 ns (at most 0.32)

``make checks`` passed every own check::

  PASS SS insertion 518.9 ps (at most 600), skew 59.0 ps (at most 100)
  PASS func  SS setup WNS      9.6 ps TNS        0.0 ps
  PASS func  FF hold  WNS      8.2 ps TNS        0.0 ps
  PASS slvt all               9.9% of 147412 cells (at most 35%), LVT 50112, RVT 82667, SLVT 14633, unknown 0
  PASS no control output unknown in 200 clk cycles from the end of the minimum resets

``make views`` wrote every view of both levels and passed its read-back and clock-tree checks (the
engine's latest ``clk`` path within 0.09 ps of flat timing at SS). The spare inventory passed on the
partition (``PASS 510 spares in 30 clusters``) and failed on the top::

  FAIL eco_spare_c33_flop1 is a SDFHx3_ASAP7_75t_R, not a SDFHx1 of the kit

The flop is already an SDFHx3 in the placed database. The placement stage adds the spares, stitches
them into the chains and then runs ``repair_design`` before it fixes them, and that repair upsized the
flop whose QN drives the next scan input. Marking every spare don't-touch when it is created was tried
on a copy of this build and stopped placement at both levels (``ODB-0369 Attempt to connect iterm of
dont_touch instance eco_spare_c0_tie0``), because the tie and scan connections are made after that.
Marking them just before that first repair stopped the top's placement with ``RSZ-3006 Failed to
insert buffer before loads for net scan_en``, since the spares' scan-enable pins are among its loads.
Neither trial is in the flow. The miss stands in ``signoff/pending``.

Base-layer fingerprints of this build:

============  ================================================================  ======================
level         SHA-256 of the base-layer list                                    placed instances
============  ================================================================  ======================
bfs_part      c9d7eb6b2d87dd6294a65e96124f3d2a8ce1ce58f32da28ac5028bcdc80dc6a8  77,404, as in r16
bfs_engine    15a24855d19b4249dffd225e105904138c4b22a64d67b71bfaa95ed105a391c1  111,646 (33,931 logic,
                                                                                578 spare, 3,062 tap,
                                                                                49,203 decap, 23,629
                                                                                fill, 1,239 clock)
============  ================================================================  ======================

Before and after
----------------

====================================  =====================  =====================  =====================
figure                                r15 (release 1.0)      r17                    r18
====================================  =====================  =====================  =====================
partition setup at SS, hold at FF     +15.8 ps, +8.0 ps      +25.6 ps, +8.6 ps      +25.6 ps, +8.6 ps
top setup at SS, hold at FF           +8.0 ps, +6.1 ps       +13.8 ps, +5.3 ps      +20.1 ps, +5.0 ps
flat setup at SS, hold at FF (func)   +12.5 ps, +6.1 ps      +16.5 ps, +6.0 ps      +9.6 ps, +8.2 ps
top worst signal slew at SS           304.5 ps               not recorded           319.5 ps (limit 320)
top clock slew, port skew             48.2 ps, 24.7 ps       57.5 ps, not recorded  44.7 ps, 13.0 ps
placed cells, partition               26,999                 27,916                 27,916
placed cells, top's own               35,023                 35,746                 35,748
insertion across the hierarchy        491.3 / 378.0 / 319.0  516.3 / 400.4 / 336.9  518.9 / 402.5 / 338.7
(SS / TT / FF)
skew across the hierarchy             56.0 / 51.6 / 52.4     58.1 / 57.5 / 58.8     59.0 / 54.1 / 53.0
IR drop, top VDD / VSS                1.88% / 1.95%          1.89% / 1.97%          1.89% / 1.97%
power, engine at TT                   176.9 mW               178.5 mW               178.4 mW
decap at the top                      none                   49,542 cells           49,203 cells,
                                                                                    11,594.1 um2
SLVT share, all levels                10.5%                  10.4%                  9.9%
====================================  =====================  =====================  =====================

IR drop, power and slack on SRAM paths rest on the SRAM's typical-only view and are estimates. Flat
setup at SS is lowest on the same NoC input (``noc_rsp_i_valid`` into ``spare_data[36]``, +9.6 ps),
which the top's own timing reads at about +20 ps, and the top's hold at FF is 1.1 ps under release
1.0's.

Not run or open
---------------

* No release run (``signoff run --release``) was made of this build.
* The top's spare inventory fails on one resized spare flop, as above.
* The hold buffer fallback has not completed on any top: its placement failed here, and its route
  left clock spacing markers in r17.
* The clock arrival at the partitions' clock pins was not measured.
* The bench checks the slot field of ``noc_req_o`` tags against 12 where the design has 8 slots.
