set build $::env(ENGINE_BUILD)
source flow/bfs_engine/corners.tcl
read_db $build/6_cts.odb
set clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
source $platform/setRC.tcl

# The routed r12 top extracted 1.28 times this estimate's wire capacitance on the response nets over
# 10 fF, which run on M7 through the spine beside the rest of the crossbar, and 1.05 times on other
# nets. Its repair left 20 of them over the slew limit, so M7 is estimated 35% heavier here.
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 0.1985
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# The hold buffers are let through the platform's bar on the small xp cells. Each gives several times
# the delay of the smallest plain buffer, so the scan shift paths take tens of them and not thousands.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file mkdir $build/reports

# ROUTING LAYERS
# Signals use M2 to M7 and the clock M4 to M7. The floorplan blocks M1 to M6 over the partitions, so
# only M7 passes over them. A quarter of every layer's tracks is held back, as in the platform, and a
# fifth on M3, which carries most of the crossbar's vertical wiring.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M3 0.2

# GLOBAL ROUTE
# The global router gives no capacity to M7 over the partitions, where it is the only open layer, and
# would send the clock's rise from the corner pin across the partition's obstructions on M6. The rise
# is therefore held out of global routing as a special net, and guided by hand below.
set clock_net [$block findNet clk]
$clock_net setSpecial

# The router also closes every gcell that a partition overlaps, and the copies' pins lie just inside
# their edges, so a net can overflow in a gcell that holds a pin, where the detailed router has the
# tracks. Overflow is allowed in those gcells alone.
set copies {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bfs_part"} {
    lappend copies [$inst getBBox]
  }
}
proc check_overflow {report} {
  if {![file exists $report]} {
    return
  }
  set file [open $report]
  set text [read $file]
  close $file
  set cells [regexp -all -inline {srcs: ([^\n]*)\n\s*comment: [^\n]*\n\s*bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text]
  foreach {- nets x0 y0 x1 y1} $cells {
    set inside 0
    foreach box $::copies {
      set left [ord::dbu_to_microns [$box xMin]]
      set right [ord::dbu_to_microns [$box xMax]]
      if {$x0 < $right && $x1 > $left && $y0 < [ord::dbu_to_microns [$box yMax]] && $y1 > [ord::dbu_to_microns [$box yMin]]} {
        set inside 1
      }
    }
    if {!$inside} {
      error "global route overflows in the spine at ($x0, $y0) to ($x1, $y1): $nets"
    }
  }
  puts "[expr {[llength $cells] / 6}] gcells overflow on the partitions' edges"
}

file delete -force $build/reports/7_groute_congestion.rpt $build/reports/7_groute_congestion_repair.rpt
global_route -allow_congestion -congestion_iterations 30 -verbose \
  -congestion_report_file $build/reports/7_groute_congestion.rpt
check_overflow $build/reports/7_groute_congestion.rpt
estimate_parasitics -global_routing
puts "before repair"
report_tns
report_wns
report_worst_slack -min

# REPAIR
# Repaired and moved cells are routed again incrementally. Hold is repaired with the scan enable and
# the test mode free, so that shift paths are repaired too.
# The first routed top read 44 ps worse setup after extraction than here, and its long nets from the
# fetcher pipeline to the partitions reached 438 ps of slew where this estimate gave 325. Repair
# therefore works to a 40 ps setup margin and a 30% slew margin, and splits nets over 150 um.
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 20 -max_wire_length 150
repair_timing -setup -setup_margin 40 -repair_tns 100
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $build/reports/7_groute_congestion_repair.rpt
check_overflow $build/reports/7_groute_congestion_repair.rpt
check_placement

# CLOCK RISE
# The rise gets one column of M7 from the corner pin up into the western channel, a step across on M6,
# and a stack of vias down to the first trunk buffer's input.
$clock_net clearSpecial
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
proc gcell {edges value} {
  set index [expr {max(0, [lsearch -sorted -integer -bisect $edges $value])}]
  return [list [lindex $edges $index] [lindex $edges [expr {$index + 1}]]]
}
proc guide {net layer via x_cell y_cell {pin 0}} {
  set box [odb::Rect]
  $box init [lindex $x_cell 0] [lindex $y_cell 0] [lindex $x_cell 1] [lindex $y_cell 1]
  set guide [odb::dbGuide_create $net [$::tech findLayer $layer] [$::tech findLayer $via] $box 0]
  $guide setIsConnectedToTerm $pin
}
set net $clock_net
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set input_box [[[$block findInst clk_channel_0] findITerm A] getBBox]
set rise [gcell [$grid getGridX] [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set bottom [gcell [$grid getGridY] [$pin_box yMin]]
set drop [gcell [$grid getGridX] [expr {([$input_box xMin] + [$input_box xMax]) / 2}]]
set top [gcell [$grid getGridY] [expr {([$input_box yMin] + [$input_box yMax]) / 2}]]
$net clearGuides
guide $net M7 M7 $rise $bottom 1
guide $net M7 M7 $rise [list [lindex $bottom 0] [lindex $top 1]]
guide $net M6 M7 $rise $top
guide $net M6 M6 [list [expr {min([lindex $rise 0], [lindex $drop 0])}] [expr {max([lindex $rise 1], [lindex $drop 1])}]] $top
foreach {layer via} {M5 M6 M4 M5 M3 M4 M2 M3} {
  guide $net $layer $via $drop $top
}
guide $net M1 M2 $drop $top 1

# REPORTS
estimate_parasitics -global_routing
puts "after repair"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 -corner slow > $build/reports/7_groute_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 -corner fast > $build/reports/7_groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/7_groute_electrical.rpt

write_db $build/7_groute.odb
