set build $::env(ENGINE_BUILD)
source flow/bfs_engine/libraries.tcl
read_db $build/7_groute.odb
file mkdir $build/reports
if {![grt::have_routes]} {
  error "$build/7_groute.odb holds no global route"
}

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
exec echo $decap_report > $build/reports/8_route_decap.txt

# DETAILED ROUTE
# The router keeps to the global route's layers, M2 to M7 for signals. The floorplan's obstructions hold
# M1 to M6 off the partitions.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -verbose 1 -output_drc $build/reports/8_route_drc.rpt \
  -output_maze $build/reports/8_route_maze.log
if {![design_is_routed]} {
  error "nets are left unrouted"
}

write_db $build/8_route.odb
