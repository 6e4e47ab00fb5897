# Both levels in one session: the top's netlist linked over the partition's, each with its own SPEF
foreach name {PART_NETLIST ENGINE_NETLIST PART_SPEF ENGINE_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL missing $name [expr {[info exists ::env($name)] ? $::env($name) : ""}]: the check needs the routed and extracted levels"
    exit 1
  }
}
set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set stem $platform/lib/NLDM/asap7sc7p5t

# LIBRARIES
# One corner a session, since a second corner would mix its clock latency into the first
foreach vt {LVT RVT SLVT} {
  read_liberty ${stem}_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty ${stem}_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty ${stem}_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty ${stem}_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty ${stem}_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# NETLISTS AND PARASITICS
read_verilog $::env(PART_NETLIST)
read_verilog $::env(ENGINE_NETLIST)
link_design bfs_engine
set copies [get_cells -filter "ref_name == bfs_part" *]
if {[llength $copies] != 4} {
  puts "FAIL bfs_engine holds [llength $copies] copies of bfs_part (4)"
  exit 1
}
read_spef $::env(ENGINE_SPEF)
foreach copy $copies {
  read_spef -path [get_full_name $copy] $::env(PART_SPEF)
}

# A few port nets that write_verilog splits by assign statements stay partly annotated, so only a
# larger count shows a SPEF that belongs to another netlist. The tree builder's dummy loads drive no
# net and are left out of the count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated} $annotation -> none partly]} {
  puts "FAIL unreadable annotation report: $annotation"
  exit 1
}
set floating 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
    incr floating
  }
}
set none [expr {$none - $floating}]
puts "$corner: [llength [get_cells -hierarchical *]] cells, $none drivers unannotated and $partly partly, $floating dummy loads without a net"
if {$none + $partly > 100} {
  puts "FAIL [expr {$none + $partly}] drivers lack parasitics"
  exit 1
}
