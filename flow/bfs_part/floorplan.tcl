set build $::env(PART_BUILD)
source flow/bfs_part/libraries.tcl

# NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_verilog $build/1_synth.v
link_design bfs_part
read_sdc constraints/bfs_part_func.sdc

# OUTLINE
# The core holds the final cells, taps and SRAMs at 53% with an aspect of 1:1.2. The clock tree and the
# hold buffers raised a core of 115.776 x 140.4 um from 53.2% at placement to 56.8% on the routed
# layout, so the core grows to 120.96 x 144.72 um, for about 53% on the final layout.
# Die edges sit on 1.728 um in x and 2.16 um in y, common multiples of the site, the row and the M1 to
# M5 track pitches. The core edges keep half of that in x and all of it in y, so that they fall on the
# same grids.
set die_width  122.688
set die_height 149.04
set margin_x   0.864
set margin_y   2.16
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform/openRoad/make_tracks.tcl

# The partition routes on M1 to M6 and leaves M7 to the top level
set_routing_layers -signal M2-M6 -clock M4-M6

set core [[ord::get_db_block] getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top    [ord::dbu_to_microns [$core yMax]]

# MACROS
# Bank 0 stands against the west edge, mirrored so that its pins face east, and bank 1 stands across a
# channel with its pins facing west. Frontier macros sit at the north end, near the crossbar pins.
# Corners are kept on the site grid in x and on 0.048 um in y, so that the SRAM's M4 pins fall on tracks.
set macro_width  16.72
set macro_height 42.0
set channel      28.0
set bank_x [list $core_left [expr {$core_left + $macro_width + $channel}]]
set bank_orient {MY R0}
set stack_y [list \
  [expr {$core_top - $macro_height}] \
  [expr {($core_bottom + $core_top - $macro_height) / 2}] \
  $core_bottom]

foreach bank {0 1} {
  set x [expr {round([lindex $bank_x $bank] / 0.054) * 0.054}]
  foreach role {front_a front_b visited} y $stack_y {
    set y [expr {round($y / 0.048) * 0.048}]
    place_macro -macro_name u_${role}${bank}.u_mem -location [list $x $y] \
      -orientation [lindex $bank_orient $bank] -exact
  }
}

# HALOS AND TAPS
# Rows are cut 2 um around each macro, which keeps standard cells off the SRAM pins and leaves no row
# between stacked macros. The outer column is flush with the core edge, so no short row lies west of it.
set halo 2.0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# PINS
# Signal pins run down the east edge on M4 at two-track spacing, grouped by interface from the north
# end: crossbar ports first, since the crossbar sits at the die centre next to every copy's north end.
set block [ord::get_db_block]
set names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend names [$bterm getName]
  }
}

set groups {
  {lq_* lr_* bq_* br_*}
  {ef_vtx_* ef_nbr_* ef_cancel_*}
  {pw_*}
  {lc_*}
  {pc_*}
  {rst_n scan_en test_mode scan_in* scan_out*}
}
set order {}
foreach group $groups {
  foreach pattern $group {
    lappend order {*}[lsort -dictionary [lsearch -all -inline -glob $names $pattern]]
  }
  lappend order {}
}
set grouped [llength [lsearch -all -inline -not -exact $order {}]]
if {$grouped != [llength $names] - 1} {
  error "the pin groups hold $grouped of the [expr {[llength $names] - 1}] signal pins besides clk"
}

# Pins are 0.24 um long, with one empty slot between groups. The clock pin leads, 1 um below the
# north edge.
set pitch 0.096
set track_offset 0.012
set x [expr {$die_width - 0.12}]
set y [expr {floor(($die_height - 1.0 - $track_offset) / 0.048) * 0.048 + $track_offset}]
place_pin -pin_name clk -layer M4 -location [list $x $y] -pin_size {0.24 0.024}
set y [expr {$y - 4 * $pitch}]
foreach name $order {
  if {$name ne ""} {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.24 0.024}
  }
  set y [expr {$y - $pitch}]
}
puts "signal pins end [format %.2f [expr {$die_height - $y}]] um below the north edge"

write_db $build/2_floorplan.odb
