set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef $platform/lef/fakeram7_*.lef] {
  read_lef $lef
}
foreach lef [split [string trim $::env(EXTRA_LEFS)]] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# cells only, spares highlighted
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  select -type Inst -name spare_g* -highlight 0
  gui::clear_selections
  save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
} false
