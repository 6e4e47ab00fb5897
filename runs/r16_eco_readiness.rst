ECO readiness, run r16
======================

Release 1.1 readies the engine for a metal-only change after tape-out and corrects the clock latency of
its timing views. Both levels now carry clusters of spare cells and fill their free rows with decap
ahead of detailed routing, and the views are to state the earliest and latest clock latency that the
routed trees have. The RTL, the outlines, the pins and the port budgets are those of release 1.0.

r16 is ``make signoff`` on a fresh clone of commit c373881, with ``build/`` a link to an empty folder
under ``/var/cache``, 8 threads for the partition and 10 for the top. The partition was built to GDS.
The top's detailed routing was killed by the kernel's out-of-memory handler after 58 minutes, so the
target stopped there, and neither the sign-off runs, the own checks, the views nor the release run
followed. Release 1.0 (r15, commit 84a4311) stays the signed-off release.

What changed in the flow
------------------------

* Spare cells: 30 clusters of 17 RVT cells in the partition and 34 at the top, placed after global
  placement among the placed logic and fixed at the first legalization, with their flops in the
  chains of their domain (``scripts/spare_cells.tcl``, ``flow/*/place.tcl``). The plan derives their
  number and spacing. At the top two sites fell in the NoC port's group and were dropped, and the two
  clusters nearest the ``fclk`` flops (9.1 and 15.0 um from their centre) carry ``fclk`` flops.
* Decap in every free site once global routing and its repairs are done (``flow/*/route.tcl``), and
  plain fill after routing. The top's hold buffer step lifts the decap, legalizes its buffers and puts
  back every decap that no buffer overlaps (``flow/bfs_engine/eco_hold.tcl``).
* A ``BUFx24`` beside the partition's clock pin (``flow/bfs_part/cts.tcl``). The tree builder had put its
  root 120 um from the pin, so the top drove that wire through a pin that the timing view gives one
  lumped load, and the engine's latest clock-tree path came out 1.1 ps apart from flat timing at SS.
* Repair margins: on the extracted partition, data cells of paths under 20 ps of setup move to SLVT,
  hold swaps that take a path under that margin are undone, and hold is repaired to 12 ps at global
  route (6 before). The top's setup swaps take paths under 10 ps (5 before) and its hold buffers
  endpoints under 8 ps (5 before).
* Views: the clock-tree paths of both levels are rewritten from ``report_clock_latency
  -include_internal_latency`` without derates, as tables over the clock pin's slew in the partition,
  and ``make views`` compares them with the gate-level design. It also writes each level's spare
  inventory and base-layer fingerprint.
* Flat timing names every driver without parasitics and fails on any that is not listed.

Two faults of the new steps were found on trial layouts before r16 and fixed ahead of it. Asking for a
port's direction on a timing path crashed OpenROAD, so the swap passes now pass over ports. Several
hold swaps on one path each kept the setup floor at their own pin and together took a clock-gate
enable to -0.8 ps at SS, so a swap that takes a path under the setup margin is now undone.

Partition
---------

The partition ran to GDS in 55 minutes. ``signoff run signoff/bfs_part.toml --only
slack,clocks,size,placement`` on its build gave::

  PASS  placement    4 of 4 items passed, 9 s
  PASS  size         2 of 2 items passed, 14 s
  PASS  slack        36 of 36 items passed, 57 s
  PASS  clocks       10 of 10 items passed, 183 s

  setup/func/SS        0.047365 ns, u_lane1.head_ret$_SDFFE_PP0P_/QN to u_lane1.g_slot[7].u_mask.u_clock_gate.u_icg/ENA
  output_setup/func/SS 0.025644 ns, u_lane1.u_lookup_skid.out_data[11]$_DFFE_PP_/QN to lq_id[28]
  hold/func/FF         0.008555 ns, bq_addr[15] to u_bank1.read_addr[7]$_DFF_P_/D

The other groups (bench, equivalence, DRC, LVS, power, IR drop and the rest) were not run on r16.

====================================  ===============  ===============
figure                                r15              r16
====================================  ===============  ===============
placed cells, with spares             26,999           27,916
placed cells, without spares          26,999           27,406
spare cells (clusters)                none             510 (30)
utilization, with spares              52.8%            53.4%
utilization, without spares           52.8%            53.1%
setup at SS                           +15.8 ps         +25.6 ps
hold at FF                            +8.0 ps          +8.6 ps
clock skew at SS                      33.2 ps          39.3 ps
mean register arrival at SS           296.0 ps         306.6 ps
decap                                 none             30,083 cells, 6,703.1 um2
====================================  ===============  ===============

Hold at FF keeps the floor of release 1.0 by 0.6 ps. Its worst path runs from an input port through
cells that are all RVT, so no threshold swap can slow it. The hold repair at global route reached
10.7 ps against its 12 ps margin, the extracted layout read 10.8 ps in the flow, and sign-off read
8.6 ps. The mean arrival rose by
10.6 ps because the clock pin's buffer is one more stage inside the partition, while the top drives
the pin's lighter load faster (275 against 289 ps at SS after the top's tree step).

The spare inventory passed on the routed partition (``PASS 510 spares in 30 clusters, 64.2978 um2``).
The channel clusters stand 5.5 to 5.8 um from the nearest SRAM pin. The base-layer fingerprint of the
routed partition is ``c9d7eb6b2d87dd6294a65e96124f3d2a8ce1ce58f32da28ac5028bcdc80dc6a8`` over 77,404
placed instances (25,395 logic, 510 spare, 2,652 tap, 30,083 decap, 16,747 fill, 6 macros and 2,011
clock cells, counted by ``scripts/base_fingerprint.tcl``). The picture ``r16_bfs_part_final.png`` shows
the decap in the free rows and the spare clusters among the logic.

