# PLATFORM
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export ADDITIONAL_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export LIB_FILES := $(SLOW_LIBS)
export DESIGN_NAME := $(DESIGN)
export FUNC_SDC := constraints/func.sdc
# The layout is built for the 1.2 GHz grade (833 ps) and signed off at both grades; the constraints take the
# period from this variable.
export CLOCK_PERIOD_PS ?= 833
export PLACE_SITE := asap7sc7p5t
# Repairs keep to the cells that synthesis may use, with the scan flops added.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* *_ASAP7_75t_SL

# FLOORPLAN
# The outline, the macro slots and the pins are frozen (flow/frozen/): the bounding box is 1.6 wide to
# 1 high, and the notch takes the northeast 40% of the width and 45% of the height. At RTL freeze the
# outline was sized for 48.05% utilization over the L's core (cells after the scan swap, taps and
# macros). A netlist above the ceiling fails the floorplan: 52% takes 13% more cell area than at
# freeze, and with the 9% that the tree and repairs added up to routing in run r04 the routed layout
# would stand near 55%.
export FROZEN_OUTLINE := flow/frozen/outline.json
export FROZEN_PINS := flow/frozen/pins.csv
export FREEZE_UTILIZATION := 48.05
export UTILIZATION_CEILING := 52
export OUTLINE_ASPECT := 1.6
export NOTCH_WIDTH := 0.40
export NOTCH_HEIGHT := 0.45
export TAP_CELL_NAME := TAPCELL_ASAP7_75t_R
export TAPCELL_DISTANCE := 25

# MACROS
export TRACK_MACRO := fakeram7_128x64
export CLUSTER_MACRO := fakeram_32x46
export MACRO_LINK_PATTERN := *link*
export MACRO_ASSEMBLY_PATTERN := *assembl*
export MACRO_ROWS_HALO_X := 2.16
export MACRO_ROWS_HALO_Y := 2.16

# ROUTING LAYERS
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7

# SCAN
export SCAN_CHAINS := 8
export SCAN_TWINS := DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
export SCAN_SYNC_FIRST_PATTERN := *sync*meta*
export SCAN_ENABLE_BUFFER := BUFx4_ASAP7_75t_R
export SCAN_ENABLE_FANOUT := 24  # SE pins on one leaf buffer
# Once the tree stands, the chains are stitched again leaf by leaf, along bands of this height.
export SCAN_LEAF_BAND := 20  # um
export SCAN_OUT_BUFFER := BUFx2_ASAP7_75t_R

# PLACEMENT
export PLACE_DENSITY := 0.60
# Port registers: the ports whose registers, output inverters and clock gates are placed at their pins
# first, and the free sites kept on each side of them for port and repair buffers.
export PORT_INPUTS := trk_* clu_* ft_in*
export PORT_OUTPUTS := cand_* ft_out*
export PORT_SITE_PADDING := 4
export PORT_GATE_FANOUT := 24  # registers on one copy of a port register's clock gate
export PORT_GATE_CELL := ICGx4_ASAP7_75t_L

# SYNCHRONIZERS
# The cells of each synchronizer (its stages and their output inverters) stand together, so that the
# first stage has the whole cycle but the second's setup to resolve. The floorplan check holds the stages
# within the reach of each other.
export SYNCHRONIZERS := control_port.request_sync reset_tree.synchronizer
export SYNCHRONIZER_REACH := 5  # um, centre to centre

# SPARE CELLS
export SPARE_PLAN := flow/spares.toml
# The spares' name prefix, as in the plan
export SPARE_PREFIX := spare_

# STAGES
FLOORPLAN_DIR := build/floorplan
PLACE_DIR := build/place
FLOORPLAN_ODB := $(FLOORPLAN_DIR)/$(DESIGN).odb
PLACE_ODB := $(PLACE_DIR)/$(DESIGN).odb
export FLOORPLAN_DIR PLACE_DIR FLOORPLAN_ODB PLACE_ODB PLACE_DEF PLACE_NETLIST
# FLOW_NETLIST may name another netlist to lay out.
FLOW_NETLIST ?= $(SYNTH_NETLIST)
export FLOW_NETLIST
FLOORPLAN_SCRIPTS := $(FROZEN_OUTLINE) $(FROZEN_PINS) scripts/pin_order.py $(addprefix flow/,floorplan_data.py load.tcl floorplan.tcl macros.tcl pdn.tcl scan_swap.tcl)
PLACE_SCRIPTS := $(addprefix flow/,place.tcl port_registers.tcl port_sites.py spare_sites.py spares.toml scan_stitch.tcl \
    paths.py image.tcl)
LAYOUT_IMAGE := $(PLACE_DIR)/$(DESIGN).png

