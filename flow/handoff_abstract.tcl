foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_db $::env(FINAL_ODB)

# A LEF macro is a rectangle, so the abstract's outline is the bounding box of the L and the notch is
# obstructed on every layer. The pins on the notch floor and wall therefore lie inside the macro.
write_abstract_lef $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).lef
