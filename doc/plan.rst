Ceanothus-BFS implementation plan
=================================

Ceanothus-BFS is the bottom-up BFS frontier engine of a graph analytics accelerator. A chip carries 16
engines, and each engine owns 128K vertices of a graph of up to 2M. For every unvisited vertex the engine
asks the edge fetcher for its neighbor list and looks each neighbor up in the current frontier. The first
neighbor in list order that is in the frontier becomes the vertex's parent, and the pair is written back.

The engine is built in ASAP7 at 1.0 GHz. Four copies of one hardened partition, ``bfs_part``, sit around
a north-south spine that belongs to the top level, ``bfs_engine``. Each partition owns 32K vertices and
holds six 256x64 single-port SRAMs, so the engine has 24 macros. Ports, registers and the behaviour at
them are specified in the interface note (:doc:`interface`). This note covers the structure, the
floorplan, the clocks and the budgets.

Operation
---------

We run one BFS level per LEVEL command. Each partition has two lanes, and lane ``k`` owns bank ``k``
(the even or the odd 64-bit words of the partition).

* The scanner finds unvisited vertices by find-first-zero over the visited bitmap. A two-level summary
  skips full words: one bit per word is set when the word is all ones, and one bit per 64 of those is
  set when all 64 are set. The scanner passes a full group in one cycle and reads only words that are
  not full, so a level that starts with every vertex visited ends in the register stages alone (nine
  cycles of CYCLES).
* Each zero bit leaves as a vertex on the fetcher port, one per cycle, and its neighbor list comes back
  sorted.
* The lane takes one neighbor per cycle. A neighbor in the same frontier word as the previous neighbor
  of its list joins that word's lookup slot, so a sorted list costs one lookup per word it touches.
  Otherwise the lane opens a new slot and sends the parent ID to the spine.
* Slots retire in list order. The first hit cancels the list, sets the visited and next-frontier bits
  and their summaries, and emits the vertex/parent pair.

Throughput is one neighbor test per lane per cycle, eight per engine, with local parents that do not
contend for a bank.

Memories
--------

Each partition has six ``fakeram_256x64`` macros (16.72 x 42.0 um, pins on the left edge on M4,
typical Liberty only), all behind the ``bfs_sram`` wrapper: two word-interleaved banks each of frontier
A, frontier B and visited. A and B swap roles each level. The frontier is read only by the crossbar and
the next frontier is written only by the lane's update unit, so the two never share a port in normal
operation.

Summaries are flops. The visited summary has 512 word bits and 8 group bits per partition. Each of A and
B has a word-valid summary of the same size, which marks the words written since that macro last
became the next frontier. Clearing that summary at LEVEL clears the macro in one cycle without writing
it. The update unit forwards its last written word, because the macro has no bit mask and back-to-back
hits often fall in one word.

Lookup round trip
-----------------

The lane tests the returned word seven cycles after it takes the neighbor. The stages are listed in the
interface note. Every signal that crosses a partition boundary is registered at both ends, so the
round trip is fixed by the floorplan and not by the logic. The limit is eight cycles, so one cycle is
kept in hand.

Each lane has ``LOOKUPS`` slots. A lane that opens a slot every cycle needs eight slots to cover the
round trip and the test. We planned 12, within the accepted range of 8 to 16, so that four more slots
would absorb bank contention and remote lookups before the lane stalls. The first placement at 12 came
to 26,812 cells against the estimate of 24,000, so LOOKUPS is 8 (runs r01 and r02). The workload still
sustains eight tests a cycle, and the rate with parents uniform over the local banks falls from 5.59 to
5.25 tests a cycle.

Clocks and modes
----------------

=========  ==========================  ==========  ==========
clock      source                      func        shift
=========  ==========================  ==========  ==========
``clk``    pin at the die's SW corner  1.0 GHz     100 MHz
``fclk``   fabric clock pin, south     500 MHz     100 MHz
=========  ==========================  ==========  ==========

