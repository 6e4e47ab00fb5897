source scripts/flat_design.tcl

# The partition's budgets are judged in the functional mode at the slow corner
set ::clock_tree_built 1
read_sdc constraints/bfs_engine_func.sdc
set_propagated_clock [all_clocks]
set period 1000.0
set uncertainty 30.0

# REFERENCE
# The partition's constraints count each budget from the mean clock arrival at its registers, so the
# same mean is taken here for every copy
set reference {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set name [get_full_name $pin]
  if {[regexp {^(u_part_[a-z]+)/} $name -> copy]} {
    dict lappend reference $copy [get_property $pin arrival_max_rise]
  }
}
if {[dict size $reference] != 4} {
  puts "FAIL clock arrivals found in [dict size $reference] copies (4)"
  exit 1
}
dict for {copy times} $reference {
  dict set reference $copy [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Reports in JSON give times in seconds
package require json
proc picoseconds {value} {
  return [expr {abs($value) < 1e-6 ? $value * 1e12 : $value}]
}

# BOUNDARY TIME
# For the worst setup path through each group of ports, the time spent outside the partition is read
# at the crossing. An output's budget is what remains of the period after the partition's side, and an
# input's is the arrival at its first cell inside. The proposal gives each side half of the slack.
puts [format "%-6s %-4s %9s %11s %10s  %s" group dir "slack ps" "outside ps" "half ps" "worst path"]
set failed 0
foreach prefix {lq lr bq br ef pw lc pc} {
  foreach direction {input output} {
    set pins [get_pins -quiet -filter "direction == $direction" u_part_*/${prefix}_*]
    if {[llength $pins] == 0} {
      continue
    }
    sta::redirect_string_begin
    report_checks -through $pins -path_delay max -group_path_count 1 -format json
    set text [sta::redirect_string_end]
    set checks [dict get [json::json2dict $text] checks]
    if {[llength $checks] == 0} {
      puts "FAIL no timed path through the ${prefix}_ ${direction}s"
      set failed 1
      continue
    }
    set check [lindex $checks 0]
    set slack [picoseconds [dict get $check slack]]
    set crossing ""
    set previous ""
    foreach point [dict get $check source_path] {
      set name [dict get $point pin]
      set inside [regexp {^(u_part_[a-z]+)/} $name -> copy]
      if {$previous ne "" && $inside != [lindex $previous 0]} {
        set crossing [lindex $previous 1]
        set side_copy [expr {$direction eq "output" ? [lindex $previous 2] : $copy}]
        break
      }
      set previous [list $inside [picoseconds [dict get $point arrival]] [expr {$inside ? $copy : ""}]]
    }
    if {$crossing eq ""} {
      puts "FAIL the worst path through the ${prefix}_ ${direction}s does not cross a partition edge"
      set failed 1
      continue
    }
    set mean [dict get $reference $side_copy]
    if {$direction eq "output"} {
      set outside [expr {$period + $mean - $uncertainty - ($crossing + $slack)}]
    } else {
      set outside [expr {$crossing - $mean}]
    }
    set start [dict get [lindex [dict get $check source_path] 0] pin]
    set end [dict get [lindex [dict get $check source_path] end] pin]
    puts [format "%-6s %-4s %9.1f %11.1f %10.1f  %s to %s" ${prefix}_ [string range $direction 0 2] \
      $slack $outside [expr {$outside + $slack / 2.0}] $start $end]
  }
}
if {$failed} {
  puts "FAIL boundary times incomplete"
  exit 1
}
puts "PASS boundary times read for every group"
