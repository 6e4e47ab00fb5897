set build $::env(PART_BUILD)
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "place"}]
read_db $build/[dict get {place 5_place final final} $stage].odb

# The GUI draws the picture, which a batch session opens and leaves again with gui::show. Routing
# layers are hidden, since the supply straps cover the block. Each unit's cells are highlighted, then
# the decap and last the spare clusters.
proc draw_units {image} {
  gui::fit
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  set groups {
    {u_lane0*}
    {u_lane1*}
    {u_scanner0* u_scanner1*}
    {u_bank0*}
    {u_bank1*}
    {DECAP_*}
    {eco_spare_*}
  }
  foreach group $groups {
    set color [lsearch -exact $groups $group]
    foreach pattern $group {
      select -type Inst -name $pattern -highlight $color
    }
    puts "highlight group $color: $group"
  }
  save_image -width 400 $image
}
gui::show "draw_units [file normalize $build/bfs_part_$stage.png]" false
