Full sign-off of the top, r10
=============================

The routed top of r09 went through the new stages after routing: the trunk buffers' names and supply
ties and the extraction in one session (``extract.tcl``), the threshold ECO in the next (``eco.tcl``),
then fill and the GDS with the four copies merged. We ran ``signoff run signoff/bfs_engine.toml`` in
full, twice.

The first run showed the faults that the netlist error had hidden in r09::

  FAIL  structure    4 of 7 items passed
        fail loop: 4 combinational loops not listed ...: (_47961_, place4048, place4234, place4235 and 1 more), ...
        fail drivers: 4 nets with drivers that can fight ...: ef_cancel_id[17], ef_cancel_id[18], ...
  FAIL  equiv        4 of 7 items passed
        fail outputs: 64 of 564 outputs differ from the synthesised netlist: ef_cancel_id[17], ...
  FAIL  crossings    5 of 8 items passed
        fail unlisted/func: 49 crossings with no [[crossing]] entry: part_rst_n (clk) to u_reg_cdc.u_alive_sync.meta (fclk), ...
  FAIL  drc          3 of 4 items passed
        fail rule/V6.S.1-2-3: 26822 of 'Min. spacing between V6 : 45nm' at (155.11, 179.82) in bfs_engine, ...

Diagnosis and fixes:

* Loops and fighting drivers: the engine-ID bits of lane 0's cancel ID also feed the other lanes and
  the writeback data. When the port got its output buffer, the net inside kept the port's name, and the
  written netlist joined the two. ``extract.tcl`` now gives such a net a suffix (4 nets here).
* Crossings: synthesis merges the clk domain's alive flag with the partitions' reset register, which has
  the same next state, so the flag's crossing into its ``fclk`` synchronizer starts at ``part_rst_n``. The
  entry now names that register. The partitions' bank bits have no arc in their timing view and read as
  asynchronous, so they are listed as static with that reason. The entry for the resets in shift mode
  matched nothing, since the check searches shift mode for no crossings, and was removed.
* Constant outputs: bits 15 and 16 of every lane's vertex and cancel IDs name the partition that owns the
  lane. They are listed with that reason.
* V6 spacing: the grid's stacks from the M2 rails to the M7 straps took the default cut arrays, 34 nm
  apart. ``pdn.tcl`` now gives them the 78 nm pitch that the partitions' pins already had (46 nm between
  cuts). That needs a new grid, so this layout keeps the markers.

The second run ended open, with the misses listed in ``signoff/pending``::

  OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 189 pins over; worst _48398_/Y 0.4382 ns (at most 0.32), ...
  OPEN  slack        29 of 30 items passed
        fail setup/func/SS: -0.025206 ns (at least 0), u_part_se/lq_id[36] to u_xbar_req.bq_addr[19]$_DFF_P_/D; 11 of 11495 endpoints miss
  OPEN  drc          3 of 4 items passed
  SIGNOFF OPEN bfs_engine (not signed off): 26 passed; open: drc, slack, electrical

=================================  ======================  =====================
figure                             first run               second run
=================================  ======================  =====================
setup at SS                        -25.2 ps, 11 endpoints  -25.2 ps, 11 endpoints
hold at FF                         +4.9 ps                 +4.9 ps
clock latency at the spine, SS     417 ps                  417 ps
register skew, port skew           41.5 ps, 25.4 ps        41.5 ps, 25.4 ps
IR drop                            2.06%                   2.06% (share 2.4%)
power on the workload              177.6 mW                177.6 mW
placed cells of the top            34,398                  34,398
cells of all levels                117,651                 117,651
V6 spacing markers                 26,822                  26,822
=================================  ======================  =====================

The drc check ran the deck on 180 of the die's 899 windows, which it draws at random. The IR drop and
the power rest on the SRAM's typical-only view and are estimates. The top's own slack times the
partitions by their Liberty views and leaves out paths inside them. Flat timing across both levels is
run by ``make checks`` (r09 and the notes in the README).
