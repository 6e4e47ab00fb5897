set build $::env(ENGINE_BUILD)
source flow/bfs_engine/corners.tcl
read_db $build/8_eco.odb
set block [ord::get_db_block]
file mkdir $build/reports

foreach corner {slow fast} {
  read_spef -corner $corner $build/8_route.spef
}
set clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
puts "before the hold buffers"
report_worst_slack -max
report_worst_slack -min

# SCAN INPUTS OF THE COPIES
# Flat timing of r13 read the path from scan_in[6] into the NW copy's scan_in[2] 98 ps worse than the
# top did through the partition's view. It crosses the die from the south edge to the copy's pin at
# y = 219 um, and a slow edge at that pin slows the hold buffers behind it. The top's cells on the
# nets from the scan ports to the copies therefore take SLVT, which keeps their layout. Hold buffers
# keep theirs.
set swapped 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set nets [list [[$bterm getNet] getName]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach load [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
        set master [[$inst getMaster] getName]
        if {![string match {[BH][UB]*} $master]} {
          continue
        }
        if {[regexp {^(BUF\w+)_ASAP7_75t_(L|R)$} $master -> base vt]} {
          $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
          incr swapped
        }
        lappend next [[[$inst findITerm Y] getNet] getName]
      }
    }
    set nets $next
  }
}
puts "scan inputs: $swapped buffers moved to SLVT"
foreach corner {slow fast} {
  read_spef -corner $corner $build/8_route.spef
}

# HOLD BY THRESHOLD
# The routed top of r16 read 3.1 ps of hold at FF where global route had given 10 ps. Most such paths run
# from a register on the free-running branch of the tree into one behind a clock gate, which the gated
# branch reaches about 49 ps later, and their short data paths came out about 5 ps faster on the routed
# wires than on the global-route estimate. A swap to RVT keeps each cell's layout, so it needs no new
# routing. On each path under the margin, the cell nearest the endpoint that is LVT or SLVT and keeps
# 25 ps of setup at SS through it moves to RVT, or the capturing register where no such cell is on the
# path, and a swap that takes a setup path under 10 ps is undone. A capturing register at RVT shortens
# its own hold requirement, which is the one swap left on a path from an input port's RVT buffer or from
# a flop's QN straight to the next SI (r18: +1.3 to +6.7 ps on a NoC input, +5.1 to +8.2 ps on a scan
# path). Sign-off read the worst of these paths, from a NoC input, 2.7 ps under the flow's figure (r17:
# +5.3 against +8.0 ps at FF). The swaps work to 11 ps, and buffers take only what stays under 5 ps, so
# that sign-off keeps about 2 ps.
set margin 11.0
set buffer_margin 5.0
set setup_floor 25.0
set setup_margin 10.0
set db [ord::get_db]
set held {}
set swaps {}
for {set pass 0} {$pass < 4} {incr pass} {
  set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100 -endpoint_path_count 1]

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
    set endpoint [get_property $path endpoint]
    if {[string first / [get_full_name $endpoint]] >= 0} {
      lappend pins {*}[get_pins -of_objects [get_cells -of_objects $endpoint] -filter "direction == output"]
    }
    lappend drivers $pins
  }
  set chosen {}
  foreach pins $drivers {
    foreach pin $pins {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base vt] || [string match ICG* $base]
          || [$inst isDoNotTouch] || $inst in $held} {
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
  foreach corner {slow fast} {
    read_spef -corner $corner $build/8_route.spef
  }

  set undone {}
  foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100 \
      -endpoint_path_count 1] {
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
      read_spef -corner $corner $build/8_route.spef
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
report_worst_slack -max
report_worst_slack -min

# HOLD BY BUFFER
# An endpoint that the swaps leave under 5 ps gets one hold buffer in front of its D pin. Only the new
# buffers are legalized and only the nets that they cut lose their wires, but the router takes up the
# whole top in its first pass and can leave violations anywhere, so the swaps above come first and a
# route that leaves a violation fails the stage.
set hold_cell HB2xp67_ASAP7_75t_R
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M3 0.2
global_route -start_incremental

# An output port cannot take a buffer in front of its pin here, so one under the margin is only reported
set endpoints {}
set ports {}
foreach path [find_timing_paths -path_delay min -slack_max $buffer_margin -group_path_count 100 -endpoint_path_count 1] {
  set name [get_full_name [get_property $path endpoint]]
  if {[string first / $name] < 0} {
    lappend ports $name
  } else {
    lappend endpoints $name
  }
}
if {[llength $ports]} {
  puts "output ports under $buffer_margin ps of hold, left as they are: [lsort -unique $ports]"
}
set endpoints [lsort -unique $endpoints]
puts "[llength $endpoints] endpoints under $buffer_margin ps of hold: $endpoints"
if {[llength $endpoints] == 0} {
  exec echo "hold buffers: 0, decap removed at their sites: 0 cells, 0.00 um2" > $build/reports/8_hold_decap.txt
  write_db $build/8_hold.odb
  exit
}

set cut {}
set index 0
foreach name $endpoints {
  set pin [get_pins $name]
  set net [get_full_name [get_nets -of_objects $pin]]
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  insert_buffer -buffer_cell $hold_cell -net $net -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name hold_eco_$index -net_name hold_eco_$index
  incr index
}

# The nets on both sides of each buffer are taken from its own pins. Looking them up in the database by
# STA's names missed one of them on r16's top.
set windows {}
set width [[[ord::get_db] findMaster $hold_cell] getWidth]
set height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  if {![string match hold_eco_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend cut $net
    }
  }
  lassign [$inst getLocation] x y
  lappend windows [list [expr {$x - 2 * $width}] [expr {$y - $height}] [expr {$x + 3 * $width}] [expr {$y + 2 * $height}]]
}

