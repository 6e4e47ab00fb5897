Design review
=============

The plan was reviewed against the requirements before design work started. Each finding below was shown
with a concrete failing case, and the plan was changed for every one. A second reading of the plan added
S1 to S4. The last column names the bench run (``+test=NAME``) or the flow run that covers the case.

====  =================================================  ========  ==================================================  ==================================
id    failing case                                       severity  fix                                                 covered by
====  =================================================  ========  ==================================================  ==================================
R1    INIT set the root in macro A, and the first        high      INIT writes the root into B, which level 1          ``levels`` (a local root in the
      LEVEL made A the next frontier and cleared it,               (odd parity) reads                                  first case, a remote root in the
      so level 1 found nothing                                                                                         second), ``ahb`` (root in every
                                                                                                                       row of both banks)
R2    An engine on level L+1 looked up a parent in an    high      every request carries the requester's parity        ``remote``, ``levels``, ``wide``
      engine that had not swapped yet and read its                 (NoC tag bit 7), and the bank reads A or B by it
      old frontier
R3    A dropped slot was reused while its response was   high      a dropped slot stays allocated, marked dead,        ``lists``, ``stress`` (a local hit
      in flight, and the late word was taken by the                until its response returns                          ahead of a lookup that returns
      new owner                                                                                                        after 200 cycles with all ones)
R4    Word reuse across a list boundary put two lists    high      reuse only within a list; a list's first beat       ``lists``, ``stress`` (adjacent
      in one slot, so a hit in the older list dropped              always opens a slot                                 lists of lane 2 in one word)
      the younger list's only parent
R5    Strict in-order issue saturates near 0.62 of the   high      four waiting requests per requester, any of which   ``workload``, ``uniform``
      peak for uniform traffic                                     a free bank may grant
R6    LEVEL_DONE read true during the INIT clear, so     high      BUSY from acceptance of INIT or LEVEL until its     ``ahb``
      software started a level on half-cleared memory              work ends; commands while BUSY get ERROR
R7    With the NoC back-pressuring, five grants were     high      free entries less those owed to earlier grants      ``remote``
      made for one free response entry and four
      responses were lost
R8    frst_n during a register write cleared the held    medium    held address, data and write flag have no reset     ``resets``
      address and data after the clk side caught the               and load only at launch
      request, writing zero to address 0
R9    The top's IR-drop share failed with bumps fed at   high      0.6% in the partition, 2.4% at the top, bumps       ``signoff ir``: partition
      points                                                       modelled as 16 um pads, a row over each macro       0.32% in r11, top 2.06%
                                                                   column                                              in r10
R10   A 16 um macro channel filled to 65-75% with        high      a 28 um channel; the visited summaries placed       partition floorplan and
      summaries, hold buffers and taps                             with the scanners                                   placement runs
R11   Cells counted at synthesis, but the estimate is    medium    estimates are placed cells; count at synthesis      cell counts in the runs
      as placed                                                    and placement, then set LOOKUPS                     record
R12   600 ps insertion delay not split between levels    medium    180 ps top, 380 ps partition, 40 ps margin, trees   insertion-delay script
                                                                   at M5 resistance with large buffers                 493.6 ps at SS in r10
R13   North and east pins exceed one layer               medium    two layers per edge (M5/M7 north, M4/M6 east)       top floorplan run
S1    Two engines used one tag toward one engine, and    high      ``noc_req_i`` is granted strictly in arrival        ``remote`` (half the requests
      the window let the second request pass the                   order, so the fixed bank latency keeps responses    reuse a tag, every response
      first, so the responses left swapped                         in order                                            checked in arrival order),
                                                                                                                       ``stress``
S2    rst_n on one engine alone lost lookups owed to     high      rst_n is specified as a system reset of all 16      ``resets`` (rst_n in mid-level),
      other engines, and stale lists arrived after it              engines, fetchers, NoC lookup classes and           ``remote`` and ``levels``
                                                                   writeback receivers; a response for a slot that     (responses for no waiting slot)
                                                                   is not waiting is dropped
S3    An AHB write in the cycles after frst_n rose was   medium    the slave captures address phases during reset,     ``resets``
      accepted by the fabric, missed by the slave and              ends such a transfer with ERROR after reset, and
      answered OKAY                                                drives ``ahb_hreadyout`` high with none pending
S4    No minimum reset lengths, and a short rst_n        medium    rst_n at least 16 clk cycles, frst_n at least 12    ``resets`` (rst_n at each of 14
      replayed a register command after reset                      fclk cycles; the clk side takes a request only      cycles of a register write and
                                                                   after seeing it low once after its reset, and the   of a read)
                                                                   fclk side ends an access with ERROR while the clk
                                                                   domain is in reset
====  =================================================  ========  ==================================================  ==================================

Mutant survivors
----------------