The partition's views, written from its routed database by the make rules of ``make views``, passed the
clock-tree path check at every point of their tables and at every corner (largest difference 0.00 ps).
At the views' 40 ps input slew the latest register arrival is 337.5 ps at SS, 265.3 ps at TT and
224.2 ps at FF, and the earliest sink is an SRAM clock pin at 275.5 ps at SS.

Top
---

========================================  ===============  ===============
figure                                    r15              r16
========================================  ===============  ===============
spare cells (clusters)                    none             578 (34)
setup and hold after the tree             -1.8 / +10.0 ps  +1.3 / +10.0 ps
setup and hold after global route         +40.0 / +10.0    +18.6 / +9.4 ps
decap before detailed route               none             49,542 cells, 11,620.0 um2
detailed route memory, 10 threads         41,551 MB peak   killed at 46.7 GiB
========================================  ===============  ===============

The scan stitch put 1,298, 1,298, 1,298 and 1,295 flops into the spine's ``clk`` chains and 96 into the
``fclk`` chain, the four spare ``fclk`` flops among them. Detailed routing was down to 28 violations in
its ninth pass when its memory outgrew the machine. The router's own report last read 43,539 MB,
and the kernel killed it at 46.7 GiB resident, at 10 threads. Release 1.0 peaked at 41,551 MB on the
same step. The decap adds 49,542 instances to the top, which is the main change to what the router
holds, but we have not traced which part of its memory grew.

The same step was started again from the global-routed database at 8 threads. Its passes gave the same
violation counts as at 10 threads (21,368, 5,795, 5,269, then 28 before the first stubborn-tiles pass),
and that pass took 25 minutes, ended with 4 violations and peaked at 47,728 MB, against 48,327 MB of
memory on the machine. Fewer threads therefore barely changed the peak, which comes from the
stubborn-tiles pass and not from the number of workers. The route ended clean (0 violations) after
1 h 38 min. The extraction and setup swap stages then ran by hand on that database: setup at SS read
+1.5 ps on the extracted top and +13.8 ps after 33 cells of six paths moved to SLVT (release 1.0: +8.1
ps after its swaps), and hold at FF read +3.1 ps ahead of the hold buffers. These are the flow's own
figures, not sign-off's. The hold buffer, fill and GDS stages did not run, so the top has no final
database from r16.

Checks of the new steps on release 1.0's build
----------------------------------------------

The checks that release 1.1 adds were each seen to fail on release 1.0's build (r15) or on a copy of it.

* Clock-tree paths, on release 1.0's views with references from the r15 routed levels::

    FAIL bfs_engine slow clk max_clock_tree_path rise to rise (clk) at the SDC's input slew: view 143.97 ps, reference 440.22 ps latest at u_part_se/u_lane0.g_slot[0].u_mask.q[24]$_DFF_P_/CLK, difference -296.25 ps
    FAIL bfs_engine fast clk max_clock_tree_path rise to rise (clk) at the SDC's input slew: view 101.23 ps, reference 294.64 ps latest at u_part_se/u_front_a0.u_mem/clk, difference -193.42 ps
    FAIL clock-tree paths: 6 checks failed

  The engine's latest ``clk`` path failed at every corner, rise and fall. The partition's paths and
  the engine's ``fclk`` paths passed within 0.01 ps. Views rewritten from the same databases passed 35
  of 36 comparisons. The engine's latest falling path at SS stayed 1.16 ps apart, which the clock
  pin's buffer above answers.
* Flat timing, on r15's netlists with a top SPEF that lacks one net::

    SS: 1582365 cells, 13 drivers unannotated and 0 partly, 12 of them listed, 2555 dummy loads without a net
    FAIL output6099/Y (BUFx2_ASAP7_75t_L on net ef_cancel_id[128]) has no parasitics and is not listed in scripts/flat_unannotated.txt

  The unmodified r15 inputs passed with the 12 listed drivers, each an input port of the top that the
  design does not read (``ahb_htrans[0]``, ``noc_req_i_vertex`` bits 5:0 and 20:17,
  ``noc_rsp_i_tag[7]``). Their nets carry only the port's pin, with no wire in the database and no net
  in the SPEF.
* Spare inventory, on r15's final databases: ``FAIL no spare cells in bfs_part`` and the same for
  ``bfs_engine``. On a copy of r15's placed partition with three clusters added by hand it passed,
  and it failed on an output left on a net, a scan enable tied low, a spare moved onto an SRAM and a
  cluster without its ``XOR2``.
* Decap around the hold buffers, on a copy of r15's top before its hold step, filled with decap by the
  route step's commands and run through the hold step up to its routing: 4 hold buffers, 5 decap cells
  removed at their sites (1.11 um2) of 49,529, and ``check_placement`` clean.

Not run or open
---------------

* The top's hold buffer, fill and GDS stages, the sign-off runs at both levels, the own checks, the
  views and the release run were not run on r16. Release 1.1 needs a complete run,
  and first a top whose detailed routing fits the machine's memory. The stubborn-tiles pass is where
  the memory goes, at 8 threads as at 10.
* The engine's views were not checked against flat timing on a 1.1 layout.
* The partition's hold keeps its floor by 0.6 ps at FF, on an input path that no swap can slow.
* Slack on the SRAM paths rests on the SRAM's typical-only view and is an estimate.
