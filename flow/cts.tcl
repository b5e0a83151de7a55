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

# INPUT PORT CLOCKS
# The clock gates of the input registers are taken off the clock net too. Each gets a branch of its own once
# the tree stands, so that the input registers capture ahead of the registers that the port budgets count
# from. The five input registers without a gate (the valid and first bits) stay on the tree, because a
# branch to a single register routes up to 20 ps faster than its estimate and left them outside the clock
# window.
source $flow_dir/port_registers.tcl
set port_sinks {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![llength [lmap pattern $::env(PORT_INPUTS) { if {[string match $pattern $port]} { set pattern } else continue }]]} continue
  foreach end [get_fanout -from [get_ports $port] -endpoints_only -flat] {
    set cell [get_property $end instance]
    if {[get_property $cell is_clock_gate]} continue
    set register [$block findInst [get_full_name $cell]]
    set sink [register_gate $register]
    if {$sink eq ""} continue
    foreach iterm [$sink getITerms] {
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin ne "" && [get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
        dict set port_sinks [$sink getName] [list $sink $iterm [$iterm getNet]]
      }
    }
  }
}
dict for {name entry} $port_sinks {
  [lindex $entry 1] disconnect
}
puts "cts: [dict size $port_sinks] input register clock gates taken off the tree"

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

# BRANCHES OF THE TREE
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

# Connects a sink pin through a new buffer at (x, y) to a tree net, or moves the buffer's input to another.
proc hang_on {buffer iterm net cell pin name x y} {
  global block dbu
  if {$buffer eq ""} {
    $iterm connect $net
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -location [list [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}]] -buffer_name $name -net_name $name]
    return [$block findInst [get_full_name $buffer]]
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  return $buffer
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# INPUT PORT BRANCHES
# Each input gate or register gets a buffer of its own on the tree net that brings its registers' hold slack
# from the ports closest to PORT_HOLD_AIM at both corners, without taking them more than PORT_CLOCK_GUARD
# ahead of the mean arrival at the slow corner. Slack and arrivals are the timer's own figures, so derates,
# uncertainty, hold times and the ports' own delay all count.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set aim $::env(PORT_HOLD_AIM)

proc port_sink_state {registers data_pins mean_slow} {
  estimate_parasitics -placement
  set state {}
  foreach corner {fast slow} {
    set slack ""
    if {[llength $data_pins]} {
      foreach path [find_timing_paths -path_delay min -corner $corner -to $data_pins -group_path_count 1] {
        set slack [get_property $path slack]
      }
    }
    lappend state $slack [mean [lmap pin $registers { clock_midway $pin $corner }]]
  }
  lappend state [expr {[lindex $state 3] - $mean_slow}]
}

# Registers that a gate clocks, or the register itself.
proc sink_registers {name sink iterm} {
  if {![get_property [get_cells $name] is_clock_gate]} {
    return [list [get_pins [$iterm getName]]]
  }
  set registers {}
  set nets [lmap term [$sink getITerms] { expr {[$term isOutputSignal] ? [$term getNet] : [continue]} }]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      set pin [get_pins -quiet [$load getName]]
      if {$pin eq "" || ![$load isInputSignal]} continue
      if {[get_property $pin is_register_clock]} {
        lappend registers $pin
      } elseif {[get_property [get_property $pin instance] is_buffer]} {
        foreach term [[$load getInst] getITerms] {
          if {[$term isOutputSignal]} { lappend nets [$term getNet] }
        }
      }
    }
  }
  return $registers
}

