foreach name {INVENTORY_ODB INVENTORY_OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
if {![file exists $::env(INVENTORY_ODB)]} {
  puts "FAIL missing database $::env(INVENTORY_ODB)"
  exit 1
}
read_db $::env(INVENTORY_ODB)
set block [ord::get_db_block]
set design [$block getName]
set failures {}

proc um {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

proc fail {message} {
  lappend ::failures $message
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# KIT
# Each role and the cell family it takes. Any of the L, R and SL threshold variants is accepted.
set kit {
  flop0 SDFHx1  flop1 SDFHx1  inv1 INVx1  inv4 INVx4  buf2 BUFx2  buf4 BUFx4
  nand2 NAND2x*  nor2 NOR2x*  and2 AND2x*  or2 OR2x*  xor2 XOR2x*  aoi22 AOI22x*  oai22 OAI22x*
  hold0 HB4xp67  hold1 HB4xp67  tie0 TIELOx1  tie1 TIELOx1
}
set roles [dict keys $kit]

# CLOCK TREE AND SCAN ENABLE TRACE
# The input that a trace follows back through a cell, or "" for a cell of a kind not allowed. The
# scan enable is buffered in the routed levels, so its trace takes buffers only and an inverter stops it.
proc tree_input {master kinds} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  if {"buffer" in $kinds && [regexp {^(BUFx|HB[0-9])} $base]} {
    return A
  }
  if {"inverter" in $kinds && [regexp {^(INVx|CKINVDCx)} $base]} {
    return A
  }
  if {"gate" in $kinds && [regexp {^ICGx} $base]} {
    return CLK
  }
  return ""
}

# The input port that an input pin traces back to, as {port name} or {"" reason}
proc trace_to_port {iterm kinds} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list "" "no net"]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] ""]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" "net [$net getName] has no driver"]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [tree_input $master $kinds]
    if {$pin eq ""} {
      return [list "" "the trace stops at [$inst getName] ($master) on net [$net getName]"]
    }
    set net [[$inst findITerm $pin] getNet]
  }
  return [list "" "no port within 64 stages"]
}

# CLOCK PORTS
# The clock tree stage leaves the top's clk port net typed as a signal, so the ports go by name
set clock_ports {}
foreach name {clk fclk} {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
    lappend clock_ports $name
  }
}
set clock_ports [lsort $clock_ports]
if {![llength $clock_ports]} {
  fail "no input port of $design is on a clock net"
}

# SPARES BY CLUSTER
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match eco_spare_* $name]} {
    continue
  }
  if {![regexp {^eco_spare_c(0|[1-9][0-9]*)_([a-z0-9]+)$} $name -> cluster role] || $role ni $roles} {
    fail "$name does not follow eco_spare_c<N>_<role> with a role of the kit"
    continue
  }
  dict set spares $cluster $role $inst
}
if {![dict size $spares]} {
  fail "no spare cells in $design"
}

