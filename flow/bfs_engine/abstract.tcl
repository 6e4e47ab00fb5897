foreach name {ENGINE_ODB ENGINE_SPEF PART_VIEWS ENGINE_SDC CORNER VIEWS_OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set corner $::env(CORNER)
foreach file [list $::env(ENGINE_ODB) $::env(ENGINE_SPEF) $::env(ENGINE_SDC) \
    $::env(PART_VIEWS)/bfs_part_$corner.lib] {
  if {![file exists $file]} {
    error "missing $file"
  }
}
source flow/bfs_engine/libraries.tcl
read_db $::env(ENGINE_ODB)

# The extracted parasitics are read ahead of the SDC, so that the port budgets count from the mean
# arrival at the spine's registers as routed. The SDC takes an input slew in place of the driving
# cell for a timing view, since write_timing_model would count the driver into every arc.
read_spef $::env(ENGINE_SPEF)
set clock_tree_built 1
set timing_view 1
read_sdc $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]

# An SDC without that switch would leave a driving cell on the inputs, and every arc of the view
# would carry its delay
set written [file join $::env(VIEWS_OUT) bfs_engine_$corner.view.sdc]
write_sdc -no_timestamp $written
set in [open $written]
set drivers [regexp -all -line {^set_driving_cell} [read $in]]
close $in
file delete $written
if {$drivers} {
  error "$::env(ENGINE_SDC) sets $drivers driving cells for a timing view; it must take set_input_transition when ::timing_view exists"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# TIMING VIEW
# The model would otherwise carry the clocks' source latency into every arc
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name bfs_engine_$corner -cell_name bfs_engine \
  $::env(VIEWS_OUT)/bfs_engine_$corner.lib

# The copies' own trees, from the partition's view, join the clk tree paths. Each copy's path is a
# table over the slew at its clock pin, read at the slew listed here.
foreach copy [get_cells -filter "ref_name == bfs_part" *] {
  set pin [get_pins [get_full_name $copy]/clk]
  puts [format "clock pin %s: slew %.2f ps rising, %.2f ps falling" [get_full_name $pin] \
    [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
}
source scripts/clock_tree_paths.tcl
write_clock_tree_paths $::env(VIEWS_OUT)/bfs_engine_$corner.lib

# PHYSICAL VIEW
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)/bfs_engine.lef
}
