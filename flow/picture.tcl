# layout picture of a DEF: openroad -exit flow/picture.tcl with MCR_PLATFORM, MCR_DEF and MCR_IMAGE set
set platform $::env(MCR_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(MCR_DEF)

gui::set_display_controls "Layers/*" visible false
foreach layer {M5 M6 M7} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.4 $::env(MCR_IMAGE)
