# Floorplan of one level: outline, macros and pins, taps, grid, scan flops
source [file join [file dirname [info script]] load.tcl]
source $flow/lib/pins.tcl

read_verilog $results/synth.v
link_design $level
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# Outline, macros, pins and blockages of the level
source $flow/$level/floorplan.tcl
source $flow/lib/scan_swap.tcl

# Taps; rows are cut around the macros by their halo
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width $row_min_width

source $flow/lib/$power_grid.tcl
# Pins beside a strap move, and the grid, which trimmed its straps round
# their old places, is laid again
if {[keep_pins_off_straps 0.1] > 0} {
  pdngen -ripup
  pdngen -reset
  source $flow/lib/$power_grid.tcl
  if {[keep_pins_off_straps 0.1] > 0} {
    error "floorplan: pins still stand beside the straps of the new grid"
  }
}

puts "figure $level floorplan [area_figures]"

write_db $results/floorplan.odb
write_def $results/floorplan.def
