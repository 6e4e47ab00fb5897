Integration notes
=================

These notes are for chip integration. The engine is one hard macro, ``bfs_engine``, built from four
placements of the hardened partition ``bfs_part`` around a spine. Ports and their behaviour are
specified in :doc:`interface`, and the floorplan and budgets in :doc:`plan`. The engine is signed off
on the release run r15, ``make signoff`` in one piece from a clean checkout, which gave SIGNOFF PASS at
both levels, passed every own check (``make checks``) and wrote the views (``make views``). Its stages
repeated the partition's run r11 and the top's run r13, with the same databases, so the figures below,
quoted from those runs, are the figures of r15 (records in ``runs/``).

The head of the repository mends two faults of release 1.0's RTL at the top (a cancel that outlived
its search, and ERROR after a fabric reset alone) and builds both levels on the 1.1 flow, which adds
spare cells and decap and corrects the clock-tree paths of the timing views. Its run r18 gave SIGNOFF
PASS at both levels and passed the own checks, and its views passed their checks except the top's
spare inventory, with one spare flop resized (``runs/r18_cancel_reset.rst``). It has no release run
yet. The sections on spare cells and decap and the view files that ``make views`` adds describe that
flow, and every other figure here is release 1.0's.

Outline and orientations
------------------------

==========================  ==========================================================================
item                        value
==========================  ==========================================================================
engine die                  295.488 x 309.960 um (91,589 um2), origin at its SW corner
partition die               122.688 x 149.040 um (18,285 um2), core 120.960 x 144.720 um
channels                    11.88 um between the northern and southern copies, a 50.112 um spine
                            between the western and eastern copies
routing layers              partition M1 to M6; top signals M1 to M7, only M7 over the copies;
                            M8 and M9 carry power only
==========================  ==========================================================================

==========  ===========  ================  ================  ==================  ===============
copy        orientation  SW corner, um     pin edge          signal pins, y um   clock pin, um
==========  ===========  ================  ================  ==================  ===============
u_part_sw   R0           0, 0              east, x 122.688   91.164 to 147.996   122.568 147.996
u_part_nw   MX           0, 160.920        east, x 122.688   161.964 to 218.796  122.568 161.964
u_part_se   MY           172.800, 0        west, x 172.800   91.164 to 147.996   172.920 147.996
u_part_ne   R180         172.800, 160.920  west, x 172.800   161.964 to 218.796  172.920 161.964
==========  ===========  ================  ================  ==================  ===============

Every copy faces the spine with its pin edge, and every clock pin lies about 26 um from the die centre.
A point (x, y) of the partition in R0 lands at (X + x, Y + y) in R0, (X + x, Y + 149.040 - y) in MX,
(X + 122.688 - x, Y + y) in MY and (X + 122.688 - x, Y + 149.040 - y) in R180, where (X, Y) is the
copy's SW corner above. MX and R180 turn the edge upside down and so reverse the order along it: the pin of
order n in the partition's pin file is the (586 - n)-th from the south on the NW and NE copies. The
GDS places the copies as ``r0``, ``m0``, ``m90`` and ``r180`` in KLayout's notation.

Pins
----

=========  ===========================================  ====  ======  =======================
edge       interface                                    pins  layers  span along the edge, um
=========  ===========================================  ====  ======  =======================
north      edge fetcher, 8 lanes                        560   M5, M7  x 123.216 to 172.284
east       NoC, in the eastern channel                  210   M4, M6  y 149.148 to 160.764
south      ``fclk``, AHB, resets, writeback, scan       199   M5      x 123.324 to 172.188
south      ``clk``, at the SW corner                    1     M7      x 2.064
partition  every signal and clock pin, east edge in R0  585   M4      y 91.164 to 147.996
=========  ===========================================  ====  ======  =======================

The top's pins of one edge sit on every second track of each layer named, with the layers' slots
merged by position, so the pins of a group mix both layers. The partition's pins are on M4 at
two-track spacing (0.096 um), ``clk`` 1.04 um below the north end, one empty slot between groups.
Supplies are VDD and VSS on M9 at the top (27 straps each) and on M6 in the partition (29 straps each).

The tables below give the order in which the pins stand, grouped by interface. ``make views`` writes
the order of every pin, with its layer and position, to ``bfs_part_pins.txt`` and
``bfs_engine_pins.txt`` (``scripts/pin_order.tcl`` on the routed database), and these groups to
``*_pin_groups.txt`` (``scripts/pin_groups.py``). Orders count from the west end of a north or south
edge and from the south end of an east or west edge, and positions are pin centres in um. A bus is
written with its bits in the order they stand, first bit nearest the start of the edge: ``[0:20]``
rises along the edge, ``[20:0]`` falls.