# Hangs a gate or register on a buffer of its own that taps the tree net at the pin of it that lies
# nearest, and returns the state reached. With a fixed arrival the registers aim for it at the fast corner;
# otherwise for the hold aim and guard above. The first pass guesses the branch's delay. Later ones take
# the last pass's delay, and end within 3 ps of the wanted arrival or when no untried tap comes closer.
# The closest tap then stays, and the buffer's size trims the rest.
proc hang_branch {name iterm source registers data_pins fixed guard index} {
  global block dbu mean_slow mean_fast aim
  set sink_pin [get_pins [$iterm getName]]
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [tree_source $net] ne $source || [string match port_clock_* [$net getName]]
        || [string match memory_clock_* [$net getName]]} continue
    foreach tap [$net getITerms] {
      set pin [get_pins -quiet [$tap getName]]
      if {$pin eq "" || [get_property $pin is_register_clock]} continue
      set arrival [clock_midway $pin fast]
      if {$arrival ne ""} { lappend candidates [list $net $arrival {*}[[$tap getInst] getLocation]] }
    }
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  set delay 30.0
  set here 0.0
  set want $fixed
  set buffer ""
  set tried {}
  for {set pass 0} {$pass < 8} {incr pass} {
    set best ""
    foreach candidate $candidates {
      lassign $candidate net arrival cx cy
      if {[dict exists $tried [list $net $cx $cy]]} continue
      set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
      if {$distance > $::env(PORT_CLOCK_REACH)} continue
      set predicted [expr {$arrival + $delay + 0.1 * ($distance - $here)}]
      set cost [expr {$want eq "" ? abs($predicted - 0.85 * $mean_fast) : abs($predicted - $want)}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $arrival $distance $cx $cy] }
    }
    if {$best eq ""} break
    lassign $best cost net arrival distance cx cy
    if {$buffer ne "" && $cost >= abs($fast - $want)} break
    set buffer [hang_on $buffer $iterm $net $::env(PORT_CLOCK_BUFFER) $sink_pin port_clock_$index $cx $cy]
    $buffer setLocation $cx $cy
    set state [port_sink_state $registers $data_pins $mean_slow]
    lassign $state fast_slack fast slow_slack slow offset
    dict set tried [list $net $cx $cy] $fast
    set delay [expr {$fast - $arrival}]
    set here $distance
    if {$fixed eq ""} {
      set ratio [expr {$slow / $fast}]
      set want [expr {$fast + min(($fast_slack - $aim) / 1.05, ($slow_slack - $aim) / (1.05 * $ratio))}]
      set earliest [expr {$fast - ($offset + $guard) / $ratio}]
      if {$want < $earliest} { set want $earliest }
    }
    if {abs($fast - $want) < 3} break
  }
  if {$buffer eq ""} {
    error "cts: no tree net within $::env(PORT_CLOCK_REACH) um of $name"
  }
  set closest ""
  dict for {tap reached} $tried {
    if {$closest eq "" || abs($reached - $want) < abs([lindex $closest 1] - $want)} {
      set closest [list $tap $reached]
    }
  }
  lassign $closest tap reached
  lassign $tap net cx cy
  hang_on $buffer $iterm $net {} {} {} {} {}
  $buffer setLocation $cx $cy
  set chosen [[$buffer getMaster] getName]
  foreach size [expr {abs($reached - $want) < 3 ? {} : $::env(PORT_CLOCK_SIZES)}] {
    replace_cell [get_cells [$buffer getName]] $size
    set trial [port_sink_state $registers $data_pins $mean_slow]
    if {abs([lindex $trial 1] - $want) < abs($reached - $want)} {
      set reached [lindex $trial 1]
      set chosen $size
    }
  }
  replace_cell [get_cells [$buffer getName]] $chosen
  set_dont_touch [get_cells [$buffer getName]]
  list {*}[port_sink_state $registers $data_pins $mean_slow] [$net getName]
}

# The branches run a long way to the pins, which the router takes on M6 and M7, so they are judged with
# that layer's wire values and not with the tree's.
set_wire_rc -clock -layer $::env(PORT_BRANCH_WIRE_LAYER)
estimate_parasitics -placement
set mean_slow [mean_clock_arrival clk slow]
set mean_fast [mean_clock_arrival clk fast]
set report [open $report_file w]
puts $report [join $roots \n]
set line_format "%-48s %4d %7.1f %7.1f %7.1f %7.1f %7.1f  %s"
puts $report [format [string map {d s .1f s} $line_format] "input port branch" regs "fast" "hold" "slow" "hold" "off" "tree net"]
set index 0
set unit_arrivals {}
dict for {name entry} $port_sinks {
  lassign $entry sink iterm source
  set registers [sink_registers $name $sink $iterm]
  set data_pins {}
  foreach pin $registers {
    foreach data [get_pins -of_objects [get_property $pin instance] -filter "direction == input && is_clock == 0"] {
      if {[port_fed $data]} { lappend data_pins $data }
    }
  }
  set state [hang_branch $name $iterm $source $registers $data_pins "" $::env(PORT_CLOCK_GUARD) $index]
  lassign $state fast_slack fast slow_slack slow offset net
  dict lappend unit_arrivals [lindex [split $name .] 0] {*}[lmap pin $registers { clock_midway $pin fast }]
  puts $report [format $line_format [string map {\\ {}} $name] [llength $registers] $fast $fast_slack $slow $slow_slack \
    $offset $net]
  incr index
}

