# RELEASE 2.1: A METAL-ONLY CHANGE ON THE RELEASE 2.0 DATABASE
# The release 2.0 sources stay as they are and still build release 2.0. The change is a set of patches to
# them (eco/*.patch), applied in order to a copy under build/, and a scripted stage that maps the patched
# design's new logic onto the spare cells of the rebuilt release 2.0 final database and routes the nets that
# it changes. A patch that no longer applies exactly stops the build.
REL21_DIR := build/rel21
REL21_SRC := $(REL21_DIR)/src
REL21_PATCHES := eco/rtl.patch eco/doc.patch $(wildcard eco/tests.patch)
REL21_DESIGN := $(REL21_DIR)/design.json
REL21_SOURCES := $(RTL) $(wildcard tb/*.sv tb/models/*.sv model/*.py tests/cases/*) design.json doc/interface.rst \
    $(CONSTRAINTS)
CLEAN_DIRS += $(REL21_DIR)

# $(call rel21_apply,COPY): the patches in order, each exactly as written
rel21_apply = for patch in $(REL21_PATCHES); do \
	    echo "rel21: applying $$patch"; \
	    patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(1) < $$patch || \
	        { echo "rel21: $$patch does not apply to the release 2.0 sources"; exit 1; }; \
	done

rel21-source: $(REL21_DESIGN)

$(REL21_DESIGN): $(REL21_PATCHES) $(REL21_SOURCES) eco/design_json.py eco/eco.mk
	rm -rf $(REL21_SRC)
	mkdir -p $(REL21_SRC)/tests
	cp -r rtl tb model constraints doc design.json $(REL21_SRC)/
	cp -r tests/cases $(REL21_SRC)/tests/
	$(call rel21_apply,$(REL21_SRC))
	cd $(REL21_SRC) && python3 model/make_cases.py
	python3 eco/design_json.py --copy $(REL21_SRC) --out $@

# A copy whose register map differs by one line from release 2.0 must stop the patches.
REL21_BAD := $(REL21_DIR)_bad

rel21-source-fails:
	rm -rf $(REL21_BAD)
	mkdir -p $(REL21_BAD)/src
	cp -r rtl tb model doc design.json $(REL21_BAD)/src/
	sed -i 's/8.h02, 8.(LINK_COLUMNS)/8'"'"'h04, 8'"'"'(LINK_COLUMNS)/' $(REL21_BAD)/src/rtl/config_regs.sv
	! cmp -s rtl/config_regs.sv $(REL21_BAD)/src/rtl/config_regs.sv
	! ( $(call rel21_apply,$(REL21_BAD)/src) ) > $(REL21_BAD)/apply.log 2>&1
	grep -q 'rel21: eco/rtl.patch does not apply to the release 2.0 sources' $(REL21_BAD)/apply.log

# The change's sources against its configuration: the patched RTL, bench, coverage and mutants.
REL21_CONFIG := signoff/$(DESIGN)_rel21.toml

rel21-source-signoff: $(REL21_DESIGN)
	signoff run -j $(SIGNOFF_JOBS) $(REL21_CONFIG) --only lock,design,bench --out build/signoff/rel21_source

.PHONY: rel21-source rel21-source-fails rel21-source-signoff

# SYNTHESIS OF THE PATCHED COPY
# Its netlist is what the sign-off compares the changed layout with, and it tells the mapping which
# register inputs the change alters.
REL21_SYNTH_DIR := $(REL21_DIR)/synth
REL21_SYNTH_NETLIST := $(REL21_SYNTH_DIR)/$(DESIGN).v

rel21-synth: $(REL21_SYNTH_NETLIST)

$(REL21_SYNTH_NETLIST): CHANGE_SYNTH_SOURCE = $(REL21_SRC)
$(REL21_SYNTH_NETLIST): CHANGE_SYNTH_OUT = $(REL21_SYNTH_DIR)
$(REL21_SYNTH_NETLIST): $(REL21_DESIGN) tools/synth.tcl
	rm -rf $(REL21_SYNTH_DIR)
	mkdir -p $(REL21_SYNTH_DIR)
	$(CHANGE_SYNTH_RECIPE)
	python3 scripts/vt_mix.py $@ | tee $(REL21_SYNTH_DIR)/vt_mix.txt

# MAPPING ONTO SPARES
# The spare table of the release 2.0 layout, written apart from the hand-off, which later takes the changed
# layout's.
REL21_START_ODB := $(FINAL_ODB)
REL21_START_DEF := $(FINAL_DEF)
REL21_START_NETLIST := $(FINAL_DIR)/$(DESIGN).v
REL21_MAP_DIR := $(REL21_DIR)/map
REL21_EDIT := $(REL21_MAP_DIR)/edit.tcl
REL21_RECIPE := eco/spare_change.toml
REL21_SPARE_PLAN := $(REL21_DIR)/spares.toml

rel21-map: $(REL21_EDIT)

$(REL21_EDIT): $(REL21_SYNTH_NETLIST) $(SYNTH_NETLIST) $(REL21_START_NETLIST) $(REL21_RECIPE) $(SPARE_PLAN) \
    scripts/spare_change.py scripts/spare_table.py
	rm -rf $(REL21_MAP_DIR)
	mkdir -p $(REL21_MAP_DIR)
	python3 scripts/spare_table.py --def $(REL21_START_DEF) --plan $(SPARE_PLAN) \
	    $(addprefix --lef ,$(SC_LEF) $(ADDITIONAL_LEFS)) --csv $(REL21_MAP_DIR)/spares_2_0.csv \
	    --source "the release 2.0 final DEF"
	python3 scripts/spare_change.py --release $(SYNTH_NETLIST) --changed $(REL21_SYNTH_NETLIST) \
	    --layout $(REL21_START_NETLIST) --def $(REL21_START_DEF) --spares $(REL21_MAP_DIR)/spares_2_0.csv \
	    --plan $(SPARE_PLAN) --chains $(PLACE_DIR)/scan_chains.txt --recipe $(REL21_RECIPE) \
	    $(addprefix --lib ,$(SLOW_LIBS)) --out $(REL21_MAP_DIR) --plan-copy $(REL21_SPARE_PLAN) | tee $(REL21_MAP_DIR)/map.log

.PHONY: rel21-synth rel21-map

# LAYOUT CHANGE
# Pins join and leave nets, only those nets are routed again, and the fill stays in place, so the result is
# the changed layout itself.
REL21_FINAL_DIR := $(REL21_DIR)/final
REL21_FINAL_ODB := $(REL21_FINAL_DIR)/$(DESIGN).odb
REL21_FINAL_DEF := $(REL21_FINAL_DIR)/$(DESIGN).def
REL21_FINAL_GDS := $(REL21_FINAL_DIR)/$(DESIGN).gds
# The change's nets are routed globally on M2 to M4. Every endpoint whose slack the change moves by more
# than the move (ps) is listed; the window takes them all.
export CHANGE_TOP_LAYER := M4
export CHANGE_SLACK_WINDOW := 100000
export CHANGE_SLACK_MOVE := 2

rel21-edit: $(REL21_FINAL_ODB)

$(REL21_FINAL_ODB): $(REL21_EDIT) $(REL21_START_ODB) flow/spare_change.tcl $(BACKEND_COMMON)
	rm -rf $(REL21_FINAL_DIR)
	mkdir -p $(REL21_FINAL_DIR)
	CHANGE_DIR=$(REL21_FINAL_DIR) CHANGE_START_ODB=$(REL21_START_ODB) CHANGE_EDIT=$(REL21_EDIT) \
	    CHANGE_ODB=$(REL21_FINAL_ODB) /usr/bin/time -f '%e s wall, %M kB peak' \
	    $(PNR) flow/spare_change.tcl 2>&1 | tee $(REL21_FINAL_DIR)/change.log
	cp $(REL21_MAP_DIR)/scan_chains.txt $(REL21_FINAL_DIR)/scan_chains.txt

rel21-final: $(REL21_FINAL_GDS)

$(REL21_FINAL_GDS): $(REL21_FINAL_ODB) flow/gds_merge.py flow/image.tcl
	$(PYTHON_EXE) flow/gds_merge.py --def $(REL21_FINAL_DEF) --tech $(KLAYOUT_TECH) \
	    $(addprefix --lef ,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)) $(addprefix --gds ,$(GDS_FILES)) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ 2>&1 | tee $(REL21_FINAL_DIR)/gds_merge.log
	QT_QPA_PLATFORM=offscreen PLACE_DEF=$(REL21_FINAL_DEF) LAYOUT_IMAGE=$(REL21_FINAL_DIR)/$(DESIGN).png \
	    IMAGE_RESOLUTION=0.12 IMAGE_MARK_CELLS="$$(cat $(REL21_MAP_DIR)/used.txt)" IMAGE_MARK_NETS="$$(cat $(REL21_FINAL_DIR)/nets.txt)" \
	    openroad -exit -no_splash flow/image.tcl > $(REL21_FINAL_DIR)/image.log 2>&1

.PHONY: rel21-edit rel21-final

# EQUIVALENCE OF THE CHANGED LAYOUT
# The final netlist of the change against the patched RTL, by the release's equivalence job. The job pairs
# registers with the help of the synthesis stages' names, and found no proof while the used spare flops kept
# their spare names, so its copy of the netlist gives each the name of the register that it holds.
REL21_RTL = $(addprefix $(REL21_SRC)/,$(RTL))
REL21_EQUIV_DIR := $(REL21_DIR)/equivalence
REL21_EQUIV_NETLIST := $(REL21_MAP_DIR)/$(DESIGN)_named.v

rel21-equivalence: $(REL21_FINAL_GDS)
	python3 eco/rename_registers.py --netlist $(REL21_FINAL_DIR)/$(DESIGN).v --names $(REL21_MAP_DIR)/registers.txt \
	    --out $(REL21_EQUIV_NETLIST)
	$(MAKE) equivalence RTL="$(REL21_RTL)" EQUIV_STAGES=$(REL21_SYNTH_DIR)/stages EQUIV_DIR=$(REL21_EQUIV_DIR) \
	    EQUIV_NETLIST=$(REL21_EQUIV_NETLIST)

.PHONY: rel21-equivalence

# SIGN-OFF OF THE CHANGE
# The own checks of the whole sign-off read the changed layout, its sign-off run, its RTL, its scan chains,
# its spare plan and its bus plan in place of the release's.
REL21_SIGNOFF_OUT := build/signoff/$(DESIGN)_rel21
REL21_VIEW = FINAL_DIR=$(REL21_FINAL_DIR) FINAL_ODB=$(REL21_FINAL_ODB) FINAL_DEF=$(REL21_FINAL_DEF) \
    FINAL_GDS=$(REL21_FINAL_GDS) SIGNOFF_CONFIG=$(REL21_CONFIG) SIGNOFF_OUT=$(REL21_SIGNOFF_OUT) \
    OWN_CHECKS_DIR=$(REL21_DIR)/own_checks RTL="$(REL21_RTL)" SCAN_CHAIN_RECORD=$(REL21_FINAL_DIR)/scan_chains.txt \
    SPARE_PLAN=$(REL21_SPARE_PLAN) SPARE_USED_BY="release 2.1" SPARE_POWER_USED=$(REL21_MAP_DIR)/used.txt \
    BUS_PLAN="scripts/bus_plan.toml $(wildcard eco/bus_plan.toml)" BUS_PLAN_RUN=$(REL21_RUN)
# The run whose layout the change's documents quote
REL21_RUN ?= r17

# The configuration's frozen exceptions must be the flops that the change joined to the clock tree. A list
# with one of them left out must fail.
rel21-except-check: $(REL21_FINAL_ODB)
	python3 eco/except_check.py --config $(REL21_CONFIG) --written $(REL21_FINAL_DIR)/frozen_except.txt
	mkdir -p $(REL21_BAD)
	sed '1d' $(REL21_FINAL_DIR)/frozen_except.txt | sed '1i spare_l00_flop_0' > $(REL21_BAD)/frozen_except_other.txt
	! python3 eco/except_check.py --config $(REL21_CONFIG) --written $(REL21_BAD)/frozen_except_other.txt \
	    > $(REL21_BAD)/except_check.txt
	grep -q 'not listed \[.spare_l00_flop_0.\]' $(REL21_BAD)/except_check.txt

# The hand-off views of the changed layout
rel21-handoff:
	$(MAKE) handoff $(REL21_VIEW)

# The steps of the whole sign-off on the changed layout, each run even when an earlier one failed. The
# placed layout's floorplan check belongs to release 2.0, whose used spares are still tied there.
REL21_STEPS = $(filter-out floorplan-check,$(SIGNOFF_STEPS))

rel21-steps:
	failed=""; for step in $(REL21_STEPS); do $(MAKE) $$step $(REL21_VIEW) || failed="$$failed $$step"; done; \
	    if [ -n "$$failed" ]; then echo "rel21-steps: failed:$$failed"; exit 1; fi; echo "rel21-steps: all passed"

.PHONY: rel21-except-check rel21-handoff rel21-steps
