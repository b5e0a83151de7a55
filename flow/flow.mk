# PLATFORM
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export ADDITIONAL_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export LIB_FILES := $(SLOW_LIBS)
export DESIGN_NAME := $(DESIGN)
export FUNC_SDC := constraints/func.sdc
export PLACE_SITE := asap7sc7p5t
# Repairs keep to the cells that synthesis may use, with the scan flops added.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* *_ASAP7_75t_SL

# FLOORPLAN
# The bounding box is 1.6 wide to 1 high, and the notch takes the northeast 40% of the width and 45% of
# the height. Utilization counts cells after the scan swap, taps and macros over the L's core.
export CORE_UTILIZATION := 48
export OUTLINE_ASPECT := 1.6
export NOTCH_WIDTH := 0.40
export NOTCH_HEIGHT := 0.45
export CORE_MARGIN := 2.16
export TAP_CELL_NAME := TAPCELL_ASAP7_75t_R
export TAPCELL_DISTANCE := 25

# MACROS
export TRACK_MACRO := fakeram7_128x64
export CLUSTER_MACRO := fakeram_32x46
export MACRO_LINK_PATTERN := *link*
export MACRO_ASSEMBLY_PATTERN := *assembl*
export MACRO_ROWS_HALO_X := 2.16
export MACRO_ROWS_HALO_Y := 2.16
export MACRO_CHANNEL := 12.96  # between macros whose pins face each other

# PINS
export IO_PLACER_H := M4
export IO_PLACER_V := M5

# ROUTING LAYERS
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7

# SCAN
export SCAN_CHAINS := 8
export SCAN_TWINS := DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
export SCAN_SYNC_FIRST_PATTERN := *sync*meta*
export SCAN_ENABLE_BUFFER := BUFx4_ASAP7_75t_R
export SCAN_ENABLE_FANOUT := 24  # SE pins on one leaf buffer

# PLACEMENT
export PLACE_DENSITY := 0.60

# STAGES
FLOORPLAN_DIR := build/floorplan
PLACE_DIR := build/place
FLOORPLAN_ODB := $(FLOORPLAN_DIR)/$(DESIGN).odb
PLACE_ODB := $(PLACE_DIR)/$(DESIGN).odb
export FLOORPLAN_DIR PLACE_DIR FLOORPLAN_ODB PLACE_ODB PLACE_DEF PLACE_NETLIST
# FLOW_NETLIST may name another netlist to lay out.
FLOW_NETLIST ?= $(SYNTH_NETLIST)
export FLOW_NETLIST
FLOORPLAN_SCRIPTS := $(addprefix flow/,outline.py pins.py load.tcl floorplan.tcl macros.tcl pdn.tcl scan_swap.tcl)
PLACE_SCRIPTS := $(addprefix flow/,place.tcl scan_stitch.tcl paths.py image.tcl)
LAYOUT_IMAGE := $(PLACE_DIR)/$(DESIGN).png

CLEAN_DIRS += $(FLOORPLAN_DIR) $(PLACE_DIR)

floorplan: $(FLOORPLAN_ODB)

$(FLOORPLAN_ODB): $(FLOW_NETLIST) $(FLOORPLAN_SCRIPTS) flow/flow.mk
	rm -rf $(FLOORPLAN_DIR)
	mkdir -p $(FLOORPLAN_DIR)
	python3 flow/outline.py --netlist $(FLOW_NETLIST) $(addprefix --lef ,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)) \
	    --utilization $(CORE_UTILIZATION) --aspect $(OUTLINE_ASPECT) \
	    --notch-width $(NOTCH_WIDTH) --notch-height $(NOTCH_HEIGHT) --margin $(CORE_MARGIN) \
	    --tap-cell $(TAP_CELL_NAME) --tap-distance $(TAPCELL_DISTANCE) --scan-twins "$(SCAN_TWINS)" \
	    --track-macro $(TRACK_MACRO) --cluster-macro $(CLUSTER_MACRO) --channel $(MACRO_CHANNEL) --halo $(MACRO_ROWS_HALO_Y) \
	    --tcl $(FLOORPLAN_DIR)/outline.tcl --json $(FLOORPLAN_DIR)/outline.json | tee $(FLOORPLAN_DIR)/outline.log
	python3 flow/pins.py --outline $(FLOORPLAN_DIR)/outline.json --netlist $(FLOW_NETLIST) \
	    --halo $(MACRO_ROWS_HALO_Y) --horizontal-layer $(IO_PLACER_H) --vertical-layer $(IO_PLACER_V) \
	    --tcl $(FLOORPLAN_DIR)/pins.tcl | tee $(FLOORPLAN_DIR)/pins.log
	/usr/bin/time -f '%e s wall, %M kB peak' $(PNR) flow/floorplan.tcl 2>&1 | tee $(FLOORPLAN_DIR)/floorplan.log

place: $(PLACE_ODB)

$(PLACE_ODB): $(FLOORPLAN_ODB) $(PLACE_SCRIPTS) $(CONSTRAINTS)
	rm -rf $(PLACE_DIR)
	mkdir -p $(PLACE_DIR)
	/usr/bin/time -f '%e s wall, %M kB peak' $(PNR) flow/place.tcl 2>&1 | tee $(PLACE_DIR)/place.log
	python3 flow/paths.py $(PLACE_DIR)/paths.json | tee $(PLACE_DIR)/paths.txt
	QT_QPA_PLATFORM=offscreen LAYOUT_IMAGE=$(LAYOUT_IMAGE) openroad -exit -no_splash flow/image.tcl \
	    > $(PLACE_DIR)/image.log 2>&1

floorplan-check: $(PLACE_ODB)
	python3 scripts/floorplan_check.py --def $(PLACE_DEF) --settings flow/flow.mk $(addprefix --lef ,$(SC_LEF) $(ADDITIONAL_LEFS))

.PHONY: floorplan place floorplan-check
