set flow_dir [file dirname [info script]]
set out_dir $::env(ECO1_EDIT_DIR)
set report_file $out_dir/edit.rpt
set timing_file $out_dir/timing.rpt
source $flow_dir/corners.tcl
read_db $::env(ECO1_START_ODB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO1_PATCH)
set report [open $report_file w]

# START
# Fill goes first, so that the new cells find free sites. Every cell that stays keeps its place.
remove_fillers
set start_state [dict create]
foreach inst [$block getInsts] {
  dict set start_state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental

# NETS OF THE PATCH
# A reference names a port, a pin of a register or macro that the layout holds, a net of the layout
# with the same logic, or a new net.
proc reference_net {reference} {
  global block
  lassign $reference kind value
  switch $kind {
    port {
      # An input is read behind its port buffer, as every other reader of the port does.
      set net [[$block findBTerm $value] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match port_buffer_* [[$iterm getInst] getName]]} {
          set net [[[$iterm getInst] findITerm Y] getNet]
          break
        }
      }
    }
    pin {
      lassign $value name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "eco: no instance $name in the layout" }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco1_net_[string map {/ _} $name]_$pin"]
        join_net $iterm $net
      }
    }
    net {
      set net [$block findNet $value]
      if {$net eq "NULL"} { error "eco: no net $value in the layout" }
    }
    new {
      set net [$block findNet $value]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $value] }
    }
    default { error "eco: unknown reference $reference" }
  }
  return $net
}

# Each register gets the scan flop of its size and Vt.
proc scan_master {name} {
  foreach pair $::env(SCAN_TWINS) {
    lassign [split $pair :] plain scan
    if {[string match ${plain}_* $name]} { return [string map [list $plain $scan] $name] }
  }
  error "eco: no scan twin for $name"
}

# Nets that earlier stages kept from repair (scan enable, clock) take new pins all the same.
proc join_net {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

proc leave_net {iterm} {
  set net [$iterm getNet]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $kept
}

set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
}

set new_insts {}
set clock_pins {}
foreach kind {cells registers} {
  foreach item [set eco_$kind] {
    lassign $item name master_name pins
    if {$kind eq "registers"} { set master_name [scan_master $master_name] }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
    lappend new_insts $inst
    dict for {pin reference} $pins {
      set net [reference_net $reference]
      if {$kind eq "registers" && $pin eq "CLK"} {
        lappend clock_pins [list $inst $net]
        continue
      }
      join_net [$inst findITerm $pin] $net
      touch $net
    }
  }
}

# CHANGED REGISTERS
set dropped {}
foreach item $eco_reconnect {
  lassign $item name pin reference
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set net [reference_net $reference]
  leave_net $iterm
  join_net $iterm $net
  touch $old
  touch $net
  lappend dropped $old
}

# GATES LEFT WITHOUT LOAD
# Walks back from the nets that lost a reader and removes every gate whose outputs no longer reach a
# pin or a port, with its nets.
proc holds_state {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 1 }
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] in {CLK GCLK}} { return 1 }
  }
  return 0
}

set removed {}
set queue $dropped
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[llength [$net getBTerms]]} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads || $driver eq "" || [holds_state $driver]} continue
  set used 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal]} { set used 1 }
      }
    }
  }
  if {$used} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
      if {[$iterm isInputSignal]} { lappend inputs $other }
      touch $other
    }
  }
  lappend removed "[$driver getName] [[$driver getMaster] getName]"
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
  foreach other $inputs {
    if {[lsearch -exact $queue $other] < 0} { lappend queue $other }
  }
}
puts $report "patch: [llength $eco_cells] gates and [llength $eco_registers] registers added,\
  [llength $eco_reconnect] register inputs moved to new logic, [llength $removed] gates removed"
foreach line [lsort $removed] { puts $report "  removed $line" }

