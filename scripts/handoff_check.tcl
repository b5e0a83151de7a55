set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
set work_dir $out_dir/work
set result_file $out_dir/logs/check_$corner.txt
set_thread_count $::env(HANDOFF_CHECK_THREADS)
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}

# PORTS OF THE NETLIST
# Bit names and directions from the declarations ahead of the first wire.
set netlist [open $out_dir/$design.v]
set header ""
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*wire\s} $line]} break
  append header $line "\n"
}
close $netlist
set ports {}
set declarations {}
foreach {-> direction msb lsb name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $header] {
  lappend declarations [list $direction $msb $lsb $name]
  if {$msb eq ""} {
    dict set ports $name $direction
    continue
  }
  set step [expr {$msb >= $lsb ? 1 : -1}]
  for {set bit $lsb} {$bit != $msb + $step} {incr bit $step} {
    dict set ports "$name\[$bit\]" $direction
  }
}
if {![dict size $ports]} {
  fail "no ports found in $out_dir/$design.v"
}

# VIEWS ALONE
read_lef $::env(TECH_LEF)
read_lef $out_dir/$design.lef
read_liberty $out_dir/${design}_$corner.lib

# WRAPPER
set wrapper $work_dir/${design}_wrapper.v
set out [open $wrapper w]
puts $out "module ${design}_wrapper ([join [lmap item $declarations {lindex $item 3}] {, }]);"
foreach item $declarations {
  lassign $item direction msb lsb name
  puts $out [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
}
puts $out "  $design u_block ([join [lmap item $declarations {format {.%s(%s)} [lindex $item 3] [lindex $item 3]}] {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design ${design}_wrapper

# LEF PINS
set master [[ord::get_db] findMaster $design]
set lef_pins {}
set inner 0
set enclosed 0
if {$master eq "NULL"} {
  fail "the LEF has no macro $design"
} else {
  set supply_layers {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set kind [$mterm getSigType]
    if {$kind in {POWER GROUND}} {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          dict set supply_layers $name [[$box getTechLayer] getName] 1
        }
      }
      continue
    }
    dict set lef_pins $name [string tolower [$mterm getIoType]]
  }
  foreach supply {VDD VSS} {
    if {![dict exists $supply_layers $supply] || [dict keys [dict get $supply_layers $supply]] ne "M9"} {
      fail "LEF supply pin $supply is not on M9 alone"
    }
  }
  dict for {name direction} $ports {
    if {![dict exists $lef_pins $name]} {
      fail "LEF has no pin $name"
    } elseif {[dict get $lef_pins $name] ne $direction} {
      fail "LEF pin $name is [dict get $lef_pins $name], the netlist says $direction"
    }
  }
  dict for {name direction} $lef_pins {
    if {![dict exists $ports $name]} {
      fail "LEF pin $name is no port of the netlist"
    }
  }
  set obstructed {}
  foreach box [$master getObstructions] {
    dict incr obstructed [[$box getTechLayer] getName]
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $obstructed $layer]} {
      fail "LEF has no obstruction on $layer"
    }
  }

  # OBSTRUCTIONS CLEAR OF THE NOTCH
  # The notch runs from the L's inner corner to the northeast corner of the bounding box.
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set def_units 0
  set vertices {}
  set def [open $::env(HANDOFF_DEF)]
  while {[gets $def line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
    if {[regexp {^DIEAREA} $line]} {
      set vertices [regexp -all -inline {\(\s*-?\d+\s+-?\d+\s*\)} $line]
      break
    }
  }
  close $def
  set notch {}
  if {[llength $vertices] == 6 && $def_units} {
    set points [lmap vertex $vertices {lmap value [string trim $vertex "() "] {expr {$value * $dbu / $def_units}}}]
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set east [lindex $xs end]
    set north [lindex $ys end]
    foreach point $points {
      lassign $point x y
      if {$x > [lindex $xs 0] && $x < $east && $y > [lindex $ys 0] && $y < $north} {
        set notch [list $x $y $east $north]
      }
    }
    if {[list $east $north] in $points} { set notch {} }
  }
  if {![llength $notch]} {
    fail "the DIEAREA of $::env(HANDOFF_DEF) is no L with its notch to the northeast"
  } else {
    lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
    set intruders {}
    foreach box [$master getObstructions] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] < $notch_x1 && $notch_x0 < [$box xMax] && [$box yMin] < $notch_y1 && $notch_y0 < [$box yMax]} {
        dict lappend intruders $layer [format "%.3f %.3f %.3f %.3f" {*}[lmap value \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]]
      }
    }
    dict for {layer boxes} $intruders {
      fail "LEF obstruction on $layer at ([lindex $boxes 0]) overlaps the notch, [llength $boxes] on this layer"
    }
  }

  # ENCLOSED PINS
  # A pin off the macro's outline, such as one on the notch edges, can only be reached along its own layer where
  # one of its ends is free. The count is reported, not judged.
  set step [expr {5 * $dbu}]
  set buckets {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    for {set x [expr {[$box xMin] / $step}]} {$x <= [$box xMax] / $step} {incr x} {
      for {set y [expr {[$box yMin] / $step}]} {$y <= [$box yMax] / $step} {incr y} {
        dict lappend buckets "$layer $x $y" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set gap [expr {round(0.05 * $dbu)}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$x0 <= 0 || $y0 <= 0 || $x1 >= [$master getWidth] || $y1 >= [$master getHeight]} continue
        incr inner
        set layer [[$box getTechLayer] getName]
        set middle_x [expr {($x0 + $x1) / 2}]
        set middle_y [expr {($y0 + $y1) / 2}]
        set free 0
        if {$x1 - $x0 > $y1 - $y0} {
          set ends [list [expr {$x0 - $gap}] $middle_y [expr {$x1 + $gap}] $middle_y]
        } else {
          set ends [list $middle_x [expr {$y0 - $gap}] $middle_x [expr {$y1 + $gap}]]
        }
        foreach {x y} $ends {
          set covered 0
          set key "$layer [expr {$x / $step}] [expr {$y / $step}]"
          if {[dict exists $buckets $key]} {
            foreach rect [dict get $buckets $key] {
              lassign $rect a b c d
              if {$a <= $x && $x <= $c && $b <= $y && $y <= $d} {
                set covered 1
                break
              }
            }
          }
          if {!$covered} {
            set free 1
            break
          }
        }
        if {!$free} { incr enclosed }
      }
    }
  }
}

