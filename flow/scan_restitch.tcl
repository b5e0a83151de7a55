# SCAN CHAINS BY CLOCK LEAF
# The chains stitched at placement follow a snake of rows, so that neighbours in a chain often hang on
# different leaves of the tree, and each such hop needs hold cells in shift for the skew between the
# leaves. Once the tree stands, the chains are stitched again: the flops of one leaf net follow each other,
# the leaves follow a snake of bands by their centres, and the snake is cut into equal chains.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set band [expr {round($::env(SCAN_LEAF_BAND) * $dbu)}]
set top [[$block getDieArea] yMax]

# Repairs may have resized a scan flop to a size outside the twin list, so flops are taken by family.
set families {}
foreach pair $::env(SCAN_TWINS) {
  lappend families [regsub {x[0-9p]+$} [lindex [split $pair :] 1] ""]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# LEAVES
set leaves {}
set total 0
foreach inst [$block getInsts] {
  set family [regsub {x[0-9p]+$} [lindex [split [[$inst getMaster] getName] _] 0] ""]
  if {$family ni $families} continue
  if {[string match "$::env(SPARE_PREFIX)*" [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan: [$inst getName] has no clock"
  }
  dict lappend leaves [$net getName] [list $inst {*}[centre $inst]]
  incr total
}
if {$total < $chain_count} {
  error "scan: $total scan flops for $chain_count chains"
}

set order {}
dict for {name members} $leaves {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 1]
    incr sum_y [lindex $member 2]
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  set row [expr {($top - $y) / $band}]
  lappend order [list $row [expr {$row % 2 ? -$x : $x}] $name]
}
set order [lsort -integer -index 1 $order]
set order [lsort -integer -index 0 $order]

# Within a leaf, each next flop is the nearest one left, starting from the one nearest the last stop.
set flops {}
set last_x 0
set last_y $top
foreach entry $order {
  set left [dict get $leaves [lindex $entry 2]]
  while {[llength $left]} {
    set best 0
    set best_distance ""
    set index 0
    foreach member $left {
      set distance [expr {abs([lindex $member 1] - $last_x) + abs([lindex $member 2] - $last_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set member [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend flops [list [lindex $member 0] [lindex $entry 2]]
    set last_x [lindex $member 1]
    set last_y [lindex $member 2]
  }
}

# CHAINS
# A chain never ends on the first stage of a synchronizer.
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
  if {[string match $::env(SCAN_SYNC_FIRST_PATTERN) [[lindex $members end 0] getName]]} {
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
      if {![string match $::env(SCAN_SYNC_FIRST_PATTERN) [[lindex $members $index 0] getName]]} break
    }
    if {$index < 0} {
      error "scan: chain $chain holds only synchronizer flops"
    }
    set moved [lindex $members $index]
    set members [linsert [lreplace $members $index $index] end $moved]
  }
  lappend chains $members
}

# STITCHING
# Buffers that drove nothing but a scan input before go with their nets.
set old_nets {}
foreach entry $flops {
  set iterm [[lindex $entry 0] findITerm SI]
  if {[$iterm getNet] ne "NULL"} { dict set old_nets [[$iterm getNet] getName] [$iterm getNet] }
  $iterm disconnect
}

set record [open $::env(CTS_DIR)/scan_chains.txt w]
puts $record [format "%-6s %-12s %-12s %6s %10s %6s  %s" chain input output flops length_um leaves "first ... last"]
set hops 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set previous {}
  set changes 0
  foreach member $members {
    lassign $member inst leaf
    [$inst findITerm SI] connect $net
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $iterm connect $net
    }
    set here [centre $inst]
    if {$previous ne ""} {
      set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
      if {$leaf ne [lindex $previous 2]} { incr changes }
    }
    set previous [list {*}$here $leaf]
  }
  # The port keeps its buffer where the placement repair left one, and gets a new one where it took it out.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffer [$iterm getInst] }
  }
  if {$buffer eq ""} {
    $port disconnect
    set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
    $port connect $port_net
    set buffer [odb::dbInst_create $block [$db findMaster $::env(SCAN_OUT_BUFFER)] "scan_out_buffer_$chain"]
    [$buffer findITerm Y] connect $port_net
    $buffer setPlacementStatus PLACED
  }
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} { dict set old_nets [[$input getNet] getName] [$input getNet] }
  $input disconnect
  $input connect $net
  $buffer setLocation {*}[lrange $previous 0 1]
  incr hops $changes

  puts $record [format "%-6d %-12s %-12s %6d %10.1f %6d  %s ... %s" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" \
    [llength $members] [expr {$length / double($dbu)}] [expr {$changes + 1}] \
    [string map {\\ {}} [[lindex $members 0 0] getName]] [string map {\\ {}} [[lindex $members end 0] getName]]]
}

set removed 0
dict for {name net} $old_nets {
  if {[$block findNet $name] eq "NULL" || [llength [$net getBTerms]]} continue
  set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { $iterm getInst } else continue }]
  set loads [expr {[llength [$net getITerms]] - [llength $drivers]}]
  if {$loads || [llength $drivers] != 1 || ![string match BUF* [[[lindex $drivers 0] getMaster] getName]]} continue
  odb::dbInst_destroy [lindex $drivers 0]
  odb::dbNet_destroy $net
  incr removed
}

puts $record ""
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set position 0
  foreach member [lindex $chains $chain] {
    puts $record "$chain $position [string map {\\ {}} [[lindex $member 0] getName]]"
    incr position
  }
}
close $record
puts "scan: $chain_count chains of $total flops stitched again over [dict size $leaves] clock leaves, $hops hops between leaves, $removed buffers removed"
