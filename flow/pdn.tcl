# Power grid: M1 and M2 rails, M5 and M6 straps, and at the top M7 straps with the supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap pitches are whole multiples of the track pitches (M5 0.048, M6 0.064, M7 0.064 um)
define_pdn_grid -name core -voltage_domains CORE -pins $floorplan_supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch [dict get $floorplan_strap_pitch M5] -offset 1.2 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch [dict get $floorplan_strap_pitch M6] -offset 1.2 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

if {$floorplan_supply_pin_layer eq "M7"} {
  # The deck wants 45 nm between V6 cuts, where pdngen would put them 34 nm apart
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch [dict get $floorplan_strap_pitch M7] -offset 2.0 \
    -extend_to_core_ring
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# SRAMs take M4 pins from M5 straps; partitions take M6 pins from the top's M7 straps. The SRAM grid's halo is
# half the rows' halo, so that the core straps reach the rails on the cut rows' edges.
if {[llength $macro_names]} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_names \
    -halo [lrepeat 4 [expr {$floorplan_macro_halo / 2}]]
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.76 -offset 1.2
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}
if {[llength $block_names]} {
  define_pdn_grid -name partition -voltage_domains CORE -macro -cells $block_names
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen
