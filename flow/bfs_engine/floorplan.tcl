set build $::env(ENGINE_BUILD)
source flow/bfs_engine/libraries.tcl

# NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $part_views/bfs_part.lef
read_verilog $build/1_synth.v
link_design bfs_engine

set db [ord::get_db]
set block [ord::get_db_block]
set part [$db findMaster bfs_part]
set part_width  [ord::dbu_to_microns [$part getWidth]]
set part_height [ord::dbu_to_microns [$part getHeight]]

# The copies land on the top's sites, rows and tracks only if the outline is a multiple of 1.728 um
# wide (site, M5 and M7 pitches) and of 2.16 um high (row and M4 pitches)
if {[$part getWidth] % 1728 != 0 || [$part getHeight] % 2160 != 0} {
  error "partition outline $part_width x $part_height um is off the 1.728 x 2.16 um grid"
}

# OUTLINE
# The spine is 29 x 1.728 um wide, so that the eastern copies start on the site and every vertical
# track grid. The channel is 44 rows high, which also puts the mirrored northern copies' M4 pins on
# the top's M4 tracks (the channel is 0.024 um off the 0.048 um grid, as the mirror requires).
set spine   50.112
set channel 11.88
set die_width  [expr {2 * $part_width + $spine}]
set die_height [expr {2 * $part_height + $channel}]
set east_x  [expr {$part_width + $spine}]
set north_y [expr {$part_height + $channel}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, spine %.3f um, channels %.3f um" $die_width $die_height $spine $channel]

# PARTITIONS
# Every copy faces the spine with its pin edge, and every clock pin lies next to the die centre.
set copies [list \
  u_part_sw 0       0        R0 \
  u_part_nw 0       $north_y MX \
  u_part_se $east_x 0        MY \
  u_part_ne $east_x $north_y R180]
foreach {name x y orient} $copies {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set placed [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  if {abs([lindex $placed 0] - $x) > 0.0005 || abs([lindex $placed 1] - $y) > 0.0005} {
    error "$name went to $placed instead of $x $y"
  }
  $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
# place_macro only takes a location inside the core, so the core first covers the die. The rows are then made
# again 1.08 um inside the die edges, so that no rail or via stack runs under the edge pins.
set margin 1.08
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
make_rows -site asap7sc7p5t \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

# Rows stop 1.08 um short of each pin edge, so that cells stay clear of the partition pins, and
# two rows short of the copies' north and south edges.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 0.54

# CHANNELS
# The western channel is kept for the clock trunk's buffers, and the eastern one for the NoC wires and
# their repeaters. The blockages are soft, so they keep the global placer out, while legalization,
# repair and the clock tree stage may still put cells there. A hard one would also fail the taps inside.
# Without the eastern one, r12 spread the NoC port's registers along the channel, out to 109 um from
# the spine, and clocked them up to 56 ps late through the leaves that followed them.
foreach west {0 1} {
  set left [expr {$west ? 0 : $east_x}]
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $left] [ord::microns_to_dbu $part_height] \
    [ord::microns_to_dbu [expr {$left + $part_width}]] [ord::microns_to_dbu $north_y]]
  $blockage setSoft
}

# ROUTING LAYERS
# Signals route on M2 to M7, and only M7 passes over the partitions. The abstract obstructs only
# the area that the partition occupies, which leaves its core margins open, so M1 to M6 are blocked
# over each copy here as well. The blockage stops 1 um short of the pin edge, which the abstract's
# own obstruction covers, so that the router still reaches the pins.
set_routing_layers -signal M2-M7 -clock M4-M7
set pullback [ord::microns_to_dbu 1.0]
foreach {name x y orient} $copies {
  set box [[$block findInst $name] getBBox]
  set left  [expr {$orient in {MY R180} ? [$box xMin] + $pullback : [$box xMin]}]
  set right [expr {$orient in {R0 MX} ? [$box xMax] - $pullback : [$box xMax]}]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      $left [$box yMin] $right [$box yMax]
  }
}

