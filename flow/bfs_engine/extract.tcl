set build $::env(ENGINE_BUILD)
source flow/bfs_engine/corners.tcl
read_db $build/8_route.odb
set block [ord::get_db_block]

# CLOCK TRUNK NAMES AND SUPPLIES
# Each trunk buffer carries the name of the net that it drives. A Verilog netlist can't hold both, so
# the buffers take a suffix. The buffers are also held against change, which global_connect respects,
# so their supply pins are tied with the hold lifted for a moment.
set trunk {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
    lappend trunk $inst
  }
}
foreach inst $trunk {
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && [$output getName] eq [$inst getName]} {
    $inst rename [$inst getName]_buffer
  }
  $inst setDoNotTouch 0
}
global_connect
foreach inst $trunk {
  $inst setDoNotTouch 1
}
puts "[llength $trunk] trunk buffers renamed where needed and tied to the supplies"

# PORT NAMES
# Where a port has been given a buffer, the net inside keeps the port's name although the port now sits
# on the buffer's output. A Verilog netlist then joins the two, which reads as a short and a loop, so
# such a net takes a suffix.
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && [$bterm getNet] ne $net} {
    $net rename "[$net getName]_inside"
    incr renamed
  }
}
puts "$renamed nets that shadow a port renamed"

write_db $build/8_named.odb

# PARASITICS
# Extraction drops the router's patches from the session, so the database is written ahead of it and
# the repair runs in a session of its own.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_route.spef
