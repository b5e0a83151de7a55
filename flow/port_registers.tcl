proc port_pin_centre {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The clock gate that clocks a register directly, or "".
proc register_gate {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} continue
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq "" || ![get_property $pin is_register_clock]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [get_property [get_cells [[$driver getInst] getName]] is_clock_gate]} {
        return [$driver getInst]
      }
    }
  }
  return ""
}

proc port_register_table {file input_patterns output_patterns gate_fanout gate_cell} {
  set block [ord::get_db_block]
  set rows {}
  set gates [dict create]
  set copies {}
  set missing {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set kind ""
    foreach pattern $input_patterns {
      if {[string match $pattern $port]} { set kind input }
    }
    foreach pattern $output_patterns {
      if {[string match $pattern $port]} { set kind output }
    }
    if {$kind eq ""} continue
    lassign [port_pin_centre $bterm] px py
    set found 0
    if {$kind eq "input"} {
      foreach end [get_fanout -from [get_ports $port] -endpoints_only -flat] {
        set cell [get_property $end instance]
        if {[get_property $cell is_clock_gate]} continue
        set inst [$block findInst [get_full_name $cell]]
        lappend rows [list input $port register [$inst getName] $px $py]
        set gate [register_gate $inst]
        if {$gate ne ""} { dict lappend gates [$gate getName] [list $px $py [$inst getName]] }
        incr found
      }
    } else {
      foreach start [get_fanin -to [get_ports $port] -startpoints_only -flat] {
        if {![get_property $start is_register_clock]} continue
        set inst [$block findInst [get_full_name [get_property $start instance]]]
        lappend rows [list output $port register [$inst getName] $px $py]
        set gate [register_gate $inst]
        if {$gate ne ""} { dict lappend gates [$gate getName] [list $px $py [$inst getName]] }
        incr found
      }
      # Buffers and inverters between the register and the pin go with it.
      set net [$bterm getNet]
      while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set cell [get_cells [$inst getName]]
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} break
        lappend rows [list output $port driver [$inst getName] $px $py]
        set net ""
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
        if {$net eq "" || $net eq "NULL"} break
      }
    }
    if {!$found} { lappend missing $port }
  }
  if {[llength $missing]} {
    error "port registers: no register at [join $missing {, }]"
  }
  # A gate whose registers stand along more of an edge than one leaf spans is copied, each copy taking a run
  # of neighbouring registers, so that every copy stands at its own pins.
  foreach name [dict keys $gates] {
    foreach {copy points} [split_gate $block $name [dict get $gates $name] $gate_fanout $gate_cell] {
      lappend copies $copy $points
    }
  }
  foreach {gate points} $copies {
    set sx 0
    set sy 0
    foreach point $points {
      lassign $point x y name
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set n [llength $points]
    lappend rows [list gate "$n pins" gate $gate [expr {round($sx / double($n))}] [expr {round($sy / double($n))}]]
  }
  set out [open $file w]
  puts $out "kind\tport\trole\tinstance\tmaster\tpin_x\tpin_y"
  foreach row $rows {
    lassign $row kind port role name px py
    set master [[[$block findInst $name] getMaster] getName]
    puts $out [join [list $kind $port $role $name $master $px $py] \t]
  }
  close $out
  return [llength $rows]
}

# Splits the registers of a gate into runs of at most fanout along their pins, keeps the first run on the
# gate and gives each other run a copy of it with the same enable, test enable and clock. The gate and its
# copies take the given cell, since each drives its run without a tree below it. Returns each gate with
# its points.
proc split_gate {block name points fanout cell} {
  set gate [$block findInst $name]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "port registers: no cell $cell"
  }
  $gate swapMaster $master
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set along [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -integer -index $along [lsort -unique $points]]
  set count [llength $points]
  set runs [expr {($count + $fanout - 1) / $fanout}]
  set result {}
  set output ""
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  for {set run 0} {$run < $runs} {incr run} {
    set first [expr {$run * $count / $runs}]
    set last [expr {($run + 1) * $count / $runs - 1}]
    set members [lrange $points $first $last]
    if {$run == 0} {
      lappend result $name $members
      continue
    }
    set copy_name "${name}_copy$run"
    set copy [odb::dbInst_create $block [$gate getMaster] $copy_name]
    foreach iterm [$gate getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isOutputSignal]} continue
      [$copy findITerm [[$iterm getMTerm] getName]] connect $net
    }
    set net [odb::dbNet_create $block "${name}_copy${run}_clk"]
    $net setSigType CLOCK
    [$copy findITerm [[$output getMTerm] getName]] connect $net
    foreach point $members {
      set inst [$block findInst [lindex $point 2]]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq [$output getNet]} {
          $iterm disconnect
          $iterm connect $net
        }
      }
    }
    lappend result $copy_name $members
  }
  return $result
}

# Whether an input port starts a path to the pin.
proc port_fed {pin} {
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    if {[get_property $start is_port]} { return 1 }
  }
  return 0
}
