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

# HOLD BY BUFFER
# Global route gave every input port's path at least 10 ps of hold, and the extracted top of r13
# missed it by 12 ps on one of them, at every corner. Each endpoint under the margin gets one hold
# buffer in front of its D pin. Only the new buffers are legalized, and only the nets that they cut are
# routed again.
set margin 8.0
set hold_cell HB2xp67_ASAP7_75t_R
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M3 0.2
global_route -start_incremental

# An output port cannot take a buffer in front of its pin here, so one under the margin is only reported
set endpoints {}
set ports {}
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100 -endpoint_path_count 1] {
  set name [get_full_name [get_property $path endpoint]]
  if {[string first / $name] < 0} {
    lappend ports $name
  } else {
    lappend endpoints $name
  }
}
if {[llength $ports]} {
  puts "output ports under $margin ps of hold, left as they are: [lsort -unique $ports]"
}
set endpoints [lsort -unique $endpoints]
puts "[llength $endpoints] endpoints under $margin ps of hold: $endpoints"

# DECAP AROUND THE BUFFERS
# Decap fills every free site, so it is lifted before the buffers are legalized and put back wherever
# no buffer took its place. The gaps left beside the buffers get plain fill.
set decaps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match DECAP* [$master getName]]} {
    lappend decaps [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}

set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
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
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

set buffers {}
foreach inst [$block getInsts] {
  if {[string match hold_eco_* [$inst getName]]} {
    lappend buffers [$inst getBBox]
  }
}
set removed 0
set removed_area 0.0
foreach decap $decaps {
  lassign $decap name master x y orient status
  set right [expr {$x + [$master getWidth]}]
  set top [expr {$y + [$master getHeight]}]
  set taken 0
  foreach box $buffers {
    if {$x < [$box xMax] && $right > [$box xMin] && $y < [$box yMax] && $top > [$box yMin]} {
      set taken 1
      break
    }
  }
  if {$taken} {
    incr removed
    set removed_area [expr {$removed_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
global_connect
set decap_report [format "hold buffers: %d, decap removed at their sites: %d cells, %.2f um2, of %d" \
  [llength $buffers] $removed $removed_area [llength $decaps]]
puts $decap_report
exec echo $decap_report > $build/reports/8_hold_decap.txt
check_placement

foreach net [lsort -unique $cut] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion

# The router takes up every net again in its first pass, with the other nets' wires in place, and can
# stop on a pin that then has no access point (DRT-1231), on a net that the buffers did not touch. Such
# a net loses its wire as well and the route starts again, three times at most.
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

write_db $build/8_hold.odb
