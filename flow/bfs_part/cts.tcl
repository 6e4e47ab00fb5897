set build $::env(PART_BUILD)
source flow/bfs_part/corners.tcl
source flow/bfs_part/clock_report.tcl
read_db $build/5_place.odb
read_sdc constraints/bfs_part_func.sdc
source $platform/setRC.tcl

# The scan enable and the test mode stay free, as in placement, so that shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set db [ord::get_db]
set block [ord::get_db_block]
file mkdir $build/reports

# SRAM CLOCKS
# The tree builder would give the SRAMs a tree of their own, balanced apart from the registers. Their
# clock pins are taken off the clock net here and hung on the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
    [$inst findITerm clk] disconnect
  }
}

# CLOCK TREE
# The clock wire is estimated at M5's resistance, where the tree is routed, not at the platform's
# average of 51 ohm/um.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# PORT BUFFER
# The builder puts its root at the sinks' centre, about 120 um from the clock pin, so the top would
# drive that wire through the pin. A timing view gives the pin one lumped load, which in r15 set the
# top's slew at the SE copy's pin 4 ps apart from flat timing and its latest clock path 1.2 ps apart.
# A buffer beside the pin takes the wire, and the pin then sees one cell input.
set port_loads [get_pins -of_objects [get_nets clk] -filter "direction == input"]
insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net clk -load_pins $port_loads -location {120.5 145.5} \
  -buffer_name clkbuf_port -net_name clknet_port
set port_terms [[[$block findBTerm clk] getNet] getITerms]
if {[llength $port_terms] != 1} {
  error "the clock pin drives [llength $port_terms] cells after the port buffer"
}
[[[[lindex $port_terms 0] getInst] findITerm Y] getNet] setSigType CLOCK

# Nets of the free-running tree, reached from the clock pin through buffers alone, and its leaves
set free_nets [list [[$block findBTerm clk] getNet]]
set leaves {}
for {set i 0} {$i < [llength $free_nets]} {incr i} {
  set net [lindex $free_nets $i]
  set flops 0
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[$term isInputSignal] && [string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend free_nets $output
      }
    } elseif {[string match SDFH* $master]} {
      incr flops
    }
  }
  set driver [$net getFirstOutput]
  if {$flops > 0 && $driver ne "NULL"} {
    lappend leaves [list $net {*}[[$driver getInst] getLocation]]
  }
}

# Each SRAM takes a buffer of its own just outside its halo, by its clock pin, fed from the net that
# feeds the nearest leaf buffer of the free-running tree.
foreach sram $srams {
  set pin [$sram findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  set feed [[[[$nearest getFirstOutput] getInst] findITerm A] getNet]
  set name [string map {. _} [$sram getName]]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] clkbuf_${name}]
  set net [odb::dbNet_create $block clknet_${name}]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set outward [expr {$x > [expr {([[$sram getBBox] xMin] + [[$sram getBBox] xMax]) / 2}] ? 2500 : -4000}]
  $buffer setLocation [expr {$x + $outward}] [expr {$y - 1000}]
  $buffer setPlacementStatus PLACED
  puts "[$sram getName] clocked from [$feed getName], the leaf [$nearest getName] is [ord::dbu_to_microns $best] um away"
}
global_connect
detailed_placement

# TIMING AFTER THE TREE
# The SDC is read again with the tree in place, so that the port budgets count from the registers' mean
# clock arrival.
set ::clock_tree_built 1
read_sdc constraints/bfs_part_func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree $build/reports/6_cts_tree.txt