Both mutant draws were run with ``signoff run`` on ``signoff/bfs_part.toml`` and
``signoff/bfs_engine.toml`` (groups design, bench, coverage and mutants) before and after the bench
changes below. We added three checks to the bench, one for each survivor of the engine's draw. Each
was first run on a copy of the RTL with the mutation applied by hand, where it failed, and then on the
RTL, where it passed. The mutants run then caught all three. A fourth check, on the scan time of a
level that starts with every vertex visited, answers one survivor of the partition's draw. It passed on
the RTL, and the mutants run caught that survivor with it. The other three survivors of the
partition's draw are answered by the reasons given below, and no test was added for them.

=========  ======================  ======================  =========================
draw       before, all / control   after, all / control    bar, all / control
=========  ======================  ======================  =========================
partition  28 of 30 / 18 of 20     29 of 30 / 18 of 20     26 of 30 / 14 of 20
engine     28 of 30 / 19 of 20     30 of 30 / 20 of 20     26 of 30 / 14 of 20
=========  ======================  ======================  =========================

Coverage after the change is 99.4% of lines and 99.4% of branches on the partition's runs, and 99.5%
of lines and 99.5% of branches on the engine's, against a bar of 90%.

To support those reasons, we ran all twelve bench runs on a copy of the RTL with each of the four
mutations, printed every output port in every cycle, and compared the result with the same runs on the
RTL. This is evidence for the runs that were made and not a proof.

===========================================  ======================================  ==============================
mutant                                       what it changes at the ports            answer
===========================================  ======================================  ==============================
``bfs_rr_arbiter.sv:24``,                    after a grant to lanes 0 to 5, bank 7   ``uniform``, level 1 again with
``u_xbar_req.g_bank[7].u_arbiter``,          goes back to the lowest requester, so   a remote request every cycle,
``above_last[6]`` stuck at 0                 lanes 6 and 7 and ``noc_req_i`` wait    one bank at a time
                                             while lanes 0 to 5 keep asking
``bfs_engine.sv:590``,                       LEVEL_DONE no longer waits for the      ``levels``, pairs of
``u_level_ctrl.quiet`` stuck at 1            writeback queue or the spine's          levels_remote level 1 held
                                             lookups                                 without credits
``bfs_bank.sv:272``,                         a word-valid bit of row 8 of macro A    ``wide``, a third level, with
``u_part_nw.u_bank1``, ``row_a[8]`` stuck    is set in every cycle, so a stale word  four sweeps of macro A
at 1 in ``clear_a || row_a[r]``              reads as valid
``bfs_lane.sv:392``, ``u_lane0``,            ``ef_cancel_id`` while                  argued below
``slot_one`` stuck at 0 in ``!slot_one``     ``ef_cancel_valid`` is low
``bfs_bank.sv:265``, ``u_bank0``,            ``ef_vtx_id`` while ``ef_vtx_valid``    ``ahb``, CYCLES of the level
``summary_col[11]`` stuck at 0 in row 12     is low, and four cycles of scan time    with VERTEX_LIMIT 0, below
of the visited summary
``bfs_bank.sv:166``, ``u_bank1.init_addr``   nothing, the state cannot be reached    argued below
not cleared by ``init_start``
``bfs_bank.sv:299``, ``u_bank0``,            nothing, the state cannot be reached    argued below
``init_active`` stuck at 0 in
``scan_read_grant``
===========================================  ======================================  ==============================

Round-robin at one bank
~~~~~~~~~~~~~~~~~~~~~~~

The interface grants each bank round-robin over nine requesters. A request of ``noc_req_i`` at the head
of its input therefore waits for at most one grant to each other requester. With ``noc_rsp_o_ready``
high and every request aimed at one bank, ``noc_req_i_ready`` can stay low for at most 9 cycles. The
``uniform`` run now repeats level 1 after its throughput levels, with a remote request in every cycle,
aimed at bank 0 for 256 cycles, then bank 1, and so on, while the lanes load all eight banks. It fails
when ``noc_req_i_ready`` stays low for longer. On the RTL the longest wait was 8 cycles. With the
mutation it was 47 cycles at bank 7, and the run failed with 7 errors.

LEVEL_DONE and the writeback queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

LEVEL_DONE must wait for the writeback queue. The lanes are idle as soon as their pairs have moved into
the spine's buffers, which hold two pairs per lane, so only a level with pairs held there can tell the
two apart. In ``levels`` the receiver returns only the credits that the last level of levels_local
needs beyond its eight. The engine then starts levels_remote with no credit. Its level 1 finds six
pairs, at most two in any lane, and they wait in the writeback buffers after the lanes have finished.
The bench checks 200 cycles later that LEVEL_DONE is still clear and that no pair has left, and then
returns the credits. With the mutation the engine reported LEVEL_DONE with all six pairs missing.

Word-valid bits of a stale macro
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each row of 16 word-valid bits has its own clock gate, and the row's data input ORs in the column
decode of the summary address whatever the row. An enable stuck high therefore sets a valid bit in that
row in every cycle. Macro A holds nothing stale until the third level, which clears its valid bits while
it still holds the words written on level 1. ``wide`` has only two levels in its case, so the run now
adds a third one, which finds nothing. During it four sweeps read every word of macro A in every
partition with parity 0, and each word must read zero. With the mutation, one word of row 8 returned
``0000000000000800`` on level 3.