North edge of bfs_engine, the fetcher ports. Each lane takes its three channels in the order vtx,
nbr, cancel, each channel its valid, ready (and ``last``) and then its ID from the low bit to the high
bit; lane ``n`` owns bits ``[21n+20:21n]``.

====  ====================================================================================  ==========  ==================  ======
lane  pins, west to east                                                                    order       x, um               layers
====  ====================================================================================  ==========  ==================  ======
0     ``ef_vtx_valid[0]``, ``ef_vtx_ready[0]``, ``ef_vtx_id[0:20]``                         1 to 23     123.216 to 125.148  M5/M7
0     ``ef_nbr_valid[0]``, ``ef_nbr_ready[0]``, ``ef_nbr_last[0]``, ``ef_nbr_id[0:20]``     24 to 47    125.244 to 127.260  M5/M7
0     ``ef_cancel_valid[0]``, ``ef_cancel_ready[0]``, ``ef_cancel_id[0:20]``                48 to 70    127.356 to 129.276  M5/M7
1     ``ef_vtx_valid[1]``, ``ef_vtx_ready[1]``, ``ef_vtx_id[21:41]``                        71 to 93    129.360 to 131.292  M5/M7
1     ``ef_nbr_valid[1]``, ``ef_nbr_ready[1]``, ``ef_nbr_last[1]``, ``ef_nbr_id[21:41]``    94 to 117   131.388 to 133.404  M5/M7
1     ``ef_cancel_valid[1]``, ``ef_cancel_ready[1]``, ``ef_cancel_id[21:41]``               118 to 140  133.500 to 135.420  M5/M7
2     ``ef_vtx_valid[2]``, ``ef_vtx_ready[2]``, ``ef_vtx_id[42:62]``                        141 to 163  135.504 to 137.436  M5/M7
2     ``ef_nbr_valid[2]``, ``ef_nbr_ready[2]``, ``ef_nbr_last[2]``, ``ef_nbr_id[42:62]``    164 to 187  137.532 to 139.548  M5/M7
2     ``ef_cancel_valid[2]``, ``ef_cancel_ready[2]``, ``ef_cancel_id[42:62]``               188 to 210  139.644 to 141.564  M5/M7
3     ``ef_vtx_valid[3]``, ``ef_vtx_ready[3]``, ``ef_vtx_id[63:83]``                        211 to 233  141.648 to 143.580  M5/M7
3     ``ef_nbr_valid[3]``, ``ef_nbr_ready[3]``, ``ef_nbr_last[3]``, ``ef_nbr_id[63:83]``    234 to 257  143.676 to 145.692  M5/M7
3     ``ef_cancel_valid[3]``, ``ef_cancel_ready[3]``, ``ef_cancel_id[63:83]``               258 to 280  145.788 to 147.708  M5/M7
4     ``ef_vtx_valid[4]``, ``ef_vtx_ready[4]``, ``ef_vtx_id[84:104]``                       281 to 303  147.792 to 149.724  M5/M7
4     ``ef_nbr_valid[4]``, ``ef_nbr_ready[4]``, ``ef_nbr_last[4]``, ``ef_nbr_id[84:104]``   304 to 327  149.820 to 151.836  M5/M7
4     ``ef_cancel_valid[4]``, ``ef_cancel_ready[4]``, ``ef_cancel_id[84:104]``              328 to 350  151.932 to 153.852  M5/M7
5     ``ef_vtx_valid[5]``, ``ef_vtx_ready[5]``, ``ef_vtx_id[105:125]``                      351 to 373  153.936 to 155.868  M5/M7
5     ``ef_nbr_valid[5]``, ``ef_nbr_ready[5]``, ``ef_nbr_last[5]``, ``ef_nbr_id[105:125]``  374 to 397  155.964 to 157.980  M5/M7
5     ``ef_cancel_valid[5]``, ``ef_cancel_ready[5]``, ``ef_cancel_id[105:125]``             398 to 420  158.076 to 159.996  M5/M7
6     ``ef_vtx_valid[6]``, ``ef_vtx_ready[6]``, ``ef_vtx_id[126:146]``                      421 to 443  160.080 to 162.012  M5/M7
6     ``ef_nbr_valid[6]``, ``ef_nbr_ready[6]``, ``ef_nbr_last[6]``, ``ef_nbr_id[126:146]``  444 to 467  162.108 to 164.124  M5/M7
6     ``ef_cancel_valid[6]``, ``ef_cancel_ready[6]``, ``ef_cancel_id[126:146]``             468 to 490  164.220 to 166.140  M5/M7
7     ``ef_vtx_valid[7]``, ``ef_vtx_ready[7]``, ``ef_vtx_id[147:167]``                      491 to 513  166.224 to 168.156  M5/M7
7     ``ef_nbr_valid[7]``, ``ef_nbr_ready[7]``, ``ef_nbr_last[7]``, ``ef_nbr_id[147:167]``  514 to 537  168.252 to 170.268  M5/M7
7     ``ef_cancel_valid[7]``, ``ef_cancel_ready[7]``, ``ef_cancel_id[147:167]``             538 to 560  170.364 to 172.284  M5/M7
====  ====================================================================================  ==========  ==================  ======

