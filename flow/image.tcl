source flow/lib/util.tcl
source flow/$::env(LEVEL)/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# supply straps from M5 up in one area, without signal wires or the lower
# layers
if {[info exists ::env(IMAGE_AREA)]} {
  set options [list \
    -display_option {Tracks/Pref false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false}]
  foreach layer {M1 M2 M3 M4 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
  }
  save_image -area $::env(IMAGE_AREA) -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_PNG)
  exit
}

# cells and macros, without the power grid. cells are drawn only where they
# span a few pixels, so the picture is drawn at 0.15 um a pixel and shrunk
# afterwards.
save_image -resolution 0.15 \
  -display_option {Tracks/Pref false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_PNG)
