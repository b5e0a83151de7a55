set flow_dir [file dirname [info script]]
set out_dir $::env(CHANGE_DIR)
set report_file $out_dir/change.rpt
set timing_file $out_dir/timing.rpt
source $flow_dir/corners.tcl
read_db $::env(CHANGE_START_ODB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(CHANGE_TOP_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(CHANGE_EDIT)
set report [open $report_file w]

# START
# Endpoint slacks on the start's own extraction, to find the paths that the change moves.
proc endpoint_slacks {side corner} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $::env(CHANGE_SLACK_WINDOW)] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}
extract_for_timing $out_dir/start.spef
set before_setup [endpoint_slacks max slow]
set before_hold [endpoint_slacks min fast]

set start_state [dict create]
foreach inst [$block getInsts] {
  dict set start_state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
set start_wires [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { dict set start_wires [$net getName] [$wire getLength] }
}
global_route -start_incremental

# NETS
# Every net that the edit names is found before any pin moves, so that a pin's old net is the start's.
set nets [dict create]
foreach item $change_nets {
  lassign $item key kind instance pin expected
  if {$kind eq "new"} {
    set net [$block findNet $key]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $key] }
  } else {
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} { error "change: no instance $instance" }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "change: $instance/$pin has no net" }
    if {[string map {\\ {}} [$net getName]] ne [string map {\\ {}} $expected]} {
      error "change: $instance/$pin is on [$net getName], the edit expects $expected"
    }
  }
  dict set nets $key $net
}

# PINS
# Spare inputs leave their tie nets, and a register input that the change drives leaves its old net, whose
# driver keeps its inputs and loses this load. Spares, tie nets and the nets that earlier stages kept from
# repair are untouchable for the tools, so each is opened for its edit and closed again.
set touched [dict create]
set lost [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
}

set moved_pins 0
foreach item $change_connections {
  lassign $item key instance pin
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} { error "change: no instance $instance" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "change: no pin $pin on $instance" }
  set old [$iterm getNet]
  set net [dict get $nets $key]
  set fixed [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
    touch $old
    dict set lost [$old getName] 1
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  $inst setDoNotTouch $fixed
  touch $net
  incr moved_pins
}
puts $report "edit: [llength $change_connections] pins joined to [dict size $nets] nets,\
  [llength $change_used] spares used, [llength $change_flops] of them flops"

# A tie net whose every load left it keeps its tie cell, with its output open.
set open_ties 0
dict for {name net} $touched {
  if {[llength [$net getITerms]] == 1 && [string match "$::env(SPARE_PREFIX)*" $name]} { incr open_ties }
}
puts $report "edit: $open_ties tie nets left with no load"

# The flops that joined a clock net leave the clock tree's start, and the sign-off's frozen comparison names
# them so.
set names [open $out_dir/frozen_except.txt w]
foreach item $change_connections {
  lassign $item key instance pin
  if {$pin eq "CLK"} { puts $names [string map {\\ {}} [[$block findInst $instance] getName]] }
}
close $names

# CELLS OF THE START
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_state $name]} {
    puts $report "added: $name"
    incr changed
    continue
  }
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {$state ne [dict get $start_state $name]} {
    puts $report "changed: $name [dict get $start_state $name] -> $state"
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $start_state]} { incr changed }
puts $report "cells added, removed, moved or resized: $changed"
if {$changed} { error "change: $changed cells differ from the start" }

# ROUTING
# A net that lost a pin loses its wires and is routed again. A net that only gained pins keeps its wires, and
# the router adds the branches to the new pins.
dict for {name net} $touched {
  if {[dict exists $lost $name] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
puts $report "routing: [dict size $touched] nets to route again"
set names [open $out_dir/nets.txt w]
foreach name [lsort [dict keys $touched]] {
  if {![string match "$::env(SPARE_PREFIX)*" $name]} { puts $names $name }
}
close $names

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

# Nets whose wires differ from the start's, the changed ones included
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? "" : [$wire getLength]}]
  set before [expr {[dict exists $start_wires $name] ? [dict get $start_wires $name] : ""}]
  if {$length ne $before || [dict exists $touched $name]} { lappend rerouted $name }
}
puts $report "routing: [llength $rerouted] nets have other wires than the start"
set untouched {}
foreach name $rerouted {
  if {![dict exists $touched $name]} { lappend untouched $name }
}
puts $report "routing: [llength $untouched] of them were not edited: [lrange $untouched 0 19]"
close $report
if {[llength $untouched]} { error "change: the router changed the wires of [llength $untouched] nets that the edit did not touch" }

write_db $::env(CHANGE_ODB)
write_def [file rootname $::env(CHANGE_ODB)].def
write_verilog -remove_cells $::env(FILL_CELLS) [file rootname $::env(CHANGE_ODB)].v

# TIMING
extract_for_timing $out_dir/$::env(DESIGN_NAME).spef
report_stage_timing "changed layout" $timing_file
set report [open $timing_file a]
puts $report "== paths of the change"
foreach item $change_connections {
  lassign $item key instance pin
  if {$pin ni {D SI}} continue
  foreach {corner side} {slow max fast min} {
    set paths [find_timing_paths -to [get_pins "$instance/$pin"] -path_delay $side -corner $corner]
    foreach path $paths {
      puts $report [format "%-5s %-4s %8.1f ps  %s/%s from %s" [expr {$side eq "max" ? "setup" : "hold"}] $corner \
        [get_property $path slack] $instance $pin [get_full_name [get_property $path startpoint]]]
    }
  }
}
close $report

# Paths that the change moves by more than CHANGE_SLACK_MOVE ps, with the routed nets on their worst path and
# its clock paths. A path with none moved by the coupling to a routed net. An endpoint that leaves or enters
# the window moved at least to its edge.
set report [open $timing_file a]
puts $report "== endpoints whose slack moved by more than $::env(CHANGE_SLACK_MOVE) ps (window $::env(CHANGE_SLACK_WINDOW) ps)"
set moved 0
foreach {check side corner before} [list setup max slow $before_setup hold min fast $before_hold] {
  set after [endpoint_slacks $side $corner]
  foreach endpoint [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set old [expr {[dict exists $before $endpoint] ? [dict get $before $endpoint] : $::env(CHANGE_SLACK_WINDOW)}]
    set new [expr {[dict exists $after $endpoint] ? [dict get $after $endpoint] : $::env(CHANGE_SLACK_WINDOW)}]
    if {abs($new - $old) <= $::env(CHANGE_SLACK_MOVE)} continue
    incr moved
    with_output_to_variable text {
      report_checks -to [get_pins $endpoint] -path_delay $side -corner $corner -fields {net} -format full_clock_expanded
    }
    set through {}
    foreach name [dict keys $touched] {
      if {[string first [string map {\\ {}} $name] [string map {\\ {}} $text]] >= 0} { lappend through $name }
    }
    puts $report [format "%-5s %-4s %8.1f -> %8.1f ps  %s  routed nets on the path: %s" $check $corner $old $new \
      $endpoint [expr {[llength $through] ? [join [lsort $through] ", "] : "none"}]]
  }
}
puts $report "endpoints moved: $moved"
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -fields {input_pin net fanout} > $out_dir/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {input_pin net fanout} > $out_dir/hold.rpt
puts [exec cat $report_file $timing_file]
