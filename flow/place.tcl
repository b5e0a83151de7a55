set flow_dir [file dirname [info script]]
set out_dir $::env(PLACE_DIR)
source $flow_dir/load.tcl
read_db $::env(FLOORPLAN_ODB)
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# PORT REGISTERS AT THEIR PINS
# The registers that capture the inputs and drive the outputs, the inverters between an output register
# and its pin, and their clock gates (copied so that each serves one run of pins) take the free sites
# nearest their pins before anything else is placed. They stay FIRM for the rest of the flow, so that
# legalization moves the cells around them instead.
source $flow_dir/port_registers.tcl
set count [port_register_table $out_dir/port_registers.tsv $::env(PORT_INPUTS) $::env(PORT_OUTPUTS) \
  $::env(PORT_GATE_FANOUT) $::env(PORT_GATE_CELL)]
puts "place: $count port register table rows"
set lefs [lmap lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { list --lef $lef }]
puts [exec python3 $flow_dir/port_sites.py --table $out_dir/port_registers.tsv \
  --def [file rootname $::env(FLOORPLAN_ODB)].def {*}[concat {*}$lefs] --padding $::env(PORT_SITE_PADDING) \
  --tcl $out_dir/port_sites.tcl --report $out_dir/port_sites.rpt]
source $out_dir/port_sites.tcl

# SPARE CELLS
# The islands of flow/spares.toml take free sites away from the port registers before any logic is placed,
# FIXED and untouchable for the rest of the flow. Their inputs are tied low by their own tie cells, but for
# the one input of each island that its tie-high drives.
write_def $out_dir/port_sites.def
puts [exec python3 $flow_dir/spare_sites.py --plan $::env(SPARE_PLAN) --outline $::env(FROZEN_OUTLINE) \
  --def $out_dir/port_sites.def --port-table $out_dir/port_registers.tsv {*}[concat {*}$lefs] --tcl $out_dir/spare_sites.tcl --report $out_dir/spares.tsv]
source $out_dir/spare_sites.tcl

# FIRST PLACEMENT
# Only for the locations that the scan chains are stitched by.
set started [clock seconds]
global_placement -density $::env(PLACE_DENSITY)
set first_seconds [expr {[clock seconds] - $started}]

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl

# TIMING-DRIVEN PLACEMENT
set started [clock seconds]
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
set second_seconds [expr {[clock seconds] - $started}]

# SYNCHRONIZERS
# Each synchronizer's cells move to its first stage, where the global placer put it near its source.
# Legalization at the clock tree stage then gives them the free sites around it.
set block [ord::get_db_block]
foreach synchronizer $::env(SYNCHRONIZERS) {
  set cells [lmap inst [$block getInsts] {
    if {[string match "$synchronizer.*" [$inst getName]]} { set inst } else continue
  }]
  set first [lsearch -inline -glob [lmap inst $cells { $inst getName }] "$synchronizer.meta*"]
  if {$first eq ""} {
    error "place: synchronizer $synchronizer has no first stage"
  }
  lassign [[$block findInst $first] getLocation] x y
  foreach inst $cells {
    $inst setLocation $x $y
  }
  puts "place: [llength $cells] cells of $synchronizer moved to its first stage"
}

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
set report [open $out_dir/timing.rpt w]
puts $report "first placement $first_seconds s, timing-driven placement $second_seconds s"
close $report
report_worst_slack -max -digits 1 >> $out_dir/timing.rpt
report_wns -digits 1 >> $out_dir/timing.rpt
report_tns -digits 1 >> $out_dir/timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {input_pin net fanout} >> $out_dir/timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {input_pin} -format json \
  > $out_dir/paths.json
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out_dir/timing.rpt
report_design_area >> $out_dir/timing.rpt
puts [exec cat $out_dir/timing.rpt]

# CHECKS
check_setup -verbose > $out_dir/check_setup.rpt

set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  error "place: $floating supply pins are on no net"
}

write_db $::env(PLACE_ODB)
write_def $::env(PLACE_DEF)
write_verilog $::env(PLACE_NETLIST)