``fclk`` is asynchronous to ``clk``. The modes are ``func`` (``scan_en`` and ``test_mode`` low) and
``shift`` (both high). Every flop is a scan flop, and every control register resets synchronously
from a two-flop reset synchronizer in its own domain. The crossing's held data has no reset, and
neither has the synchronizer that carries the ``clk`` domain's out-of-reset level into ``fclk``, so
that a fabric reset alone does not hide the running engine from the slave. Each domain keeps its own
scan chains, so no lockup latch is needed. The only crossing is the register access path between
``fclk`` and ``clk``, a four-phase handshake with held data. Its bound is one ``clk`` period on the
held data and the three synchronized bits (request, acknowledge and the out-of-reset level).

Timing is closed at SS, 0.63 V, 100 C, with 5% OCV on cells and nets, 10% on the SRAMs (whose view is
typical only), 30 ps of setup and 8 ps of hold uncertainty. Hold is also closed at FF. SLVT cells are
held to 35% of the cells.

Floorplan
---------

Partition
~~~~~~~~~

The partition is hardened once and placed four times: SW in R0, NW in MX, SE in MY and NE in R180. All
of its signal pins are on its east edge (in R0), so every copy faces the spine. The clock pin is at the
north end of that edge, which puts all four clock pins next to the die centre.

The six macros stand in two columns of three against the west edge. The outer column holds bank 0 in MY,
with pins facing east. The inner column holds bank 1 in R0, with pins facing west. Both columns
therefore face one channel of about 28 um, which holds the two bank controllers and the word-valid
summaries. That channel also takes about five hold buffers at each of the 444 macro inputs (74 per
macro). The scanners and their visited summaries, the lanes and the port registers fill the region
between the inner column and the east edge.

The outline follows from the size. The plan's estimate of 24,000 placed cells at 53% utilization
(standard cells, taps and macros over the core) and an aspect of 1:1.2 gave about 112 x 134 um. Three
macros of 42.0 um with 2 um halos need at least 134 um of height, so the outline can only shrink by
rearranging the macros, never by crowding the columns.

The first placement with LOOKUPS 8 (run r02) filled 49.4% of a 120.96 x 144.72 um core with 24,322 cells
and 2,308 taps. Run r03 shrank the core to 115.776 x 140.4 um for 53.2% as placed, but the clock tree,
hold buffers and repairs then raised it to 56.8% on the routed layout (r07, r08). The target counts
the final cells, as the cell estimate does, so the outline went back to the larger core at RTL freeze:

=====================  ==========================================
item                   value
=====================  ==========================================
die                    122.688 x 149.040 um (18,285 um2)
core                   120.960 x 144.720 um, aspect 1:1.20
utilization            49.4% placed, see RTL freeze for routed
macro channel          28.0 um between the columns
lane region            about 59 um between the inner column and
                       the east edge
=====================  ==========================================

Die edges sit on 1.728 um in x and 2.16 um in y, common multiples of the site, the row and the M1 to M5
track pitches, so the mirrored copies keep their pins on the top's tracks. The outline is fixed at RTL
freeze.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered on both sides, so a budget covers the partition's own clock to
output or input logic, the wire to the spine's register, and the spine's own side. We took the
farthest copy's wire, about 0.75 ps/um once buffered at SS with derate, a spine clock to output of
90 ps and a spine setup of 30 ps. The first budgets below left both sides at least 250 ps of the
970 ps that remain after 30 ps of uncertainty. The crossbar's leave the partition the larger share, because
its response inputs feed the lane's slot logic before the first register.

=============================  =========  ================  ================  ================
group                          wire, um   spine side, ps    partition, ps     first budget, ps
                                          (in / out)        (in / out)        (in / out)
=============================  =========  ================  ================  ================
crossbar ``lq_ lr_ bq_ br_``   80         150 / 90          125 / 185         450 / 450
``ef_``, ``pw_``               220        255 / 195         130 / 130         550 / 500
``lc_``, ``pc_``, reset, scan  230        263 / 203         130 / 130         550 / 500
=============================  =========  ================  ================  ================

