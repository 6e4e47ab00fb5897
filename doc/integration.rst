Integration notes
=================

These notes are for chip integration. The engine is one hard macro, ``bfs_engine``, built from four
placements of the hardened partition ``bfs_part``. Ports and their behaviour are specified in
:doc:`interface`, and the floorplan and budgets in :doc:`plan`.

Outline and pins
----------------

==========================  ==========================================================================
item                        value
==========================  ==========================================================================
engine die                  295.488 x 309.960 um
partition die               122.688 x 149.040 um, placed as SW R0, NW MX, SE MY, NE R180
north edge                  the eight lanes' fetcher ports (560 pins) within the spine's 50 um, on M5
                            and M7 in alternate slots, lane 0 at the west end, each lane in the order
                            vtx, nbr, cancel
east edge                   the NoC ports (210 pins) inside the eastern channel, on M4 and M6 in
                            alternate slots, from the south: ``noc_req_o``, ``noc_rsp_i``,
                            ``noc_req_i``, ``noc_rsp_o``
south edge                  ``fclk``, ``frst_n``, AHB, ``rst_n``, writeback, ``scan_en``,
                            ``test_mode`` and the scan ports on M5, west to east
``clk``                     on M7 at the west end of the south edge, where the chip's clock spine
                            arrives
supplies                    VDD and VSS on M9, fed at bumps on a 50 um pitch per rail
==========================  ==========================================================================

Inside the partition every signal pin sits on the east edge on M4 at two-track spacing, with ``clk``
1 um below the north end, then, going south, the crossbar ports (``lq_ lr_ bq_ br_``), the fetcher
ports, the writeback pairs, level control, events, reset and scan. The partition routes M1 to M6 and
carries its supply pins on M6. The top routes signals on M1 to M7, with only M7 over the partitions.

Clocks, resets and modes
------------------------

``clk`` runs at 1.0 GHz and ``fclk`` at 500 MHz, asynchronous to each other, and both at 100 MHz in
scan shift. The only crossing is the register path inside the engine. ``rst_n`` must be asserted
together with the rest of the BFS fabric for at least 16 ``clk`` cycles, and ``frst_n`` for at least
12 ``fclk`` cycles, as the interface note explains. Scan shift holds ``scan_en`` and ``test_mode`` high.
The 21 chains are ``scan_in[4p+3:4p]`` for partition ``p`` (SW, NW, SE, NE), ``[19:16]`` for the
spine's ``clk`` chains and ``[20]`` for its ``fclk`` chain.

Port budgets
------------

The engine's port budgets are the specification's: 400 ps for the fetcher, 550 ps for the NoC, 450 ps
for writeback on ``clk``, and 900 ps for AHB on ``fclk``, for inputs and outputs alike, counted from
the mean clock arrival at the engine's port registers. Drivers are taken as ``BUFx4_ASAP7_75t_R`` and
loads as 10 fF.

Views
-----

``make abstract-part`` writes the partition's LEF abstract and its Liberty views for the slow, typical
and fast corners, each corner in an OpenROAD session of its own from constraints without a driving
cell, since ``write_timing_model`` would count the driver into every arc. Views written from a placed
database carry an ideal clock and are estimates. The routed views, the netlists, SPEF, GDS and the
constraints of both levels are collected by the back-end targets of the Makefile.
