set build $::env(PART_BUILD)
source flow/bfs_part/corners.tcl
source flow/bfs_part/clock_report.tcl
read_db $build/7_route.odb
set db [ord::get_db]
set block [ord::get_db_block]

# HOLD SWAPS
# The threshold swaps chosen on the extracted routing (hold.tcl)
set list [open $build/reports/8_hold_swaps.txt]
foreach line [split [string trim [read $list]] \n] {
  if {$line ne ""} {
    lassign $line name master
    [$block findInst $name] swapMaster [$db findMaster $master]
  }
}
close $list

# FILL
# Plain fillers only, since decap cells placed after routing can break spacing to the wires. Each
# threshold has its own, so that a gap takes the implant of its neighbours.
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement
global_connect

# Every row must be covered from end to end by cells, taps and fill
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + wide([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + wide([$master getWidth]) * [$master getHeight]}]
  }
}
if {$cell_area != $row_area} {
  error "cells cover [expr {$cell_area * 100.0 / $row_area}]% of the rows after fill"
}

# DATABASE AND VIEWS
# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $build/8_final.odb
file copy -force $build/8_final.odb $build/final.odb
write_def $build/final.def
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/final.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef

# TIMING
# The functional mode at SS and FF with extracted parasitics, as sign-off times it
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}
set ::clock_tree_built 1
read_sdc constraints/bfs_part_func.sdc
set_propagated_clock [all_clocks]
report_clock_tree $build/reports/8_final_clock.txt
set timing $build/reports/8_final_timing.txt
report_worst_slack -max -digits 1 > $timing
report_tns -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
report_checks -path_delay max -group_path_count 5 -format end >> $timing
report_checks -path_delay min -group_path_count 5 -format end >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
puts [exec cat $timing]
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 > $build/reports/8_final_setup.rpt
report_checks -path_delay min -fields {slew capacitance fanout} -digits 1 > $build/reports/8_final_hold.rpt