# STAGES BEHIND THE INPUTS
# A gate whose registers copy the input registers directly is hung likewise, with its registers clocked the
# given lead ahead of the mean arrival of the input registers of its unit at the fast corner, so that the
# copy keeps the hold margin of a plain register-to-register path and needs no hold cells.
foreach stage $::env(PORT_STAGE_GATES) {
  lassign [split $stage :] name lead
  set sink [$block findInst $name]
  if {$sink eq "NULL"} {
    error "cts: no gate $name"
  }
  set iterm ""
  foreach term [$sink getITerms] {
    set pin [get_pins -quiet [$term getName]]
    if {$pin ne "" && [get_property $pin direction] eq "input" && [get_property $pin is_clock]} { set iterm $term }
  }
  set source [tree_source [$iterm getNet]]
  $iterm disconnect
  set registers [sink_registers $name $sink $iterm]
  set unit [lindex [split $name .] 0]
  if {![dict exists $unit_arrivals $unit]} {
    error "cts: no input registers in $unit for $name"
  }
  set state [hang_branch $name $iterm $source $registers {} \
    [expr {[mean [dict get $unit_arrivals $unit]] - $lead}] 0 $index]
  lassign $state fast_slack fast slow_slack slow offset net
  puts $report [format "%-48s %4d %7.1f %7s %7.1f %7s %7.1f  %s" [string map {\\ {}} $name] [llength $registers] $fast - \
    $slow - $offset $net]
  incr index
}
close $report
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# MEMORY CLOCKS ON THE REGISTER TREE
# Each macro gets a buffer of its own on the tree net, of the same clock and without a gate between,
# whose arrival comes closest to the lead over the registers that feed it. A net is tapped at the pin of it
# that lies nearest the macro.
set lead $::env(MEMORY_CLOCK_LEAD)
set report [open $report_file a]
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
    if {[$net getSigType] ne "CLOCK" || [tree_source $net] ne $source || [string match port_clock_* [$net getName]]} continue
    foreach tap [$net getITerms] {
      set pin [get_pins -quiet [$tap getName]]
      if {$pin eq "" || [get_property $pin is_register_clock]} continue
      lappend candidates [list $net [get_property $pin arrival_max_rise] {*}[[$tap getInst] getLocation]]
    }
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
    set buffer [hang_on $buffer $iterm $net $::env(MEMORY_CLOCK_BUFFER) [get_pins $pin_name] memory_clock_$index $x $y]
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

source $flow_dir/scan_restitch.tcl

# CONSTRAINTS BEHIND THE TREE
# Port budgets now count from the mean arrival at the registers.
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
report_stage_timing "after the tree" $report_file

# TIMING REPAIR
set started [clock seconds]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# INPUT HOLD CELLS
# An input bit that misses PORT_HOLD_MARGIN at either corner gets one cell at its pin: the least of
# PORT_HOLD_CELLS whose delay covers the miss at both corners, by the gains measured on the worst bit. The
# nets of a bit that its cell closes are then kept from later repairs, so that it carries this one cell
# alone. A bit that even the largest cell leaves short is left to hold repair.
proc input_hold_slack {port corner} {
  set slack ""
  foreach path [find_timing_paths -path_delay min -corner $corner -from [get_ports $port] -group_path_count 1] {
    set slack [get_property $path slack]
  }
  return $slack
}

# Loads whose paths from the port keep the margin at both corners without a cell, such as a clock gate's
# enable, whose clock arrives ahead of the registers, take the port buffer beside the cell instead, so that
# the cell's delay does not cut into their setup.
proc load_hold_short {port pin margin} {
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -from [get_ports $port] -through $pin \
        -group_path_count 1] {
      if {[get_property $path slack] < $margin} { return 1 }
    }
  }
  return 0
}

