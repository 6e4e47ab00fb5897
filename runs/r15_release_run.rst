Release run, r15
================

The testbench changed after r14. It now checks the scan time of a level that starts with every vertex
visited, which the interface gives as nine cycles of CYCLES (section Scan time of the interface note),
and that check catches the one survivor left in the partition's mutant draw. Because the bench is an
input of sign-off, ``make signoff`` was run again in one piece on a fresh clone of commit 84a4311, with
``build/`` a link to an empty folder under ``/var/cache``, and the release run followed on the same
build. The thread counts are those that the Makefile pins for this target, 8 for the partition and 10
for the top.

Both levels passed their sign-off and every own check passed. The release run passed at both levels.
This run replaces r14 as release 1.0, whose release run was made on the earlier bench.

Time and repeatability
----------------------

==============================  ===============  ==========
step                            started          took
==============================  ===============  ==========
partition, synthesis to GDS     08:28            58 min
top, synthesis to GDS           09:26            14 min to the start of detailed route, then
                                                 route 85 min, ECO, hold and GDS stages 32 min
sign-off, partition then top    11:38            8 and 16 min
own checks, then views          12:02            26 and 6 min
whole target                    08:28            4 h 6 min
release run, both levels        12:34            9 and 16 min
==============================  ===============  ==========

The flow's inputs are the same as in r14, and so are its results. Every stage database of the
partition and of the top up to routing, and both final databases, have the same SHA-256 as r14's, and
the top's final database is still that of r13. The synthesized netlists differ from r14's only in the
source paths of their attributes, and the SPEF files only in their ``*DATE`` line. Of the views, every
Liberty, LEF, netlist, SDC and pin-order file is the same byte for byte as r14's, SPEF differs only in
its date line, and the GDS files have the same length. Their 1,050 (partition) and 1,410 (top)
differing bytes all lie in the library's and the structures' begin records, which carry the dates,
as a walk over the GDS records of both files showed. Both routed pictures are the committed files
byte for byte.
The sign-off timing reports are the same files as r14's, and ``runs/signoff.csv`` came out unchanged.

Sign-off
--------

``signoff run signoff/bfs_part.toml --record``::

  PASS  bench        15 of 15 items passed, 117 s
  PASS  gatesim      24 of 24 items passed, 402 s
  PASS  mutants      2 of 2 items passed, 485 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS bfs_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The partition's draw now catches 29 of 30 mutants and 18 of 20 in control logic. The three survivors
left are those argued in the design review (the head reload of a lane and the two INIT states that
cannot be reached). The full bit of word 203 (mutant 18) failed the ``ahb`` run::

  ERROR cycle 3515 (3515.370 ns): CYCLES reads 13 on a level with every vertex visited, expected 9

On the RTL and on both netlists of each level the same level read 9 cycles, and every bench run passed.

``signoff run signoff/bfs_engine.toml --record``, after the partition's run::

  PASS  bench        16 of 16 items passed, 118 s
  PASS  mutants      2 of 2 items passed, 758 s
  PASS  drc          3 of 3 items passed, 947 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS bfs_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The timing reports of both levels are the same files as r14's, so the worst paths are those listed in
:doc:`r14_closing_run` (top +8.0 ps setup at SS and +6.1 ps hold at FF, partition +15.8 and +8.0 ps).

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

Insertion and skew per copy are those of r14 (31.3 to 31.6 ps of skew in each copy at SS, the northeast
copy within 1.5 ps of the others). ``make views`` then passed its own comparison of the views (``PASS
views``).

Release run
-----------

``signoff run --release`` ran at both levels on the same build and checkout (partition first), with
the release bars applied and the figures compared with ``runs/signoff.csv``::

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
* The copies' clock pins are reached at 179.2 to 180.3 ps at SS, the SE copy 0.3 ps over the plan's
  180 ps share for the top. The 600 ps limit on insertion is met at 491.3 ps.
* The engine's Liberty views give a latest ``clk`` tree path shorter than the earliest, because
  ``write_timing_model`` leaves out the partition's own latency at the latest sink. The integration
  notes give the full figures and the derated ones from the clock report.
