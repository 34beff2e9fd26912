# Layout picture

source $::env(FLOW_DIR)/kit.tcl
read_def $::env(IN_DEF)

# Draw cells, macros, pins and partition straps, leaving out rails, fill and the
# top's grid, which would hide its own cells. CELLS_ONLY leaves out all metal, for a
# small picture of a routed partition.
set ::draw_layers [expr {!([info exists ::env(CELLS_ONLY)] && $::env(CELLS_ONLY))}]
set draw {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible $::draw_layers
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Layers/M2" visible false
  gui::set_display_controls "Layers/M7" visible false
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width $::env(IMAGE_WIDTH) $::env(OUT_IMAGE)
}
gui::show $draw false
