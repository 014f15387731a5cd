# layout picture of a DEF: openroad -exit flow/picture.tcl with MCR_PLATFORM, MCR_DEF and MCR_IMAGE set
# Standard cells are drawn only from about 0.2 um a pixel, so the picture is scaled down afterwards.
set platform $::env(MCR_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(MCR_DEF)

save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(MCR_IMAGE)