# SRAM CLOCK LEVEL
# An SRAM clocked after its flops needs about five hold buffers at each input, and one clocked early
# only gains setup on its outputs. An SRAM that arrives later than 5 ps before the free-running flops'
# mean at SS is fed one level higher in the tree, with its buffer moved halfway to that level's
# driver, so that the level above carries only half of the long wire.
set free_sinks {}
foreach net $free_nets {
  foreach term [$net getITerms] {
    if {[string match SDFH* [[[$term getInst] getMaster] getName]]} {
      lappend free_sinks $term
    }
  }
}
proc free_mean {free_sinks} {
  lassign [::clock_arrival::measure clk] name pins means
  set sum 0.0
  dict for {pin corners} $pins {
    if {[sta::sta_to_db_pin $pin] in $free_sinks} {
      set sum [expr {$sum + 1e12 * [dict get $corners slow]}]
    }
  }
  return [expr {$sum / [llength $free_sinks]}]
}
set mean [free_mean $free_sinks]
foreach sram $srams {
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins [$sram getName]/clk] vertices] 0] rise]
  set arrival [expr {1e12 * [dict get $arrival clk slow]}]
  set input [[$block findInst clkbuf_[string map {. _} [$sram getName]]] findITerm A]
  set driver [[$input getNet] getFirstOutput]
  if {$arrival > $mean - 5 && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set upper [[[$driver getInst] findITerm A] getNet]
    $input disconnect
    $input connect $upper
    lassign [[$input getInst] getLocation] x y
    lassign [[[$upper getFirstOutput] getInst] getLocation] upper_x upper_y
    [$input getInst] setLocation [expr {($x + $upper_x) / 2}] [expr {($y + $upper_y) / 2}]
    puts [format "%s arrives at %.1f ps against %.1f ps, fed from %s" [$sram getName] $arrival $mean [$upper getName]]
  }
}
estimate_parasitics -placement

# BRANCH TRIM
# Gated branches come out of the tree builder up to 50 ps apart, each tight within itself. A branch
# that arrives early at SS gets a buffer ahead of its clock gate, and a late one a faster gate, until
# every branch lies within 10 ps of the free-running registers' mean.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set sinks {}
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach term [$net getITerms] {
        set master [[[$term getInst] getMaster] getName]
        if {[$term isInputSignal] && [string match BUF* $master]} {
          set output [[[$term getInst] findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend nets $output
          }
        } elseif {[string match SDFH* $master]} {
          lappend sinks $term
        }
      }
    }
    dict set gates $inst $sinks
  }
}

set faster {ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L}
for {set pass 0} {$pass < 4} {incr pass} {
  lassign [::clock_arrival::measure clk] name pins means
  set latency {}
  dict for {pin corners} $pins {
    dict set latency [sta::sta_to_db_pin $pin] [expr {1e12 * [dict get $corners slow]}]
  }
  set sum 0.0
  foreach sink $free_sinks {
    set sum [expr {$sum + [dict get $latency $sink]}]
  }
  set target [expr {$sum / [llength $free_sinks]}]
  set early {}
  set late {}
  dict for {gate sinks} $gates {
    if {![llength $sinks]} {
      continue
    }
    set sum 0.0
    foreach sink $sinks {
      set sum [expr {$sum + [dict get $latency $sink]}]
    }
    set mean [expr {$sum / [llength $sinks]}]
    if {$mean < $target - 10} {
      lappend early $gate
    } elseif {$mean > $target + 10 && [lsearch -exact [lrange $faster 0 end-1] [[$gate getMaster] getName]] >= 0} {
      lappend late $gate
    }
  }

  # Buffers go in before any gate is swapped, since insert_buffer stops on parasitics that an odb edit
  # has left stale (EST-0104).
  foreach gate $early {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [$gate getName]/CLK] \
      -buffer_name trim_[string map {. _} [$gate getName]] -location [lmap c [$gate getLocation] {ord::dbu_to_microns $c}]
  }
  foreach gate $early {
    [[$gate findITerm CLK] getNet] setSigType CLOCK
  }
  foreach gate $late {
    set index [lsearch -exact $faster [[$gate getMaster] getName]]
    $gate swapMaster [$db findMaster [lindex $faster [expr {$index + 1}]]]
  }
  puts [format "trim pass %d: target %.1f ps, %d early and %d late branches" $pass $target \
    [llength $early] [llength $late]]
  if {[llength $early] + [llength $late] == 0} {
    break
  }
  estimate_parasitics -placement
}

