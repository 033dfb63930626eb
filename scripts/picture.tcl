set def $::env(PICTURE_DEF)
set out $::env(PICTURE_DIR)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $def

set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spares
  }
}

# the pictures are drawn in a window that is never shown, so the display
# controls are set inside it.
gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  # spare clusters in the highlight colour
  if {$spares > 0} {
    select -type Inst -name "spare_*" -highlight 0
  }
  save_image -width 2400 $out/layout.png
  gui::clear_highlights -1

  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  save_image -width 2400 $out/power_grid.png

  if {[info exists ::env(PICTURE_CONGESTION)] && [file exists $::env(PICTURE_CONGESTION)]} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    set overflow [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $::env(PICTURE_CONGESTION)]
    gui::select_marker_category $overflow
    save_image -width 2400 $out/congestion.png
  }
} false
exit
