set out_dir $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)

# BOTH CORNERS
# The port budgets refer to the register nearest the mean clock arrival over both corners, as in the flow.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
define_corners ss ff
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner ff $lib
}
read_db $::env(FINAL_ODB)
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/${design}_$corner.spef
}

# MODE CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc -digits 3 $out_dir/${design}_$::env(HANDOFF_MODE).sdc