# LIBERTY PINS
# get_lib_pins also returns each bus as a whole, which the cell's own port list marks.
set buses {}
foreach cell [get_lib_cells -quiet ${design}_$corner/$design] {
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} { dict set buses [get_name $port] 1 }
  }
  $iterator finish
}
set lib_pins {}
foreach pin [get_lib_pins -quiet ${design}_$corner/$design/*] {
  set name [get_name $pin]
  if {[dict exists $buses $name]} continue
  dict set lib_pins $name [get_property $pin direction]
}
dict for {name direction} $ports {
  if {![dict exists $lib_pins $name]} {
    fail "Liberty has no pin $name"
  } elseif {[dict get $lib_pins $name] ne $direction} {
    fail "Liberty pin $name is [dict get $lib_pins $name], the netlist says $direction"
  }
}
dict for {name direction} $lib_pins {
  if {![dict exists $ports $name]} {
    fail "Liberty pin $name is no port of the netlist"
  }
}

# ARCS AT THE WRAPPER
# Zero port delays against a propagated 1 ns clock, so the figures are those of the model's arcs.
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set_load 5 [all_outputs]

set results [open $result_file w]
puts $results "corner $corner"
puts $results "ports [dict size $ports] lef_pins [dict size $lef_pins] lib_pins [dict size $lib_pins]"
puts $results "lef_pins_off_outline $inner obstructed_at_both_ends $enclosed"
if {$enclosed} {
  puts "WARNING: $enclosed of the $inner LEF pins off the macro's outline have obstructions on their own layer at both ends"
}
# With every output, the latest arrival for max and the earliest for min.
foreach {label side from to} {
  clk_to_cand_valid0 max {} cand_valid[0]
  clk_to_cand_valid0 min {} cand_valid[0]
  clk_to_ft_out136 max {} ft_out[136]
  clk_to_cand_last max {} cand_last
  clk_to_outputs max {} *
  clk_to_outputs min {} *
  trk_data0_setup max trk_data[0] {}
  trk_data0_hold min trk_data[0] {}
  clu_data0_setup max clu_data[0] {}
  ft_in136_setup max ft_in[136] {}
} {
  set options [list -path_delay $side -group_path_count 1]
  if {$from ne ""} { lappend options -from [get_ports $from] }
  if {$to eq "*"} {
    lappend options -to [all_outputs]
  } elseif {$to ne ""} {
    lappend options -to [get_ports $to]
  }
  set path [lindex [find_timing_paths {*}$options] 0]
  if {$path eq ""} {
    fail "no $side path for $label"
    continue
  }
  set line [format "%-20s %s arrival %8.1f required %8.1f slack %8.1f  %s" $label $side \
    [sta::time_sta_ui [$path data_arrival_time]] [sta::time_sta_ui [$path data_required_time]] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  puts $results $line
  puts $line
}
close $results
report_checks -path_delay max -to [get_ports cand_valid[0]] -format full_clock_expanded > $out_dir/logs/check_$corner.rpt
report_checks -path_delay max -from [get_ports trk_data[0]] -format full_clock_expanded >> $out_dir/logs/check_$corner.rpt
report_checks -path_delay min -from [get_ports trk_data[0]] -format full_clock_expanded >> $out_dir/logs/check_$corner.rpt

# FAST AGAINST SLOW
# Every clock-to-output figure of the fast view must lie below the slow view's.
if {[info exists ::env(HANDOFF_SLOW_RESULTS)]} {
  set slow {}
  set text [open $::env(HANDOFF_SLOW_RESULTS)]
  foreach line [split [read $text] "\n"] {
    if {[regexp {^(clk_to_\S+)\s+(max|min) arrival\s+(\S+)} $line -> label side arrival]} {
      dict set slow "$label $side" $arrival
    }
  }
  close $text
  set compared 0
  set text [open $result_file]
  set lines [split [read $text] "\n"]
  close $text
  foreach line $lines {
    if {![regexp {^(clk_to_\S+)\s+(max|min) arrival\s+(\S+)} $line -> label side arrival]} continue
    if {![dict exists $slow "$label $side"]} {
      fail "$label $side has no slow figure"
      continue
    }
    incr compared
    if {$arrival >= [dict get $slow "$label $side"]} {
      fail "$label $side arrives at $arrival ps in the fast view, not before the slow view's [dict get $slow "$label $side"] ps"
    }
  }
  if {!$compared} {
    fail "no clock-to-output figure to compare with the slow view"
  }
}

if {[llength $failures]} {
  puts "handoff check at $corner: [llength $failures] failures"
  exit 1
}
puts "handoff check at $corner: pins and directions agree ([dict size $ports] ports)"