East edge of bfs_engine, the NoC ports, from the south. The four channels stand in the order shown,
valid and ready first.

==========================  ======  ==========  ==================  ======
pins                        dir     order       y, um               layers
==========================  ======  ==========  ==================  ======
``noc_req_o_valid``         output  1           149.148             M4
``noc_req_o_ready``         input   2           149.200             M6
``noc_req_o_tag[0:7]``      output  3 to 10     149.244 to 149.628  M4/M6
``noc_req_o_vertex[0:20]``  output  11 to 31    149.712 to 150.780  M4/M6
``noc_rsp_i_valid``         input   32          150.864             M6
``noc_rsp_i_ready``         output  33          150.876             M4
``noc_rsp_i_tag[0:7]``      input   34 to 41    150.972 to 151.376  M4/M6
``noc_rsp_i_word[0:63]``    input   42 to 105   151.452 to 154.908  M4/M6
``noc_req_i_valid``         input   106         155.004             M4
``noc_req_i_ready``         output  107         155.088             M6
``noc_req_i_tag[0:7]``      input   108 to 115  155.100 to 155.484  M4/M6
``noc_req_i_vertex[0:20]``  input   116 to 136  155.580 to 156.636  M4/M6
``noc_rsp_o_valid``         output  137         156.732             M4
``noc_rsp_o_ready``         input   138         156.752             M6
``noc_rsp_o_tag[0:7]``      output  139 to 146  156.828 to 157.212  M4/M6
``noc_rsp_o_word[0:63]``    output  147 to 210  157.264 to 160.764  M4/M6
==========================  ======  ==========  ==================  ======

South edge of bfs_engine, from the west.

============================================  ======  ==========  ==================  ======
pins                                          dir     order       x, um               layers
============================================  ======  ==========  ==================  ======
``clk``                                       input   1           2.064               M7
``fclk``                                      input   2           123.324             M5
``frst_n``                                    input   3           123.516             M5
``ahb_hsel``                                  input   4           123.804             M5
``ahb_htrans[0:1]``                           input   5 to 6      124.092 to 124.284  M5
``ahb_hwrite``                                input   7           124.572             M5
``ahb_hsize[0:2]``                            input   8 to 10     124.764 to 125.244  M5
``ahb_hready``                                input   11          125.532             M5
``ahb_haddr[0:11]``                           input   12 to 23    125.820 to 128.508  M5
``ahb_hwdata[0:31]``                          input   24 to 55    128.700 to 136.380  M5
``ahb_hreadyout``                             output  56          136.668             M5
``ahb_hresp``                                 output  57          136.860             M5
``ahb_hrdata[0:31]``                          output  58 to 89    137.148 to 144.828  M5
``rst_n``                                     input   90          145.020             M5
``wb_credit``                                 input   91          145.308             M5
``wb_valid``                                  output  92          145.500             M5
``wb_data[0:63]``                             output  93 to 156   145.788 to 161.340  M5
``scan_en``                                   input   157         161.628             M5
``test_mode``                                 input   158         161.820             M5
``scan_in[k]``, ``scan_out[k]``, k = 0 to 20  both    159 to 200  162.108 to 172.188  M5
============================================  ======  ==========  ==================  ======

East edge of bfs_part in R0, from the south end (order 1) to the north end (585). Lane ``k`` owns
bits ``[21k+20:21k]`` of each 42-bit ID bus, ``[15k+14:15k]`` of each 30-bit offset bus,
``[64k+63:64k]`` of ``lr_word`` and ``br_word``, ``[8k+7:8k]`` of the bank address pair ``bq_addr``
and ``[4k+3:4k]`` of the slot buses. On the NW and NE copies the same table reads from north to south.

