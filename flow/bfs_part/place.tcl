set build $::env(PART_BUILD)
source flow/bfs_part/libraries.tcl
read_db $build/4_scan.odb
read_sdc constraints/bfs_part_func.sdc
source $platform/setRC.tcl

# The flow leaves the scan enable and the test mode free, since the resizer leaves a net under case
# analysis unbuffered, and the scan enable reaches every flop. Sign-off holds both per mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set block [ord::get_db_block]

# GLOBAL PLACEMENT
# Synthesis buffers go first, so that the timing-driven placer and the resizer start from the logic.
remove_buffers
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# SPARE CELLS
# Clusters of the ECO kit go in among the placed logic before the chains are stitched, so that their
# flops join a chain. Twelve stand in the channel beside the SRAM pin columns, two a macro on each side,
# and eighteen on a grid of 19 x 24 um over the logic east of the SRAMs. Every cell of the partition
# then has a cluster within about 15 um.
source scripts/spare_cells.tcl
set clock_net [[$block findBTerm clk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set spare_sites {}
foreach y {12.39 33.39 63.75 84.75 115.11 136.11} {
  lappend spare_sites [list 20.61 $y] [list 37.22 $y]
}
foreach y {13.95 38.07 62.19 86.31 110.43 134.55} {
  foreach x {71.22 90.36 109.50} {
    lappend spare_sites [list $x $y]
  }
}
set index 0
foreach site $spare_sites {
  add_spare_cluster $index {*}$site $clock_net $scan_enable_net
  incr index
}
puts "spare cells: $index clusters"

source flow/bfs_part/stitch.tcl

# REPAIR
repair_tie_fanout -separation 1 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 1 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
buffer_ports
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
puts "spare cells: [fix_spare_cells] fixed"
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
global_connect

# TIMING
# The report holds the test inputs low again, as the functional mode does
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
file mkdir $build/reports

# An unconstrained endpoint, an unclocked register or a loop stops the flow
check_setup -verbose > $build/reports/5_place_check_setup.rpt
if {[file size $build/reports/5_place_check_setup.rpt] > 0} {
  error "check_setup: [exec cat $build/reports/5_place_check_setup.rpt]"
}

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $build/reports/5_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/5_place_electrical.rpt

group_path -name inputs -from [all_inputs]
group_path -name outputs -to [all_outputs]
group_path -name registers -from [all_registers] -to [all_registers]
report_worst_slack -max -digits 1 > $build/reports/5_place_timing.txt
report_tns -max -digits 1 >> $build/reports/5_place_timing.txt
report_checks -path_delay max -group_path_count 5 -format end >> $build/reports/5_place_timing.txt
puts [exec cat $build/reports/5_place_timing.txt]

# CELLS
# Placed cells leave out taps, as the sign-off count does. The SLVT share is held under 35%.
set counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} {
    continue
  }
  dict incr counts total
  if {[string match eco_spare_* [$inst getName]]} {
    dict incr counts spare
  }
  foreach {kind pattern} {macro fakeram* scan SDFH* gate ICG* slvt *_SL lvt *_L rvt *_R} {
    if {[string match $pattern $master]} {
      dict incr counts $kind
    }
  }
}
set summary [open $build/reports/5_place_cells.txt w]
dict for {kind count} $counts {
  puts $summary [format "%-6s %6d %5.1f%%" $kind $count [expr {100.0 * $count / [dict get $counts total]}]]
}
close $summary
puts [exec cat $build/reports/5_place_cells.txt]

write_db $build/5_place.odb
