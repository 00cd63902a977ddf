# Picture of the routed design: macros, cells, signal wires and the top straps

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

proc save_layout_image { } {
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit

  # Fill cells and the supply grid would cover everything else
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true

  save_image -width 640 $::env(FIGURE_DIR)/layout.png

  # Cells to show, such as the spare cells of release 1.3, over the cells alone
  if { [info exists ::env(LAYOUT_HIGHLIGHT)] && $::env(LAYOUT_HIGHLIGHT) ne "" } {
    gui::set_display_controls "Nets/*" visible false
    select -type Inst -name $::env(LAYOUT_HIGHLIGHT) -highlight 0
    save_image -width 640 $::env(FIGURE_DIR)/layout_highlight.png
  }
}

gui::show "save_layout_image" false
