Ceanothus-BFS interface
=======================

This note specifies what is seen at the ports and registers of ``bfs_engine`` and at the ports of its
partition ``bfs_part``. It is written to be verified from. Cycle numbers count rising edges of ``clk``
unless ``fclk`` is named. A transfer on a valid/ready channel happens in a cycle in which both are high.

Vertex numbering
----------------

A vertex ID is 21 bits.

========  =========  ==========================================================
bits      field      use
========  =========  ==========================================================
20:17     engine     equal to ENGINE_ID for a local vertex
16:15     partition  0 = SW (``u_part_sw``), 1 = NW, 2 = SE, 3 = NE
14:7      word       address inside a bank
6         bank       word interleave, so even words are in bank 0
5:0       bit        bit inside the 64-bit word
========  =========  ==========================================================

A partition sees its own vertices as 15-bit offsets (bits 14:0). Lane ``2p+k`` of the engine is lane
``k`` of partition ``p``, and it scans bank ``k`` of that partition. Its vertex IDs therefore all have
partition field ``p`` and bank bit ``k``. The frontier bank of a lookup is ``2p+b``, where ``p`` and
``b`` are the parent's partition field and bank bit.

Top-level ports
---------------

Per-lane signals are flat vectors with lane 0 in the low bits. Lane ``n`` owns bits ``[21n+20:21n]``
of each 168-bit ID vector. Outside reset, a valid output of a valid/ready channel stays high, with its
payload unchanged, until its transfer.

================================  =====  ======  ====================================================
port                              dir    clock   meaning
================================  =====  ======  ====================================================
``clk``                           in             engine clock, 1.0 GHz
``rst_n``                         in     async   engine reset, low active
``fclk``                          in             fabric clock, 500 MHz, asynchronous to ``clk``
``frst_n``                        in     async   fabric reset, low active
``scan_en``                       in             scan shift enable
``test_mode``                     in             holds the synchronized resets inactive
``scan_in[20:0]``                 in             scan chain inputs
``scan_out[20:0]``                out            scan chain outputs
``ef_vtx_valid[7:0]``             out    clk     vertex for the edge fetcher
``ef_vtx_ready[7:0]``             in     clk
``ef_vtx_id[167:0]``              out    clk     full vertex ID
``ef_nbr_valid[7:0]``             in     clk     neighbor beat of the oldest open list
``ef_nbr_ready[7:0]``             out    clk
``ef_nbr_last[7:0]``              in     clk     last beat of its list
``ef_nbr_id[167:0]``              in     clk     full neighbor ID
``ef_cancel_valid[7:0]``          out    clk     cancel of a list
``ef_cancel_ready[7:0]``          in     clk
``ef_cancel_id[167:0]``           out    clk     vertex ID of the cancelled list
``noc_req_o_valid``               out    clk     our remote lookup
``noc_req_o_ready``               in     clk
``noc_req_o_vertex[20:0]``        out    clk     parent ID to look up
``noc_req_o_tag[7:0]``            out    clk     returned with the response
``noc_rsp_i_valid``               in     clk     response to our lookup
``noc_rsp_i_ready``               out    clk
``noc_rsp_i_word[63:0]``          in     clk     frontier word
``noc_rsp_i_tag[7:0]``            in     clk
``noc_req_i_valid``               in     clk     another engine's lookup
``noc_req_i_ready``               out    clk
``noc_req_i_vertex[20:0]``        in     clk
``noc_req_i_tag[7:0]``            in     clk
``noc_rsp_o_valid``               out    clk     our response to it
``noc_rsp_o_ready``               in     clk
``noc_rsp_o_word[63:0]``          out    clk
``noc_rsp_o_tag[7:0]``            out    clk
``wb_valid``                      out    clk     one vertex/parent pair
``wb_data[63:0]``                 out    clk
``wb_credit``                     in     clk     one credit per cycle high
``ahb_hsel``                      in     fclk    AHB-Lite slave select
``ahb_haddr[11:0]``               in     fclk
``ahb_htrans[1:0]``               in     fclk
``ahb_hwrite``                    in     fclk
``ahb_hsize[2:0]``                in     fclk
``ahb_hready``                    in     fclk
``ahb_hwdata[31:0]``              in     fclk
``ahb_hreadyout``                 out    fclk
``ahb_hresp``                     out    fclk
``ahb_hrdata[31:0]``              out    fclk
================================  =====  ======  ====================================================

