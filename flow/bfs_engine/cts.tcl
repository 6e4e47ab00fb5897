set build $::env(ENGINE_BUILD)
source flow/bfs_engine/corners.tcl
read_db $build/5_place.odb
read_sdc $::env(ENGINE_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# The hold buffers are let through the platform's bar on the small xp cells. Each gives several times
# the delay of the smallest plain buffer, so the scan shift paths take tens of them and not thousands.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
set block [ord::get_db_block]
file mkdir $build/reports

# The tree routes on M4 to M7, so it is estimated at M5's resistance and not at the platform's figure,
# which stands for the thin lower layers.
set_wire_rc -clock -layer M5

# GEOMETRY
set die [$block getDieArea]
set centre_x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set centre_y [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]

# Driver of a net, as an odb instance
proc driver_of {net_name} {
  set pin [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
  return [sta::sta_to_db_inst [get_cells -of_objects $pin]]
}

# insert_buffer numbers the names that it is given, so each buffer and its net are renamed after it
set trunk {}
proc trunk_buffer {name cell net loads x y} {
  insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location [list $x $y] \
    -buffer_name $name -net_name $name
  set inst [driver_of [get_full_name [get_nets -of_objects [lindex $loads 0]]]]
  $inst rename $name
  [[$inst findITerm Y] getNet] rename $name
  lappend ::trunk $inst
  return $inst
}

# SINKS OF CLK
set partitions {}
set gates {}
set flops {}
foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell eq "bfs_part"} {
    dict set partitions [get_full_name [get_cells -of_objects $pin]] $pin
  } elseif {[string match ICG* $cell]} {
    lappend gates $pin
  } else {
    lappend flops $pin
  }
}
puts "clk: [dict size $partitions] partitions, [llength $gates] clock gates, [llength $flops] flops"
if {[dict size $partitions] != 4} {
  error "clk reaches [dict size $partitions] partitions instead of four"
}

# CELLS
# The trunk takes the fast buffers, whose own delay at light loads is about two thirds of BUFx24's,
# since it drives short nets and its latency counts against the top's share. The tree builder skips
# a net whose driver is one of its own buffers, so the spine's roots are of another size.
set trunk_cell BUFx16f_ASAP7_75t_L
set branch_cell BUFx12f_ASAP7_75t_L
set root_cell BUFx24_ASAP7_75t_L

# SPINE ROOTS
# The spine's flops and its clock gates hang on two roots at the die centre. The gates' root is fed
# ahead of the flops' root by the delay of a gate and its own tree, so that both kinds of flop are
# clocked together.
trunk_buffer clk_flops $root_cell clk $flops [expr {$centre_x + 1.5}] $centre_y
trunk_buffer clk_gates $root_cell clk $gates [expr {$centre_x - 1.5}] $centre_y

# PARTITION BRANCHES
# One buffer for each copy beside the centre, each with its own net to the copy's clock pin. The pins
# lie symmetric about the die centre, so the four branches have one length.
foreach {name dx dy} {u_part_sw -2.5 -1.08 u_part_nw -2.5 1.08 u_part_se 2.5 -1.08 u_part_ne 2.5 1.08} {
  trunk_buffer clk_[string range $name 7 end] $branch_cell clk [list [dict get $partitions $name]] \
    [expr {$centre_x + $dx}] [expr {$centre_y + $dy}]
}

# TRUNK
# From the corner pin the trunk rises on M7 over the SW copy, where no cell can stand, to the western
# channel, and runs east through the channel to the centre on buffers placed in it.
set centre_loads [get_pins -of_objects [get_nets clk] -filter "direction == input"]
set centre [trunk_buffer clk_centre $trunk_cell clk $centre_loads $centre_x $centre_y]
set channel_x [list [expr {$pin_x + 1.0}] [expr {($pin_x + $centre_x) / 2}]]
# The first buffer takes the slow edge at the top of the rise, where the smaller buffer is quicker.
set previous $centre
for {set stage [expr {[llength $channel_x] - 1}]} {$stage >= 0} {incr stage -1} {
  set cell [expr {$stage == 0 ? $branch_cell : $trunk_cell}]
  set previous [trunk_buffer clk_channel_$stage $cell clk [list [$previous getName]/A] \
    [lindex $channel_x $stage] $centre_y]
}

# LEGALIZE THE TRUNK
# The trunk's cells are legalized among the placed cells and then held, so that the tree builder and the
# later repairs keep them where they were put.
detailed_placement
foreach inst $trunk {
  $inst setPlacementStatus FIRM
}

