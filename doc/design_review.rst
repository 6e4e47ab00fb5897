Design review
=============

The plan was reviewed against the requirements before design work started. Each finding below was shown
with a concrete failing case, and the plan was changed for every one. A second reading of the plan added
S1 to S4. The last column names the bench run (``+test=NAME``) or the flow run that covers the case.

====  =================================================  ========  ==================================================  ==========================
id    failing case                                       severity  fix                                                 covered by
====  =================================================  ========  ==================================================  ==========================
R1    INIT set the root in macro A, and the first        high      INIT writes the root into B, which level 1          ``levels`` (local root),
      LEVEL made A the next frontier and cleared it,               (odd parity) reads                                  ``remote`` (remote root)
      so level 1 found nothing
R2    An engine on level L+1 looked up a parent in an    high      every request carries the requester's parity        ``remote``
      engine that had not swapped yet and read its                 (NoC tag bit 7), and the bank reads A or B by it
      old frontier
R3    A dropped slot was reused while its response was   high      a dropped slot stays allocated, marked dead,        ``cancel``
      in flight, and the late word was taken by the                until its response returns
      new owner
R4    Word reuse across a list boundary put two lists    high      reuse only within a list; a list's first beat       ``cancel``
      in one slot, so a hit in the older list dropped              always opens a slot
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
S1    Two engines used one tag toward one engine, and    high      ``noc_req_i`` is granted strictly in arrival        ``remote``
      the window let the second request pass the                   order, so the fixed bank latency keeps responses
      first, so the responses left swapped                         in order
S2    rst_n on one engine alone lost lookups owed to     high      rst_n is specified as a system reset of all 16      ``resets``
      other engines, and stale lists arrived after it              engines, fetchers, NoC lookup classes and
                                                                   writeback receivers; a response for a slot that
                                                                   is not waiting is dropped
S3    An AHB write in the cycles after frst_n rose was   medium    the slave captures address phases during reset,     ``resets``
      accepted by the fabric, missed by the slave and              ends such a transfer with ERROR after reset, and
      answered OKAY                                                drives ``ahb_hreadyout`` high with none pending
S4    No minimum reset lengths, and a short rst_n        medium    rst_n at least 16 clk cycles, frst_n at least 12    ``resets``
      replayed a register command after reset                      fclk cycles; the clk side takes a request only
                                                                   after seeing it low once after its reset, and the
                                                                   fclk side ends an access with ERROR while the clk
                                                                   domain is in reset
====  =================================================  ========  ==================================================  ==========================