Every port is registered in the spine, and no input reaches an output without a register.

Edge fetcher
------------

Each lane sends unvisited vertices of its bank on ``ef_vtx`` in ascending order, one per cycle at most.
The fetcher returns one neighbor list per vertex on ``ef_nbr``, in the order the vertices were sent.
A list is sorted in ascending order of ID and its final beat has ``ef_nbr_last`` set. A vertex with no
neighbors gets a list of one beat that carries the vertex itself with ``last`` set. A lane has at most
16 vertices whose lists have not ended. It sends no further vertex until a list ends, so the
fetcher needs at most 16 open lists per lane.

A lane accepts one beat per cycle. The parent of a vertex is the first neighbor in list order whose
bit is set in the frontier of the current level. When the lane finds it, the lane

* emits the pair on writeback,
* sends ``ef_cancel`` with the vertex ID, unless the list's last beat was taken before the test cycle,
* drops the remaining beats of the list, up to and including the beat with ``last``.

A last beat that reaches the lane in the test cycle still gets the cancel. The fetcher drops a cancel
for a list that it has already ended. Otherwise it may skip the beats of that list that it has not sent
yet, but it must still end the list with a beat that has ``last`` set, because lists carry no vertex ID
and the lane finds the next list only after that beat. The ID of such a closing beat is ignored. A
cancel that meets the last beat of its list in flight is therefore harmless: the lane drops up to
``last`` in either case. Beats of the next list are never dropped.

``ef_cancel_ready`` may be held low. While a cancel waits, the lane keeps taking beats, dropping those
of found lists, until its slots are full. Once four of its cancels wait, it holds its tests, and a list
whose last beat it takes before its held test gets no cancel.

A vertex whose list ends without a hit is not found on this level. It stays unvisited and is sent
again on the next level.

Lookup pipeline and round trip
------------------------------

Without contention, a lookup takes the stages below. Cycle 0 is the cycle in which the lane takes the
beat. The lane tests the returned word in cycle 7, so the local round trip is seven cycles.

=====  ==============================================================  ==========
cycle  stage                                                           level
=====  ==============================================================  ==========
0      lane request register at the partition output                   bfs_part
1      arbitration and request crossbar register                       bfs_engine
2      bank address register at the partition input                    bfs_part
3      macro read                                                      bfs_part
4      role mux, word-valid mask and bank response register            bfs_part
5      response crossbar register                                      bfs_engine
6      lane response register at the partition input                   bfs_part
7      test, and the cancel and writeback registers load at its end    bfs_part
=====  ==============================================================  ==========

At the ports, a beat taken at ``ef_nbr`` in cycle ``c`` reaches the lane in cycle ``c+2`` (spine
input register, then partition input register). The cancel register of the partition loads at the
end of the test cycle, and the spine's cancel register one cycle later. For a list whose first beat
hits a local parent, with no other traffic and ``ef_cancel_ready`` high, ``ef_cancel_valid`` rises in
cycle ``c + 2 + 7 + 2 = c + 11``. The bench reports ``lookup_rt_cycles`` as that distance less the four
fixed port stages, so 7 for this design. The limit is 8.

Each lane sustains one test per cycle when its parents are local and do not contend for a bank. No list
boundary, word reuse or retire step costs a cycle. The bench reports ``tests_per_kcycle`` as the
beats taken at ``ef_nbr`` by all eight lanes per 1000 cycles, in a workload whose lists hit, if at all,
on their last beat, so that every beat taken is tested.

Word reuse
~~~~~~~~~~

