set ::so::here "/signoff/case/power"
set ::so::libs [list "/signoff/case/power/cells.lib"]
