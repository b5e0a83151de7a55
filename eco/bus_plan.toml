# RELEASE 1.3
[[bus]]
bus = "config_regs.link_pt_min"
floorplan = "minimum pT"
sinks = ["sequencer.pt_min_copy", "sequencer.station_track"]
stations = 0
reason = """\
The register stands with the register map at the control port, at the north edge of the west leg, and \
the track return station stands near the middle of the south leg. The station takes it directly for a \
region's beat 0 at F + 11 and its copy takes it on the same edge for beats 1 to 7, so a station on the \
way would move the last LINK_PT_MIN write that a region uses from F + 10 to F + 9. The value changes \
only with a register write, and a cycle of about 1 ns covers the 110 um or so of repeated wire."""
layers = "M2-M7"
repeaters = 48
repeater_reason = """\
Three a bit: one at the register, one midway on the route of about 110 um and one for the branches to \
the compare and the copy."""