# FIRST PLACES
# A new register starts among the registers of its clock gate. A new gate starts at the mean of the
# cells on its nets, taken again over new neighbours a few times, so that a chain of new gates lies
# between its ends.
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc clock_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks} { lappend leaves $net }
  }
  return $leaves
}


set is_new [dict create]
foreach inst $new_insts { dict set is_new [$inst getName] 1 }
set places [dict create]
set registers {}
foreach item $clock_pins {
  lassign $item inst root
  lappend registers $inst
  set xs {}
  set ys {}
  foreach leaf [clock_leaves $root] {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [inst_centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  dict set places [$inst getName] [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
    [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_insts {
    if {$inst in $registers} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        set name [$neighbour getName]
        if {[dict exists $is_new $name]} {
          if {![dict exists $places $name]} continue
          lassign [dict get $places $name] x y
        } else {
          lassign [inst_centre $neighbour] x y
        }
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs]} {
      dict set places [$inst getName] [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $places [$inst getName]]} { error "eco: no place found for [$inst getName]" }
  $inst setLocation {*}[dict get $places [$inst getName]]
  $inst setPlacementStatus PLACED
}

# CLOCKS OF THE NEW REGISTERS
# A new register joins the leaf of its clock gate's branch that is driven nearest to it.
foreach item $clock_pins {
  lassign $item inst root
  lassign [inst_centre $inst] x y
  set best ""
  set best_distance 0
  foreach leaf [clock_leaves $root] {
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [inst_centre [$iterm getInst]] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { error "eco: no clock leaf under [$root getName] for [$inst getName]" }
  join_net [$inst findITerm CLK] $best
  touch $best
  puts $report [format "clock: %s on %s, driver %.1f um away" [$inst getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

# SCAN
# The new registers of each clock gate form one run, stitched into the chain of the nearest existing scan
# flop between it and its successor. A run of an even length keeps the chain's polarity. Each SE pin takes
# the scan enable leaf of its nearest existing scan flop.
set chains {}
set record_head {}
set record [open $::env(SCAN_CHAIN_RECORD)]
foreach line [split [read $record] \n] {
  if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
    while {[llength $chains] <= $chain} { lappend chains {} }
    lset chains $chain [concat [lindex $chains $chain] [list $name]]
  } elseif {$line ne ""} {
    lappend record_head $line
  }
}
close $record

set scan_flops {}
foreach chain $chains {
  foreach name $chain { lappend scan_flops $name }
}

proc nearest_scan_flop {x y names} {
  global block
  set best ""
  set best_distance 0
  foreach name $names {
    lassign [inst_centre [$block findInst $name]] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

set runs [dict create]
foreach item $clock_pins {
  lassign $item inst root
  dict lappend runs [$root getName] $inst
}
dict for {root members} $runs {
  if {[llength $members] % 2} { error "eco: the run of $root has an odd length, which would invert its chain" }
  set xs {}
  set ys {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  # The flop ahead of the run must have a successor in its chain.
  set candidates {}
  foreach chain $chains {
    lappend candidates {*}[lrange $chain 0 end-1]
  }
  set ahead [nearest_scan_flop $cx $cy $candidates]
  for {set chain 0} {[lsearch -exact [lindex $chains $chain] $ahead] < 0} {incr chain} {}
  set position [lsearch -exact [lindex $chains $chain] $ahead]
  set behind [$block findInst [lindex $chains $chain [expr {$position + 1}]]]

  # Nearest neighbour order from the flop ahead
  set order {}
  set left $members
  lassign [inst_centre [$block findInst $ahead]] px py
  while {[llength $left]} {
    set best 0
    set best_distance -1
    for {set index 0} {$index < [llength $left]} {incr index} {
      lassign [[lindex $left $index] getLocation] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set next [lindex $left $best]
    lappend order $next
    set left [lreplace $left $best $best]
    lassign [$next getLocation] px py
  }

  set si [$behind findITerm SI]
  set net [$si getNet]
  leave_net $si
  touch $net
  foreach inst $order {
    join_net [$inst findITerm SI] $net
    set net [[$inst findITerm QN] getNet]
    lassign [$inst getLocation] x y
    set neighbour [$block findInst [nearest_scan_flop $x $y $scan_flops]]
    set enable [[$neighbour findITerm SE] getNet]
    join_net [$inst findITerm SE] $enable
    touch $enable
  }
  join_net $si $net
  touch $net
  lset chains $chain [linsert [lindex $chains $chain] [expr {$position + 1}] \
    {*}[lmap inst $order { string map {\\ {}} [$inst getName] }]]
  puts $report "scan: run of [llength $order] under $root into chain $chain after $ahead, before [$behind getName]"
}

set record [open $out_dir/scan_chains.txt w]
puts $record "chain order after the engineering change"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  puts $record [format "%-6d %-12s %-12s %6d" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" [llength [lindex $chains $chain]]]
}
puts $record ""
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set position 0
  foreach name [lindex $chains $chain] {
    puts $record "$chain $position $name"
    incr position
  }
}
close $record

# LEGAL PLACES
# Every cell of the start is locked, so that only the new cells move.
proc lock_start {} {
  global block start_state
  foreach inst [$block getInsts] {
    if {[dict exists $start_state [$inst getName]]} { $inst setPlacementStatus LOCKED }
  }
}
proc release_start {} {
  global block start_state
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_state $name]} { $inst setPlacementStatus [lindex [dict get $start_state $name] 3] }
  }
}

lock_start
detailed_placement
release_start
check_placement
set moved 0
foreach inst $new_insts {
  lassign [dict get $places [$inst getName]] x y
  lassign [$inst getLocation] lx ly
  set moved [expr {max($moved, abs($lx - $x) + abs($ly - $y))}]
}
puts $report [format "placement: %d new cells, the farthest %.1f um from its first place" [llength $new_insts] \
  [expr {double($moved) / $dbu}]]

# TIMING REPAIR
# Only new cells may change: every cell of the start keeps its size and place.
set kept_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $start_state [$inst getName]]} { lappend kept_insts [$inst getName] }
}
set_dont_touch [get_cells $kept_insts]
lock_start
estimate_parasitics -placement
report_stage_timing "after the edit, placement parasitics" $timing_file
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_DELAY_CELLS)
detailed_placement
release_start
check_placement
estimate_parasitics -placement
report_stage_timing "after repair, placement parasitics" $timing_file
unset_dont_touch [get_cells $kept_insts]

# CELLS OF THE START
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_state $name]} continue
  if {[lrange [dict get $start_state $name] 0 2] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    puts $report "changed: $name [dict get $start_state $name] -> [[$inst getMaster] getName] [$inst getLocation]"
    incr changed
  }
}
puts $report "cells of the start resized or moved: $changed"
if {$changed} { error "eco: $changed cells of the start were resized or moved" }

# NETS ROUTED AGAIN
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_state $name] &&
      [lrange [dict get $start_state $name] 0 2] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}
set rerouted 0
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}
global_route -end_incremental
puts $report "routing: $rerouted nets to route again"

# DETAILED ROUTE
set started [clock seconds]
detailed_route \
  -output_drc $out_dir/drc.rpt \
  -or_seed $::env(ROUTE_SEED) \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
set markers [detailed_route_num_drvs]
set violations [signal_markers $out_dir/drc.rpt]
puts $report "routing: detailed route took [expr {[clock seconds] - $started}] s and left $markers markers, $violations on signal wires"
close $report

write_db $::env(ECO1_EDIT_ODB)
write_def [file rootname $::env(ECO1_EDIT_ODB)].def
extract_for_timing $out_dir/$::env(DESIGN_NAME).spef
report_stage_timing "routed" $timing_file
report_checks -path_delay max -corner slow -group_path_count 5 -fields {input_pin net fanout} > $out_dir/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {input_pin net fanout} > $out_dir/hold.rpt
puts [exec cat $report_file $timing_file]