========================  ======  ==========  ==================
pins                      dir     order       y, um
========================  ======  ==========  ==================
``scan_out[3:0]``         output  1 to 4      91.164 to 91.452
``scan_in[3:0]``          input   5 to 8      91.548 to 91.836
``test_mode``             input   9           91.932
``scan_en``               input   10          92.028
``rst_n``                 input   11          92.124
``pc_test[1:0]``          output  12 to 13    92.316 to 92.412
``pc_lookup[1:0]``        output  14 to 15    92.508 to 92.604
``lc_root_valid``         input   16          92.796
``lc_root[14:0]``         input   17 to 31    92.892 to 94.236
``lc_parity``             input   32          94.332
``lc_limit[15:0]``        input   33 to 48    94.428 to 95.868
``lc_level``              input   49          95.964
``lc_init``               input   50          96.060
``lc_idle``               output  51          96.156
``lc_busy``               output  52          96.252
``pw_vertex[29:0]``       output  53 to 82    96.444 to 99.228
``pw_valid[1:0]``         output  83 to 84    99.324 to 99.420
``pw_ready[1:0]``         input   85 to 86    99.516 to 99.612
``pw_parent[41:0]``       output  87 to 128   99.708 to 103.644
``ef_cancel_valid[1:0]``  output  129 to 130  103.836 to 103.932
``ef_cancel_ready[1:0]``  input   131 to 132  104.028 to 104.124
``ef_cancel_id[29:0]``    output  133 to 162  104.220 to 107.004
``ef_nbr_valid[1:0]``     input   163 to 164  107.100 to 107.196
``ef_nbr_ready[1:0]``     output  165 to 166  107.292 to 107.388
``ef_nbr_last[1:0]``      input   167 to 168  107.484 to 107.580
``ef_nbr_id[41:0]``       input   169 to 210  107.676 to 111.612
``ef_vtx_valid[1:0]``     output  211 to 212  111.708 to 111.804
``ef_vtx_ready[1:0]``     input   213 to 214  111.900 to 111.996
``ef_vtx_id[29:0]``       output  215 to 244  112.092 to 114.876
``br_word[127:0]``        output  245 to 372  115.068 to 127.260
``bq_valid[1:0]``         input   373 to 374  127.356 to 127.452
``bq_parity[1:0]``        input   375 to 376  127.548 to 127.644
``bq_addr[15:0]``         input   377 to 392  127.740 to 129.180
``lr_word[127:0]``        input   393 to 520  129.276 to 141.468
``lr_valid[1:0]``         input   521 to 522  141.564 to 141.660
``lr_slot[7:0]``          input   523 to 530  141.756 to 142.428
``lq_valid[1:0]``         output  531 to 532  142.524 to 142.620
``lq_slot[7:0]``          output  533 to 540  142.716 to 143.388
``lq_ready[1:0]``         input   541 to 542  143.484 to 143.580
``lq_id[41:0]``           output  543 to 584  143.676 to 147.612
``clk``                   input   585         147.996
========================  ======  ==========  ==================

Clocks
------

``clk`` runs at 1.0 GHz and ``fclk`` at 500 MHz, asynchronous to each other, and both at 100 MHz in
scan shift. ``clk`` enters on M7 at the west end of the south edge, where its trunk rises over the SW
copy to the western channel and branches at the die centre to the four partition clock pins and the
spine. ``fclk`` enters on M5 at the west end of the spine's south edge and clocks only the AHB slave
and its half of the register crossing, the one crossing in the engine (bounded to one ``clk`` period
both ways, no hold check).

Clock at the partition pins at SS and FF from the r13 finish report (``flow/bfs_engine/finish.tcl``),
and insertion and skew at SS, TT and FF from the own check of r13 (``make check-insertion``), each as
the mean of early and late arrival at every register of the copy. Skew is the spread of those means
inside the copy, or across the whole hierarchy in the last row.

==========  ==============  =========================================  ======================
copy        at the pin, ps  insertion to its registers, ps             skew, ps
            SS / FF         SS / TT / FF                               SS / TT / FF
==========  ==============  =========================================  ======================
u_part_sw   179.3 / 115.0   422.3-453.6 / 322.3-351.7 / 267.8-297.8    31.4 / 29.4 / 30.0
u_part_nw   179.2 / 114.8   421.9-453.2 / 322.0-351.3 / 267.4-297.4    31.3 / 29.3 / 30.0
u_part_se   180.3 / 115.9   423.7-455.3 / 323.5-353.1 / 268.8-299.0    31.6 / 29.6 / 30.2
u_part_ne   179.5 / 115.4   422.7-454.1 / 322.8-352.3 / 268.2-298.3    31.5 / 29.5 / 30.1
spine       -               399.4-448.8 / 301.4-339.9 / 246.6-280.6    49.5 / 38.4 / 34.0
hierarchy   -               399.4-455.3 / 301.4-353.1 / 246.6-299.0    56.0 / 51.6 / 52.4
==========  ==============  =========================================  ======================

