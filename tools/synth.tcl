proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc value {table key default} {
    if {[dict exists $table $key]} { return [dict get $table $key] }
    return $default
}

set design bolster_pfl
set out_dir [setting SYNTH_OUT build/synth]
set platform $env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

set_thread_count [setting SYNTH_THREADS 4]

# LIBRARIES
# Slow corner only. RVT comes first because the first library sets the units (ps, fF), and the macros come last.
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macros {fakeram7_128x64 fakeram_32x46}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# CELLS
# The fractional-drive cells are barred as in the platform, so that layout repair meets no cell it may not use.
# Only DFFHQN flops are allowed, because the scan swap replaces each with the SDFH of the same drive and Vt.
set barred {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*}

# SLVT stays barred unless a run shows that LVT and RVT cannot meet the clock.
set slvt [setting SYNTH_SLVT bar]
if {$slvt eq "bar"} {
    lappend barred *_ASAP7_75t_SL
} elseif {$slvt ne "free"} {
    error "SYNTH_SLVT is bar or free, not '$slvt'"
}
set_dont_use $barred

# REGISTERS AND HIERARCHY
# Registers keep their names and polarity, so that the scan swap, the crossing check and equivalence find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay modules only to name their cells, and logic is still optimized across their borders.
set_keep_hierarchy -all -across

# SOURCES
set sources [glob rtl/*.sv]
set package rtl/${design}_pkg.sv
if {$package in $sources} {
    set sources [concat [list $package] [lsort [lsearch -all -inline -exact -not $sources $package]]]
}
read_rtl -top $design {*}$sources
link_design

# Module of every kept instance, without the suffixes that tell variants apart, for the report by unit
set module_of [dict create]
foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} {
        dict set module_of [get_full_name $instance] [regsub {(__[0-9a-f]+)?(\$.*)?$} [get_property $instance ref_name] ""]
    }
}

# Clock gates stay as instantiated, also where an enable turns out constant.
set gates [concat {*}[lmap {instance module} $module_of { if {$module ne "clock_gate"} continue; get_cells $instance/* }]]
if {[llength $gates]} {
    set_dont_touch $gates
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Synthesis takes 5% more late derate than layout, so that placement starts with some margin.
set_layout_estimate -figures {derate 0.05}

# SYNTHESIS
set started [clock seconds]
synthesize -effort [setting SYNTH_EFFORT medium] -stages $out_dir/stages
set seconds [expr {[clock seconds] - $started}]

write_netlist -flat -paths $out_dir/$design.v

# REPORTS
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -group_count 20 -format end > $out_dir/endpoints.txt
report_checks -path_count 3 > $out_dir/paths.txt
report_cell_usage > $out_dir/cells_by_module.txt

proc add {table key row} {
    dict set table $key [lmap sum [value $table $key [lrepeat [llength $row] 0]] more $row { expr {$sum + $more} }]
}

set by_unit [dict create]
set by_module [dict create]
set flavour [dict create]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set parts [split $name /]
    set unit [expr {[llength $parts] > 1 ? [lindex $parts 0] : "-"}]
    set module [value $module_of [join [lrange $parts 0 end-1] /] "(top level)"]
    set reference [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    set row [expr {$reference in $macros ? [list 0 0.0 1 $cell_area] : [list 1 $cell_area 0 0.0]}]
    set by_unit [add $by_unit $unit $row]
    set by_module [add $by_module $module $row]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $reference -> vt]} {
        dict incr flavour $vt
    }
}

set instances [dict create]
dict for {instance module} $module_of {
    dict incr instances $module
}

set report [open $out_dir/cells_by_unit.txt w]
set columns "%8s %10s %7s %10s"
set figures "%8d %10.1f %7d %10.1f"
puts $report [format "%-36s %-20s $columns" instance module cells cell_um2 macros macro_um2]
set total {0 0.0 0 0.0}
foreach unit [lsort -dictionary [dict keys $by_unit]] {
    set module [expr {$unit eq "-" ? "(top level)" : [value $module_of $unit ?]}]
    puts $report [format "%-36s %-20s $figures" $unit $module {*}[dict get $by_unit $unit]]
    set total [lmap sum $total more [dict get $by_unit $unit] { expr {$sum + $more} }]
}
puts $report [format "%-36s %-20s $figures" total "" {*}$total]

# Cells that stand directly in a module, outside the modules below it
puts $report ""
puts $report [format "%-20s %9s $columns" module instances cells cell_um2 macros macro_um2]
foreach module [lsort [dict keys $by_module]] {
    puts $report [format "%-20s %9d $figures" $module [value $instances $module 1] {*}[dict get $by_module $module]]
}

set standard [expr {[value $flavour R 0] + [value $flavour L 0] + [value $flavour SL 0]}]
puts $report ""
foreach {vt label} {R RVT L LVT SL SLVT} {
    set count [value $flavour $vt 0]
    puts $report [format "%-6s %8d %6.1f%%" $label $count [expr {$standard ? 100.0 * $count / $standard : 0}]]
}
puts $report [format "SLVT %s, worst slack %.1f ps by ideal clocks, %d s of synthesis" $slvt [worst_slack] $seconds]
close $report