# SPINE AND FABRIC TREES
# Every net below a clock gate is named, because the builder otherwise leaves it unbuffered.
set gated {}
set gated_flops {}
set gate_flops {}
foreach pin $gates {
  set gate [get_cells -of_objects $pin]
  set net [[[sta::sta_to_db_inst $gate] findITerm GCLK] getNet]
  lappend gated [$net getName]
  set output [get_pins -of_objects $gate -filter "direction == output"]
  set sinks [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  lappend gated_flops {*}$sinks
  dict set gate_flops [get_full_name $gate] $sinks
}

# GATE SIZES
# The RTL's gates are the smallest ICG. In r12 one of them drove its branch's root 120 ps slowly and
# clocked its flops 70 ps after the others, so a gate takes a size by the flops behind it. The larger
# ones have the same input pins and setup.
dict for {gate sinks} $gate_flops {
  set count [llength $sinks]
  if {$count > 48} {
    replace_cell [get_cells $gate] ICGx3_ASAP7_75t_R
  } elseif {$count > 16} {
    replace_cell [get_cells $gate] ICGx2_ASAP7_75t_R
  }
}
clock_tree_synthesis -clk_nets [join [concat clk_flops clk_gates $gated fclk] " "] \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source flow/bfs_engine/clocks.tcl
set delay_cell BUFx4_ASAP7_75t_L

# GATED BRANCHES
# The builder makes each gate's tree alone and does not balance one against another, so a gate whose
# flops are spread gets a deeper tree. Every gate whose flops are clocked earlier than the latest
# gate's by more than half a stage gets delay buffers ahead of its clock pin, one stage a buffer.
set gate_means {}
dict for {gate sinks} $gate_flops {
  dict set gate_means $gate [mean_arrival $sinks slow]
}
set latest [tcl::mathfunc::max {*}[dict values $gate_means]]
set stage 24.0
set padded 0
dict for {gate mean} $gate_means {
  set count [expr {int(round(($latest - $mean) / $stage))}]
  set inst [sta::sta_to_db_inst [get_cells $gate]]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set feed [get_full_name [get_nets -of_objects [get_pins $gate/CLK]]]
    set name [string map {. _ [ _ ] _} $gate]_delay_$index
    insert_buffer -buffer_cell $delay_cell -net $feed -load_pins [get_pins $gate/CLK] \
      -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + ($index + 1) * 0.27}]] \
      -buffer_name $name -net_name $name
    incr padded
  }
}
estimate_parasitics -placement
set means [lmap {gate sinks} $gate_flops {mean_arrival $sinks slow}]
puts [format "gated branches: %d delay buffers, gate means %.1f to %.1f ps, before %.1f to %.1f ps" $padded \
  [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] \
  [tcl::mathfunc::min {*}[dict values $gate_means]] $latest]

# BALANCE
# The spine's flops are clocked together with the partitions' own flops: at the copies' clock pins plus
# the partition's insertion delay at the slow corner. Each root is delayed by a chain of buffers
# ahead of it until the mean arrival at its flops comes as near that time as the stages allow.
set part_pins [dict values $partitions]
set target [expr {[mean_arrival $part_pins slow] + [partition_insertion slow]}]

proc delay_stage {root count} {
  set inst [$::block findInst $root]
  lassign [$inst getLocation] x y
  set feed [get_full_name [get_nets -of_objects [get_pins $root/A]]]
  trunk_buffer ${root}_delay_$count $::delay_cell $feed [get_pins $root/A] \
    [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + ($count + 1) * 0.27}]
}

# One stage first gives the delay of a stage, and the rest of the chain follows at once. Single stages
# are then added while the flops are still more than a quarter of a stage early.
foreach {root sinks} [list clk_flops $flops clk_gates $gated_flops] {
  set start [mean_arrival $sinks slow]
  set count 0
  if {$target - $start > 0} {
    delay_stage $root $count
    incr count
    estimate_parasitics -placement
    set stage [expr {[mean_arrival $sinks slow] - $start}]
    set wanted [expr {int(round(($target - $start) / $stage))}]
    while {$count < $wanted} {
      delay_stage $root $count
      incr count
    }
    estimate_parasitics -placement
    while {$target - [mean_arrival $sinks slow] > $stage / 4} {
      delay_stage $root $count
      incr count
      estimate_parasitics -placement
    }

    # The last stage takes the size that comes nearest the target
    set last [get_cells ${root}_delay_[expr {$count - 1}]]
    set best ""
    foreach cell {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L} {
      replace_cell $last $cell
      estimate_parasitics -placement
      set error [expr {abs($target - [mean_arrival $sinks slow])}]
      if {$best eq "" || $error < $best} {
        set best $error
        set chosen $cell
      }
    }
    replace_cell $last $chosen
    estimate_parasitics -placement
  }
  puts [format "%s: %d delay stages, mean arrival %.1f ps from %.1f ps, for a target of %.1f ps" $root $count \
    [mean_arrival $sinks slow] $start $target]
}
detailed_placement
foreach inst $trunk {
  $inst setPlacementStatus FIRM
}
set_dont_touch [get_cells [lmap inst $trunk {$inst getName}]]
estimate_parasitics -placement

# CLOCK REPORT
# Arrivals at the copies' clock pins, at the partitions' flops through their own trees, and at the
# spine's flops, at both corners
set report [open $build/reports/6_cts_clock.rpt w]
foreach corner {slow fast} {
  lassign [partition_tree $corner] inside_early inside_late
  foreach name [dict keys $partitions] {
    set arrival [clock_arrival [dict get $partitions $name] $corner]
    puts $report [format "%-6s %-10s pin %6.1f ps, its flops %6.1f to %6.1f ps" $corner $name $arrival \
      [expr {$arrival + $inside_early}] [expr {$arrival + $inside_late}]]
  }
  foreach {group sinks} [list "plain flops" $flops "gated flops" $gated_flops] {
    lassign [spread $sinks $corner] early late
    puts $report [format "%-6s %-17s %6.1f to %6.1f ps, mean %6.1f ps" $corner $group $early $late \
      [mean_arrival $sinks $corner]]
  }
}
close $report
puts [exec cat $build/reports/6_cts_clock.rpt]

# TIMING REPAIR
# The port budgets count from the tree's mean arrival, so the constraints are read again now that it
# is built.
set clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# Hold is repaired with the scan enable and the test mode free, so that shift paths are repaired too
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]

detailed_placement
check_placement
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

write_db $build/6_cts.odb