At every corner the earliest sink of the hierarchy is a spine register and the latest is in the SE
copy, and the skew across the hierarchy meets its 100 ps limit. Of the 600 ps limit on insertion, the
plan gives the top 180 ps to the partition pins (179.2 to 180.3 ps at SS, the SE copy 0.3 ps over its
share) and the partition 380 ps from its pin (296.0 ps mean at SS, 33.2 ps skew, r11). The latest
sink is at 491.3 ps at SS (r13). The mean arrival at the spine's registers, from which the top's
budgets count, is 424.0 ps at SS for ``clk`` and 65.1 ps for ``fclk`` (the SDC views of r13).

The Liberty views carry clock-tree paths as ``write_timing_model`` gives them, earliest to latest:
``bfs_part`` 244.2 to 295.2 ps at SS, 187.3 to 228.2 ps at TT and 155.4 to 193.3 ps at FF, and
``bfs_engine`` on ``fclk`` 58.2 to 65.8, 44.8 to 51.4 and 36.6 to 42.7 ps. On ``clk`` the engine's
views give 363.3, 280.6 and 232.6 ps as the earliest path but only 144.0, 116.8 and 101.2 ps as the
latest, which is less than the arrival at the partition pins.

We traced this on the routed top with the views' SDC and the partition's view of each corner.
``write_timing_model`` times the clock tree without the OCV derates. Under the same settings
``report_clock_latency -include_internal_latency`` finds the earliest sink at a spine register and the
latest at the SE copy's clock pin, where the network latency is followed by the copy's own latest path
from its view. The engine's view keeps the network part of that sink alone and leaves out the copy's
own latency.

======  ================  ===============================  =============  ===================
corner  earliest, ps      latest sink, network, ps         inside, ps     latest in all, ps
======  ================  ===============================  =============  ===================
SS      363.3             144.0 (``u_part_se/clk``)        295.2          439.1
TT      280.6             116.8                            228.2          345.0
FF      232.6             101.2                            193.3          294.5
======  ================  ===============================  =============  ===================

These are rising-edge figures without derates, read with ``report_clock_latency`` on the r13 database
(the same file as r14's and r15's). The views are left as the tool writes them. An integrator who
times the engine from its view should add the partition view's latest clock-tree path to the engine
view's latest one, or take the derated figures of the table above. Neither
view gives the latest register arrival of the routed trees (316.4 ps at SS in the partition, 491.3 ps
in the engine).

Resets and modes
----------------

Each reset pin passes a two-flop synchronizer in its own domain, and every register then resets
synchronously. ``test_mode`` holds both synchronized resets inactive.

==========  ==================  ==================================================================
reset       minimum length      notes
==========  ==================  ==================================================================
``rst_n``   16 ``clk`` cycles   engine reset, low active, asynchronous at the pin; asserted
                                together with the rest of the BFS fabric, as the interface note
                                requires. Bounded to 1000 ps to its synchronizer, no hold check.
``frst_n``  12 ``fclk`` cycles  fabric reset of the AHB slave and the ``fclk`` half of the
                                crossing. Bounded to 2000 ps, no hold check.
``rst_n``   -                   at a partition: the spine's synchronized reset, synchronous to
(bfs_part)                      ``clk``, with a 550 ps input budget
==========  ==================  ==================================================================

The functional mode holds ``scan_en`` and ``test_mode`` low, and scan shift holds both high.

Scan chains
-----------

Every flop is a scan flop, and each clock domain keeps its own chains, so no lockup latch is needed.
Lengths are those of the scan-shift check of r13 (``make check-scan``), which shifted 64 bits through
every chain.

=====================  ========================================  ======  =======================
ports                  chain                                     clock   length, flops
=====================  ========================================  ======  =======================
``scan_in[3:0]``       partition ``u_part_sw``, its chains 3:0   clk     1726, 1726, 1726, 1723
``scan_in[7:4]``       ``u_part_nw``                             clk     the same
``scan_in[11:8]``      ``u_part_se``                             clk     the same
``scan_in[15:12]``     ``u_part_ne``                             clk     the same
``scan_in[19:16]``     the spine's ``clk`` chains                clk     1282, 1282, 1282, 1279
``scan_in[20]``        the spine's ``fclk`` chain                fclk    92
=====================  ========================================  ======  =======================

``scan_out[k]`` ends the chain that ``scan_in[k]`` starts. At the top the pairs stand side by side on
the south edge, ``scan_in[k]`` west of ``scan_out[k]``; in the partition, ``scan_in[3:0]`` and
``scan_out[3:0]`` are the southernmost pins of its edge in R0. The scan ports are budgeted 450 ps at
the top (chain 20 on ``fclk``), and 550 ps in and 500 ps out at the partition.

