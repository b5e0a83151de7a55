# SCAN FLOPS BY LOCATION
# The flops are taken along a snake of horizontal bands from north to south, and the snake is cut
# into equal chains, so each chain covers a compact strip of the block. Spare flops (SPARE_PREFIX)
# stay out of the chains: their inputs are tied until a change uses them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set band [expr {round(5.4 * $dbu)}]
set top [[$block getDieArea] yMax]

set twin_types {}
foreach pair $::env(SCAN_TWINS) {
  lappend twin_types [lindex [split $pair :] 1]
}

set flops {}
foreach inst [$block getInsts] {
  set type [lindex [split [[$inst getMaster] getName] _] 0]
  if {$type ni $twin_types} continue
  if {[string match "$::env(SPARE_PREFIX)*" [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row [expr {($top - $y) / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $row $key [$inst getName] $x $y]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
if {$total < $chain_count} {
  error "scan: $total scan flops for $chain_count chains"
}

# CHAINS
# A chain never ends on the first stage of a synchronizer, so such a flop gives its place at the
# end to the last flop before it that is not one.
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set members [lrange $flops $first $last]
  set end [expr {[llength $members] - 1}]
  if {[string match $::env(SCAN_SYNC_FIRST_PATTERN) [lindex $members end 2]]} {
    for {set index $end} {$index >= 0} {incr index -1} {
      if {![string match $::env(SCAN_SYNC_FIRST_PATTERN) [lindex $members $index 2]]} break
    }
    if {$index < 0} {
      error "scan: chain $chain holds only synchronizer flops"
    }
    set moved [lindex $members $index]
    set members [linsert [lreplace $members $index $index] end $moved]
  }
  lappend chains $members
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# STITCHING
# The scan outputs were tied low in synthesis: their drivers go, and a buffer from the last flop
# of each chain takes the port.
set buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER)]
set record [open $::env(PLACE_DIR)/scan_chains.txt w]
puts $record [format "%-6s %-12s %-12s %6s %10s  %s" chain input output flops length_um "first ... last"]
set orders {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set net [port_net $block "scan_in\[$chain\]"]
  set length 0
  set previous {}
  foreach member $members {
    lassign $member row key name x y
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst]
    if {$previous ne ""} {
      set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
  }

  set port_net [port_net $block "scan_out\[$chain\]"]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$driver getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
    }
    if {!$used} {
      odb::dbInst_destroy $driver
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}$previous
  $buffer setPlacementStatus PLACED

  puts $record [format "%-6d %-12s %-12s %6d %10.1f  %s ... %s" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" \
    [llength $members] [expr {$length / double($dbu)}] \
    [string map {\\ {}} [lindex $members 0 2]] [string map {\\ {}} [lindex $members end 2]]]
  lappend orders [lmap member $members { lindex $member 2 }]
}

# The order of each chain follows, from scan_in to scan_out, under the netlist's names.
puts $record ""
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set position 0
  foreach name [lindex $orders $chain] {
    puts $record "$chain $position [string map {\\ {}} $name]"
    incr position
  }
}
close $record

# SCAN ENABLE TREE
# Every SE pin, those of the clock gates included, hangs on a tree of buffers built by splitting
# the loads at their median. A leaf buffer drives up to the fanout limit, and the trunk splits in
# four so that its wires stay short, up to one root next to nothing but the port.
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 $half-1] $limit] [split_loads [lrange $sorted $half end] $limit]]
}

proc load_location {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set enable_net [port_net $block scan_en]
set loads {}
foreach iterm [$enable_net getITerms] {
  lappend loads [list $iterm {*}[load_location $iterm]]
}
foreach chain $orders {
  foreach name $chain {
    set iterm [[$block findInst $name] findITerm SE]
    lappend loads [list $iterm {*}[load_location $iterm]]
  }
}

set enable_master [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
set limit $::env(SCAN_ENABLE_FANOUT)
set level 0
set buffers 0
while {[llength $loads] > 1} {
  incr level
  set drivers {}
  set index 0
  foreach group [split_loads $loads $limit] {
    set name "scan_en_buffer_${level}_$index"
    set net [odb::dbNet_create $block "scan_en_${level}_$index"]
    set buffer [odb::dbInst_create $block $enable_master $name]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr index
    incr buffers
  }
  set loads $drivers
  set limit 4
}
foreach load $loads {
  set iterm [lindex $load 0]
  if {[$iterm getNet] ne $enable_net} {
    $iterm disconnect
    $iterm connect $enable_net
  }
}
global_connect

# Placement repair would take the tree apart and rebuild it from the port, so it is kept as built.
set_dont_touch [get_cells scan_en_buffer_*]
set_dont_touch [get_nets scan_en_*]
puts "scan: $chain_count chains of $total flops, scan_en through $buffers buffers in $level levels"
