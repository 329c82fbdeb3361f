read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The grid would hide the cells, so supply nets and the strap layers are left out.
set hidden {Nets/Power Nets/Ground Layers/M1 Layers/M2 Layers/M5 Layers/M6}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
# A placed block's cells are too small to draw at this scale, so its picture shows the
# placement density map instead.
if {[info exists ::env(IMAGE_DENSITY)]} {
  lappend options -display_option {{Heat Maps/Placement Density} true}
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
