foreach name {PIN_ODB PIN_ORDER} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
if {![file exists $::env(PIN_ODB)]} {
  error "missing database $::env(PIN_ODB)"
}
read_db $::env(PIN_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
proc um {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

# The edge of an outline that a box touches, or the nearest one for a box inside it. Both are lists
# of xMin yMin xMax yMax in database units.
proc corners {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}
proc edge_of {box outline} {
  lassign $box x0 y0 x1 y1
  lassign $outline left bottom right top
  set gaps [list north [expr {$top - $y1}] south [expr {$y0 - $bottom}] east [expr {$right - $x1}] \
    west [expr {$x0 - $left}]]
  set best ""
  foreach {edge gap} $gaps {
    if {$best eq "" || $gap < $best_gap} {
      set best $edge
      set best_gap $gap
    }
  }
  return [list $best $best_gap]
}

# SIGNAL AND CLOCK PINS
set rows {}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set layers {}
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set layer [[$box getTechLayer] getName]
      if {$layer ni $layers} {
        lappend layers $layer
      }
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [list $name [$bterm getSigType] [join [lsort $layers] /] [llength $boxes]]
    continue
  }
  if {![llength $boxes]} {
    error "pin $name has no shape"
  }
  set x0 [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]]
  lassign [edge_of [list $x0 $y0 $x1 $y1] [corners $die]] edge gap
  if {$gap != 0} {
    error "pin $name lies [um $gap] um inside the $edge edge"
  }
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set along [expr {$edge in {north south} ? $x : $y}]
  lappend rows [list $name [string tolower [$bterm getIoType]] $edge [join $layers /] $along $x $y]
}

# Order along each edge
set ordered {}
foreach edge {north east south west} {
  set on_edge [lsort -integer -index 4 [lsearch -all -inline -index 2 -exact $rows $edge]]
  set order 0
  foreach row $on_edge {
    lassign $row name direction edge layer along x y
    lappend ordered [list $name $direction $edge $layer [incr order] [um $x] [um $y]]
  }
}

# OUTPUT
set out [open $::env(PIN_ORDER) w]
set design [$block getName]
puts $out "# Pin order of $design, from $::env(PIN_ODB)"
puts $out "# die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] um, [llength $ordered] signal and clock pins"
puts $out "# Each edge is counted from its west end (north, south) or its south end (east, west), from 1."
puts $out "# x and y are the centre of the pin shape in um, in the level's own frame (R0)."
foreach edge {north east south west} {
  set count [llength [lsearch -all -index 2 -exact $ordered $edge]]
  if {$count} {
    set layers [lsort -unique [lmap row [lsearch -all -inline -index 2 -exact $ordered $edge] {lindex $row 3}]]
    puts $out "# $edge edge: $count pins on [join $layers {, }]"
  }
}
foreach supply $supplies {
  lassign $supply name type layers count
  puts $out "# supply $name ([string tolower $type]): $count shapes on $layers"
}

# Hardened blocks and macros placed in this level, and the edge on which their own pins land
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set edges {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || ![llength [$mterm getMPins]]} {
      continue
    }
    lassign [edge_of [corners [$iterm getBBox]] [corners $box]] edge
    dict incr edges $edge
  }
  set clock ""
  set clk [$inst findITerm clk]
  if {$clk ne "NULL"} {
    set pin_box [$clk getBBox]
    set clock [format ", clk pin at %s %s" [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
      [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
  }
  puts $out [format "# instance %s of %s, %s at %s %s to %s %s, its pins on its %s%s" [$inst getName] \
    [$master getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
    [join [lmap {edge count} $edges {format "%s edge (%d)" $edge $count}] {, }] $clock]
}

puts $out [format "#%-29s %-6s %-5s %-5s %5s %10s %10s" pin dir edge layer order x y]
foreach row $ordered {
  lassign $row name direction edge layer order x y
  puts $out [format "%-30s %-6s %-5s %-5s %5d %10s %10s" $name $direction $edge $layer $order $x $y]
}
close $out
puts "wrote $::env(PIN_ORDER): [llength $ordered] pins of $design"