The budget is the delay outside the partition, as the partition's constraints state it.
Minimum delays are zero.

We revised the budgets once, from flat timing across both levels on the routed partition (r08) and the
routed top before its ECO (r09), at SS in the functional mode (``make report-budgets``). For the worst
setup path through each group of ports, the table gives the flat slack and the time that the path
spends outside the partition, counted from the mean clock arrival at the partition's registers. The
revised budget is that time plus half of the slack, rounded up to 10 ps, so that each side keeps half
of the margin.

==========  =========  ===========  ============  ===========  ===========
group       direction  flat slack   outside, ps   first        revised
                       ps                         budget, ps   budget, ps
==========  =========  ===========  ============  ===========  ===========
``lq_``     in         +356.7       246.1         450          430
``lq_``     out        +8.0         732.6         450          740
``lr_``     in         +299.1       248.0         450          400
``bq_``     in         +335.3       301.4         450          470
``br_``     out        +328.0       414.7         450          580
``ef_``     in         +179.2       218.0         550          310
``ef_``     out        +194.8       614.8         500          720
``pw_``     in         +474.2       133.1         550          380
``pw_``     out        +440.8       300.3         500          530
``lc_``     in         +239.0       241.9         550          370
``lc_``     out        +642.5       111.2         500          440
``pc_``     out        +594.6       228.0         500          530
==========  =========  ===========  ============  ===========  ===========

The first budgets had underrated the spine's side of the crossbar request. The request windows and the
round-robin grant take about 670 ps between the lane's request register and the bank address
register, against the 150 ps assumed, and the lane's fetcher outputs travel about 220 um to the
spine's north end. Those outputs of the partition now leave the spine the larger share. The reset and
scan ports were not measured by the table and keep their first budgets.

Top
~~~

The top is 295.488 x 309.960 um at the frozen partition outline: two partitions of 149.04 um with an
11.88 um channel in height, and two of 122.688 um with a spine of 50.112 um in width. The western partitions sit flush with
the west edge, SW in R0 and NW in MX above it, and the eastern ones flush with the east edge, SE in MY
and NE in R180. The spine runs the full height. The crossbar and the NoC port sit at its centre, the
fetcher pipelines at its north end, and writeback, AHB, the registers and level control at its south
end. Soft placement blockages keep the western channel free for the clock trunk's buffers and the
eastern channel for the NoC wires and their repeaters.

The NoC port's registers sit as a compact group in the spine, near the centre. Its 210 pins are on the
east edge, so every NoC wire crosses the eastern channel, 123 um from the edge to the spine, and up to
about 60 um more inside the spine. At the 0.75 ps/um of a buffered wire at SS that is about 140 ps, which
leaves about 280 ps of the 550 ps budget's 420 ps (after 30 ps of uncertainty) for the port logic and
a flop's setup. A clock gate checks its enable against its own clock pin, which runs about 160 ps ahead
of the flops behind it, so no NoC input may reach a gate's enable (see the changes after the freeze).
The port's pins each have one buffer beside them, which drives the channel wire.

Pins
~~~~

===========  ==================================  =======  ============  ====================================
edge         interface                           pins     layers        room
===========  ==================================  =======  ============  ====================================
north        edge fetcher, 8 lanes               560      M5, M7        50 um spine, 520 slots on M5 alone
east         NoC, in the eastern channel         210      M4, M6        12 um channel, 125 slots on M4 alone
south        writeback, AHB, resets, scan        about
                                                 130      M4, M6        50 um spine
west/south   ``clk`` at the SW corner            1
===========  ==================================  =======  ============  ====================================

One layer per edge does not hold the north or the east pins at two-track spacing, so each uses two.

Routing layers
~~~~~~~~~~~~~~

