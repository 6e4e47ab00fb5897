set build $::env(PART_BUILD)
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/5_place.odb"}]
read_db $database
set block [ord::get_db_block]
puts "checking $database"

set failures 0
proc check {name pass detail} {
  global failures
  puts [format "%-5s %-22s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $detail]
  if {!$pass} {
    incr failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Loads of a net, seen through buffers and inverters
proc sinks {net} {
  set found {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[sinks [$output getNet]]
        }
      }
    } else {
      lappend found $term
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      lappend found $port
    }
  }
  return $found
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# UTILIZATION
# Standard cells, taps and macros over the core, as placed
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
# The target of 53% holds on the routed layout, where the clock tree and the hold buffers have added
# 3.6 points (runs r07 and r08). The placed design is held 3 to 6 points below it.
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
check utilization [expr {$utilization >= 47.0 && $utilization <= 50.0}] \
  [format "%.1f%% placed (47%% to 50%%, for 53%% routed)" $utilization]

# OUTLINE
# The outline was fixed at RTL freeze
check outline [expr {abs($core_width - 120.96) < 0.001 && abs($core_height - 144.72) < 0.001}] \
  [format "core %.3f x %.3f um (120.960 x 144.720)" $core_width $core_height]
set aspect [expr {$core_height / $core_width}]
check aspect [expr {abs($aspect - 1.2) <= 0.06}] \
  [format "core %.2f x %.2f um, 1:%.2f (1:1.2 within 5%%)" $core_width $core_height $aspect]

# MACROS
check macro_count [expr {[llength $macros] == 6}] "[llength $macros] macros (6)"
set columns {}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^u_(visited|front_a|front_b)([01])\.u_mem$} $name -> role bank] || $master ne "fakeram_256x64"} {
    check macro_name 0 "$name ($master) is not one of the six frontier and visited SRAMs"
    continue
  }
  set orient [$inst getOrient]
  set want [lindex {MY R0} $bank]
  set box [$inst getBBox]
  check "orient $name" [expr {$orient eq $want}] "$orient ($want)"
  check "fixed $name" [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] [$inst getPlacementStatus]
  check "track $name" [expr {[$box yMin] % 48 == 0}] [format "y %.3f on the 0.048 um M4 grid" [um [$box yMin]]]
  dict lappend columns $bank [list $role [um [$box xMin]] [um [$box xMax]] [um [$box yMin]]]
}

# Bank 0 flush with the west edge, bank 1 across a 28 um channel, frontier macros to the north
if {[dict size $columns] == 2} {
  set outer [dict get $columns 0]
  set inner [dict get $columns 1]
  set west [lsort -unique [lmap entry $outer {lindex $entry 1}]]
  check west_edge [expr {[llength $west] == 1 && abs($west - [um [$core xMin]]) < 0.001}] \
    "bank 0 at x $west, core edge at [um [$core xMin]]"
  set channel [expr {[lindex [lindex $inner 0] 1] - [lindex [lindex $outer 0] 2]}]
  check channel [expr {abs($channel - 28.0) <= 1.0}] [format "%.2f um (28 within 1)" $channel]
  foreach bank {0 1} {
    set stack [lmap entry [lsort -real -decreasing -index 3 [dict get $columns $bank]] {lindex $entry 0}]
    check "stack bank $bank" [expr {$stack eq {front_a front_b visited}}] "north to south: $stack"
  }
}

# KEEP-OUTS
# No standard cell within 2 um of an SRAM
set halo [ord::microns_to_dbu 2.0]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
    }
  }
}
check keep_out [expr {$intruders == 0}] "$intruders cells within 2 um of an SRAM"

set unplaced 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
check placed [expr {$unplaced == 0}] "$unplaced of [llength $cells] cells unplaced"