# MACROS, HALOS AND BLOCKAGES
# A macro without a halo in the database keeps spares off its own outline only
set keepouts {}
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margins [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
  lassign $margins left bottom right top
  set area [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] [expr {[$box xMax] + $right}] \
    [expr {[$box yMax] + $top}]]
  lappend keepouts [list "outline or halo of [$inst getName]" $area]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || ![llength [$mterm getMPins]]} {
      continue
    }
    set pin [$iterm getBBox]
    lappend macro_pins [list "[$inst getName]/[$mterm getName]" [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
  }
}
if {![llength $macro_pins]} {
  fail "no macro pins in $design to measure the clusters against"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set kind [expr {[$blockage isSoft] ? "soft" : "hard"}]
  lappend keepouts [list "$kind placement blockage at [um [$box xMin]] [um [$box yMin]]" \
    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}

# CHECKS
set rows {}
set clusters {}
foreach cluster [lsort -integer [dict keys $spares]] {
  set members [dict get $spares $cluster]
  set missing {}
  foreach role $roles {
    if {![dict exists $members $role]} {
      lappend missing $role
    }
  }
  if {[llength $missing]} {
    fail "cluster $cluster lacks [join $missing {, }]"
  }
  set tie_names [list eco_spare_c${cluster}_tie0 eco_spare_c${cluster}_tie1]
  set x0 ""
  foreach role $roles {
    if {![dict exists $members $role]} {
      continue
    }
    set inst [dict get $members $role]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set flop [string match flop* $role]

    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base] || ![string match [dict get $kit $role] $base]} {
      fail "$name is a $master, not a [dict get $kit $role] of the kit"
    }

    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED}} {
      fail "$name is not fixed ($status)"
    }

    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach keepout $keepouts {
      lassign $keepout what area
      if {[overlaps $corners $area]} {
        fail "$name lies inside the $what"
      }
    }
    if {$x0 eq ""} {
      lassign $corners x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }

    set clock -
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set pin [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$net ne "NULL" && !($flop && $pin eq "QN") && ![string match tie* $role]} {
          fail "$name/$pin drives net [$net getName]"
        }
        continue
      }
      if {$flop && $pin eq "CLK"} {
        lassign [trace_to_port $iterm {buffer inverter gate}] port reason
        if {$port eq ""} {
          fail "$name/CLK does not trace to a clock port: $reason"
        } elseif {$port ni $clock_ports} {
          fail "$name/CLK traces to $port, which is not a clock port ([join $clock_ports {, }])"
        } else {
          set clock $port
        }
      } elseif {$flop && $pin eq "SE"} {
        lassign [trace_to_port $iterm buffer] port reason
        if {$port ne "scan_en"} {
          fail "$name/SE is not on the scan_en net: [expr {$port eq "" ? $reason : "it traces to $port"}]"
        }
      } elseif {$flop && $pin eq "SI"} {
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        set from_port 0
        if {$net ne "NULL"} {
          foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
              set from_port 1
            }
          }
        }
        if {$driver eq "NULL" && !$from_port} {
          fail "$name/SI is not driven, so the flop is in no scan chain"
        } elseif {$driver ne "NULL" && [string match CORE_TIE* [[[$driver getInst] getMaster] getType]]} {
          fail "$name/SI is tied by [[$driver getInst] getName], so the flop is in no scan chain"
        }
      } else {
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || ![string match CORE_TIE* [[[$driver getInst] getMaster] getType]]} {
          fail "$name/$pin is not on a tie cell's net"
        } elseif {[[$driver getInst] getName] ni $tie_names} {
          fail "$name/$pin is on the net of [[$driver getInst] getName], not of [join $tie_names { or }]"
        }
      }
    }

    lassign [$inst getLocation] x y
    set cell_area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    lappend rows [list $cluster $name $master [um $x] [um $y] [$inst getOrient] $clock $cell_area]
  }

  # Distance from the centre of the cluster's outline to the nearest macro pin shape
  set cx [expr {($x0 + $x1) / 2.0}]
  set cy [expr {($y0 + $y1) / 2.0}]
  set nearest ""
  set nearest_pin -
  foreach pin $macro_pins {
    lassign $pin pin_name px0 py0 px1 py1
    set dx [expr {max($px0 - $cx, 0, $cx - $px1)}]
    set dy [expr {max($py0 - $cy, 0, $cy - $py1)}]
    set distance [expr {hypot($dx, $dy)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set nearest_pin $pin_name
    }
  }
  set distance [expr {$nearest eq "" ? "-" : [um [expr {round($nearest)}]]}]
  lappend clusters [list $cluster [dict size $members] [um [expr {round($cx)}]] [um [expr {round($cy)}]] $distance \
    $nearest_pin]
}

# SUMMARY
set by_master {}
set flops_by_clock {}
foreach port $clock_ports {
  dict set flops_by_clock $port 0
}
set area 0
foreach row $rows {
  lassign $row cluster name master x y orient clock cell_area
  dict incr by_master $master
  if {$clock ne "-"} {
    dict incr flops_by_clock $clock
  }
  incr area $cell_area
}
set dbu [$block getDefUnits]
set area_um2 [format %.4f [expr {double($area) / $dbu / $dbu}]]

# OUTPUT
set out [open $::env(INVENTORY_OUT) w]
puts $out "# Spare cells of $design, from $::env(INVENTORY_ODB)"
puts $out "# x and y are the lower left corner of the cell in um. clock is the port that a flop's CLK traces"
puts $out "# back to through the clock tree. macro_pin is the distance in um from the centre of the cluster's"
puts $out "# outline to the nearest signal pin shape of a macro."
puts $out [format "#%-7s %-26s %-24s %10s %10s %-6s %s" cluster instance master x y orient clock]
foreach row $rows {
  lassign $row cluster name master x y orient clock
  puts $out [format "%-8s %-26s %-24s %10s %10s %-6s %s" $cluster $name $master $x $y $orient $clock]
}
puts $out ""
puts $out "# CLUSTERS"
puts $out [format "#%-7s %5s %10s %10s %10s %s" cluster cells x y macro_pin nearest_pin]
foreach cluster $clusters {
  puts $out [format "%-8s %5s %10s %10s %10s %s" {*}$cluster]
}
puts $out ""
puts $out "# SUMMARY"
puts $out "clusters [llength $clusters]"
puts $out "spares [llength $rows]"
puts $out "area_um2 $area_um2"
foreach master [lsort [dict keys $by_master]] {
  puts $out "master $master [dict get $by_master $master]"
}
foreach port [lsort [dict keys $flops_by_clock]] {
  puts $out "flops $port [dict get $flops_by_clock $port]"
}
foreach message $failures {
  puts $out "FAIL $message"
}
if {![llength $failures]} {
  puts $out "PASS [llength $rows] spares in [llength $clusters] clusters"
}
close $out

puts "wrote $::env(INVENTORY_OUT): [llength $rows] spares of $design in [llength $clusters] clusters"
foreach message $failures {
  puts "FAIL $message"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS [llength $rows] spares in [llength $clusters] clusters, $area_um2 um2"
