# Picture of the placed lane (LANE_ODB): cells, SRAMs, pins and the supply straps.
# Runs headless: the GUI opens offscreen, draws, saves and closes (QT_QPA_PLATFORM=offscreen).
source [file join [file dirname [info script]] lane_load.tcl]

proc draw_lane { path resolution } {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/Metal1" visible false
  gui::set_display_controls "Layers/Metal5" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $resolution $path
}

read_db [file join $::env(LANE_RESULTS) $::env(LANE_ODB)]
set image [file join $::env(LANE_REPORTS) bcl_lane_[file rootname $::env(LANE_ODB)].png]
# um a pixel: 3.2 for the README, 1.3 (1,270 pixels tall) for reading the tree and the bands
set resolution 3.2
if { [info exists ::env(LANE_IMAGE_RESOLUTION)] } {
  set resolution $::env(LANE_IMAGE_RESOLUTION)
  set image [file rootname $image]_large.png
}
gui::show "draw_lane $image $resolution" false
