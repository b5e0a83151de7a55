set flow_dir [file dirname [info script]]
set out_dir $::env(CTS_DIR)
set report_file $out_dir/cts.rpt
source $flow_dir/corners.tcl
read_db $::env(PLACE_ODB)
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# LEGAL PLACEMENT
set started [clock seconds]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
puts "cts: placement repaired in [expr {[clock seconds] - $started}] s"

# MEMORY CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well before the registers. Their
# clock pins are taken off the clock net here and hung on the register tree once it stands.
set memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} continue
    set iterm [$inst findITerm [get_property [get_property $pin liberty_port] name]]
    lappend memory_pins [list $inst $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "cts: [llength $memory_pins] macro clock pins taken off the tree"

set gate_count [llength [get_cells -hierarchical -filter "is_clock_gate == 1"]]

# CLOCK TREE
set started [clock seconds]
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -balance_levels \
  -repair_clock_nets \
  -apply_ndr none
puts "cts: tree built in [expr {[clock seconds] - $started}] s"

if {[llength [get_cells -hierarchical -filter "is_clock_gate == 1"]] != $gate_count} {
  error "cts: the tree changed the number of clock gates from $gate_count"
}

# The root buffer stands next to the clock pin at the notch's inner corner.
set dbu [$block getDbUnitsPerMicron]
set clock_ports {}
set roots {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    lappend clock_ports [$bterm getName]
    set box [$bterm getBBox]
    foreach iterm [[$bterm getNet] getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend roots [format "root %s (%s) %.1f um from pin %s" [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] \
        [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($dbu)}] [$bterm getName]]
    }
  }
}

# MEMORY CLOCKS ON THE REGISTER TREE
# Each macro gets a buffer of its own on the tree net, of the same clock and without a gate between,
# whose arrival comes closest to the lead over the registers that feed it.
estimate_parasitics -placement

proc tree_source {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return $net }
    set inst [$driver getInst]
    if {![get_property [get_cells [$inst getName]] is_buffer]} { return $net }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set input $iterm }
    }
    set net [$input getNet]
  }
}

proc driver_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [$iterm getName]]
      return [list [get_property $pin arrival_max_rise] {*}[[$iterm getInst] getLocation]]
    }
  }
  return {}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set lead $::env(MEMORY_CLOCK_LEAD)
set report [open $report_file w]
puts $report [join $roots \n]
puts $report [format "%-44s %8s %8s %8s %8s" macro feeders target arrival off]
set index 0
set memory_feeders {}
foreach entry $memory_pins {
  lassign $entry inst iterm source
  set name [$inst getName]
  set pin_name [$iterm getName]
  set data_pins [get_pins -of_objects [get_cells $name] -filter "direction == input && is_clock == 0"]
  set launch {}
  set feeders {}
  foreach start [get_fanin -to $data_pins -startpoints_only] {
    if {[get_property $start is_register_clock]} {
      lappend launch [get_property $start arrival_max_rise]
      lappend feeders $start
    }
  }
  dict set memory_feeders $pin_name $feeders
  if {![llength $launch]} {
    error "cts: no register feeds $name"
  }
  set target [expr {[mean $launch] - $lead}]

  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [tree_source $net] ne $source} continue
    set found [driver_arrival $net]
    if {[llength $found]} { lappend candidates [list $net {*}$found] }
  }

  # The first pass guesses the buffer's delay. Later passes take what the last one measured, with its
  # wire scaled by the distance, and end once the arrival is within 5 ps or no untried net is closer.
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set delay 25.0
  set here 0.0
  set buffer ""
  set tried {}
  for {set pass 0} {$pass < 6} {incr pass} {
    set best ""
    foreach candidate $candidates {
      lassign $candidate net arrival cx cy
      if {$net in $tried} continue
      set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
      if {$distance > $::env(MEMORY_CLOCK_REACH)} continue
      set cost [expr {abs($arrival + $delay + 0.15 * ($distance - $here) - $target)}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $arrival $distance] }
    }
    if {$best eq ""} break
    lassign $best cost net arrival distance
    if {$pass > 0 && $cost >= abs($reached - $target)} break
    lappend tried $net
    if {$buffer eq ""} {
      $iterm connect $net
      set buffer [insert_buffer -buffer_cell $::env(MEMORY_CLOCK_BUFFER) -load_pins [get_pins $pin_name] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name memory_clock_$index -net_name memory_clock_$index]
      set buffer [$block findInst [get_full_name $buffer]]
    } else {
      set input [$buffer findITerm A]
      $input disconnect
      $input connect $net
    }
    estimate_parasitics -placement
    set reached [get_property [get_pins $pin_name] arrival_max_rise]
    set delay [expr {$reached - $arrival}]
    set here $distance
    if {abs($reached - $target) < 5} break
  }
  if {$buffer eq ""} {
    error "cts: no tree net within $::env(MEMORY_CLOCK_REACH) um of $name"
  }

  # The buffer's size then trims the rest.
  set chosen [[$buffer getMaster] getName]
  foreach size $::env(MEMORY_CLOCK_SIZES) {
    if {abs($reached - $target) < 2} break
    replace_cell [get_cells [$buffer getName]] $size
    estimate_parasitics -placement
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    if {abs($arrival - $target) < abs($reached - $target)} {
      set reached $arrival
      set chosen $size
    }
  }
  replace_cell [get_cells [$buffer getName]] $chosen
  puts $report [format "%-44s %8.1f %8.1f %8.1f %8.1f" [string map {\\ {}} $name] [mean $launch] $target $reached \
    [expr {$reached - $target}]]
  set_dont_touch [get_cells [$buffer getName]]
  incr index
}
close $report

