set build $::env(ENGINE_BUILD)
source flow/bfs_engine/libraries.tcl
read_db $build/4_scan.odb
read_sdc $::env(ENGINE_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# GLOBAL PLACEMENT
# Synthesis buffers go first, so that the timing-driven placer and the resizer start from the logic.
remove_buffers
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# SPARE CELLS
# Clusters of the ECO kit stand on a grid of three columns and twelve rows over the spine, 16.7 x
# 25.7 um apart, so that every spine cell has one within about 15 um. They go in before the chains
# are stitched, so that their flops join the chain of their clock. A site inside the NoC port's group
# is dropped, where the group is the middle half of its registers in x and in y as global placement
# left them. Its registers stray along the eastern channel and out to their loads, and the full
# spread would take a third of the spine. The two clusters nearest the AHB slave's flops take their
# flops on fclk, so that a fix there needs no new crossing.
source scripts/spare_cells.tcl
set block [ord::get_db_block]
set clk_net [[$block findBTerm clk] getNet]
set fclk_net [[$block findBTerm fclk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]

set noc_x {}
set noc_y {}
foreach inst [$block getInsts] {
  if {[string match u_noc_port.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend noc_x [ord::dbu_to_microns $x]
    lappend noc_y [ord::dbu_to_microns $y]
  }
}
if {[llength $noc_x] == 0} {
  error "no register of u_noc_port is placed"
}
proc middle_half {values} {
  set values [lsort -real $values]
  set cut [expr {[llength $values] / 4}]
  return [list [lindex $values $cut] [lindex $values end-$cut]]
}
lassign [middle_half $noc_x] noc_left noc_right
lassign [middle_half $noc_y] noc_bottom noc_top
puts [format "NoC port group %.1f to %.1f um by %.1f to %.1f um" $noc_left $noc_right $noc_bottom $noc_top]

set fclk_x 0.0
set fclk_y 0.0
set fclk_flops 0
foreach term [$fclk_net getITerms] {
  if {[[$term getMTerm] getName] eq "CLK"} {
    lassign [[$term getInst] getLocation] x y
    set fclk_x [expr {$fclk_x + [ord::dbu_to_microns $x]}]
    set fclk_y [expr {$fclk_y + [ord::dbu_to_microns $y]}]
    incr fclk_flops
  }
}
if {$fclk_flops == 0} {
  error "no flop on fclk"
}
set fclk_x [expr {$fclk_x / $fclk_flops}]
set fclk_y [expr {$fclk_y / $fclk_flops}]

set spare_sites {}
foreach center_y {13.9 39.6 65.2 90.9 116.5 142.2 167.8 193.5 219.1 244.8 270.4 296.1} {
  foreach center_x {131.04 147.74 164.45} {
    if {$center_x + 2.7 > $noc_left && $center_x - 2.7 < $noc_right
        && $center_y + 0.3 > $noc_bottom && $center_y - 0.3 < $noc_top} {
      puts "spare site $center_x $center_y lies in the NoC port group"
      continue
    }
    set distance [expr {hypot($center_x - $fclk_x, $center_y - $fclk_y)}]
    lappend spare_sites [list $distance $center_x $center_y]
  }
}
set index 0
foreach site [lsort -real -index 0 $spare_sites] {
  lassign $site distance center_x center_y
  set clock_net [expr {$index < 2 ? $fclk_net : $clk_net}]
  add_spare_cluster $index [expr {$center_x - 2.7}] [expr {$center_y - 0.27}] $clock_net $scan_enable_net
  puts [format "spare cluster %d at %.1f %.1f um on %s, %.1f um from the fclk flops' centre" $index \
    $center_x $center_y [$clock_net getName] $distance]
  incr index
}

source flow/bfs_engine/stitch.tcl

# REPAIR
repair_tie_fanout -separation 1 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 1 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
buffer_ports

# PORT BUFFERS
# Every port's net should end at one buffer beside its pin. The timing-driven placer keeps repeaters of
# its own, and buffer_ports leaves a port alone whose net already ends at one. In r13 such repeaters
# stood at the spine, 114 um across the eastern channel from their NoC pins. A port's only buffer is
# therefore moved to its pin, and the short net between them is held, so that repair can size the
# buffer but neither move its input nor remove it.
# Ports under case analysis get no buffer, and their nets are left to the repair below.
set block [ord::get_db_block]
set die [$block getDieArea]
set moved 0
set held 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[$bterm getName] in {clk fclk} || [llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$die xMin] + 2000, min([$die xMax] - 3000, ([$pin xMin] + [$pin xMax]) / 2))}]
  set y [expr {max([$die yMin] + 2000, min([$die yMax] - 3000, ([$pin yMin] + [$pin yMax]) / 2))}]
  lassign [$inst getLocation] inst_x inst_y
  if {abs($inst_x - $x) + abs($inst_y - $y) > 10000} {
    $inst setLocation $x $y
    incr moved
  }
  $net setDoNotTouch 1
  incr held
}
puts "port buffers: $moved moved to their pins, $held port nets held"
estimate_parasitics -placement

# repair_design leaves nets under case analysis alone, so the scan enable would reach its thousands
# of SE pins unbuffered. The case is lifted for the repair, and the constraints are read again.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_sdc $::env(ENGINE_SDC)

# DETAILED PLACEMENT
detailed_placement
puts "spare cells: [fix_spare_cells] fixed"
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_design
detailed_placement
check_placement
global_connect

write_db $build/5_place.odb
