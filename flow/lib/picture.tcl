# Pictures of a placed level: the layout, and the congestion map of its
# global route. The script runs in the viewer, which stays open after an
# error, so every step is caught and the script always exits.
set level $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)

set failed [catch {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF_FILES)] {
    read_lef $lef
  }
  read_def $results/placed.def
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::fit
  save_image -area $area -width 800 $results/placed.png

  set congestion [odb::dbMarkerCategory_fromTR [$block getChip] congestion $results/congestion.rpt]
  gui::select_marker_category $congestion
  save_image -area $area -width 800 $results/congestion.png
} message]
if {$failed} {
  puts "Error: $message"
  exit 1
}
exit
