set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)

# LIBRARIES OF ONE CORNER
# With several corners loaded, the fast view gets the slow corner's clock-to-output, so each view is written in a
# session of its own.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
define_corners $corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)

# CONSTRAINTS WITHOUT DRIVING CELLS
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
set spef $out_dir/${design}_$corner.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef

# TIMING MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
report_checks -path_delay max -group_path_count 3 -fields {input_pin} > $out_dir/logs/view_$corner.rpt