CLEAN_DIRS += $(FLOORPLAN_DIR) $(PLACE_DIR)

floorplan: $(FLOORPLAN_ODB)

$(FLOORPLAN_ODB): $(FLOW_NETLIST) $(FLOORPLAN_SCRIPTS) flow/flow.mk
	rm -rf $(FLOORPLAN_DIR)
	mkdir -p $(FLOORPLAN_DIR)
	python3 flow/floorplan_data.py --outline $(FROZEN_OUTLINE) --pins $(FROZEN_PINS) --netlist $(FLOW_NETLIST) \
	    --outline-tcl $(FLOORPLAN_DIR)/outline.tcl --pins-tcl $(FLOORPLAN_DIR)/pins.tcl | tee $(FLOORPLAN_DIR)/outline.log
	/usr/bin/time -f '%e s wall, %M kB peak' $(PNR) flow/floorplan.tcl 2>&1 | tee $(FLOORPLAN_DIR)/floorplan.log

place: $(PLACE_ODB)

$(PLACE_ODB): $(FLOORPLAN_ODB) $(PLACE_SCRIPTS) $(CONSTRAINTS)
	rm -rf $(PLACE_DIR)
	mkdir -p $(PLACE_DIR)
	/usr/bin/time -f '%e s wall, %M kB peak' $(PNR) flow/place.tcl 2>&1 | tee $(PLACE_DIR)/place.log
	python3 flow/paths.py $(PLACE_DIR)/paths.json | tee $(PLACE_DIR)/paths.txt
	QT_QPA_PLATFORM=offscreen LAYOUT_IMAGE=$(LAYOUT_IMAGE) openroad -exit -no_splash flow/image.tcl \
	    > $(PLACE_DIR)/image.log 2>&1

# FREEZE
# Writes the frozen outline, macro slots and pin table from a routed layout. FREEZE_SOURCE names its run
# and commit in the files' first lines.
FREEZE_DEF ?= $(FINAL_DEF)
FREEZE_NETLIST ?= $(FINAL_DIR)/$(DESIGN).v

freeze:
	test -n "$(FREEZE_SOURCE)"
	test -s $(FREEZE_DEF)
	mkdir -p build/freeze
	python3 flow/freeze.py --def $(FREEZE_DEF) $(addprefix --macro ,$(MACROS)) --source "$(FREEZE_SOURCE)" \
	    --json $(FROZEN_OUTLINE)
	python3 scripts/pin_order.py --def $(FREEZE_DEF) --netlist $(FREEZE_NETLIST) --interface doc/interface.rst \
	    --rst build/freeze/pins.rst --csv $(FROZEN_PINS) \
	    --note "Generated by scripts/pin_order.py (make freeze) from $(FREEZE_SOURCE). Regenerate, do not edit."

# FLOORPLAN CHECK
# Each register on a trk_*, clu_*, ft_in, cand_* or ft_out bit stands within the reach of its pin. A pin with
# a macro slot in front takes its bound from flow/port_bounds.csv, which adds the stacking allowance to the
# distance to the nearest free core, since the rows near a crowded edge fill up first.
export PORT_REGISTER_REACH := 20  # um
export PORT_REGISTER_STACKING := 5  # um
export PORT_BOUNDS := flow/port_bounds.csv

floorplan-check: $(PLACE_ODB)
	python3 scripts/floorplan_check.py --def $(PLACE_DEF) --settings flow/flow.mk \
	    $(addprefix --lef ,$(SC_LEF) $(ADDITIONAL_LEFS)) --port-report $(PLACE_DIR)/port_registers.txt \
	    --spare-report $(PLACE_DIR)/spare_islands.txt

floorplan-check-final:
	test -s $(FINAL_DEF)
	python3 scripts/floorplan_check.py --def $(FINAL_DEF) --settings flow/flow.mk --spares $(SPARE_PLAN) \
	    $(addprefix --lef ,$(SC_LEF) $(ADDITIONAL_LEFS)) --port-report $(FINAL_DIR)/port_registers.txt \
	    --spare-report $(FINAL_DIR)/spare_islands.txt

port-bounds:
	python3 scripts/port_bounds.py --outline $(FROZEN_OUTLINE) --pins $(FROZEN_PINS) \
	    $(addprefix --lef ,$(ADDITIONAL_LEFS)) --reach $(PORT_REGISTER_REACH) --stacking $(PORT_REGISTER_STACKING) \
	    --halo-x $(MACRO_ROWS_HALO_X) --halo-y $(MACRO_ROWS_HALO_Y) --out $(PORT_BOUNDS)

.PHONY: floorplan place freeze floorplan-check floorplan-check-final port-bounds
