set build $::env(ENGINE_BUILD)
source flow/bfs_engine/corners.tcl
read_db $build/8_hold.odb
set block [ord::get_db_block]
file mkdir $build/reports

# FILL
# Plain fillers only, since decaps placed after routing could meet the signal wires on M1. Each
# threshold has its own, so that a gap takes the implant of its neighbours.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement

# The database and the DEF are written before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# PARASITICS
# Each corner reads the extracted SPEF on its own, since a single read leaves the fast corner's hold off.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
set clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}

# REPORTS
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 -corner slow > $build/reports/9_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 -corner fast > $build/reports/9_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/9_final_electrical.rpt

# CLOCK REPORT
# Arrivals at the copies' clock pins, at the partitions' flops through their own trees, and at the
# spine's flops, at both corners. The hierarchy's skew runs from the earliest to the latest of these.
source flow/bfs_engine/clocks.tcl
set report [open $build/reports/9_final_clock.rpt w]
set flops {}
foreach pin [all_registers -clock_pins -clock clk] {
  if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend flops $pin
  }
}
foreach corner {slow fast} {
  lassign [partition_tree $corner] inside_early inside_late
  lassign [spread $flops $corner] early late
  puts $report [format "%-6s spine flops %6.1f to %6.1f ps, mean %6.1f ps" $corner $early $late \
    [mean_arrival $flops $corner]]
  foreach name {u_part_sw u_part_nw u_part_se u_part_ne} {
    set arrival [clock_arrival $name/clk $corner]
    puts $report [format "%-6s %-10s pin %6.1f ps, its flops %6.1f to %6.1f ps" $corner $name $arrival \
      [expr {$arrival + $inside_early}] [expr {$arrival + $inside_late}]]
    set early [expr {min($early, $arrival + $inside_early)}]
    set late [expr {max($late, $arrival + $inside_late)}]
  }
  puts $report [format "%-6s hierarchy %6.1f to %6.1f ps, skew %6.1f ps" $corner $early $late [expr {$late - $early}]]
}
close $report
puts [exec cat $build/reports/9_final_clock.rpt]
