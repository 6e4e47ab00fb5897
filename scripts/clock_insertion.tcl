source scripts/flat_design.tcl

# The SDC counts its port budgets from the propagated clock arrival once the tree is built
set ::clock_tree_built 1
read_sdc constraints/bfs_engine_func.sdc
set_propagated_clock [all_clocks]

# SINKS
# Every flop and SRAM clock pin on clk, in the partitions and in the spine
set sinks {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach macro [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *] {
  set pin [get_pins [get_full_name $macro]/clk]
  dict set sinks [get_full_name $pin] $pin
}
if {[dict size $sinks] == 0} {
  puts "FAIL no clock pin on clk"
  exit 1
}

# TREE
# A built tree leaves no driver with more clock pins than a leaf cluster. The clk port or a clock gate
# that reaches hundreds of them directly shows a level without its tree.
set loads {}
dict for {name pin} $sinks {
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "wire"} {
      dict incr loads [get_full_name [$edge from_pin]]
    }
  }
  $edges finish
}
set crowded {}
dict for {driver count} $loads {
  if {$count > 100} {
    lappend crowded [list $driver $count]
  }
}
set built [expr {[llength $crowded] == 0}]
if {!$built} {
  set crowded [lsort -integer -decreasing -index 1 $crowded]
  puts "FAIL clock tree not built or incomplete: [llength $crowded] drivers reach over 100 clock pins directly"
  foreach entry [lrange $crowded 0 4] {
    puts "  [lindex $entry 0] drives [lindex $entry 1]"
  }
}

# ARRIVALS
# Insertion is the late arrival of the rising edge. Skew is taken between the midpoints of the early
# and the late arrival, so that the derates do not count as skew.
set latest -1e9
set mean_high -1e9
set mean_low 1e9
set levels {}
dict for {name pin} $sinks {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    puts "FAIL $name has no clock arrival"
    exit 1
  }
  set mean [expr {($late + $early) / 2.0}]
  if {$late > $latest} {
    set latest $late
    set latest_pin $name
  }
  if {$mean > $mean_high} {
    set mean_high $mean
    set high_pin $name
  }
  if {$mean < $mean_low} {
    set mean_low $mean
    set low_pin $name
  }
  set level [expr {[string match u_part_*/* $name] ? [lindex [split $name /] 0] : "spine"}]
  if {![dict exists $levels $level]} {
    dict set levels $level [list $mean $mean $late 0]
  }
  lassign [dict get $levels $level] low high worst count
  dict set levels $level [list [expr {min($low, $mean)}] [expr {max($high, $mean)}] [expr {max($worst, $late)}] [incr count]]
}
set skew [expr {$mean_high - $mean_low}]

# REPORT
# Each copy's skew is taken among its own pins, and the hierarchy's over every pin
puts [format "%-10s %6s %12s %12s %12s %12s" level pins "late max" "mean min" "mean max" "skew"]
foreach level [lsort [dict keys $levels]] {
  lassign [dict get $levels $level] low high worst count
  puts [format "%-10s %6d %9.1f ps %9.1f ps %9.1f ps %9.1f ps" $level $count $worst $low $high [expr {$high - $low}]]
}
puts [format "insertion %.1f ps at %s" $latest $latest_pin]
puts [format "skew %.1f ps between %s and %s" $skew $low_pin $high_pin]

set verdict [expr {$built && $latest <= 600.0 && $skew <= 100.0}]
puts [format "%s %s insertion %.1f ps (at most 600), skew %.1f ps (at most 100)%s" \
  [expr {$verdict ? "PASS" : "FAIL"}] $corner $latest $skew [expr {$built ? "" : ", clock tree not built"}]]
exit [expr {!$verdict}]
