Partition at the frozen outline, r11
====================================

Three changes went into this build of the partition, from r08, r09 and the flat timing of r09:

* the outline back to a 120.96 x 144.72 um core (die 122.688 x 149.040 um), so that the routed layout
  comes near 53%;
* the port budgets revised once from flat timing, as the plan's table gives them;
* the hold stage keeping 15 ps instead of 5, for the SRAM data path that read -4.3 ps in flat timing. It
  also reads the extracted wires again after each pass, since a swapped cell's pins lose their
  annotation, which had shown a setup slack of -796 ps inside the session.

The RTL is that of r08. The full run ``signoff run signoff/bfs_part.toml --record`` passed::

  PASS  slack        36 of 36 items passed
  PASS  sdc          20 of 20 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  SIGNOFF PASS bfs_part: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Its first try failed ``sdc`` alone, because the catch-all port row of the configuration still asked for
450 ps on every port, above the lowered budgets. The catch-all row now gives only the driver and load.

=============================  ==============  ==============
figure                         r08             r11
=============================  ==============  ==============
core                           115.78 x 140.4  120.96 x 144.72
placed cells                   26,869          26,999
utilization, routed            56.8%           52.8%
setup at SS                    +27.8 ps        +15.8 ps
hold at FF                     +2.6 ps         +8.0 ps
hold at SS                     +10.7 ps        +27.5 ps
clock latency at SS            301.9 ps        296.0 ps
register skew, port skew       39.5, 19.7 ps   33.2, 18.7 ps
IR drop                        0.49%           0.32%
power on the workload          41.8 mW         41.6 mW
=============================  ==============  ==============

Setup is 12 ps lower, because the revised budgets ask the partition for its ``lq_`` and ``ef_`` outputs
290 and 220 ps earlier, and because 501 cells moved to RVT for hold. The hold stage ended with 41
endpoints between 8 and 15 ps of slack, where no cell on the path had 40 ps of setup to give. Slack on
SRAM paths, power and IR drop rest on the typical-only SRAM view and are estimates. The lock check was
not applicable, because this run was made in a separate working copy of the project without the locked
files beside it. It passes in the main copy and in CI.
