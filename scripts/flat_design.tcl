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

# PARASITIC ANNOTATION
# Every driver on a net carries parasitics, except those that the list names by a regular expression
# over the full name, with the reason on the same line. Outputs without a net, the tree builder's
# dummy loads and the open outputs of the spare cells, are counted apart.
set listing scripts/flat_unannotated.txt
if {![file exists $listing]} {
  puts "FAIL missing $listing, the list of drivers that may lack parasitics"
  exit 1
}
set reasons {}
set matches {}
set number 0
set file [open $listing]
foreach line [split [read $file] "\n"] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {![regexp {^(\S+)\s+(\S.*)$} $line -> pattern reason] || [catch {regexp -- $pattern ""}]} {
    puts "FAIL line $number of $listing is not a regular expression followed by a reason"
    exit 1
  }
  dict set reasons $pattern $reason
  dict set matches $pattern 0
}
close $file

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set names {unannotated {} partial {}}
set counts {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[regexp {^Found (\d+) unannotated drivers\.$} $name -> count]} {
    set section unannotated
    dict set counts unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $name -> count]} {
    set section partial
    dict set counts partial $count
  } elseif {$section eq ""} {
    puts "FAIL unparsed line in the annotation report: $name"
    exit 1
  } else {
    dict lappend names $section $name
  }
}
foreach section {unannotated partial} {
  if {![dict exists $counts $section] || [dict get $counts $section] != [llength [dict get $names $section]]} {
    puts "FAIL the annotation report does not list its $section drivers as counted"
    exit 1
  }
}

# Sorting the drivers
set floating 0
set listed {}
set unlisted {}
foreach section {unannotated partial} {
  foreach name [dict get $names $section] {
    set pin [get_pins -quiet $name]
    if {$section eq "unannotated" && $pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
      incr floating
      continue
    }
    set found ""
    foreach pattern [dict keys $reasons] {
      if {[regexp -- "^(?:$pattern)\$" $name]} {
        set found $pattern
        break
      }
    }
    if {$found eq ""} {
      lappend unlisted $section $name
    } else {
      dict incr matches $found
      lappend listed $name [dict get $reasons $found]
    }
  }
}
set none [expr {[llength [dict get $names unannotated]] - $floating}]
set partly [llength [dict get $names partial]]
puts "$corner: [llength [get_cells -hierarchical *]] cells, $none drivers unannotated and $partly partly,\
  [expr {[llength $listed] / 2}] of them listed, $floating outputs without a net"
foreach {name reason} $listed {
  puts "listed $name: $reason"
}
dict for {pattern count} $matches {
  if {$count == 0} {
    puts "unused list entry $pattern"
  }
}

# Unlisted drivers
# Only the first 20 are described, since a SPEF of another netlist leaves nearly every driver bare
set shown 0
foreach {section name} $unlisted {
  if {[incr shown] > 20} {
    break
  }
  set pin [get_pins -quiet $name]
  set port [get_ports -quiet $name]
  if {$pin ne ""} {
    set what "[get_property [get_cells -of_objects $pin] ref_name] on net [get_full_name [get_nets -of_objects $pin]]"
  } elseif {$port ne ""} {
    set what "[get_property $port direction] port"
  } else {
    set what "not found in the netlist"
  }
  set lack [expr {$section eq "unannotated" ? "no parasitics" : "parasitics on part of its net only"}]
  puts "FAIL $name ($what) has $lack and is not listed in $listing"
}
if {$shown > 20} {
  puts "FAIL [expr {[llength $unlisted] / 2 - 20}] more drivers lack parasitics and are not listed"
}
if {[llength $unlisted]} {
  exit 1
}
