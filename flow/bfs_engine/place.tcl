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
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_design
detailed_placement
check_placement
global_connect

write_db $build/5_place.odb
