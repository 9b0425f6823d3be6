# ----------------------------------------------------------------------------
# picture.tcl
# Picture of a placed or routed layout
# ----------------------------------------------------------------------------

set results_dir $::env(RESULTS_DIR)
set stage       $::env(PICTURE_STAGE)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def [file join $results_dir $stage.def]

# The viewer runs its own script once its window exists
proc save_picture {} {
  gui::fit
  gui::set_display_controls "*"                    visible false
  gui::set_display_controls "Layers/*"             visible true
  gui::set_display_controls "Nets/*"               visible true
  gui::set_display_controls "Instances/*"          visible true
  gui::set_display_controls "Shape Types/*"        visible true
  gui::set_display_controls "Misc/Instances/*"     visible false
  gui::set_display_controls "Misc/Instances/Pins"  visible true
  gui::set_display_controls "Misc/Scale bar"       visible true
  gui::set_display_controls "Layers/M1"            visible false
  gui::set_display_controls "Layers/M2"            visible false
  save_image -width 1600 [file join $::results_dir $::stage.png]

  # Small picture: cells and macros without the grid
  gui::set_display_controls "Nets/Power"  visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Layers/M5"   visible false
  gui::set_display_controls "Layers/M6"   visible false
  gui::set_display_controls "Layers/M7"   visible false
  save_image -width 1600 [file join $::results_dir ${::stage}_cells.png]
}
gui::show save_picture false