A beat whose 64-bit word (ID bits 20:6) equals that of the previous beat of the same list joins the
previous beat's lookup slot, whether its response is still in flight or has returned but the slot has not
retired yet. Otherwise the beat opens a new slot. The first beat of a list always opens a slot. A lane
has ``LOOKUPS`` slots (8 in this design). When all are busy, ``ef_nbr_ready`` falls.

Slots retire in the order they were opened, one per cycle. A retiring slot of a list that has already
found its parent is dead, and it retires without a test once its response has returned. A slot stays
allocated until its response has returned, so a late response cannot be taken by a later owner.

Crossbar
~~~~~~~~

The crossbar in the spine has nine requesters (the eight lanes and ``noc_req_i``) and nine targets (the
eight frontier banks and ``noc_req_o``). A lane's request goes to ``noc_req_o`` when its engine field
differs from ENGINE_ID. Each requester's input holds up to four waiting requests. Each target grants one
waiting request per cycle, round-robin over requesters and oldest first within one, and each requester
takes at most one grant per cycle. A lane's requests to different banks may therefore be served out of
order. Requests from ``noc_req_i`` are granted strictly in the order they arrived.

Bank responses have a fixed latency and always win the response path to a lane. A response from
``noc_rsp_i`` for a lane that receives a bank response in the same cycle waits one cycle.

Remote lookups
~~~~~~~~~~~~~~

Our lookup leaves on ``noc_req_o`` with the parent ID and a tag.

======  ============================
bits    tag field
======  ============================
7       level parity of the lookup
6:4     lane (0 to 7)
3:0     slot (0 to LOOKUPS-1)
======  ============================

Its response must return on ``noc_rsp_i`` with the same tag, in any order. Every response answers one
lookup of ours. A response for a slot that is not allocated is dropped.

Another engine's lookup arrives on ``noc_req_i``. The engine field of its vertex is not checked. The
bank is chosen by the partition field and the bank bit, and tag bit 7 chooses the macro that is read
(see below). Responses leave on ``noc_rsp_o`` carrying the request's tag, exactly in the order the
requests were accepted, so that the NoC can match them to their sources by order even when two
sources used one tag. The response-out queue holds 8 words. A request is granted a bank only while the
queue has an entry that is neither full nor owed to an earlier grant, so ``noc_rsp_o_ready`` low never
loses a response and never stalls our own lanes. ``noc_req_i_ready`` falls while the four-entry input
of this requester is full, so with ``noc_rsp_o_ready`` held low the engine takes exactly 12 requests: 8
that fill the queue and 4 that wait for a grant.

Frontier macros and level parity
--------------------------------

Each bank has two frontier macros, A and B. Every request carries a level parity: the engine's current
parity for a lane's request and tag bit 7 for a remote one. Parity 0 reads A and parity 1 reads B, whatever
the engine's own level. The engine's level ``L`` reads the frontier of parity ``L mod 2`` and writes the
other macro, its next frontier. Level 1 therefore reads B.

Each frontier macro has a word-valid bit per word, set when the lane writes that word, and cleared for
every word when that macro becomes the next frontier (at LEVEL) and at INIT. A read of a word whose
valid bit is clear returns zero.

A remote request of the other parity reads the macro that is our next frontier. Software keeps the
levels of the 16 engines within one of each other, and starts a level only after every engine reported
LEVEL_DONE on the previous one, so that macro is complete by then and is stable. If such a read meets a
next-frontier update of the same bank in one cycle, the read wins the port and the update waits.

Writeback
---------

Each found vertex leaves once on ``wb_valid``/``wb_data``.

=======  ====================================
bits     field
=======  ====================================
20:0     vertex ID
41:21    parent ID
63:42    level on which it was found
=======  ====================================

The engine holds a credit count, loaded with 8 at reset. A pair is sent only with a credit, and each
cycle with ``wb_credit`` high returns one. The receiver must therefore be reset with ``rst_n``. Pairs of
different lanes leave in any order. The order is free.

Updates and their collisions
----------------------------

