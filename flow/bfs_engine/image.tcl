set build $::env(ENGINE_BUILD)
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "place"}]
read_db $build/[dict get {place 5_place final final} $stage].odb

# The picture is drawn by the GUI, which a batch session starts and leaves again with gui::show.
# Routing layers are hidden, since the supply straps cover the die. The flops of each unit are
# highlighted, which shows where the placer put it.
proc draw_units {image} {
  gui::fit
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  set groups {
    {g_fetch*}
    {u_xbar_req* u_xbar_rsp*}
    {u_noc_port*}
    {u_writeback*}
    {u_ahb_slave* u_reg_cdc* u_regs* u_level_ctrl* u_rst_sync* u_frst_sync*}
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
  save_image -width 800 $image
}
gui::show "draw_units [file normalize $build/bfs_engine_$stage.png]" false
