read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Standard cells are too small to draw at this scale, so the placement
# density map shows where the top's logic went. The grid would cover it.
set options {}
foreach control {Nets/Power Nets/Ground Layers/M1 Layers/M2 Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9} {
  lappend options -display_option [list $control false]
}
lappend options -display_option {{Heat Maps/Placement Density} true}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
