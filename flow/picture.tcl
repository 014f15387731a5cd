# layout picture of a DEF: openroad -exit flow/picture.tcl with MCR_PLATFORM, MCR_DEF and MCR_IMAGE set
# Standard cells are drawn only from about 0.2 um a pixel, so the picture is scaled down afterwards.
# With MCR_WINDOWS set to a list of windows {name x0 y0 x1 y1} in um, one picture is written for each window
# instead, MCR_IMAGE with the window's name in place of .png, at 0.02 um a pixel and without nets.
set platform $::env(MCR_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(MCR_DEF)

set display {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
set window_display $display
foreach kind {Signal Clock Reset Scan Analog} {
  lappend window_display -display_option [list Nets/$kind false]
}
if {![info exists ::env(MCR_WINDOWS)]} {
  save_image -resolution 0.2 {*}$display $::env(MCR_IMAGE)
} else {
  foreach window $::env(MCR_WINDOWS) {
    lassign $window name x0 y0 x1 y1
    set image [string map [list .png _$name.png] $::env(MCR_IMAGE)]
    save_image -resolution 0.02 -area [list $x0 $y0 $x1 $y1] {*}$window_display $image
    puts "picture: $image"
  }
}
