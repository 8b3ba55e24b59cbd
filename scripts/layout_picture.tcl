# Pictures of the slice for the run records, from its placed and routed layouts.
# Run from the project root after the flow, once for each picture:
#   PICTURE=slice QT_QPA_PLATFORM=offscreen openroad -gui -no_init scripts/layout_picture.tcl
#   PICTURE=routed QT_QPA_PLATFORM=offscreen openroad -gui -no_init scripts/layout_picture.tcl
# The first writes runs/pictures/phu_slice_placed.png and phu_slice_congestion.png,
# the second runs/pictures/phu_slice_routed.png. All are committed.
set platform $::env(FLOW_HOME)/platforms/asap7

proc read_kit {platform} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_64x256.lef
  read_lef $platform/lef/fakeram_256x64.lef
}

proc die_area {} {
  set die [[ord::get_db_block] getDieArea]
  list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]
}

set failed [catch {
  read_kit $platform

  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  file mkdir runs/pictures

  if {$::env(PICTURE) eq "routed"} {
    read_def build/phu_slice/final.def
    gui::set_display_controls "Nets/*" visible true
    gui::fit
    save_image -area [die_area] -width 320 runs/pictures/phu_slice_routed.png
  } else {
    # Slice, with its global-route congestion
    read_def build/phu_slice/placed.def
    foreach layer {M5 V5} {
      gui::set_display_controls "Layers/$layer" visible false
    }
    gui::fit
    save_image -area [die_area] -width 320 runs/pictures/phu_slice_placed.png
    set block [ord::get_db_block]
    set congestion [odb::dbMarkerCategory_fromTR [$block getChip] congestion build/phu_slice/congestion.rpt]
    gui::select_marker_category $congestion
    save_image -area [die_area] -width 440 runs/pictures/phu_slice_congestion.png
  }
} message]
if {$failed} {
  puts "Error: $message"
  exit 1
}
exit
