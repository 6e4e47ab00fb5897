# Latest rising arrival of a propagated clock at a pin at one corner, in ps
proc clock_arrival {pin_name corner} {
  sta::worst_slack_cmd max
  set pin [sta::get_port_pin_error pin $pin_name]
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> at] && $at eq $corner} {
      set time [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "no propagated clock reaches $pin_name at the $corner corner"
  }
  return $latest
}

proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc spread {pins corner} {
  set times [lsort -real [lmap pin $pins {clock_arrival $pin $corner}]]
  return [list [lindex $times 0] [lindex $times end]]
}

# The earliest and the latest rising clock-tree path of the partition's timing view at a corner. A
# routed view tables each path over the input slew at the clock pin and is read at 40 ps, the input
# slew of the view's own SDC, so the top's tree target does not depend on the table. A placed view
# has scalars.
proc partition_tree {corner} {
  set slew 40.0
  set name $::part_views/bfs_part_$corner.lib
  set file [open $name]
  set text [read $file]
  close $file
  set paths {}
  foreach side {min max} {
    if {![regexp "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\((\\w+)\\) \{(\[^\}\]*)\}" \
          $text -> template body]} {
      error "$name has no rising $side clock-tree path"
    }
    if {![regexp {values\("([^"]*)"\)} $body -> values]} {
      error "$name: the rising $side clock-tree path has no values"
    }
    set values [lmap value [split $values ,] {string trim $value}]
    set index {}
    if {$template ne "scalar"} {
      if {![regexp "lu_table_template\\($template\\) \{\\s*variable_1 : input_net_transition;\\s*index_1" $text]} {
        error "$name: template $template of the $side clock-tree path is not a table over input_net_transition alone"
      }
      if {![regexp {index_1\("([^"]*)"\)} $body -> index]} {
        error "$name: the rising $side clock-tree path has no index"
      }
      set index [lmap value [split $index ,] {string trim $value}]
    }
    foreach value [concat $values $index] {
      if {![string is double -strict $value]} {
        error "$name: '$value' in the rising $side clock-tree path is not a number"
      }
    }

    # Linear between the two points around the slew, as the timer reads the table
    set path ""
    if {$template eq "scalar" && [llength $values] == 1} {
      set path [lindex $values 0]
    } elseif {[llength $values] == [llength $index]} {
      foreach low [lrange $index 0 end-1] high [lrange $index 1 end] \
          early [lrange $values 0 end-1] late [lrange $values 1 end] {
        if {$low <= $slew && $slew <= $high && $high > $low} {
          set path [expr {$early + ($late - $early) * ($slew - $low) / ($high - $low)}]
          break
        }
      }
    }
    if {$path eq ""} {
      error "$name: the rising $side clock-tree path has no value at $slew ps from [llength $values] values over the index {$index}"
    }
    lappend paths $path
  }
  return $paths
}

# The partition's own insertion delay at a corner, midway between those two paths
proc partition_insertion {corner} {
  lassign [partition_tree $corner] early late
  return [expr {($early + $late) / 2}]
}