A hit sets the vertex's bit in the lane's own visited bank and next-frontier bank by read-modify-write,
sets their summary bits, and updates the summaries' second level. The update unit of a bank forwards
its last written word, so that back-to-back hits in one word, in any number, each set their bit.
A scanner read of a word that is being updated returns the updated word. Updates win the visited
macro's port over the scanner.

===============================================  ====================================================
case                                             outcome
===============================================  ====================================================
two requesters on one bank in one cycle          both are served, round-robin, one per cycle
back-to-back hits in one visited word            both bits set, each vertex written back once
back-to-back hits in one next-frontier word      both bits set
scanner read of a word being updated             sees the update
local and remote response for one lane           local first, remote one cycle later
cancel meeting the last beat of its list         lane drops to ``last``, fetcher drops the cancel
remote request of the other parity               reads the other macro, as specified above
two remote requests with one tag                 responses leave in arrival order
register write while BUSY                        ERROR, no effect
register access while ``clk`` is in reset        ERROR, no effect
===============================================  ====================================================

Registers
---------

The registers sit in the ``clk`` domain and are reached over AHB-Lite on ``fclk``. Only 32-bit accesses
(HSIZE 2) to word-aligned addresses are supported. Any other access, an address not listed, or a write to
a read-only register gets an ERROR response and has no effect.

=======  =============  ====  =============================================================
offset   name           type  contents
=======  =============  ====  =============================================================
0x00     CMD            W     1 = INIT, 2 = LEVEL, other values ERROR. Reads return 0
0x04     STATUS         R     bit 0 BUSY, bit 1 LEVEL_DONE
0x08     ENGINE_ID      RW    bits 3:0, written before INIT and not changed during a search
0x0C     VERTEX_LIMIT   RW    bits 15:0, offsets at or above it are visited at INIT
0x10     ROOT           RW    bits 20:0, the root's full ID
0x14     LEVEL          R     bits 21:0, current level
0x18     FOUND          R     bits 17:0, pairs written back on the current level
0x1C     TESTS          R     neighbor beats taken into a lookup slot, wrapping at 2^32
0x20     REMOTE         R     remote lookups sent on the current level, wrapping at 2^32
0x24     CYCLES         R     bits 31:0, cycles from the acceptance of LEVEL until
                              LEVEL_DONE, wrapping at 2^32
=======  =============  ====  =============================================================

A write of CMD, ENGINE_ID, VERTEX_LIMIT or ROOT while BUSY is set gets ERROR and has no effect.
LEVEL_DONE follows its definition at all times, so it is also set after reset and after INIT once
nothing is in flight. TESTS counts a beat when the lane puts it into a slot, before the slot is tested. Beats of a list that
arrive after its hit are dropped and not counted, but those that arrive between the hit beat and its
test are, so the count depends on timing. It lies between the number of neighbors up to and including
each found vertex's parent (plus the whole list of each vertex not found) and the number of beats taken.
A beat taken at ``ef_nbr`` three cycles or less before its list's cancel rises reaches the lane after
the test, so it is dropped and never counted.
Reset values are zero, LEVEL_DONE aside.

Commands
~~~~~~~~

INIT sets LEVEL to 0, clears FOUND, TESTS, REMOTE and CYCLES, and sets BUSY. It clears all six macros of every partition and every summary, then
marks as visited every vertex whose 15-bit offset is at or above VERTEX_LIMIT, in every partition. A
graph loader that numbers its vertices so that each partition holds offsets 0 to N-1 therefore keeps all
eight lanes busy on a graph of any size. VERTEX_LIMIT values above 32768 act as 32768. If the engine field of ROOT equals
ENGINE_ID, it then sets the root's visited bit and its bit in macro B of its bank, with B's word-valid
bit, even when the root's offset is at or above VERTEX_LIMIT. BUSY clears when all of this has ended, about 260 cycles after the command.

