set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)

# The supply grid would hide everything below it, so it is never drawn. A
# placed block shows its cells alone, a routed one its signal wires too.
if {[info exists ::env(PICTURE_ROUTED)]} {
  save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
} else {
  save_image -width 1600 -display_option {Nets/* false} $::env(PICTURE_PNG)
}
