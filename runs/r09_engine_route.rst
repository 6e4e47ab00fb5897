Top routing, first top sign-off and flat timing, r09
===================================================

The top was taken from its placement (r05) through its clock trunk, global route with repair and
detailed route, on the views of the routed partition (r08). The detailed router needed 2 h 11 min on 4
threads and ended clean. The spine is crowded, and the first pass left 25,665 markers::

  [INFO DRT-0199]   Number of violations = 25665.
  ...
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 08:22:39, elapsed time = 02:11:21, memory = 15687.10 (MB)

First sign-off of the top
-------------------------

We ran ``signoff run signoff/bfs_engine.toml`` without drc and mutants on the filled database.

===========================  =========================================================================
check                        result
===========================  =========================================================================
equiv, gatesim, power, ir    error: Yosys stops on the final netlist, where a cell and a net share
                             the name ``clk_centre``
grid                         fail: 26 supply pins on no net (the clock trunk's buffers)
parasitics                   fail: 13 trunk nets partly annotated
electrical                   fail: 189 pins over the 320 ps slew limit at SS, worst 438 ps
slack                        fail: setup -44.4 ps at SS, 112 of 11,495 endpoints, 1.5 ns in all
lvs, routing, placement,     pass
clocks, sdc, constrained,
exceptions, corners, macros
===========================  =========================================================================

The three naming and supply faults have one cause. The clock trunk's buffers take the names of the nets
that they drive, which a Verilog netlist can't hold, and they are marked do-not-touch, which
``global_connect`` respects. In the SPEF, a node such as ``clk_nw:14`` was then read as pin 14 of the
buffer ``clk_nw``. A new stage after routing (``flow/bfs_engine/extract.tcl``) gives the buffers a
suffix and ties their supply pins with the mark lifted for a moment.

The slew misses sit on the nets from the fetcher pipeline at the spine's north end to the partitions'
``ef_nbr_id`` inputs, where the global-route estimate had read 325 ps. The setup misses are the
crossbar request, from the partitions' ``lq_`` outputs through the round-robin grant to the bank address
register, and the NoC request-out ready input.

Flat timing
-----------

``make check-insertion check-flat-timing`` read both levels' final netlists and SPEF (the partition's
with ``read_spef -path`` for each copy)::

  PASS SS insertion 432.4 ps (at most 600), skew 60.1 ps (at most 100)
  FAIL func  SS setup WNS    -16.8 ps TNS     -209.5 ps
  FAIL func  FF hold  WNS     -4.3 ps TNS      -27.9 ps

Flat setup is 28 ps better than the top's own view of the partition, whose timing model carries the
``lq_id`` output at 548.6 ps behind a 22.9 fF load. The flat hold misses are inside the partitions, on
the SRAM data input that r07 had shown, which read at least +5.6 ps alone. The partition's hold stage
now keeps 15 ps instead of 5. The port budgets were revised from this run, as the plan describes.

ECO
---

The first ECO repaired on the extracted wires and routed the 463 changed nets again. It failed twice.
Extraction in the same session had dropped the router's patches, so the router saw 1.6 million markers;
the stage was split so that extraction runs in a session of its own. The second try stopped after 35
minutes on ``DRT-1231`` (a flop's data pin without an access point), with the router working
over the whole die at 12 minutes a pass. The ECO now moves cells on failing paths from RVT and LVT to
SLVT, which share the layout apart from the implant, and leaves the routing as it is.

=====================  ===========  ===========
figure                 routed       after ECO
=====================  ===========  ===========
setup WNS at SS        -42.5 ps     -25.2 ps
setup TNS at SS        -1477.8 ps   -86.9 ps
hold WNS at FF         +4.9 ps      +4.9 ps
cells moved to SLVT    0            215
=====================  ===========  ===========

The remaining setup misses are on the crossbar request paths whose spine cells are all SLVT already.
The global-route stage now repairs to a 40 ps setup margin and a 30% slew margin, and splits nets over
150 um, for the next build of the top. With the names fixed, the partition clock pins read 176 to 178
ps at SS against the 180 ps share, where the faulty annotation had shown 139 ps.