Partitions route M1 to M6 and carry their supply pins on M6. The top routes signals on M1 to M7, with only
M7 over the partitions. Its grid runs M7 to M9, and M8 and M9 carry power only.

Clock tree
----------

The ``clk`` trunk leaves the SW corner pin, rises on M7 over the SW partition to the western channel,
runs east through it on buffers placed in the channel, and branches at the die centre. Equal branches
reach the four partition clock pins, and the spine's own tree is balanced to the partition's insertion
delay.

The insertion-delay limit of 600 ps is split between the levels:

=====================================  ========
part                                   budget
=====================================  ========
top, corner pin to partition pin       180 ps
partition, clock pin to every sink     380 ps
margin                                 40 ps
=====================================  ========

The longest path runs about 300 um at the top to the NE copy, 134 um of it over the SW partition, and
about 250 um inside the partition. Both trees are built with the clock wire set to M5's resistance and
with large buffers. The skew limit of 100 ps holds across the hierarchy.

The spine's flops and its clock gates hang on two roots at the die centre. The tree builder makes each
gate's branch on its own and does not balance one branch against another, so a gate whose flops are
spread gets a deeper branch (r12 clocked one 80 ps after the others). Each gate is sized by the flops
behind it (ICGx2 above 16, ICGx3 above 48), and every gated branch that is early by more than half a
buffer stage gets delay buffers ahead of its gate, up to the latest branch. Each root then gets a chain
of delay buffers that brings its flops' mean arrival to the partitions' flops at SS.

Power
-----

The static IR-drop limit of 3% is split 0.6% inside the partition and 2.4% at the top, counting 3 mW per
macro. The macro columns draw about 2.5 W/mm2 against about 1.6 W/mm2 for the die, so the top is fed at
bumps modelled as 16 um pads on a 50 um pitch per rail, with a row of bumps over each macro column.

Size
----

==============  ==================  ==========================================================
level           cells, placed       main content
==============  ==================  ==========================================================
``bfs_part``    24,000              2 lanes, 2 scanners, 2 bank controllers, summaries,
                                    port registers, 6 macro wrappers
``bfs_engine``  15,000 of its own   crossbar both ways, fetcher and NoC pipelines, writeback,
                                    AHB slave and crossing, registers, level control
==============  ==================  ==========================================================

The estimates count placed cells, taps and fill aside. Placement adds hold buffers at the macro pins and
on scan paths, repair buffers and the clock tree, about 5,000 cells per partition, so the synthesized
partition should be near 19,000. LOOKUPS is the sizing parameter. Cells are counted at the first
synthesis and at the first placement, and LOOKUPS is then set within its range to come nearest the
estimate.

Spare cells and decap
---------------------

Both levels carry spare cells, so that a change of function after tape-out can be made in the metal and
via layers alone. A metal-only change cannot swap a threshold, which is an implant layer, so the kit
brings its own hold delay cells. Every spare is RVT.

=============  ======================================================  =====
role           cell                                                    count
=============  ======================================================  =====
scan flop      ``SDFHx1``                                              2
hold delay     ``HB4xp67``                                             2
inverter       ``INVx1``, ``INVx4``                                    2
buffer         ``BUFx2``, ``BUFx4``                                    2
gate           ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``,          7
               ``XOR2x1``, ``AOI22x1``, ``OAI22x1``
tie low        ``TIELOx1``                                             2
=============  ======================================================  =====

A cluster of these 17 cells takes two rows, 5.3 and 2.6 um long, and 2.14 um2. Its instances are named
``eco_spare_c<N>_<role>``. Every data and gate input is on one of the two tie cells (14 and 12 loads),
and every output but the flops' QN is open. The flops' clock pins are on the clock root of their domain
before the tree is built, so the tree builder takes them like any other flop, and their scan enables are
on ``scan_en``. The clusters are placed after global placement, among the placed logic, and the chain
stitch then takes their flops into a chain of their domain. They are fixed at the first legalization.