# TRUNK RULE
# Nets of the tree that reach no register or macro get double spacing. The width stays the least,
# because the layers' width tables have no twice the least width (M4 and M5 go on at five times), and
# the router tapers a rule of a width outside the table to the least width without its spacing.
create_ndr -name clock_trunk -spacing *2
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [get_property [get_pins [$iterm getName]] is_register_clock]} { set leaf 1 }
  }
  if {!$leaf && [llength [$net getITerms]] > 1} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "cts: $trunks trunk nets take the clock_trunk rule"

# CONSTRAINTS BEHIND THE TREE
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
report_stage_timing "after the tree" $report_file

# TIMING REPAIR
set started [clock seconds]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# PORT BUFFERS
# Every input that switches reaches its logic through a buffer, and every output is driven by one.
# The repairs above buffer most ports already. Later repairs would take these out again, so they are kept.
set buffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
  set bare 0
  foreach iterm [$net getITerms] {
    set cell [get_cells [[$iterm getInst] getName]]
    set plain [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
    if {!$plain && ([$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal])} { set bare 1 }
  }
  if {!$bare} continue
  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set index [llength $buffered]
  set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [$net getName]] -location $location \
    -buffer_name port_buffer_$index -net_name port_net_$index]
  lappend buffered $buffer
}
if {[llength $buffered]} {
  set_dont_touch $buffered
}
puts "cts: [llength $buffered] ports given a buffer"

detailed_placement
check_placement
estimate_parasitics -placement
puts "cts: repairs took [expr {[clock seconds] - $started}] s"

# REPORTS
report_stage_timing "after repair" $report_file
set report [open $report_file a]
puts $report "macro clock lead over the registers that feed it"
foreach pin_name [dict keys $memory_feeders] {
  set line [format "  %-48s" [string map {\\ {}} $pin_name]]
  foreach corner {slow fast} {
    set arrivals [lmap feeder [dict get $memory_feeders $pin_name] { clock_midway $feeder $corner }]
    append line [format "  %s %6.1f ps" $corner [expr {[mean $arrivals] - [clock_midway [get_pins $pin_name] $corner]}]]
  }
  puts $report $line
}
close $report
set outside [report_port_registers $report_file $::env(PORT_REGISTER_WINDOW) $::env(PORT_REGISTER_LIMIT)]
report_checks -path_delay max -corner slow -group_path_count 5 -fields {input_pin net fanout} > $out_dir/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {input_pin net fanout} > $out_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
puts [exec cat $report_file]
if {$outside} {
  error "cts: $outside port registers stand over $::env(PORT_REGISTER_LIMIT) ps from the mean arrival"
}

write_db $::env(CTS_FUNC_ODB)