Power
-----

===============================  =====================================================================
item                             value
===============================  =====================================================================
partition supply pins            VDD and VSS on M6, 29 straps each; no M7 inside the partition
top grid                         M7 to M9, with M8 and M9 for power only; VDD and VSS pins on M9,
                                 27 straps each
bumps                            16 um pads on a 50 um pitch per rail, 42 for VDD and 42 for VSS, in
                                 rows over the SRAM columns and the spine; 240 VDD and 264 VSS feed
                                 points on the M9 straps (``[power]`` in ``signoff/bfs_engine.toml``)
static IR-drop limit             3%, split 0.6% inside the partition and 2.4% at the top, counting
                                 3 mW per SRAM
IR drop                          0.32% in the partition (r11), and 1.88% on VDD and 1.95% on VSS at
                                 the top (r13), estimates
partition power                  41.6 mW on the workload (r11), estimate
engine power                     176.9 mW on the workload at TT (r13), estimate
===============================  =====================================================================

The SRAM columns draw about 2.5 W/mm2 against about 1.6 W/mm2 for the die, which is why a row of bumps
stands over each column.

Spare cells and decap
---------------------

Both levels carry clusters of spare cells for a change after tape-out that leaves the base layers as
they are. Every cluster holds the same 17 RVT cells, named ``eco_spare_c<N>_<role>``.

=============  ======================  ======================================================
role           cell                    connection
=============  ======================  ======================================================
flop0, flop1   ``SDFHx1``              CLK on the domain's clock tree, SE on ``scan_en``, SI
                                       and QN in a chain of that domain, D tied low
hold0, hold1   ``HB4xp67``             input tied low, output open
inv1, inv4     ``INVx1``, ``INVx4``    the same
buf2, buf4     ``BUFx2``, ``BUFx4``    the same
nand2, nor2,   ``NAND2x1``,            the same
and2, or2,     ``NOR2x1``, ``AND2x2``,
xor2, aoi22,   ``OR2x2``, ``XOR2x1``,
oai22          ``AOI22x1``,
               ``OAI22x1``
tie0, tie1     ``TIELOx1``             drive the inputs above, 14 and 12 loads
=============  ======================  ======================================================

============  ========  ======  ===========  ==========================================
level         clusters  cells   area, um2    spare flops
============  ========  ======  ===========  ==========================================
bfs_part      30        510     64.3         60 on ``clk``, in the four chains
bfs_engine    34        578     72.9         64 on ``clk`` in chains 16 to 19, 4 on ``fclk``
                                             in chain 20 (clusters 0 and 1)
============  ========  ======  ===========  ==========================================

The counts are those of r16 and r18, whose partition and top placement ran on the 1.1 flow. In r18
one spare flop of the top, ``eco_spare_c33_flop1``, is an SDFHx3, since a repair during placement
resized it, and the inventory fails on it. Every copy of the
partition holds its own 30 clusters, so the engine has 154 clusters and 2,618 spare
cells in all. The clusters and their spacing are derived in :doc:`plan`. ``make views`` writes each
level's inventory (``bfs_part_spares.txt``, ``bfs_engine_spares.txt``) from the routed database: every
spare with its cluster, master, location, orientation and clock, each cluster's centre with its
distance from the nearest macro pin, and a summary. The script that writes it
(``scripts/spare_inventory.tcl``) fails on a cluster that lacks a role, a spare that is not fixed or
lies in a macro's outline or a placement blockage, an input other than CLK, SE and SI off the
cluster's tie cells, a connected output other than a flop's QN, a flop whose SE does not reach
``scan_en`` or whose SI is not driven, and a flop whose clock does not reach ``clk`` or ``fclk``. The
routed pictures in ``runs/`` mark the spares and the decap.

Decap fills the free rows of both levels from global routing on, and plain fill the rest: 30,083
decap cells (6,703.1 um2) in the partition and 49,203 (11,594.1 um2) at the top before its detailed
route (r18). A later change that adds a cell takes the decap at its site first, as the top's hold
buffer step would, which takes out the decap within two buffer widths and one row of each buffer. The
hold stages of r17 and r18 needed no buffer, since threshold swaps met their margin, and the buffer
step has not completed on any top. The kit's
Liberty and LEF give no capacitance for the decap cells, so decap is given by count and area only.

Port budgets
------------

A budget is the delay outside the level, counted from the mean clock arrival at the level's own
registers (``at_mean_arrival`` in ``/opt/signoff/sdc.tcl``), for inputs and outputs alike. Minimum
delays are zero. Drivers are taken as ``BUFx4_ASAP7_75t_R`` and loads as 10 fF, and the shift mode
keeps the functional budgets at its 10 ns clocks.

