# Power grid of a partition: M1 and M2 rails under the rows, M5 straps,
# which are the partition's supply pins for the top's grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# A level may widen its straps (strap_width, um)
if {![info exists strap_width]} {
  set strap_width 0.12
}
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAMs: their M4 supply stripes meet the M5 straps that cross them
define_pdn_grid -name rams -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram_256x64} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid rams -layers {M4 M5}

pdngen
