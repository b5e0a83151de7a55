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

[[bus]]
bus = "top logic -> sequencer"
sinks = ["sequencer.pt_min_copy", "sequencer.station_track", "sequencer.expected_tag", "sequencer.queue_write",
         "cluster_writer.link_write", "track_writer.link_write", "sequencer.align_error", "sequencer.region_accepted",
         "sequencer.restart", "cluster_writer.station_gate.gate_cell (clock gate)",
         "sequencer.queue_gate.gate_cell (clock gate)"]
stations = 0
reason = """\
Synthesis leaves the frame checks' tag compares and the select of the minimum's copy as logic of the top \
module, which feeds the sequencer. The select must act on the edge that takes a region's beat 0 \
(F + 11), and the frame checks on the edge after each beat, so no leg has a station. The new copy and \
its compare, placed by the station's clock gate, stretch the group to more than a third of the height."""
layers = "M2-M7"
repeaters = 8
repeater_reason = """\
Two on the select's leg to the copy and the compare, and up to two on each of the tag and grid legs \
that repair may buffer."""