The partition's budgets as signed off in r11 (``constraints/bfs_part_func.sdc``). The first budgets
were taken from the floorplan (the farthest copy's wire at about 0.75 ps/um, a spine clock to output
of 90 ps and setup of 30 ps), and revised once from flat timing across both levels at SS (r08 with
r09, ``make report-budgets``) to the time outside the partition plus half the flat slack. Reset and
scan kept their first budgets.

=====================================================  =========  ============  ============
ports                                                  direction  first, ps     signed off
                                                                                (r11), ps
=====================================================  =========  ============  ============
``lq_ready``                                           in         450           430
``lq_valid lq_id lq_slot``                             out        450           740
``lr_*``                                               in         450           400
``bq_*``                                               in         450           470
``br_*``                                               out        450           580
``ef_vtx_ready ef_nbr_valid ef_nbr_last ef_nbr_id``    in         550           310
``ef_cancel_ready``
``ef_vtx_valid ef_vtx_id ef_nbr_ready``                out        500           720
``ef_cancel_valid ef_cancel_id``
``pw_ready``                                           in         550           380
``pw_valid pw_vertex pw_parent``                       out        500           530
``lc_init lc_level lc_parity lc_limit lc_root*``       in         550           370
``lc_busy lc_idle``                                    out        500           440
``pc_*``                                               out        500           530
``rst_n scan_in``                                      in         550           550
``scan_out``                                           out        500           500
=====================================================  =========  ============  ============

The top's budgets at its ports (``constraints/bfs_engine_func.sdc``), the specification's:

=====================================================  ======  ===============================
ports                                                  clock   budget, ps (in and out)
=====================================================  ======  ===============================
fetcher ``ef_*``, north                                clk     400
NoC ``noc_*``, east                                    clk     550
writeback ``wb_*``, south                              clk     450
AHB ``ahb_*``, south                                   fclk    900
``scan_in[19:0] scan_out[19:0]``                       clk     450
``scan_in[20] scan_out[20]``                           fclk    450
``rst_n``, ``frst_n``                                  own     0 at the pin; at most 1000 and
                                                               2000 ps to the synchronizer
=====================================================  ======  ===============================

In the SDC views the budgets of each clock count from one register, the one that ``at_mean_arrival``
finds nearest the mean arrival at SS, as sign-off finds it in its SS session; the header of each SDC
view names it. Sign-off takes the nearest register at TT and FF afresh, so there its reference can
differ from the view's by a fraction of a picosecond. On r11 and r13 the views give the sign-off
figures: the top's setup +8.0 ps at SS and hold +6.1 ps at FF, and the partition's setup +15.8 ps and
hold +27.5 ps at SS.

Views
-----

``make views`` writes the views from the routed, extracted and signed-off databases that
``PART_BUILD`` and ``ENGINE_BUILD`` name (``build/bfs_part``, r11, and ``build/bfs_engine``, r13, by
default) into ``VIEWS_BUILD`` (default ``build/views``, not committed), and only reads those
databases. ``scripts/views_check.py`` then reads every view back and fails the target on a miss
(``views_check.txt``). A missing database or file fails the stage that needs it. ``make views-part``
and ``make views-engine`` write one level's views without the check. On r11 and r13 the whole target
takes about 5.5 minutes with ``THREADS=3``. ``make signoff`` runs it last, with ``THREADS=10``.

