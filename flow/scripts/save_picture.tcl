# Picture of a routed level from its DEF: cells and signal wires, without fill cells and supply straps.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(HACC_PICTURE_DEF)

# Display controls exist only in a shown window, which runs these commands and closes again.
gui::show {
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -resolution $::env(HACC_PICTURE_RESOLUTION) $::env(HACC_PICTURE)
} false
