# ------------------------------------------------------------------
# layout_picture.tcl  PNG of a placed or routed database
# ------------------------------------------------------------------

# Run: openroad -exit scripts/layout_picture.tcl with LAYOUT_DB and
# LAYOUT_PNG set, and QT_QPA_PLATFORM=offscreen when there is no display.
# save_image needs the GUI, so the picture is drawn from inside gui::show.
proc draw_layout_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Layers/M6" visible true
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Blockages/*" visible true
  if {[info exists ::env(LAYOUT_ROUTED)] && $::env(LAYOUT_ROUTED)} {
    foreach layer {M2 M3 M7} {
      gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/Clock" visible true
  }
  save_image -resolution 0.25 $::env(LAYOUT_PNG)
}

read_db $::env(LAYOUT_DB)
gui::show "draw_layout_picture" false
