foreach name {VIEW_ODB VIEW_OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
if {![file exists $::env(VIEW_ODB)]} {
  error "missing database $::env(VIEW_ODB)"
}
read_db $::env(VIEW_ODB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEW_OUT)
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $physical} {
    incr cells
  }
}
puts "wrote $::env(VIEW_OUT): $cells instances, taps and fill left out"