==================================  ==============================================  ===================
file (in bfs_part/, bfs_engine/)    made by                                         corners, modes
==================================  ==============================================  ===================
``bfs_part.gds``                    copy of the signed-off ``final.gds`` (KLayout   -
                                    from the DEF and the kit's cells)
``bfs_engine.gds``                  copy of the signed-off ``final.gds``, its top   -
                                    cell holding the four copies of ``bfs_part``
``*.lef``                           ``write_abstract_lef -bloat_occupied_layers``   -
                                    on the routed database: signal pins, VDD and
                                    VSS, an obstruction over every routing layer
                                    the level uses (partition M1 to M6, top M1 to
                                    M9)
``*_slow.lib``, ``*_typical.lib``,  ``write_timing_model``, one OpenROAD session    SS 0.63 V 100 C,
``*_fast.lib``                      a corner, by ``flow/bfs_part/abstract.tcl``     TT 0.70 V 25 C,
                                    and ``flow/bfs_engine/abstract.tcl``: SPEF      FF 0.77 V 0 C;
                                    read before the SDC, clocks propagated, an      func mode
                                    input slew of 40 ps in place of the driving
                                    cell, source latency zero. The engine's views
                                    time the copies by the partition's view of the
                                    same corner. The clock-tree paths are then
                                    rewritten from ``report_clock_latency
                                    -include_internal_latency`` without derates
                                    (``scripts/clock_tree_paths.tcl``), as tables
                                    over the clock pin's slew in the partition
``*.v``                             ``write_verilog`` of the routed database        -
                                    without taps and fill
                                    (``scripts/views_netlist.tcl``); the engine's
                                    instantiates ``bfs_part``, whose netlist is
                                    ``bfs_part.v``
``*.spef``                          copy of the extracted ``final.spef`` (OpenRCX,  SS, TT and FF alike
                                    ``rcx_patterns.rules``); the engine's holds
                                    only the top's nets, and flat timing reads
                                    ``bfs_part.spef`` once for each copy
``*_func.sdc``, ``*_shift.sdc``     ``scripts/views_sdc.tcl``: the committed SDC    func, shift
                                    read on the routed level after its SPEF, with
                                    its driving cells as sign-off reads it, and
                                    written back by ``write_sdc`` with the
                                    budgets' reference register resolved
``*_pins.txt``,                     ``scripts/pin_order.tcl`` and                   -
``*_pin_groups.txt``                ``scripts/pin_groups.py``
``*_spares.txt``                    ``scripts/spare_inventory.tcl`` on the routed   -
                                    database: every spare cell, its cluster,
                                    place and clock, and each cluster's distance
                                    from the nearest macro pin
``*_base.txt``, ``*_base.sha256``   ``scripts/base_fingerprint.tcl``: every placed  -
                                    instance with its master, location,
                                    orientation and status, taps, decap and fill
                                    included, sorted by name, and the SHA-256 of
                                    that list with counts by kind
``latency_check.txt``               ``scripts/clock_tree_check.py``: each view's    SS, TT, FF
                                    clock-tree paths against a reference from the
                                    gate-level netlists and SPEF
                                    (``scripts/clock_tree_reference.tcl``, both
                                    levels linked flat for the engine), at most
                                    1 ps apart
==================================  ==============================================  ===================

``make abstract-part`` writes the partition's LEF and Liberty into ``PART_BUILD`` for the top's own
flow, with the same script. Views written there from the placed database (``PART_ABSTRACT=5_place``,
as CI does) carry an ideal clock and are estimates; ``make views`` always takes the routed stage.

The kit has a single extraction rule set (one density model in ``rcx_patterns.rules``), so the flow
extracts one SPEF per level, and that one SPEF serves SS, TT and FF. There are no RC corners: the
corners differ in their cells only. The partition's views that ``make views`` writes are byte for
byte those in ``build/bfs_part`` on which the top was built and signed off (``views_check.txt``
notes it).

The Liberty views are of the functional mode. ``scan_en`` and ``test_mode`` are held there by case
analysis, so they have no arcs, and there is no timing view of the shift mode. The partition's view
has 252 setup and hold arcs and 324 clock-to-output arcs; the six constant bank-bit outputs
(``ef_vtx_id``, ``ef_cancel_id`` and ``pw_vertex`` bits 6 and 21) have none. The engine's has 369
setup arcs, 367 hold arcs (the two resets have none) and 553 clock-to-output arcs; the 12 inputs that
it does not read (``ahb_htrans[0]``, ``noc_req_i_vertex`` bits 5:0 and 20:17, ``noc_rsp_i_tag[7]``)
and the 32 constant outputs (bits 15 and 16 of each lane's ``ef_vtx_id`` and ``ef_cancel_id``) have
none.

Estimates
---------

The SRAM has a typical view only, which serves SS and FF under a 10% derate. Every figure that times
a path through an SRAM is therefore an estimate: the partition's slack on its macro paths (its setup
of +15.8 ps at SS and hold of +8.0 ps at FF include them), the top's and the flat timing that read the
partition through them, and the SS and FF Liberty views, which were written with the SRAM at its
typical view at every corner. The views' port arcs start or end at flops, since every port is
registered, so none of them passes through an SRAM. Power (41.6 mW in the partition, 176.9 mW in the
engine) and IR drop (0.32% in the partition, 1.88% and 1.95% at the top) rest on the same view and are
estimates too.

Not run
-------

* Any chip-level use of these views: no tool outside this project has read the engine's LEF, Liberty
  or SDC, and no chip-level placement, routing or timing was run on them.
* Timing views of the shift mode.
* Parasitics per RC corner. The kit has one extraction rule set, so one SPEF per level serves every
  corner.
* A layout of the SRAM: the kit has none, so ``fakeram_256x64`` stays an empty cell in both GDS files,
  and DRC and LVS see it as a black box.
