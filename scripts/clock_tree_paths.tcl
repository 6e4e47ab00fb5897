# Input slews in ps at which a partition's clock-tree paths are tabled. The latency is close to linear
# in the slew, so points 10 to 20 ps apart where the top's tree delivers its slews, about 40 to 55 ps,
# keep the interpolation within 0.3 ps, and the wide points cover a slower top. 40 ps, the timing
# view's own input slew, is one of them, so the nominal value needs no interpolation.
set clock_tree_path_slews {10 20 30 40 60 80 120 160}

# {port source_edge sink_edge side} ps, from report_clock_latency -include_internal_latency for every
# clock defined on a port of the design
proc clock_tree_latency {} {
  set measured {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [clock_port $clock]
    sta::redirect_string_begin
    report_clock_latency -clocks $clock -include_internal_latency -digits 5
    set report [sta::redirect_string_end]
    set edges ""
    foreach line [split $report "\n"] {
      if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> source sink]} {
        set edges [list $source $sink]
      } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
        if {$edges eq ""} {
          error "clock $name: latency without its edges in\n$report"
        }
        dict set measured [list $port {*}$edges min] $early
        dict set measured [list $port {*}$edges max] $late
        set edges ""
      }
    }
    if {![dict size [dict filter $measured key [list $port *]]]} {
      error "report_clock_latency gives no latency of clock $name:\n$report"
    }
  }
  return $measured
}

proc clock_port {clock} {
  set ports [get_property $clock sources]
  if {[llength $ports] != 1} {
    error "clock [get_name $clock] has [llength $ports] sources; a timing view takes one port a clock"
  }
  return [get_full_name [lindex $ports 0]]
}

# Replaces the min and max clock-tree paths of a timing view that write_timing_model has written with
# the latency that report_clock_latency -include_internal_latency gives in this session. The tool keeps
# only the network part of the sink it chooses and leaves out a hard macro's own tree behind its clock
# pin. The derates are removed first, so the session must not time anything else after this.
#
# Without slews each path stays a scalar at the session's input slew. With slews each path becomes a
# table over the input transition at the clock pin, measured with each slew set on the clock ports in
# turn, so that a consumer of the view reads the latency at the slew its own tree delivers.
proc write_clock_tree_paths {view {slews {}}} {
  unset_timing_derate

  # MEASURED LATENCY
  # {port source_edge sink_edge side} a list of ps, one a slew, or one value without slews
  set measured {}
  if {[llength $slews]} {
    set ports [lmap clock [all_clocks] {clock_port $clock}]
    foreach slew $slews {
      set_input_transition $slew [get_ports $ports]
      dict for {key value} [clock_tree_latency] {
        dict lappend measured $key $value
      }
    }
    set template clock_tree_path_slew
    set axis [join [lmap slew $slews {format %.5f $slew}] ", "]
  } else {
    dict for {key value} [clock_tree_latency] {
      dict lappend measured $key $value
    }
  }

  # REWRITE
  # A positive-unate arc's cell_rise is the rising source edge at a rising sink; a negative-unate
  # arc's cell_rise starts at the falling source edge.
  set in [open $view]
  set lines [split [read $in] "\n"]
  close $in
  set pin ""
  set sense ""
  set side ""
  set sink ""
  set replaced {}
  set index 0
  foreach line $lines {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)} $line -> pin]} {
      set side ""
    } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set sense ""
      set side ""
    } elseif {[regexp {^\s*timing_sense\s*:\s*(\w+);} $line -> sense]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(min|max)_clock_tree_path;} $line -> side]} {
    } elseif {[regexp {^\s*timing_type\s*:} $line]} {
      set side ""
    } elseif {$side ne "" && [regexp {^(\s*cell_(rise|fall)\s*\()\s*scalar\s*(\).*)$} $line -> head sink tail]} {
      if {[llength $slews]} {
        lset lines $index $head$template$tail
      }
    } elseif {$side ne "" && $sink ne "" && [regexp {^(\s*)(values\(")([-0-9.]+)("\);.*)$} $line -> indent head old tail]} {
      if {$sense eq "positive_unate"} {
        set source $sink
      } elseif {$sense eq "negative_unate"} {
        set source [expr {$sink eq "rise" ? "fall" : "rise"}]
      } else {
        error "$view: $side clock-tree path of pin $pin has the timing sense '$sense'"
      }
      set key [list $pin $source $sink $side]
      if {![dict exists $measured $key]} {
        error "$view: no measured latency for the $side clock-tree path of pin $pin, $source to $sink"
      }
      set new [dict get $measured $key]
      set values [join [lmap value $new {format %.5f $value}] ", "]
      if {[llength $slews]} {
        lset lines $index "${indent}index_1(\"$axis\");\n$indent$head$values$tail"
      } else {
        lset lines $index $indent$head$values$tail
      }
      dict set replaced $key [list $old $new]
      set sink ""
    }
    incr index
  }
  if {![dict size $replaced]} {
    error "$view has no clock-tree path to replace"
  }
  dict for {key value} $measured {
    if {![dict exists $replaced $key]} {
      error "$view has no [lindex $key 3] clock-tree path on pin [lindex $key 0] from the [lindex $key 1] to the [lindex $key 2] edge"
    }
  }

  # TEMPLATE
  # Ahead of the tool's own templates, or of the cell when it wrote none
  if {[llength $slews]} {
    if {[lsearch -regexp $lines "^\\s*lu_table_template\\s*\\(\\s*$template\\s*\\)"] >= 0} {
      error "$view already has a template $template"
    }
    set at [lsearch -regexp $lines {^\s*lu_table_template\s*\(}]
    if {$at < 0} {
      set at [lsearch -regexp $lines {^\s*cell\s*\(}]
    }
    if {$at < 0} {
      error "$view has no cell"
    }
    regexp {^\s*} [lindex $lines $at] indent
    set lines [linsert $lines $at "${indent}lu_table_template($template) {" \
      "$indent  variable_1 : input_net_transition;" "$indent  index_1(\"$axis\");" "$indent}"]
  }

  set out [open $view.new w]
  puts -nonewline $out [join $lines "\n"]
  close $out
  file rename -force $view.new $view
  dict for {key values} $replaced {
    lassign $values old new
    set written [join [lmap value $new {format %.2f $value}] " "]
    if {[llength $slews]} {
      append written " at input slews of [join $slews " "]"
    }
    puts [format "clock-tree path %s %s %s to %s: %.2f ps, written as %s ps" [lindex $key 0] \
      [lindex $key 3] [lindex $key 1] [lindex $key 2] $old $written]
  }
}