LEVEL increments LEVEL, clears FOUND, TESTS, REMOTE and CYCLES, swaps the frontier and next-frontier
roles by the new parity, clears every word-valid bit of the new next frontier, and starts both
scanners of every partition at word 0. BUSY clears when every scanner has handed its last vertex to
its lane, so up to four vertices per lane may still wait for ``ef_vtx_ready``. LEVEL_DONE is set when
BUSY is clear, every lane is idle (no open list, no allocated slot), every local and remote lookup has
returned, the fetcher has taken every cancel at ``ef_cancel``, and the writeback queue is empty. A
response on ``noc_rsp_i`` keeps LEVEL_DONE clear until it reaches its lane (three cycles without
contention), even one that is dropped. The engine keeps answering ``noc_req_i`` after LEVEL_DONE.

Software writes INIT only while LEVEL_DONE is set. It starts the next level only when all 16 engines
report LEVEL_DONE, and stops when every engine's FOUND is zero.

Scan time
~~~~~~~~~

A bank has four groups of 64 words. The scanner passes a group whose summary bit is set in one cycle,
and it reads only words whose full bit is clear. A level that starts with every vertex of the engine
visited therefore reads no visited word and sends no vertex, and its length is that of the register
stages below. Cycle 0 is the cycle in which level control accepts LEVEL.

======  ===============================================================  ==========
cycle   stage                                                            level
======  ===============================================================  ==========
0       LEVEL accepted, ``lc_level`` register loads                      bfs_engine
1       partition input register loads                                   bfs_part
2       both scanners start at group 0                                   bfs_part
3 to 6  groups 0 to 3 passed, one per cycle                              bfs_part
7       scanners idle, ``lc_busy`` register loads low                    bfs_part
8       spine input register of ``lc_busy`` loads low                    bfs_engine
9       BUSY clear, LEVEL_DONE register loads                            bfs_engine
======  ===============================================================  ==========

CYCLES counts cycles 1 to 9, so it reads exactly 9 after such a level. A level with vertices to send
takes longer, by its word reads and its lists.

Register crossing
~~~~~~~~~~~~~~~~~

An AHB transfer is captured in its address phase. Its data phase holds ``ahb_hreadyout`` low while the
access crosses to ``clk`` and back by a four-phase request and acknowledge, with the address, write data
and write flag held in registers that load only when a request is launched and have no reset. A
transfer takes about 6 to 10 ``fclk`` cycles. The ``clk`` side accepts a request only after it has seen
the request low once since its own reset ended, so a request left high by a reset is never taken as a
new one.

The slave expects a standard AHB-Lite interconnect, which gives ``ahb_hready`` from the slave that owns
the current data phase and holds it high when none does. Its data-phase select resets to none with the
fabric, so ``ahb_hready`` is high in reset unless this slave has captured a transfer.

ERROR is the standard two-cycle AHB response: ``ahb_hresp`` high with ``ahb_hreadyout`` low, then both
high.

Resets
------

Each reset pin passes a two-flop synchronizer in its own domain, so both its assertion and its release
take effect two cycles late. Every register then resets synchronously, because the kit's scan flop
has no asynchronous reset. ``test_mode`` holds both synchronized resets inactive.

==========  ==================  =====================================================================
reset       minimum length      what it does alone
==========  ==================  =====================================================================
``rst_n``   16 ``clk`` cycles   clears every ``clk`` register, the partitions' state and the
                                writeback credits. Macro contents are lost to software (INIT is needed).
                                Every valid and ready output of the ``clk`` domain is low during it.
                                An AHB access in this time gets ERROR.
``frst_n``  12 ``fclk`` cycles  clears the AHB slave and the ``fclk`` half of the crossing. The engine's
                                state and a level in progress are not affected.
==========  ==================  =====================================================================

The lengths cover the request and acknowledge return through both synchronizers. The ``fclk`` side
sees the ``clk`` reset by the fourth rising ``fclk`` edge after ``rst_n`` falls, drops its request at the
next edge, and the ``clk`` side sees that two to three ``clk`` cycles after, at most 12 ns in all.

An access in flight when ``rst_n`` falls ends with ERROR unless it completes by the fifth rising
``fclk`` edge after the fall, and a write that completes with OKAY has taken effect before the reset
cleared its register. The ``fclk`` side also sees the end of the ``clk`` reset only through both
synchronizers, so an access whose address phase is sampled up to the fourth rising ``fclk`` edge after
``rst_n`` rises may still get ERROR. From the fifth edge on, accesses are served. An access in flight
when ``frst_n`` falls is cut short with either response. A write cut short by either reset takes effect
once or not at all.

