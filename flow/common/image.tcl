foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
