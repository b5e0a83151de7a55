# RELEASE 1.3: A FUNCTIONAL ENGINEERING CHANGE ON THE RELEASE 1.2 DATABASE
# The release 1.2 sources stay as they are and still build release 1.2. The change is a set of patches to
# them (eco/*.patch), applied in order to a copy under build/, and a scripted stage that brings the
# patched design's changed logic into the rebuilt release 1.2 routed database. A patch that no longer
# applies exactly (no fuzz, no offset guesses beyond patch's own) stops the build.
ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := eco/rtl.patch $(wildcard eco/tests.patch)
ECO1_DESIGN := $(ECO1_DIR)/design.json
ECO1_SOURCES := $(RTL) $(wildcard tb/*.sv tb/models/*.sv model/*.py tests/cases/*) design.json $(CONSTRAINTS)
CLEAN_DIRS += $(ECO1_DIR)

# $(call eco1_apply,COPY): the patches in order, each exactly as written
eco1_apply = for patch in $(ECO1_PATCHES); do \
	    echo "eco1: applying $$patch"; \
	    patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(1) < $$patch || \
	        { echo "eco1: $$patch does not apply to the release 1.2 sources"; exit 1; }; \
	done

eco1-source: $(ECO1_DESIGN)

$(ECO1_DESIGN): $(ECO1_PATCHES) $(ECO1_SOURCES) eco/design_json.py eco/eco.mk
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/tests
	cp -r rtl tb model constraints design.json $(ECO1_SRC)/
	cp -r tests/cases $(ECO1_SRC)/tests/
	$(call eco1_apply,$(ECO1_SRC))
	cd $(ECO1_SRC) && python3 model/make_cases.py
	python3 eco/design_json.py --copy $(ECO1_SRC) --out $@

# A copy whose register map differs by one line from release 1.2 must stop the patches.
ECO1_BAD := $(ECO1_DIR)_bad

eco1-source-fails:
	rm -rf $(ECO1_BAD)
	mkdir -p $(ECO1_BAD)/src
	cp -r rtl tb model design.json $(ECO1_BAD)/src/
	sed -i 's/8.h01, 8.(LINK_COLUMNS)/8'"'"'h03, 8'"'"'(LINK_COLUMNS)/' $(ECO1_BAD)/src/rtl/config_regs.sv
	! cmp -s rtl/config_regs.sv $(ECO1_BAD)/src/rtl/config_regs.sv
	! ( $(call eco1_apply,$(ECO1_BAD)/src) ) > $(ECO1_BAD)/apply.log 2>&1
	grep -q 'eco1: eco/rtl.patch does not apply to the release 1.2 sources' $(ECO1_BAD)/apply.log

.PHONY: eco1-source eco1-source-fails

# The change's sources against its configuration: the patched RTL, bench and cases.
eco1-source-signoff: $(ECO1_DESIGN)
	signoff run -j $(SIGNOFF_JOBS) signoff/$(DESIGN)_eco1.toml --only lock,design,bench --out build/signoff/eco1_source

.PHONY: eco1-source-signoff

# SYNTHESIS AND CHANGED LOGIC
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_SYNTH_NETLIST := $(ECO1_SYNTH_DIR)/$(DESIGN).v
ECO1_CONES_DIR := $(ECO1_DIR)/cones
ECO1_PATCH := $(ECO1_CONES_DIR)/patch.tcl
ECO1_START_ODB := $(FINAL_ODB)
CLEAN_DIRS += $(ECO1_SYNTH_DIR)

eco1-synth: $(ECO1_SYNTH_NETLIST)

$(ECO1_SYNTH_NETLIST): ECO_SYNTH_SOURCE = $(ECO1_SRC)
$(ECO1_SYNTH_NETLIST): ECO_SYNTH_OUT = $(ECO1_SYNTH_DIR)
$(ECO1_SYNTH_NETLIST): $(ECO1_DESIGN) tools/synth.tcl
	rm -rf $(ECO1_SYNTH_DIR)
	mkdir -p $(ECO1_SYNTH_DIR)
	$(ECO_SYNTH_RECIPE)
	python3 scripts/vt_mix.py $@ | tee $(ECO1_SYNTH_DIR)/vt_mix.txt

ECO1_START_NETLIST := $(FINAL_DIR)/$(DESIGN).v
ECO1_EDIT_DIR := $(ECO1_DIR)/edit
ECO1_EDIT_ODB := $(ECO1_EDIT_DIR)/$(DESIGN).odb
export ECO1_PATCH ECO1_START_ODB ECO1_EDIT_DIR ECO1_EDIT_ODB

eco1-cones: $(ECO1_PATCH)

$(ECO1_PATCH): $(ECO1_SYNTH_NETLIST) $(SYNTH_NETLIST) $(ECO1_START_NETLIST) scripts/eco_cones.py
	rm -rf $(ECO1_CONES_DIR)
	mkdir -p $(ECO1_CONES_DIR)
	python3 scripts/eco_cones.py --release $(SYNTH_NETLIST) --changed $(ECO1_SYNTH_NETLIST) \
	    --layout $(ECO1_START_NETLIST) $(addprefix --lib ,$(SLOW_LIBS)) --patch $(ECO1_CONES_DIR)/patch.json \
	    --tcl $@ --report $(ECO1_CONES_DIR)/cones.txt

# LAYOUT CHANGE
eco1-edit: $(ECO1_EDIT_ODB)

$(ECO1_EDIT_ODB): $(ECO1_PATCH) $(ECO1_START_ODB) flow/eco_change.tcl $(BACKEND_COMMON)
	rm -rf $(ECO1_EDIT_DIR)
	mkdir -p $(ECO1_EDIT_DIR)
	SCAN_CHAIN_RECORD=$(PLACE_DIR)/scan_chains.txt /usr/bin/time -f '%e s wall, %M kB peak' \
	    $(PNR) flow/eco_change.tcl 2>&1 | tee $(ECO1_EDIT_DIR)/edit.log

.PHONY: eco1-synth eco1-cones eco1-edit

# FILL AND STREAM
# The release's finishing script, on the changed database.
ECO1_FINAL_DIR := $(ECO1_DIR)/final
ECO1_FINAL_ODB := $(ECO1_FINAL_DIR)/$(DESIGN).odb
ECO1_FINAL_DEF := $(ECO1_FINAL_DIR)/$(DESIGN).def
ECO1_FINAL_GDS := $(ECO1_FINAL_DIR)/$(DESIGN).gds

eco1-final: $(ECO1_FINAL_GDS)

$(ECO1_FINAL_ODB): $(ECO1_EDIT_ODB) flow/finish.tcl $(BACKEND_COMMON)
	rm -rf $(ECO1_FINAL_DIR)
	mkdir -p $(ECO1_FINAL_DIR)
	ECO_ODB=$(ECO1_EDIT_ODB) FINAL_DIR=$(ECO1_FINAL_DIR) FINAL_ODB=$(ECO1_FINAL_ODB) FINAL_DEF=$(ECO1_FINAL_DEF) \
	    /usr/bin/time -f '%e s wall, %M kB peak' $(PNR) flow/finish.tcl 2>&1 | tee $(ECO1_FINAL_DIR)/finish.log

$(ECO1_FINAL_GDS): $(ECO1_FINAL_ODB) flow/gds_merge.py flow/image.tcl
	$(PYTHON_EXE) flow/gds_merge.py --def $(ECO1_FINAL_DEF) --tech $(KLAYOUT_TECH) \
	    $(addprefix --lef ,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)) $(addprefix --gds ,$(GDS_FILES)) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ 2>&1 | tee $(ECO1_FINAL_DIR)/gds_merge.log
	QT_QPA_PLATFORM=offscreen PLACE_DEF=$(ECO1_FINAL_DEF) LAYOUT_IMAGE=$(ECO1_FINAL_DIR)/$(DESIGN).png \
	    openroad -exit -no_splash flow/image.tcl > $(ECO1_FINAL_DIR)/image.log 2>&1

.PHONY: eco1-final

# EQUIVALENCE OF THE CHANGED LAYOUT
# The final netlist of the change against the patched RTL, by the release's equivalence job.
ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(RTL))
ECO1_EQUIV_DIR := $(ECO1_DIR)/eqcheck

eco1-eqcheck: $(ECO1_FINAL_GDS)
	$(MAKE) equivalence RTL="$(ECO1_RTL)" EQUIV_STAGES=$(ECO1_SYNTH_DIR)/stages EQUIV_DIR=$(ECO1_EQUIV_DIR) \
	    EQUIV_NETLIST=$(ECO1_FINAL_DIR)/$(DESIGN).v

.PHONY: eco1-eqcheck

# SIGN-OFF OF THE CHANGE
# The own checks of the whole sign-off read the changed layout, its sign-off run, its RTL, its scan chains
# and its bus plan in place of the release's.
ECO1_CONFIG := signoff/$(DESIGN)_eco1.toml
ECO1_SIGNOFF_OUT := build/signoff/$(DESIGN)_eco1
ECO1_VIEW = FINAL_DIR=$(ECO1_FINAL_DIR) FINAL_ODB=$(ECO1_FINAL_ODB) FINAL_DEF=$(ECO1_FINAL_DEF) \
    FINAL_GDS=$(ECO1_FINAL_GDS) SIGNOFF_CONFIG=$(ECO1_CONFIG) SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT) \
    OWN_CHECKS_DIR=$(ECO1_DIR)/own_checks RTL="$(ECO1_RTL)" SCAN_CHAIN_RECORD=$(ECO1_EDIT_DIR)/scan_chains.txt \
    BUS_PLAN="scripts/bus_plan.toml eco/bus_plan.toml" BUS_PLAN_RUN=$(ECO1_RUN)
# The run whose layout the change's documents quote
ECO1_RUN ?= r11
