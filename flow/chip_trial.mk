# CHIP-LEVEL TRIAL OF THE ABSTRACT
CHIP_TRIAL_DIR := $(HANDOFF_DIR)/chip_trial
CHIP_TRIAL_BAD := $(CHIP_TRIAL_DIR)/bad
CHIP_TRIAL_BAD_REPORT := $(CHIP_TRIAL_BAD)/chip_trial.rpt
CHIP_TRIAL_MOVED := $(CHIP_TRIAL_BAD)/pin_moved.lef
CHIP_TRIAL_THREADS ?= 4
CHIP_TRIAL_GAP ?= 1.08
CHIP_TRIAL_BLOCK_LEF := $(HANDOFF_DIR)/$(DESIGN).lef
CHIP_TRIAL_OVERLAP_TECH := $(CHIP_TRIAL_DIR)/tech_overlap.lef
CHIP_TRIAL_INPUTS := $(TECH_LEF) $(CHIP_TRIAL_BLOCK_LEF) $(HANDOFF_DIR)/$(DESIGN)_pins.csv $(FINAL_DEF)

# One run: case, technology LEF, block LEF, gap, fence (1 or 0), output folder. Exit 2 is a failed check, and any
# other failure means that the trial did not run.
define chip_trial_run
CHIP_TRIAL_CASE=$(1) CHIP_TRIAL_TECH_LEF=$(2) CHIP_TRIAL_LEF=$(3) CHIP_TRIAL_GAP=$(4) CHIP_TRIAL_FENCE=$(5) \
    CHIP_TRIAL_DIR=$(6) CHIP_TRIAL_DEF=$(FINAL_DEF) CHIP_TRIAL_PINS=$(HANDOFF_DIR)/$(DESIGN)_pins.csv \
    CHIP_TRIAL_THREADS=$(CHIP_TRIAL_THREADS) /usr/bin/time -f '%e s wall, %M kB peak' \
    openroad -exit -no_splash -threads $(CHIP_TRIAL_THREADS) flow/chip_trial.tcl 2>&1 | tee $(6)/logs/$(1).log
endef

# The kit's technology LEF has no OVERLAP layer, so the chip's copy gets one ahead of its first layer.
# Cases: the kit's technology LEF, the copy with OVERLAP, and the copy with the L fenced off for routing.
chip-trial:
	for file in $(CHIP_TRIAL_INPUTS); do test -s $$file; done
	rm -rf $(CHIP_TRIAL_DIR)
	mkdir -p $(CHIP_TRIAL_DIR)/logs
	awk '!added && /^LAYER /{print "LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n"; added = 1} {print}' $(TECH_LEF) \
	    > $(CHIP_TRIAL_OVERLAP_TECH)
	test "$$(grep -c '^  TYPE OVERLAP ;' $(CHIP_TRIAL_OVERLAP_TECH))" = 1

	failed=""; \
	for case in delivered overlap fenced; do \
	    tech=$(CHIP_TRIAL_OVERLAP_TECH); fence=0; \
	    if [ $$case = delivered ]; then tech=$(TECH_LEF); fi; \
	    if [ $$case = fenced ]; then fence=1; fi; \
	    status=0; \
	    $(call chip_trial_run,$$case,$$tech,$(CHIP_TRIAL_BLOCK_LEF),$(CHIP_TRIAL_GAP),$$fence,$(CHIP_TRIAL_DIR)) \
	        || status=$$?; \
	    if [ $$status != 0 ] && [ $$status != 2 ]; then echo "chip-trial: the $$case run did not finish"; exit 1; fi; \
	    grep -q "^$$case  *result  *\(FAIL: \|every notch\)" $(CHIP_TRIAL_DIR)/chip_trial.rpt \
	        || { echo "chip-trial: no result line for $$case"; exit 1; }; \
	    if [ $$status = 2 ]; then failed="$$failed $$case"; fi; \
	done; \
	cat $(CHIP_TRIAL_DIR)/chip_trial.rpt; \
	if [ -n "$$failed" ]; then echo "chip-trial: failed:$$failed"; exit 1; fi

# BAD INPUTS
# A copy of the abstract with trk_valid moved 2 um south of the notch floor, under the block's obstructions, and
# the stand-in grown 0.96 um into the L, both with the L fenced. Each must fail the trial with its own finding:
# for the moved pin the router reports violations on trk_valid or, on the release 2.0 abstract, stops with no
# access point on it.
chip-trial-checks-fail:
	for file in $(CHIP_TRIAL_INPUTS) $(CHIP_TRIAL_OVERLAP_TECH); do test -s $$file; done
	rm -rf $(CHIP_TRIAL_BAD)
	mkdir -p $(CHIP_TRIAL_BAD)/logs
	awk '/^  PIN trk_valid$$/{moved = 1} \
	     moved && /^ *RECT /{sub(/ 70\.54 /, " 68.54 "); sub(/ 70\.74 ;/, " 68.74 ;"); moved = 0} {print}' \
	    $(CHIP_TRIAL_BLOCK_LEF) > $(CHIP_TRIAL_MOVED)
	grep -A6 '^  PIN trk_valid$$' $(CHIP_TRIAL_MOVED) | grep -q 'RECT .* 68\.54 .* 68\.74 ;'

	status=0; \
	$(call chip_trial_run,pin_moved,$(CHIP_TRIAL_OVERLAP_TECH),$(CHIP_TRIAL_MOVED),$(CHIP_TRIAL_GAP),1,$(CHIP_TRIAL_BAD)) \
	    || status=$$?; test $$status = 2
	grep -Eq '^pin_moved  *detailed_route  *(violations: .* on trk_valid|.*DRT-0073. No access point for u_block/trk_valid )' \
	    $(CHIP_TRIAL_BAD_REPORT)
	grep -Eq '^pin_moved  *result  *FAIL: ([1-9][0-9]* routing violations|detailed route stopped)' $(CHIP_TRIAL_BAD_REPORT)

	status=0; \
	$(call chip_trial_run,grown,$(CHIP_TRIAL_OVERLAP_TECH),$(CHIP_TRIAL_BLOCK_LEF),-0.96,1,$(CHIP_TRIAL_BAD)) \
	    || status=$$?; test $$status = 2
	grep -q "^grown  *clearance  *FAIL: the stand-in overlaps the block's OVERLAP outline" $(CHIP_TRIAL_BAD_REPORT)
	grep -q '^grown  *result  *FAIL: the stand-in overlaps the L' $(CHIP_TRIAL_BAD_REPORT)

.PHONY: chip-trial chip-trial-checks-fail
