set build $::env(PART_BUILD)
source flow/bfs_part/corners.tcl
source flow/bfs_part/clock_report.tcl
read_db $build/6_cts.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/bfs_part_func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
file mkdir $build/reports

# GLOBAL ROUTE
# Signals route on M2 to M6 and the clock on M4 to M6. M7 and above belong to the top level.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
pin_access
global_route -congestion_report_file $build/reports/7_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_tree $build/reports/7_grt_clock.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# REPAIR
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
# Extraction read an input path's hold 3.7 ps under the global-route estimate, where every cell was
# RVT already and no threshold swap could help, so hold is repaired to 12 ps here
unset_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
repair_timing -hold -hold_margin 12 -verbose
set_dont_use {*xp*_ASAP7*}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/7_grt_congestion_repair.rpt
check_placement
global_connect

estimate_parasitics -global_routing
set timing $build/reports/7_grt_timing.txt
report_worst_slack -max -digits 1 > $timing
report_tns -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
report_checks -path_delay max -group_path_count 5 -format end >> $timing
report_checks -path_delay min -group_path_count 5 -format end >> $timing
puts [exec cat $timing]
report_clock_tree $build/reports/7_grt_clock.txt
write_guides $build/7_route.guide
write_db $build/7_grt.odb

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check finds nothing to repair. It still runs,
# so that a rule added to the LEF would show here.
check_antennas -report_file $build/reports/7_grt_antennas.rpt

# DECAP
# Free sites take decap cells ahead of detailed routing, so that the router sees their M1 shapes. Each
# threshold has its own, so that a gap takes the implant of its neighbours. The placer fills a row only
# to the last site, and every decap is an even number of sites wide, so plain fill closes each gap in
# the same step and is taken out again. It goes back in after routing.
filler_placement -prefix DECAP_ [concat {*}[lmap vt {L R SL} {
  list DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt \
    DECAPx1_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}]]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
check_placement
global_connect
set decap_count 0
set decap_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match DECAP* [$master getName]]} {
    incr decap_count
    set decap_area [expr {$decap_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set decap_report [format "decap: %d cells, %.1f um2" $decap_count $decap_area]
puts $decap_report
exec echo $decap_report > $build/reports/7_route_decap.txt

# DETAILED ROUTE
detailed_route -output_drc $build/reports/7_route_drc.rpt -output_maze $build/reports/7_route_maze.log -verbose 1
check_antennas -report_file $build/reports/7_route_antennas.rpt
if {![design_is_routed]} {
  error "the design has unrouted nets"
}

write_db $build/7_route.odb