# PINS
# Pins sit on every second track of each layer named, and the layers' slots are merged by position,
# so that the pins of one edge alternate between layers. The pins are spread evenly over the slots
# in the order given.
proc place_edge_pins {names edge low high layers} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set slots {}
  foreach layer $layers {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set previous -1000000
    foreach track $tracks {
      if {$track >= [ord::microns_to_dbu $low] && $track <= [ord::microns_to_dbu $high]
          && $track - $previous >= 2 * $pitch} {
        lappend slots [list $track $layer]
        set previous $track
      }
    }
  }
  set slots [lsort -integer -index 0 $slots]
  if {[llength $slots] < [llength $names]} {
    error "[llength $names] pins for [llength $slots] slots on the $edge edge"
  }

  set count [llength $names]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $slots [expr {int(($index + 0.5) * [llength $slots] / $count)}]] track layer
    set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set along [ord::dbu_to_microns $track]
    set top   [expr {[ord::dbu_to_microns [$die yMax]] - 0.12}]
    set right [expr {[ord::dbu_to_microns [$die xMax]] - 0.12}]
    switch $edge {
      north {
        set location [list $along $top]
        set size [list $width 0.24]
      }
      south {
        set location [list $along 0.12]
        set size [list $width 0.24]
      }
      east {
        set location [list $right $along]
        set size [list 0.24 $width]
      }
    }
    place_pin -pin_name [lindex $names $index] -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
  }
  puts [format "%s edge: %d pins in %d slots on %s, %.2f to %.2f um" \
    $edge $count [llength $slots] [join $layers /] $low $high]
}

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  }
  return $names
}

# North edge, within the spine: the fetcher lanes from 0 in the west to 7 in the east
set fetcher {}
for {set lane 0} {$lane < 8} {incr lane} {
  foreach channel_name {vtx nbr cancel} {
    lappend fetcher "ef_${channel_name}_valid\[$lane\]" "ef_${channel_name}_ready\[$lane\]"
    if {$channel_name eq "nbr"} {
      lappend fetcher "ef_nbr_last\[$lane\]"
    }
    for {set bit [expr {21 * $lane}]} {$bit < 21 * ($lane + 1)} {incr bit} {
      lappend fetcher "ef_${channel_name}_id\[$bit\]"
    }
  }
}
place_edge_pins $fetcher north [expr {$part_width + 0.5}] [expr {$east_x - 0.5}] {M5 M7}

# East edge, within the eastern channel: our lookups and their responses to the south, the other
# engines' lookups and our responses to the north
set noc [ports {
  noc_req_o_valid noc_req_o_ready noc_req_o_tag* noc_req_o_vertex*
  noc_rsp_i_valid noc_rsp_i_ready noc_rsp_i_tag* noc_rsp_i_word*
  noc_req_i_valid noc_req_i_ready noc_req_i_tag* noc_req_i_vertex*
  noc_rsp_o_valid noc_rsp_o_ready noc_rsp_o_tag* noc_rsp_o_word*}]
place_edge_pins $noc east [expr {$part_height + 0.1}] [expr {$north_y - 0.1}] {M4 M6}

# South edge, within the spine: AHB with its clock in the west, writeback in the middle, scan in
# the east
set south [ports {
  fclk frst_n ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_haddr* ahb_hwdata*
  ahb_hreadyout ahb_hresp ahb_hrdata* rst_n wb_credit wb_valid wb_data* scan_en test_mode}]
for {set chain 0} {$chain < 21} {incr chain} {
  lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins $south south [expr {$part_width + 0.5}] [expr {$east_x - 0.5}] {M5}

# The clock enters at the die's southwest corner on M7, where its trunk rises over the SW copy
place_edge_pins clk south 1.0 3.0 {M7}

# Every port has a pin
set placed 0
foreach bterm [$block getBTerms] {
  incr placed [expr {[llength [$bterm getBPins]] > 0}]
}
if {$placed != [llength [$block getBTerms]]} {
  error "$placed of [llength [$block getBTerms]] ports have a pin"
}

write_db $build/2_floorplan.odb