# DECAP AROUND THE BUFFERS
# Decap fills every free site, so the decap within two buffer widths and one row of each buffer's load
# is taken out before the buffers are legalized, and every other decap stays where it is. Plain fill
# closes what the buffers leave of those gaps.
set removed 0
set removed_area 0.0
set decaps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match DECAP* [$master getName]]} {
    continue
  }
  incr decaps
  set box [$inst getBBox]
  foreach window $windows {
    lassign $window left bottom right top
    if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
      incr removed
      set removed_area [expr {$removed_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      odb::dbInst_destroy $inst
      break
    }
  }
}
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match hold_eco_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
global_connect
set decap_report [format "hold buffers: %d, decap removed at their sites: %d cells, %.2f um2, of %d" \
  [llength $windows] $removed $removed_area $decaps]
puts $decap_report
exec echo $decap_report > $build/reports/8_hold_decap.txt
check_placement

foreach net [lsort -unique $cut] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion

# Every net keeps its non-default rule, so a clock wire that the router takes up comes back at its own
# width and spacing, and the database and DEF keep the rules for a later metal change. The router takes
# up every net again in its first pass, with the other nets' wires in place, and can stop on a pin that
# then has no access point (DRT-1231), on a net that the buffers did not touch. Such a net loses its wire
# as well and the route starts again, three times at most.
for {set attempt 1} {1} {incr attempt} {
  set route_log $build/reports/8_hold_route_$attempt.log
  set route [list detailed_route -verbose 1 -output_drc $build/reports/8_hold_drc.rpt]
  if {![catch {tee -file $route_log $route}]} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [exec cat $route_log]]
  if {$attempt == 3 || [llength $pins] == 0} {
    error "detailed routing of the hold buffers failed, see $route_log"
  }
  foreach {line name} $pins {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "no instance for the pin $name of $route_log"
    }
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    puts "attempt $attempt: [$net getName] at $name loses its wire"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
if {![design_is_routed]} {
  error "nets are left unrouted"
}
if {[drt::detailed_route_num_drvs] > 0} {
  error "[drt::detailed_route_num_drvs] routing violations are left, see $build/reports/8_hold_drc.rpt"
}

write_db $build/8_hold.odb