# SCAN ORDER
# Chains were stitched by location before the tree existed, so neighbours in a chain often sit on
# branches that split at the root and share no clock path, and most shift paths then needed a hold
# buffer. They are stitched again leaf by leaf, in a serpentine over the leaf buffers and within each
# leaf, and cut into four chains of the same lengths as before.
set chains 4
set heads {}
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
  # The chain starts on the net that the port's input buffer drives
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set next ""
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getName] eq "SI"} {
        set next ""
        break
      }
      if {[$term isInputSignal]} {
        set next [[[$term getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  lappend heads $net

  # and ends at the input of the port's output buffer
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set load ""
  while {![string match SDFH* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
    set load [[[$net getFirstOutput] getInst] findITerm A]
    set net [$load getNet]
  }
  if {$load eq ""} {
    error "scan_out\[$chain\] has no output buffer"
  }
  lappend tails $load
}

set band 8.64
set leaf_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend leaf_flops [[$inst findITerm CLK] getNet] $inst
  }
}
proc serpentine {items band} {
  set keyed {}
  foreach item $items {
    lassign $item x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2 2}]
}
set leaves {}
dict for {net insts} $leaf_flops {
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  lappend leaves [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $insts]
}
set order {}
foreach insts [serpentine $leaves $band] {
  set flops [lmap inst $insts {list {*}[lmap c [$inst getLocation] {ord::dbu_to_microns $c}] $inst}]
  lappend order {*}[serpentine $flops 4.32]
}
if {[llength $order] != [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDFH*]]} {
  error "the scan order holds [llength $order] flops, not every scan flop"
}

# Old scan connections go, with any buffer left driving nothing
set stale {}
foreach inst $order {
  set pin [$inst findITerm SI]
  lappend stale [$pin getNet]
  $pin disconnect
}
foreach tail $tails {
  $tail disconnect
}
while {[llength $stale]} {
  set stale [lassign $stale net]
  if {$net in $heads} {
    continue
  }
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {[string match BUF* [[$driver getMaster] getName]]} {
      lappend stale [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
}

set length [expr {([llength $order] + $chains - 1) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [lindex $heads $chain]
  foreach inst [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  [lindex $tails $chain] connect $net
}

# Each chain must run from its port through its share of the flops, one shift input on each link
set walked 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [lindex $heads $chain]
  while {1} {
    set next [lmap term [$net getITerms] {expr {[[$term getMTerm] getName] eq "SI" ? [$term getInst] : [continue]}}]
    if {[llength $next] != 1} {
      break
    }
    incr walked
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  if {[llength $next] != 0 || [[lindex $tails $chain] getNet] ne $net} {
    error "scan chain $chain breaks after $walked flops"
  }
}
if {$walked != [llength $order]} {
  error "the chains hold $walked of [llength $order] scan flops"
}
puts "restitched [llength $order] scan flops over [dict size $leaf_flops] clock leaves"

global_connect
detailed_placement
estimate_parasitics -placement
report_clock_tree $build/reports/6_cts_tree.txt

# REPAIR
# Hold keeps 6 ps in hand at every corner, since flat timing at the top reads hold inside the partition
# a few picoseconds worse. The kit's delay cells are freed for hold only.
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
unset_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
repair_timing -hold -hold_margin 6 -verbose
set_dont_use {*xp*_ASAP7*}

# Hold buffers at the input ports lengthen paths that are also near setup, so setup is repaired once more
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_clock_tree $build/reports/6_cts_clock.txt
set timing $build/reports/6_cts_timing.txt
report_worst_slack -max -digits 1 > $timing
report_tns -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
report_checks -path_delay max -group_path_count 5 -format end >> $timing
report_checks -path_delay min -group_path_count 5 -format end >> $timing
puts [exec cat $timing]
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 > $build/reports/6_cts_setup.rpt
report_checks -path_delay min -fields {slew capacitance fanout} -digits 1 > $build/reports/6_cts_hold.rpt

write_db $build/6_cts.odb