# PINS
# Every signal pin on the east edge on M4 or M6, clock first from the north, then the interfaces in order
set groups {
  clk
  {lq_* lr_* bq_* br_*}
  {ef_*}
  {pw_*}
  {lc_*}
  {pc_*}
  {rst_n scan_en test_mode scan_in* scan_out*}
}
set off_edge {}
set ranges {}
foreach port [$block getBTerms] {
  set name [$port getName]
  set pins [$port getBPins]
  set layers {}
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {[$port getSigType] in {POWER GROUND}} {
    check "supply $name" [expr {[llength $pins] > 0 && $layers eq "M6"}] "[llength $pins] pins on $layers"
    continue
  }
  if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    lappend off_edge $name
    continue
  }
  set box [[lindex $pins 0] getBBox]
  if {[$box xMax] != [$die xMax] || [llength $layers] != 1 || $layers ni {M4 M6}} {
    lappend off_edge $name
    continue
  }
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set match 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    foreach pattern [lindex $groups $index] {
      if {[string match $pattern $name]} {
        set match 1
        break
      }
    }
    if {$match} {
      break
    }
  }
  if {!$match} {
    lappend off_edge $name
    continue
  }
  if {[dict exists $ranges $index]} {
    lassign [dict get $ranges $index] low high
    dict set ranges $index [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
  } else {
    dict set ranges $index [list $y $y]
  }
}
check east_edge [expr {[llength $off_edge] == 0}] \
  "[llength $off_edge] signal pins off the east edge, off M4 and M6 or in no group [lrange $off_edge 0 4]"
set previous ""
set order_ok [expr {[dict size $ranges] == [llength $groups]}]
foreach index [lsort -integer [dict keys $ranges]] {
  lassign [dict get $ranges $index] low high
  if {$previous ne "" && $high >= $previous} {
    set order_ok 0
  }
  set previous $low
}
check pin_order $order_ok "groups from the north: [lmap index [lsort -integer [dict keys $ranges]] {format %.1f-%.1f {*}[lreverse [dict get $ranges $index]]}]"

# ROUTING LAYERS
# Signals route on M2 to M6, and nothing of the partition lies above M6
set top [$block getMaxRoutingLayer]
check routing_layers [expr {$top > 0 && $top <= 6}] "highest signal routing layer [expr {$top > 0 ? "M$top" : "unset"}] (M6)"
set high 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > 6} {
        incr high
      }
    }
  }
}
check grid_layers [expr {$high == 0}] "$high supply shapes above M6"

# SCAN
# Every register is a scan flop on the scan enable, in four chains from scan_in[k] to scan_out[k]
set flops {}
set others {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    lappend others [$inst getName]
  }
}
check scan_flops [expr {[llength $flops] > 0 && [llength $others] == 0}] \
  "[llength $flops] scan flops, [llength $others] other registers [lrange $others 0 2]"

set enabled {}
foreach sink [sinks [[$block findBTerm scan_en] getNet]] {
  if {[string match *dbITerm $sink]} {
    dict set enabled [[$sink getInst] getName] [[$sink getMTerm] getName]
  }
}
set loose 0
foreach flop $flops {
  set name [$flop getName]
  if {![dict exists $enabled $name] || [dict get $enabled $name] ne "SE"} {
    incr loose
  }
}
check scan_enable [expr {$loose == 0}] "$loose scan flops whose SE is not on scan_en"

set stitched {}
set chains 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end ""
  while {$net ne "NULL" && $length <= [llength $flops]} {
    set next {}
    set ports {}
    foreach sink [sinks $net] {
      if {[string match *dbBTerm $sink]} {
        lappend ports [$sink getName]
      } elseif {[[$sink getMTerm] getName] eq "SI"} {
        lappend next $sink
      }
    }
    if {[llength $next] != 1} {
      if {[llength $next] == 0 && "scan_out\[$chain\]" in $ports} {
        set end "scan_out\[$chain\]"
      }
      break
    }
    set object [lindex $next 0]
    set flop [$object getInst]
    dict incr stitched [$flop getName]
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  set closed [expr {$end eq "scan_out\[$chain\]" && $length > 0}]
  incr chains $closed
  check "chain $chain" $closed "$length flops from scan_in\[$chain\] to [expr {$end ne "" ? $end : "no port"}]"
}
set twice 0
dict for {name count} $stitched {
  if {$count > 1} {
    incr twice
  }
}
check chains [expr {$chains == 4 && [dict size $stitched] == [llength $flops] && $twice == 0}] \
  "$chains chains hold [dict size $stitched] of [llength $flops] scan flops, $twice twice"

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "all checks passed"
