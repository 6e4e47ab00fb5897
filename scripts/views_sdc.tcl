foreach name {VIEW_LEVEL VIEW_ODB VIEW_SPEF VIEW_SDC VIEW_OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set level $::env(VIEW_LEVEL)
if {$level ni {bfs_part bfs_engine}} {
  error "VIEW_LEVEL is $level, not bfs_part or bfs_engine"
}
set inputs [list $::env(VIEW_ODB) $::env(VIEW_SPEF) $::env(VIEW_SDC)]
if {$level eq "bfs_engine"} {
  lappend inputs $::env(PART_VIEWS)/bfs_part_slow.lib
}
foreach file $inputs {
  if {![file exists $file]} {
    error "missing $file"
  }
}

# Read at SS, as sign-off reads it for setup, so that the budgets count from the register that it
# chooses there. At TT and FF sign-off may choose another.
set ::env(CORNER) slow
source flow/$level/libraries.tcl
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)
set clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The reference registers that the budgets count from, their distance from the mean arrival, and
# the mean itself
set notes {}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  lassign [::clock_arrival::measure $name] - - means
  foreach key [lsort [array names ::clock_arrival::chosen "$name,*"]] {
    set pin $::clock_arrival::chosen($key)
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $name]
    set offsets [lmap {corner seconds} $means {
      format "%+.1f ps" [expr {([dict get $arrival $corner] - $seconds) * 1e12}]
    }]
    lappend notes [format "# %s: budgets count from %s, %s from the mean arrival at SS" $name \
      [string range $key [string length $name,] end] [join $offsets {, }]]
  }
  lappend notes [format "# %s: mean arrival at its registers %s at SS" $name \
    [join [lmap {corner seconds} $means {format "%.1f ps" [expr {$seconds * 1e12}]}] {, }]]
}
foreach note $notes {
  puts $note
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set raw $::env(VIEW_OUT).raw
write_sdc -no_timestamp $raw
set in [open $raw]
set body [read $in]
close $in
file delete $raw
set out [open $::env(VIEW_OUT) w]
puts $out "# SDC view of $level: [file tail $::env(VIEW_SDC)] as read on $::env(VIEW_ODB) with $::env(VIEW_SPEF)"
puts $out "# Written by scripts/views_sdc.tcl (make views). Times in ps, loads in fF. The port budgets are the"
puts $out "# committed ones, counted from the register that at_mean_arrival chose on the routed clock tree at SS,"
puts $out "# the one nearest the mean arrival there. Sign-off reads the committed SDC in one session a corner and"
puts $out "# takes the register nearest the mean at each, so at TT and FF its reference can differ from this one."
foreach note $notes {
  puts $out $note
}
puts -nonewline $out $body
close $out
puts "wrote $::env(VIEW_OUT)"
