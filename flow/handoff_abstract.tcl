foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_db $::env(FINAL_ODB)

# A LEF macro is a rectangle, so this abstract obstructs the notch on every layer. The delivered LEF is
# this one with its obstructions clipped to the L.
write_abstract_lef $::env(HANDOFF_DIR)/work/$::env(DESIGN_NAME)_abstract.lef