A fix at 1.0 GHz can afford about 20 um of unbuffered wire, so every logic cell should have a cluster
within that distance. On a grid of pitch ``px`` by ``py`` the farthest cell lies half a diagonal from a
cluster.

* Partition: the logic fills the 24 um between the SRAM halos and the 57.5 um east of bank 1, both
  144.7 um tall. The channel takes two columns of six clusters, one beside each bank's pin column, two
  clusters a macro, so that a hold fix into an SRAM input finds delay cells 3 um from the halo. East of
  the SRAMs a grid of three columns 19.1 um apart and six rows 24.1 um apart leaves no cell more than
  15.4 um from a cluster. The 30 clusters hold 510 cells, 1.9% of about 27,000 placed cells, and serve
  all four copies.
* Top: the spine is 50.1 um wide and 307.8 um tall. Three columns 16.7 um apart and twelve rows 25.7 um
  apart leave no cell more than 15.3 um from a cluster. The outer columns stand 5.7 um from the copies'
  pin edges. Sites in the NoC port's group, the middle half of its registers in x and in y after global
  placement, are dropped, which leaves the group's centre 21 um from the nearest cluster. The two clusters nearest the centre of the ``fclk`` flops carry their flops on
  ``fclk`` and in the ``fclk`` chain, so that a fix in the AHB slave makes no new crossing.

No cluster stands in a macro's halo, in the 11.88 um channels or on the clock trunk, which runs in the
western channel and branches at the die centre, 12.8 um from the nearest cluster.

Decap fills the free rows of both levels after global routing and its repairs and before detailed
routing, so that the router sees its M1 shapes. Each gap takes the widest decap that fits, at the
threshold of its neighbours. Gaps narrower than ``DECAPx1`` (0.216 um) take plain fill after routing,
as before. The top's hold buffers are added on the routed layout, so that step lifts the decap, places
the buffers and puts back every decap that no buffer overlaps. Plain fill then closes the gaps. The
kit's Liberty has no decap cells, so decap is reported by count and area. Spares count as placed cells
and in utilization, and decap, fill and taps count in neither.

RTL freeze
----------

The RTL is frozen as it stands since commit 1d11495. The runs that followed (r07 to r12) called for no
change to it. Their misses came from the flow and the constraints: names and supply ties of the clock
trunk, a port net named like its port, the grid's V6 cut pitch, repair margins and the port budgets,
each fixed in the scripts.

The outlines are fixed with the freeze:

==========  ========================  ===========  ==========================================
level       die, um                   area, um2    utilization
==========  ========================  ===========  ==========================================
bfs_part    122.688 x 149.040         18,285       49.4% placed, 52.8% routed (r11)
bfs_engine  295.488 x 309.960         91,589       86.7% routed, partitions counted as
                                                   macros (r12); 11.88 um channels,
                                                   50.112 um spine
==========  ========================  ===========  ==========================================

The partition's core is 120.960 x 144.720 um, an aspect of 1:1.20.

Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

One change to the spine's RTL was made after the freeze, and the partition's RTL is unchanged.

* ``bfs_fifo`` (the NoC port's response-out queue) writes the body entry at the write pointer on every
  push, and counts it only when the push goes to the body. Before, the entry's enable waited for the
  decision between the body and the output register, which depends on ``noc_rsp_o_ready``. Flat timing
  of r11 with r12 then missed setup by 16.9 ps at SS from that port to the entries' clock-gate enables,
  because a port budget of 550 ps counts from the flops' mean clock arrival while a gate checks its
  enable against its own clock pin, about 175 ps earlier::

    Startpoint: noc_rsp_o_ready (input port clocked by clk)
    Endpoint: u_noc_port.u_rsp_queue.g_entry[6].u_entry.u_clock_gate.u_icg
          -16.9   slack (VIOLATED)

  An entry beyond the count holds no data, so the extra write changes nothing at the ports. The
  output register still takes its enable from the ready, as a queue's head must.
