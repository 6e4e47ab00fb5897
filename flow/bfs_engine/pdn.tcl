set build $::env(ENGINE_BUILD)
source flow/bfs_engine/libraries.tcl
read_db $build/2_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 in the spine and the channels, joined by via stacks to upright M7 straps that
# run the full height, over the partitions too. M8 and M9 carry power only, and the bumps land on M9.
# The straps of each layer alternate VDD and VSS every 5.4 um, so every rail meets a strap of its own
# net every 10.8 um, and M3 to M6 stay free for signals.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
# The stacks from the rails to the M7 straps take the same 78 nm V6 pitch as the partitions' pins,
# since the default arrays broke the V6 spacing rule in the first top's GDS
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}

# Default via arrays break the cut spacing between M8 and M9 straps, so the cuts are spread
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# The M7 straps cross every copy's M6 supply pins. V6 cuts at the default 34 nm spacing break the
# rule of 45 nm, so they are spread to a 78 nm pitch.
define_pdn_grid -name partitions -macro -cells bfs_part -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
