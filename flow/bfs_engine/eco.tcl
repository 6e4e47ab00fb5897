set build $::env(ENGINE_BUILD)
source flow/bfs_engine/corners.tcl
read_db $build/8_named.odb
set db [ord::get_db]
set block [ord::get_db_block]
file mkdir $build/reports

# PARASITICS
foreach corner {slow fast} {
  read_spef -corner $corner $build/8_route.spef
}
set clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
puts "before repair"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# SETUP BY THRESHOLD
# Extracted wires read slower than the global-route estimate that the earlier repairs used. On every
# path that ends under the margin, the cells of the data path move from RVT or LVT to SLVT. The three
# thresholds share each cell's layout apart from the implant, so the routing stands. A cell moves only
# where its hold slack keeps 15 ps at FF. The clock trees keep their cells. Flat timing read a NoC input
# path 12.8 ps under the top's own figure (r18: +10.4 ps at the top, -2.4 ps flat), because its port
# budget counts from the clock arrival over both levels' registers, so the swaps work to 20 ps.
set margin 20.0
set hold_floor 15.0
set swaps {}
for {set pass 0} {$pass < 6} {incr pass} {
  set paths [find_timing_paths -path_delay max -slack_max $margin \
    -group_path_count 1000 -endpoint_path_count 1]

  # Every path is read before any slack is asked for and before any swap, since both leave the paths
  # found earlier invalid
  # A port at either end of a path is left out, since asking for its properties crashes the session
  set drivers {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[string first / [get_full_name $pin]] < 0} {
        continue
      }
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_clock]} {
        lappend drivers $pin
      }
    }
  }
  set chosen {}
  foreach pin [lsort -unique $drivers] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_hierarchical] || [get_property $cell is_macro]} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    if {[$inst isDoNotTouch] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base vt] || [string match ICG* $base]} {
      continue
    }
    set hold [get_property $pin slack_min]
    if {$hold eq "INF" || $hold < $hold_floor} {
      continue
    }
    dict set chosen $inst ${base}_ASAP7_75t_SL
  }
  dict for {inst master} $chosen {
    $inst swapMaster [$db findMaster $master]
    lappend swaps [list [$inst getName] $master]
  }
  # A swapped cell's pins lose their annotation, so the extracted wires are read again
  foreach corner {slow fast} {
    read_spef -corner $corner $build/8_route.spef
  }
  puts "setup pass $pass: [llength $paths] endpoints under $margin ps, [dict size $chosen] cells moved to SLVT"
  if {[dict size $chosen] == 0} {
    break
  }
}

set list [open $build/reports/8_eco_swaps.txt w]
foreach swap $swaps {
  puts $list $swap
}
close $list
puts "after the swaps"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach corner {slow fast} {
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
    -corner $corner > $build/reports/8_eco_setup_$corner.rpt
}

write_db $build/8_eco.odb