``rst_n`` is a system reset of the BFS fabric. It is asserted together for all 16 engines, their edge
fetchers, the NoC's lookup classes and the writeback receivers, and none leaves reset before all have
been held for the minimum length. An engine reset alone in mid-traffic would lose lookups owed to other
engines and would receive stale lists, so that case is outside this specification.

While ``frst_n`` is low and at the first two rising ``fclk`` edges after it rises, the slave still
captures the address phase of a transfer that selects it. With such a transfer pending,
``ahb_hreadyout`` stays low until the reset ends, and the transfer then ends with ERROR. With none
pending, ``ahb_hreadyout`` is high, as AHB-Lite requires of a slave in reset. After ``frst_n`` alone,
a transfer whose address phase is sampled at the third rising ``fclk`` edge after the rise or later is
served. ``ahb_hreadyout`` is the one ready output that is not low in reset.

Partition ports
---------------

``bfs_part`` has the ports below. All signal pins sit on its east edge (in R0). Every port is
registered inside the partition, and every signal that crosses the boundary is registered in the
spine too. Each valid/ready channel that crosses the boundary takes its ``ready`` from a register
and has a skid buffer at its receiver.

============================  =====  ==================================================================
port                          dir    meaning
============================  =====  ==================================================================
``clk``                       in
``rst_n``                     in     synchronized reset from the spine, low active, synchronous
``scan_en``, ``test_mode``    in
``scan_in[3:0]``              in
``scan_out[3:0]``             out
``lq_valid[1:0]``             out    lane lookup request
``lq_ready[1:0]``             in
``lq_id[41:0]``               out    parent ID
``lq_slot[7:0]``              out    slot of the lane
``lr_valid[1:0]``             in     lookup response to the lane
``lr_slot[7:0]``              in
``lr_word[127:0]``            in
``bq_valid[1:0]``             in     frontier read of bank 0 and 1, no ready
``bq_parity[1:0]``            in     macro choice
``bq_addr[15:0]``             in     word address in the bank
``br_word[127:0]``            out    frontier word, three cycles after ``bq_valid`` at the port
``ef_vtx_valid[1:0]``         out    vertex to the fetcher
``ef_vtx_ready[1:0]``         in
``ef_vtx_id[29:0]``           out    15-bit offset
``ef_nbr_valid[1:0]``         in     neighbor beat
``ef_nbr_ready[1:0]``         out
``ef_nbr_last[1:0]``          in
``ef_nbr_id[41:0]``           in     full ID
``ef_cancel_valid[1:0]``      out    cancel
``ef_cancel_ready[1:0]``      in
``ef_cancel_id[29:0]``        out    15-bit offset
``pw_valid[1:0]``             out    vertex/parent pair
``pw_ready[1:0]``             in
``pw_vertex[29:0]``           out    15-bit offset
``pw_parent[41:0]``           out    full ID
``lc_init``                   in     one-cycle INIT command
``lc_level``                  in     one-cycle LEVEL command
``lc_parity``                 in     level parity, stable from ``lc_level`` to the next command
``lc_limit[15:0]``            in     offsets at or above it are marked visited at INIT (0 to 32768)
``lc_root_valid``             in     the root is in this partition, sampled with ``lc_init``
``lc_root[14:0]``             in     root offset
``lc_busy``                   out    INIT clear or a scanner in progress
``lc_idle``                   out    no open list, no slot, no update or pair pending
``pc_test[1:0]``              out    one beat put into a slot this cycle
``pc_lookup[1:0]``            out    one lookup opened in the lane this cycle
============================  =====  ==================================================================

``bq_*`` goes straight into the bank address register. ``br_word`` comes straight from the bank
response register, and is defined only in the cycle that follows the fixed latency of a valid request.
The spine keeps each request's requester and tag itself for the response path.