estimate_parasitics -placement
set margin $::env(PORT_HOLD_MARGIN)
set misses {}
set shared_bits 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![llength [lmap pattern $::env(PORT_INPUTS) { if {[string match $pattern $port]} { set pattern } else continue }]]} continue
  set fast [input_hold_slack $port fast]
  set slow [input_hold_slack $port slow]
  if {$fast eq "" || $slow eq ""} continue
  if {$fast < $margin || $slow < $margin} { lappend misses [list $port $bterm $fast $slow] }
}
set misses [lsort -real -index 2 $misses]

set gains {}
if {[llength $misses]} {
  lassign [lindex $misses 0] port bterm fast slow
  foreach cell $::env(PORT_HOLD_CELLS) {
    set trial [insert_buffer -buffer_cell $cell -net [get_nets [[$bterm getNet] getName]] -buffer_name hold_trial -net_name hold_trial]
    estimate_parasitics -placement
    lappend gains [list $cell [expr {[input_hold_slack $port fast] - $fast}] [expr {[input_hold_slack $port slow] - $slow}]]
    remove_buffers [list $trial]
  }
}
set report [open $report_file a]
puts $report "input hold cells, gain at fast and slow: [join [lmap gain $gains { format {%s %.1f %.1f} {*}$gain }] {, }]"
set placed [dict create]
set cells {}
foreach miss $misses {
  lassign $miss port bterm fast slow
  set chosen ""
  foreach gain $gains {
    lassign $gain cell fast_gain slow_gain
    set chosen $cell
    if {$fast + $fast_gain >= $margin + 2 && $slow + $slow_gain >= $margin + 2} break
  }
  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set net [get_nets [[$bterm getNet] getName]]
  set short_loads {}
  set free_loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[load_hold_short $port $pin $margin]} { lappend short_loads $pin } else { lappend free_loads $pin }
  }
  if {[llength $short_loads] && [llength $free_loads]} {
    set cell [insert_buffer -buffer_cell $chosen -net $net -load_pins $short_loads -location $location \
      -buffer_name port_hold -net_name port_hold_net]
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net $net -load_pins $free_loads -location $location \
      -buffer_name port_hold_bypass -net_name port_hold_bypass_net
    incr shared_bits
  } else {
    set cell [insert_buffer -buffer_cell $chosen -net $net -location $location -buffer_name port_hold \
      -net_name port_hold_net]
  }
  lappend cells [list $port $cell]
}

# The gains differ a little from bit to bit, so each bit is timed with its cell, and a cell that falls short
# gives way to the next larger one.
set sizes [lmap gain $gains { lindex $gain 0 }]
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set short 0
  foreach entry $cells {
    lassign $entry port cell
    if {[input_hold_slack $port fast] >= $margin && [input_hold_slack $port slow] >= $margin} continue
    set next [lindex $sizes [expr {[lsearch $sizes [get_property [get_property $cell liberty_cell] name]] + 1}]]
    if {$next eq ""} continue
    replace_cell $cell $next
    incr short
  }
  if {!$short} break
}
foreach entry $cells {
  dict incr placed [get_property [get_property [lindex $entry 1] liberty_cell] name]
}
set held {}
foreach miss $misses {
  if {[input_hold_slack [lindex $miss 0] fast] < $margin || [input_hold_slack [lindex $miss 0] slow] < $margin} continue
  set net [[lindex $miss 1] getNet]
  lappend held [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    if {![string match port_hold* [[$iterm getInst] getName]]} continue
    lappend held [get_cells [[$iterm getInst] getName]]
    foreach term [[$iterm getInst] getITerms] {
      if {[$term isOutputSignal]} { lappend held [get_nets [[$term getNet] getName]] }
    }
  }
}
set_dont_touch $held
estimate_parasitics -placement
set worst ""
foreach miss $misses {
  foreach corner {fast slow} {
    set slack [input_hold_slack [lindex $miss 0] $corner]
    if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack [lindex $miss 0] $corner] }
  }
}
if {[llength $misses]} {
  puts $report [format "input hold cells: worst before %.1f ps (%s, fast), after %.1f ps (%s, %s)" \
    [lindex $misses 0 2] [lindex $misses 0 0] {*}$worst]
}
puts $report "input hold cells: $shared_bits bits give loads that need no cell a port buffer of their own"
puts $report "input hold cells: [llength $misses] of the inputs missed the margin, given [join [lmap {cell count} $placed { list $count $cell }] {, }]"
close $report

unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_DELAY_CELLS)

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
