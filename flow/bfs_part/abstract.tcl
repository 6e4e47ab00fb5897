set build $::env(PART_BUILD)
set stage $::env(ABSTRACT_STAGE)
source flow/bfs_part/libraries.tcl
read_db $build/$stage.odb

# A placed database has no clock tree yet, so its clock stays ideal and the views are estimates.
# From a later stage the clock is propagated, and the port budgets follow the tree. The routed
# partition is timed with its extracted parasitics, which are read ahead of the SDC, so that the port
# budgets count from the registers' mean arrival as routed.
set clock_tree_built [expr {$stage ne "5_place"}]
if {$stage eq "8_final"} {
  read_spef $build/final.spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
set timing_view 1
read_sdc constraints/bfs_part_func.sdc
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TIMING VIEW
# The model would otherwise carry the clock's source latency into every arc
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name bfs_part_$corner -cell_name bfs_part $build/bfs_part_$corner.lib

# The placed stage's ideal clock keeps the clock-tree paths that the tool writes. A routed tree's
# paths become tables over the slew at the clock pin, since each copy at the top sees its own.
if {$clock_tree_built} {
  source scripts/clock_tree_paths.tcl
  write_clock_tree_paths $build/bfs_part_$corner.lib $clock_tree_path_slews
}

# PHYSICAL VIEW
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/bfs_part.lef
}
