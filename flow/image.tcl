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

# MACRO LABELS
# The viewer clips a label to its macro, so each macro shows a short name in this session.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {banks\\?\[(\d)\\?\]\.lanes\\?\[(\d)\\?\]\.(track|cluster)_(link|assembly)\.memory} [$inst getName] -> bank lane kind use]} {
    $inst rename "[string map {cluster cl} $kind] [string map {assembly asm} $use] $bank$lane"
  }
}

# MARKED CELLS AND WIRES
# A change's picture frames the spares that it uses on M8 and redraws its nets' wires on M8, thicker, in this
# session only.
if {[info exists ::env(IMAGE_MARK_CELLS)] && $::env(IMAGE_MARK_CELLS) ne ""} {
  set dbu [$block getDbUnitsPerMicron]
  set layer [[$block getTech] findLayer M8]
  set net [odb::dbNet_create $block picture_change_marks]
  $net setSpecial
  set wire [odb::dbSWire_create $net ROUTED]
  set margin [expr {round(0.6 * $dbu)}]
  set width [expr {round(0.3 * $dbu)}]
  foreach name $::env(IMAGE_MARK_CELLS) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "image: no instance $name to mark" }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    odb::dbSBox_create $wire $layer $x0 $y0 $x1 [expr {$y0 + $width}] STRIPE
    odb::dbSBox_create $wire $layer $x0 [expr {$y1 - $width}] $x1 $y1 STRIPE
    odb::dbSBox_create $wire $layer $x0 $y0 [expr {$x0 + $width}] $y1 STRIPE
    odb::dbSBox_create $wire $layer [expr {$x1 - $width}] $y0 $x1 $y1 STRIPE
  }

  # Wire segments of the marked nets, read from the DEF's routing statements
  set marked [dict create]
  foreach name $::env(IMAGE_MARK_NETS) { dict set marked $name 1 }
  set file [open $::env(PLACE_DEF)]
  set text [read $file]
  close $file
  set start [string first "\nNETS " $text]
  set half [expr {$width / 2}]
  set segments 0
  foreach statement [split [string range $text $start [string first "\nEND NETS" $text $start]] ";"] {
    if {![regexp {^\s*-\s+(\S+)} $statement -> name]} continue
    if {![dict exists $marked [string map {\\ {}} $name]]} continue
    foreach path [regexp -all -inline {(?:ROUTED|NEW)\s+M\d[^N+]*} $statement] {
      set points {}
      foreach {whole x y} [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)} $path] {
        if {$x eq "*"} { set x [lindex $points end-1] }
        if {$y eq "*"} { set y [lindex $points end] }
        lappend points $x $y
      }
      foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
        if {$x1 eq ""} break
        odb::dbSBox_create $wire $layer [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
          [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}] STRIPE
        incr segments
      }
    }
  }
  puts "image: [llength $::env(IMAGE_MARK_CELLS)] cells and $segments wire segments of [dict size $marked] nets marked"
}

set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.24}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(LAYOUT_IMAGE)
