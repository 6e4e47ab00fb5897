foreach name {BASE_ODB BASE_HASH BASE_LIST} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
if {![file exists $::env(BASE_ODB)]} {
  puts "FAIL missing database $::env(BASE_ODB)"
  exit 1
}
read_db $::env(BASE_ODB)
set block [ord::get_db_block]
set design [$block getName]

# CLOCK TREE
# Buffers, inverters and clock gates reached from the clock ports through the pin that passes the
# clock on. A cell that a clock net reaches on any other pin is not part of the tree.
proc tree_input {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  if {[regexp {^(BUFx|HB[0-9]|INVx|CKINVDCx)} $base]} {
    return A
  }
  if {[regexp {^ICGx} $base]} {
    return CLK
  }
  return ""
}

set clock_ports {}
set pending {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    lappend clock_ports [$bterm getName]
    lappend pending $net
  }
}
set tree {}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lreplace $pending end end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $tree $name] || [$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {[[$iterm getMTerm] getName] ne [tree_input [[$inst getMaster] getName]]} {
      continue
    }
    dict set tree $name 1
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

# PLACED INSTANCES
set classes {logic spare tap decap fill macro clock}
set counts {}
foreach class $classes {
  dict set counts $class 0
}
set lines {}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[string match eco_spare_* $name]} {
    set class spare
  } elseif {[$master isBlock]} {
    set class macro
  } elseif {[string match TAPCELL* $master_name]} {
    set class tap
  } elseif {[string match DECAPx* $master_name]} {
    set class decap
  } elseif {[string match FILLER* $master_name]} {
    set class fill
  } elseif {[dict exists $tree $name]} {
    set class clock
  } else {
    set class logic
  }
  dict incr counts $class
  lassign [$inst getLocation] x y
  lappend lines "$name $master_name $x $y [$inst getOrient] [$inst getPlacementStatus]"
}

# OUTPUT
# Lines sort by name, since a space sorts ahead of every character of a name
file mkdir [file dirname $::env(BASE_LIST)]
set out [open $::env(BASE_LIST) w]
fconfigure $out -translation lf -encoding ascii
foreach line [lsort $lines] {
  puts $out $line
}
close $out
set hash [lindex [exec sha256sum $::env(BASE_LIST)] 0]

set out [open $::env(BASE_HASH) w]
puts $out "$hash  [file tail $::env(BASE_LIST)]"
puts $out "# Base layers of $design from $::env(BASE_ODB): name, master, x and y in database"
puts $out "# units, orientation and placement status of every placed instance."
puts $out "# Clock ports [join [lsort $clock_ports] {, }]."
puts $out "placed [llength $lines]"
puts $out "unplaced $unplaced"
foreach class $classes {
  puts $out "$class [dict get $counts $class]"
}
close $out

puts "$design $hash [llength $lines] placed, $unplaced unplaced"
puts [join [lmap class $classes {format "%s %d" $class [dict get $counts $class]}] ", "]
