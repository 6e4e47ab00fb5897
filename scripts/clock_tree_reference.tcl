foreach name {LEVEL CORNER PLATFORM_DIR REFERENCE} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set level $::env(LEVEL)
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  puts "FAIL CORNER $corner is none of SS, TT and FF"
  exit 1
}

# DESIGN
# The top links both levels flat. The partition stands alone, with the kit's libraries of the corner.
if {$level eq "bfs_engine"} {
  source scripts/flat_design.tcl
} elseif {$level eq "bfs_part"} {
  foreach name {PART_NETLIST PART_SPEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
      puts "FAIL missing $name [expr {[info exists ::env($name)] ? $::env($name) : ""}]"
      exit 1
    }
  }
  set stem $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t
  foreach vt {LVT RVT SLVT} {
    read_liberty ${stem}_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty ${stem}_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty ${stem}_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty ${stem}_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty ${stem}_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
  read_verilog $::env(PART_NETLIST)
  link_design bfs_part
  read_spef $::env(PART_SPEF)
} else {
  puts "FAIL LEVEL $level is neither bfs_part nor bfs_engine"
  exit 1
}

# CONSTRAINTS AS THE VIEWS HAVE THEM
# The SDC with the timing view's input slew in place of the driving cell, then no source latency and
# no derate, since a consumer of the view applies its own
set ::clock_tree_built 1
set ::timing_view 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
unset_timing_derate

# SINKS
# Every register clock pin of each clock, and every SRAM clock pin under the clock that reaches it
set sinks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $name -clock_pins] {
    dict set sinks $name [get_full_name $pin] $pin
  }
}
set macros [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *]
if {[llength $macros] == 0} {
  puts "FAIL no SRAM in $level"
  exit 1
}

# ARRIVALS
# Each path's tag names its clock and the clock's edge at the source, and the arrival counts from
# that edge. A sink that no clock reaches fails.
proc sink_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach end {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $end $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} {
          continue
        }
        set source [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time $source]) * 1e12}]
        dict set found [list $clock $source $end $side] $time
      }
      $paths finish
    }
  }
  return $found
}

sta::worst_slack_cmd max
set missing 0
foreach macro $macros {
  set pin [get_pins [get_full_name $macro]/clk]
  set clocks [lsort -unique [lmap key [dict keys [sink_arrivals $pin]] {lindex $key 0}]]
  if {[llength $clocks] == 0} {
    puts "FAIL [get_full_name $pin] has no clock arrival"
    incr missing
  }
  foreach name $clocks {
    dict set sinks $name [get_full_name $pin] $pin
  }
}

# SLEWS
# The SDC's own input slew, then for the partition each input slew of its view's tables set on the
# clock ports in turn
set slews sdc
if {$level eq "bfs_part"} {
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  source scripts/clock_tree_paths.tcl
  lappend slews {*}$clock_tree_path_slews
}

set extremes {}
foreach slew $slews {
  if {$slew ne "sdc"} {
    set_input_transition $slew [get_ports $clock_ports]
    sta::worst_slack_cmd max
  }
  dict for {clock pins} $sinks {
    set count 0
    dict for {name pin} $pins {
      set arrivals [dict filter [sink_arrivals $pin] script {key time} {expr {[lindex $key 0] eq $clock}}]
      if {[dict size $arrivals] == 0} {
        puts "FAIL $name has no arrival of $clock at input slew $slew"
        incr missing
        continue
      }
      incr count
      dict for {key time} $arrivals {
        set side [lindex $key 3]
        set key [list $slew {*}$key]
        if {![dict exists $extremes $key] || ($side eq "min" ? $time < [lindex [dict get $extremes $key] 0]
                                                            : $time > [lindex [dict get $extremes $key] 0])} {
          dict set extremes $key [list $time $name]
        }
      }
    }
    puts "$level $corner $clock input slew $slew: $count sinks"
  }
}
if {$missing} {
  puts "FAIL $missing sinks without a clock arrival"
  exit 1
}
if {[dict size $extremes] == 0} {
  puts "FAIL no clock reaches a sink of $level"
  exit 1
}

# REFERENCE
# One line a clock, input slew, source edge, sink edge and side: the earliest or latest arrival in ps
# and its sink. The slew is sdc for the SDC's own.
file mkdir [file dirname $::env(REFERENCE)]
set out [open $::env(REFERENCE).new w]
puts $out "# level clock port slew source sink side ps pin, $corner"
foreach key [lsort [dict keys $extremes]] {
  lassign [dict get $extremes $key] time name
  lassign $key slew clock
  set ports [get_property [get_clocks $clock] sources]
  if {[llength $ports] != 1} {
    puts "FAIL clock $clock has [llength $ports] sources"
    exit 1
  }
  puts $out [format "%s %s %s %s %s %.3f %s" $level $clock [get_full_name [lindex $ports 0]] $slew \
    [join [lrange $key 2 end] " "] $time $name]
  puts [format "%s %s %s %.3f ps at %s" $level $corner [join $key " "] $time $name]
}
close $out
file rename -force $::env(REFERENCE).new $::env(REFERENCE)
