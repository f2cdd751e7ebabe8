set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef $platform/lef/fakeram7_*.lef] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The pass-through buses cover the whole slice on M6, and the straps on M5 and M6 hide the rest,
# so the picture stops at M4.
save_image -resolution 0.2 -display_option {Layers/M5 false} -display_option {Layers/V4 false} \
  -display_option {Layers/M6 false} -display_option {Layers/V5 false} $::env(IMAGE_FILE)