Head reload in the lane
~~~~~~~~~~~~~~~~~~~~~~~

The mutation makes ``load_next`` true when the only allocated slot retires. The head registers then
load the contents of an unallocated slot. With no slot allocated, nothing tests or retires the head, and
the next beat finds ``slot_any`` low and loads the head afresh (``load_new``) before its response can
arrive. The head's response word is only read once ``head_ret`` is set, which happens only together
with a new word.

The cancel buffer's output register loads its input in every cycle in which it holds no cancel, so
``ef_cancel_id`` follows the head vertex while ``ef_cancel_valid`` is low. The interface defines the ID
only with its valid, and the RTL changes it in such cycles too, so a check on it would test the RTL and
not the specification. In the comparison, every port agreed in every cycle of the twelve runs once
``ef_cancel_id`` was masked by ``ef_cancel_valid``. Unmasked, it differed in 668 to 23,825 cycles per
run.

Full bit of one visited word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Word 203 of bank 0 (offsets 25,984 to 26,047 of each partition) never gets its full bit, and group 3
of bank 0 never its group bit. The scanner then reads that word although it is full, finds no zero in
it, and sends nothing. The vertices sent and their order stay the same, so the pairs, lookups and
counts other than CYCLES are unchanged.

Two things differ. The scanner's vertex register loads the address of word 203, so ``ef_vtx_id``
differs while ``ef_vtx_valid`` is low, as with the cancel ID above. The scan of bank 0 also ends four
cycles later on a level where group 3 is full, which moves BUSY, LEVEL_DONE and CYCLES on a level whose
scan ends last. The interface note now gives, in its section Scan time, the time of a level that
starts with every vertex visited. The scanner passes each full group in one cycle, and the
level takes nine cycles of register stages. The bench checks CYCLES against that count on every level
with nothing to send, which the ``ahb`` run reaches with VERTEX_LIMIT 0. On the RTL it reads 9. With
the mutation it read 13, and the run failed with ``CYCLES reads 13 on a level with every vertex
visited, expected 9``.

In the comparison with ``ef_vtx_id`` masked by ``ef_vtx_valid``, every other port agreed in every cycle
of the twelve runs. The AHB read data differed in two runs only. In ``levels`` a STATUS poll saw BUSY
where the RTL's had already cleared, and in ``ahb`` CYCLES read 13 instead of 9.

INIT start and scanner grant
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both mutations act only when INIT starts while a bank is still busy. The bank's INIT pass ends by
stepping ``init_addr`` from 255 to 0, and reset clears it, so it is already zero whenever INIT starts.
A scanner read can only be pending while the scanner is busy. The engine accepts INIT only with BUSY
clear, and BUSY covers both banks' INIT passes and every scanner until it has passed its last word
with no read outstanding. Reset clears the scanner. Neither state can therefore be reached from the
engine's ports. In the comparison, every port agreed in every cycle of the twelve runs for both
mutations.

ECO readiness
-------------

The plan for spare cells, decap and the hand-off views of release 1.1 was read against the flow as
released 1.0, before any of it was built. Each finding was fixed in the plan and in the flow.

====  =================================================  ========  ==================================================  ==================================
id    failing case                                       severity  fix                                                 covered by
====  =================================================  ========  ==================================================  ==================================
E1    The stitch takes every SDFH into a chain and       high      spare flops are SDFH with SE on ``scan_en``,        ``make checks`` scan shift on
      rewires only SI and QN, so a spare flop with SE              inserted before the stitch and joined to a chain    the 1.1 layout, spare inventory
      tied low loads its tied D in shift and the chain             of their domain, with only D tied                   (SE and SI of every spare flop)
      breaks
E2    With every free site filled with decap, the top's  high      the hold stage swaps thresholds first, which adds   hold stage of r17 (15 swaps, no
      hold ECO finds no gap wide enough for a buffer               no cell; for a buffer it takes out the decap        buffer) and its count of decap
      beside its D pin                                             within two buffer widths and one row, and plain     removed; the buffer route is
                                                                   fill closes the gaps                                open (r17, tries 3 to 6)
E3    Every top spare flop on ``clk``, so a fix in the   medium    the two clusters nearest the ``fclk`` flops carry   spare inventory (clock of each
      AHB slave makes an unsynchronized crossing                   ``fclk`` flops in the ``fclk`` chain                spare flop), crossings at sign-off
E4    A fix into an SRAM input needs about 50 ps of      medium    two ``HB4xp67`` per cluster, and clusters beside    spare inventory (each cluster's
      hold at FF, which two ``BUFx2`` do not give, and             the macro pin columns                               distance from the nearest macro
      a metal-only change cannot swap a threshold                                                                      pin)
E5    The views check would read the copies' latency     medium    the reference is the flat design under the views'   ``make views`` clock-tree path
      from the partition's own view, never compared                settings (input slew, no source latency, no         check, seen failing on release
      with its routed tree                                         derate), and the partition's view is checked the    1.0's views
                                                                   same way
====  =================================================  ========  ==================================================  ==================================
