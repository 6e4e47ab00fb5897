# SPARE CLUSTER
# One cluster of the ECO kit, laid out in two rows from its south-west corner at x y (um). Every input
# but the flops' clock, scan enable and scan input sits on one of the cluster's two tie cells, and
# every output is open. The flops' scan inputs are left for the chain stitch.
set ::spare_kit {
  flop0 SDFHx1  flop1 SDFHx1  hold0 HB4xp67  hold1 HB4xp67  xor2 XOR2x1  aoi22 AOI22x1  oai22 OAI22x1
  tie0 TIELOx1
  inv1 INVx1  inv4 INVx4  buf2 BUFx2  buf4 BUFx4  nand2 NAND2x1  nor2 NOR2x1  and2 AND2x2  or2 OR2x2
  tie1 TIELOx1
}

proc add_spare_cluster {index x y clock_net scan_enable_net} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set row_height [ord::microns_to_dbu 0.27]
  set left [ord::microns_to_dbu $x]
  set bottom [expr {[ord::microns_to_dbu $y] / $row_height * $row_height}]
  set tie_net NULL
  set cells {}
  foreach {role base} $::spare_kit {
    set master [$db findMaster ${base}_ASAP7_75t_R]
    if {$master eq "NULL"} {
      error "no master ${base}_ASAP7_75t_R for the spare kit"
    }
    set inst [odb::dbInst_create $block $master eco_spare_c${index}_$role]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    lappend cells $inst
    set left [expr {$left + [$master getWidth]}]

    # A tie cell ends its row and feeds the cells placed before it
    if {[string match tie* $role]} {
      set tie_net [odb::dbNet_create $block eco_spare_c${index}_${role}_net]
      [$inst findITerm L] connect $tie_net
      foreach cell [lrange $cells 0 end-1] {
        foreach term [$cell getITerms] {
          if {[$term isInputSignal] && [$term getNet] eq "NULL"} {
            set pin [[$term getMTerm] getName]
            switch $pin {
              CLK {$term connect $clock_net}
              SE {$term connect $scan_enable_net}
              SI {}
              default {$term connect $tie_net}
            }
          }
        }
      }
      $tie_net setDoNotTouch 1
      set cells {}
      set left [ord::microns_to_dbu $x]
      set bottom [expr {$bottom + $row_height}]
    }
  }
}

# Spares are fixed once legalized, so that later placement steps leave them where they serve
proc fix_spare_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match eco_spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr count
    }
  }
  return $count
}
