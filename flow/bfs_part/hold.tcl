set build $::env(PART_BUILD)
source flow/bfs_part/corners.tcl
read_db $build/7_route.odb
set db [ord::get_db]
file mkdir $build/reports

# PARASITICS
# Extraction drops the router's patches from the session, so this session writes no database. It
# only chooses the swaps that the fill step applies to the routed database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/7_route.spef
}
set ::clock_tree_built 1
read_sdc constraints/bfs_part_func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SETUP BY THRESHOLD
# Extracted wires read slower than the global-route estimate that setup repair used, by 14 ps on the
# worst path of r15. On every path that ends under the margin at SS, the data path's cells move from
# RVT or LVT to SLVT, where hold keeps 15 ps through them at FF. The thresholds share each cell's
# layout, so the routing stands. Clock cells and clock gates keep theirs.
set setup_margin 20.0
set hold_floor 15.0
set swaps {}
for {set pass 0} {$pass < 6} {incr pass} {
  set paths [find_timing_paths -path_delay max -slack_max $setup_margin \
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
    if {[get_property $cell is_macro]} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base vt] || [string match ICG* $base]} {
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
  foreach corner {slow fast} {
    read_spef -corner $corner $build/7_route.spef
  }
  puts "setup pass $pass: [llength $paths] endpoints under $setup_margin ps, [dict size $chosen] cells moved to SLVT"
  if {[dict size $chosen] == 0} {
    break
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# HOLD BY THRESHOLD
# Extracted wires read a few picoseconds apart from the global-route estimate that hold repair used. A
# path that ends under 15 ps of hold slack is slowed by moving one of its cells from LVT or SLVT to RVT.
# The three thresholds share each cell's layout apart from the implant, so the routing stands. The
# cell nearest the endpoint goes first, and only where setup keeps 40 ps through it at SS.
# The margin covers flat timing, where the partition's clock pin is driven by the top's trunk: the
# worst SRAM data path, at least +5.6 ps alone, read -4.3 ps at FF across both levels.
set margin 15.0
set setup_floor 40.0
set held {}
for {set pass 0} {$pass < 6} {incr pass} {
  set paths [find_timing_paths -path_delay min -slack_max $margin \
    -group_path_count 1000 -endpoint_path_count 1]

  # Every path is read before any slack is asked for and before any swap, since both leave the paths
  # found earlier invalid
  set drivers {}
  foreach path $paths {
    set pins {}
    foreach point [lreverse [get_property $path points]] {
      set pin [get_property $point pin]
      if {[string first / [get_full_name $pin]] < 0} {
        continue
      }
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
    lappend drivers $pins
  }
  set chosen {}
  foreach pins $drivers {
    foreach pin $pins {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base vt] || [string match ICG* $base]
          || $inst in $held} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup eq "INF" || $setup < $setup_floor} {
        continue
      }
      dict set chosen $inst ${base}_ASAP7_75t_R
      break
    }
  }
  set original {}
  dict for {inst master} $chosen {
    dict set original $inst [[$inst getMaster] getName]
    $inst swapMaster [$db findMaster $master]
    lappend swaps [list [$inst getName] $master]
  }
  # A swapped cell's pins lose their annotation, so the extracted wires are read again
  foreach corner {slow fast} {
    read_spef -corner $corner $build/7_route.spef
  }

  # Several swaps on one path each kept the setup floor alone, and together took a clock-gate enable
  # 25 ps under the setup margin. A swap on a path that is now under the margin is undone, and its
  # cell is held at its threshold from then on.
  set undone {}
  foreach path [find_timing_paths -path_delay max -slack_max $setup_margin \
      -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[string first / [get_full_name $pin]] < 0} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[dict exists $original $inst]} {
        dict set undone $inst [dict get $original $inst]
      }
    }
  }
  dict for {inst master} $undone {
    $inst swapMaster [$db findMaster $master]
    lappend swaps [list [$inst getName] $master]
    lappend held $inst
  }
  if {[dict size $undone]} {
    foreach corner {slow fast} {
      read_spef -corner $corner $build/7_route.spef
    }
  }
  puts "hold pass $pass: [llength $paths] endpoints under $margin ps, [dict size $chosen] cells moved to RVT,\
    [dict size $undone] moved back for setup"
  if {[dict size $chosen] == [dict size $undone]} {
    break
  }
}

set list [open $build/reports/8_hold_swaps.txt w]
foreach swap $swaps {
  puts $list $swap
}
close $list
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
