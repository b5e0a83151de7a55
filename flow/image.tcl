# LAYOUT PICTURE
# The picture is drawn from the DEF, with the supply straps hidden so that cells and macros show.
# At coarser than about 0.25 um a pixel the viewer stops drawing the cells.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PLACE_DEF)
set block [ord::get_db_block]

# SPARE ISLANDS
# Each island is framed on M9, in this session only: the frames are never written to a layout.
set boxes {}
foreach inst [$block getInsts] {
  if {![regexp "^$::env(SPARE_PREFIX)(.+)_\[0-9\]+\$" [$inst getName] -> rest]} continue
  regsub {_(inv_x1|inv_x3|buf_x2|buf_x4|nand2|nor2|aoi21|oai21|xor2|mux2|delay|flop|cgate|tie_hi|tie)$} $rest {} island
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $boxes $island]} {
    lassign [dict get $boxes $island] x0 y0 x1 y1
    set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  dict set boxes $island $corners
}
if {[dict size $boxes]} {
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round(2.0 * $dbu)}]
  set width [expr {round(0.8 * $dbu)}]
  set net [odb::dbNet_create $block picture_island_frames]
  $net setSpecial
  set wire [odb::dbSWire_create $net ROUTED]
  set layer [[$block getTech] findLayer M9]
  dict for {island corners} $boxes {
    lassign $corners x0 y0 x1 y1
    set x0 [expr {$x0 - $margin}]
    set y0 [expr {$y0 - $margin}]
    set x1 [expr {$x1 + $margin}]
    set y1 [expr {$y1 + $margin}]
    odb::dbSBox_create $wire $layer $x0 $y0 $x1 [expr {$y0 + $width}] STRIPE
    odb::dbSBox_create $wire $layer $x0 [expr {$y1 - $width}] $x1 $y1 STRIPE
    odb::dbSBox_create $wire $layer $x0 $y0 [expr {$x0 + $width}] $y1 STRIPE
    odb::dbSBox_create $wire $layer [expr {$x1 - $width}] $y0 $x1 $y1 STRIPE
  }
  puts "image: [dict size $boxes] spare islands framed"
}
save_image -resolution 0.24 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(LAYOUT_IMAGE)
