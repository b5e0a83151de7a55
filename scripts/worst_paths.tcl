set_thread_count $::env(PATHS_THREADS)

# LAYOUT, ONE CORNER AND ONE MODE
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_def $::env(PATHS_DEF)
read_spef $::env(PATHS_SPEF)

# The constraints are those that the sign-off command wrote as it applied them, in ns and fF.
set_cmd_units -time ns -capacitance fF -resistance kohm
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)

# WORST PATHS
# Input pins are listed too, so that each stage's wire delay stands apart from its cell delay.
set fields {input_pin slew cap fanout}
set out $::env(PATHS_OUT)
set limit {}
if {[info exists ::env(PATHS_SLACK_MAX)] && $::env(PATHS_SLACK_MAX) ne ""} {
  set limit [list -slack_max $::env(PATHS_SLACK_MAX)]
}
report_checks -path_delay $::env(PATHS_CHECK) -group_path_count $::env(PATHS_COUNT) -endpoint_path_count 1 \
  {*}$limit -fields $fields -digits 4 > $out
if {[info exists ::env(PATHS_FROM)] && $::env(PATHS_FROM) ne ""} {
  foreach pattern $::env(PATHS_FROM) {
    report_checks -path_delay $::env(PATHS_CHECK) -from [get_ports $pattern] \
      -group_path_count 1 -endpoint_path_count 1 -fields $fields -digits 4 >> $out
  }
}

# PORT REGISTER CLOCKS
# The clock arrival at the registers of each port group, taken midway between early and late, against the
# mean over every register (the port budgets' reference stands at that mean).
proc midway {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

proc average {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

if {[info exists ::env(PATHS_GROUPS)] && $::env(PATHS_GROUPS) ne ""} {
  set all {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
    if {[string match "$::env(SPARE_PREFIX)*" [get_full_name $cell]]} continue
    lappend all [midway $pin]
  }
  set mean [average $all]
  set report [open $out a]
  puts $report [format "\nport register clocks, mean over %d registers %.4f ns" [llength $all] $mean]
  foreach {group pattern} $::env(PATHS_GROUPS) {
    set ports [get_ports $pattern]
    if {[get_property [lindex $ports 0] direction] eq "input"} {
      set pins {}
      foreach end [get_fanout -from $ports -endpoints_only -flat] {
        set cell [get_cells -of_objects $end]
        if {[get_property $cell is_clock_gate]} continue
        lappend pins {*}[get_pins -of_objects $cell -filter "is_register_clock == 1"]
      }
    } else {
      set pins [lmap start [get_fanin -to $ports -startpoints_only -flat] {
        expr {[get_property $start is_register_clock] ? $start : [continue]}
      }]
    }
    set arrivals [lmap pin [lsort -unique $pins] { midway $pin }]
    if {![llength $arrivals]} {
      error "worst_paths: no registers on $pattern"
    }
    puts $report [format "  %-7s %4d registers  %.4f to %.4f ns, mean %.4f ns, %+.4f ns from the mean" $group \
      [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [average $arrivals] \
      [expr {[average $arrivals] - $mean}]]
  }
  close $report
}

# STAGE GROUPS
if {[info exists ::env(PATHS_UNIT_OUT)] && $::env(PATHS_UNIT_OUT) ne ""} {
  source [file join [file dirname [info script]] unit_slack.tcl]
}
