set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef $platform/lef/fakeram7_*.lef] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
save_image -resolution 0.2 $::env(IMAGE_FILE)
