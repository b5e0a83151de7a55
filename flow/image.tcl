# LAYOUT PICTURE
# The picture is drawn from the DEF, with the supply straps hidden so that cells and macros show.
# At coarser than about 0.25 um a pixel the viewer stops drawing the cells.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PLACE_DEF)
save_image -resolution 0.24 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(LAYOUT_IMAGE)
