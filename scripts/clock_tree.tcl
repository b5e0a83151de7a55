set corner $::env(CLOCK_TREE_CORNER)
set out_file $::env(CLOCK_TREE_OUT)
set_thread_count $::env(CLOCK_TREE_THREADS)

# LAYOUT AND ONE CORNER
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(CLOCK_TREE_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_TREE_DEF)

# The SDC must see a built tree to propagate the clock, and the parasitics are read after it so that its
# loads are timed with them.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_spef $::env(CLOCK_TREE_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set period [get_property [get_clocks clk] period]
set out [open $out_file w]
puts $out "corner $corner"
puts $out "design [$block getName]"
puts $out "period $period"
puts $out "spef $::env(CLOCK_TREE_SPEF)"

# SINKS
# Every clock pin of an edge-triggered cell: registers, macros, and the clock gates, which the tree also ends at.
proc pin_place {pin} {
  set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc sink_kind {pin} {
  set cell [$pin instance]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    return macro
  }
  if {[get_property $cell is_clock_gate]} {
    return gate
  }
  return register
}

set sinks {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  dict set sinks [get_full_name $pin] $pin
}
foreach cell [get_cells -hierarchical -filter "is_clock_gate == 1"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"] {
    dict set sinks [get_full_name $pin] $pin
  }
}
set macros {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macros {*}[get_cells -hierarchical -filter "ref_name == [$master getName]"]
    }
  }
}
foreach cell $macros {
  foreach pin [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"] {
    dict set sinks [get_full_name $pin] $pin
  }
}

# Spare flops and clock gates have their clock tied low: they are listed apart.
set unclocked 0
set spares 0
dict for {name pin} $sinks {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set spare [string match "$::env(SPARE_PREFIX)*" $name]
  if {$spare && ($early eq "" || $late eq "" || abs($late) > 1e20 || abs($early) > 1e20)} {
    puts $out "spare $name"
    incr spares
    continue
  }
  if {$early eq "" || $late eq "" || abs($late) > 1e20 || abs($early) > 1e20} {
    incr unclocked
    puts $out "unclocked $name"
    continue
  }
  lassign [pin_place $pin] x y
  puts $out [format "sink %s %s %.3f %.3f %.3f %.3f" [sink_kind $pin] $name $x $y $early $late]
}

# REGISTERS BEHIND THE MACROS
# The registers that launch into a macro's address, data and enable pins.
foreach cell $macros {
  set clock_pin [get_full_name [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"]]
  set data_pins [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
  foreach start [get_fanin -to $data_pins -startpoints_only] {
    if {[get_property $start is_register_clock]} {
      puts $out "feeder $clock_pin [get_full_name $start]"
    }
  }
}

# PORT REGISTERS
# Registers at the ends of the paths that have a budget against the clock. Ports under bounds alone, and
# paths cut by false paths, start or end at no clock and are left out.
set port_registers {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1] {
  if {[get_property $path startpoint_clock] eq ""} continue
  set pin [get_property $path endpoint_clock_pin]
  if {$pin ne ""} {
    dict set port_registers [get_full_name $pin] 1
  }
}
foreach port [all_outputs] {
  set path [find_timing_paths -to $port -path_delay max -group_path_count 1]
  if {$path eq "" || [get_property $path endpoint_clock] eq ""} continue
  foreach start [get_fanin -to $port -startpoints_only] {
    if {[get_property $start is_register_clock]} {
      dict set port_registers [get_full_name $start] 1
    }
  }
}
foreach name [lsort [dict keys $port_registers]] {
  puts $out "port_register $name"
}

puts $out "end [expr {[dict size $sinks] - $spares}] sinks, $unclocked unclocked"
close $out
puts "clock_tree: $corner, [dict size $sinks] sinks, [dict size $port_registers] port registers, written to $out_file"
