SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := synth

DESIGN := bolster_pfl
PACKAGE := rtl/$(DESIGN)_pkg.sv
RTL := $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS := $(wildcard constraints/*.sdc)

# SLOW CORNER LIBRARIES
# RVT first, since the first library sets the units, and the macros last.
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACROS := fakeram7_128x64 fakeram_32x46
SLOW_LIBS := $(foreach vt,RVT LVT SLVT,\
    $(foreach group,AO INVBUF OA SIMPLE,$(firstword $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(foreach macro,$(MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)

PLACE_DEF ?= build/place/$(DESIGN).def
PLACE_NETLIST ?= build/place/$(DESIGN).v
CLEAN_DIRS := build/signoff
SIGNOFF_JOBS ?= 4

include tools/tools.mk
include flow/flow.mk
include flow/backend.mk
include flow/handoff.mk
include flow/chip_trial.mk
include scripts/own_checks.mk

# SYNTHESIS
synth: $(SYNTH_NETLIST)
	python3 scripts/vt_mix.py $(SYNTH_NETLIST) | tee $(SYNTH_DIR)/vt_mix.txt

# CONSTRAINTS AND TAPS ON THE PLACED DESIGN
early:
	test -s $(PLACE_DEF)
	signoff run -j $(SIGNOFF_JOBS) signoff/$(DESIGN).toml --early $(PLACE_DEF)

# CI FLOW
ci-flow:
	$(MAKE) synth
	$(MAKE) floorplan
	$(MAKE) place
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) floorplan-check

clean:
	rm -rf $(CLEAN_DIRS)

# MODEL AND CASES
# The committed cases must be exactly what the generator writes.
model-check:
	python3 model/test_pfl_model.py
	python3 model/make_cases.py
	git diff --exit-code --stat -- tests/cases

# SIGN-OFF OF THE SOURCES
SIGNOFF_SOURCE_CHECKS ?= lock,design,bench,coverage,mutants

source-signoff:
	signoff run -j $(SIGNOFF_JOBS) signoff/$(DESIGN).toml --only $(SIGNOFF_SOURCE_CHECKS) --out build/signoff/source

# OWN CHECKS ON BAD INPUTS
# Each own check must reject its known bad case with its own finding. The floorplan check's cases are made
# from the flow settings and the placed DEF themselves, so that they follow them: the signal layers raised
# to M9, trk_valid moved one track along the notch floor, the notch corner lowered by two rows, and the
# registers of trk_data[5] and cand_data[0] moved 30 um inward from their pins. The spare checks must fail
# on an island whose NAND gates are renamed as NOR gates; on a reach of 5 um, an area base that puts the
# spares at 10% and a unit share of 99%; on a clock gate and a flop listed as used, which leaves their island
# without a clock gate and the flop outside the chains; on a spare flop's clock taken off its tie; on a spare
# moved beside a port register; on a tie-high whose load is taken off and on one moved to the other input of
# its NAND; when the spares' prefix is another, so that their flops count as flops outside the chains; and
# on a synchronizer's second stage moved 30 um from its first. The floorplan itself must stop on a
# utilization ceiling set below the netlist's.
FLOORPLAN_CHECK_LEFS := $(addprefix --lef ,$(SC_LEF) $(ADDITIONAL_LEFS))
BAD_DIR := build/own_checks/bad

own-checks-fail:
	! python3 scripts/vt_mix.py tests/cases/vt_mix_slvt_heavy.v > /dev/null
	rm -rf $(BAD_DIR)
	mkdir -p $(BAD_DIR)
	sed 's/^export MAX_ROUTING_LAYER := M7$$/export MAX_ROUTING_LAYER := M9/' flow/flow.mk > $(BAD_DIR)/flow_signals_to_m9.mk
	! cmp -s flow/flow.mk $(BAD_DIR)/flow_signals_to_m9.mk
	! python3 scripts/floorplan_check.py --def $(PLACE_DEF) --settings $(BAD_DIR)/flow_signals_to_m9.mk \
	    $(FLOORPLAN_CHECK_LEFS) > $(BAD_DIR)/signals_to_m9.txt
	grep -q '^FAIL: MAX_ROUTING_LAYER is M9, above M7' $(BAD_DIR)/signals_to_m9.txt
	awk '/^    - trk_valid /{moved = 1} moved && /FIXED/{$$4 = $$4 + 48; $$0 = "        " $$0; moved = 0} {print}' $(PLACE_DEF) \
	    > $(BAD_DIR)/moved_pin.def
	! cmp -s $(PLACE_DEF) $(BAD_DIR)/moved_pin.def
	! python3 scripts/floorplan_check.py --def $(BAD_DIR)/moved_pin.def --settings flow/flow.mk \
	    $(FLOORPLAN_CHECK_LEFS) > $(BAD_DIR)/moved_pin.txt
	grep -q '^FAIL: pin trk_valid differs from the frozen table: x_um' $(BAD_DIR)/moved_pin.txt
	sed '/^DIEAREA/s/ 70740 )/ 70200 )/g' $(PLACE_DEF) > $(BAD_DIR)/changed_outline.def
	! cmp -s $(PLACE_DEF) $(BAD_DIR)/changed_outline.def
	! python3 scripts/floorplan_check.py --def $(BAD_DIR)/changed_outline.def --settings flow/flow.mk \
	    $(FLOORPLAN_CHECK_LEFS) > $(BAD_DIR)/changed_outline.txt
	grep -q '^FAIL: the die .* is not the frozen outline' $(BAD_DIR)/changed_outline.txt
	awk 'function move(step) { for (i = 1; i < NF; i++) if ($$i == "PLACED" || $$i == "FIXED") $$(i + 3) += step } \
	    $$2 == "track_writer.beat_data\\[5\\]$$_DFF_P_" { move(-30000) } \
	    $$2 == "assembly.cand_data\\[0\\]$$_DFF_P_" { move(30000) } { print }' $(PLACE_DEF) \
	    > $(BAD_DIR)/moved_registers.def
	! cmp -s $(PLACE_DEF) $(BAD_DIR)/moved_registers.def
	! python3 scripts/floorplan_check.py --def $(BAD_DIR)/moved_registers.def --settings flow/flow.mk \
	    $(FLOORPLAN_CHECK_LEFS) > $(BAD_DIR)/moved_registers.txt
	grep -q '^FAIL: port register .* of trk_data\[5\] is .* um from its pin' $(BAD_DIR)/moved_registers.txt
	grep -q '^FAIL: port register .* of cand_data\[0\] is .* um from its pin' $(BAD_DIR)/moved_registers.txt
	sed 's/spare_ctl_w_nand2_/spare_ctl_w_nor2_9/g' $(PLACE_DEF) > $(BAD_DIR)/island_without_nand.def
	! cmp -s $(PLACE_DEF) $(BAD_DIR)/island_without_nand.def
	! python3 scripts/floorplan_check.py --def $(BAD_DIR)/island_without_nand.def --settings flow/flow.mk \
	    $(FLOORPLAN_CHECK_LEFS) > $(BAD_DIR)/island_without_nand.txt
	grep -q '^FAIL: island ctl_w holds no nand2' $(BAD_DIR)/island_without_nand.txt
	sed 's/^reach_um = .*/reach_um = 5/; s/^area_base_um2 = .*/area_base_um2 = 1000/; s/^unit_share_min_pct = .*/unit_share_min_pct = 99/' \
	    $(SPARE_PLAN) > $(BAD_DIR)/spares_tight.toml
	! cmp -s $(SPARE_PLAN) $(BAD_DIR)/spares_tight.toml
	! python3 scripts/floorplan_check.py --def $(PLACE_DEF) --settings flow/flow.mk --spares $(BAD_DIR)/spares_tight.toml \
	    $(FLOORPLAN_CHECK_LEFS) > $(BAD_DIR)/spares_tight.txt
	grep -q '^FAIL: logic cell .* um from the nearest full island .*, more than 5$$' $(BAD_DIR)/spares_tight.txt
	grep -q '^FAIL: spare area .* of 1000 um2, outside 1% to 3%' $(BAD_DIR)/spares_tight.txt
	grep -q '^FAIL: only [0-9]*% of the cells of sequencer.\* lie within 5 um of its dense islands, less than 99%' \
	    $(BAD_DIR)/spares_tight.txt
	sed 's/^used = \[\]/used = ["spare_l00_cgate_0", "spare_l00_flop_0"]/' $(SPARE_PLAN) > $(BAD_DIR)/spares_used.toml
	! cmp -s $(SPARE_PLAN) $(BAD_DIR)/spares_used.toml
	! python3 scripts/floorplan_check.py --def $(PLACE_DEF) --settings flow/flow.mk --spares $(BAD_DIR)/spares_used.toml \
	    $(FLOORPLAN_CHECK_LEFS) > $(BAD_DIR)/spares_used.txt
	grep -q '^FAIL: island l00 holds no cgate$$' $(BAD_DIR)/spares_used.txt
	grep -q '^FAIL: 1 scan flops that are no spares are on no chain, first spare_l00_flop_0' $(BAD_DIR)/spares_used.txt
	sed 's/ ( spare_l00_flop_0 CLK )//' $(PLACE_DEF) > $(BAD_DIR)/spare_clock_open.def
	! cmp -s $(PLACE_DEF) $(BAD_DIR)/spare_clock_open.def
	! python3 scripts/floorplan_check.py --def $(BAD_DIR)/spare_clock_open.def --settings flow/flow.mk \
	    $(FLOORPLAN_CHECK_LEFS) > $(BAD_DIR)/spare_clock_open.txt
	grep -q '^FAIL: 1 spare inputs are not tied by their island.s tie cell' $(BAD_DIR)/spare_clock_open.txt
	awk '$$2 == "assembly.cand_data\\[0\\]$$_DFF_P_" { x = $$(NF - 4); y = $$(NF - 3) } \
	    { lines[NR] = $$0 } END { for (i = 1; i <= NR; i++) { $$0 = lines[i]; \
	        if ($$2 == "spare_l00_inv_x1_0") { $$(NF - 4) = x + 1000; $$(NF - 3) = y; $$0 = "    " $$0 } print } }' \
	    $(PLACE_DEF) > $(BAD_DIR)/spare_at_port.def
	! cmp -s $(PLACE_DEF) $(BAD_DIR)/spare_at_port.def
	! python3 scripts/floorplan_check.py --def $(BAD_DIR)/spare_at_port.def --settings flow/flow.mk \
	    $(FLOORPLAN_CHECK_LEFS) > $(BAD_DIR)/spare_at_port.txt
	grep -q "^FAIL: 1 spares stand in a port register's keep-out: \['spare_l00_inv_x1_0 by assembly.cand_data\[" \
	    $(BAD_DIR)/spare_at_port.txt
	sed 's/ ( spare_l00_nand2_0 B )//' $(PLACE_DEF) > $(BAD_DIR)/tie_high_idle.def
	! cmp -s $(PLACE_DEF) $(BAD_DIR)/tie_high_idle.def
	! python3 scripts/floorplan_check.py --def $(BAD_DIR)/tie_high_idle.def --settings flow/flow.mk \
	    $(FLOORPLAN_CHECK_LEFS) > $(BAD_DIR)/tie_high_idle.txt
	grep -q "^FAIL: 1 tie-high spares drive nothing: \['spare_l00_tie_hi_0'\]" $(BAD_DIR)/tie_high_idle.txt
	sed -e 's/( spare_l00_nand2_0 A )/( spare_l00_nand2_0 @ )/' -e 's/( spare_l00_nand2_0 B )/( spare_l00_nand2_0 A )/' \
	    -e 's/( spare_l00_nand2_0 @ )/( spare_l00_nand2_0 B )/' $(PLACE_DEF) > $(BAD_DIR)/tie_high_other_pin.def
	! cmp -s $(PLACE_DEF) $(BAD_DIR)/tie_high_other_pin.def
	! python3 scripts/floorplan_check.py --def $(BAD_DIR)/tie_high_other_pin.def --settings flow/flow.mk \
	    $(FLOORPLAN_CHECK_LEFS) > $(BAD_DIR)/tie_high_other_pin.txt
	grep -q "^FAIL: 1 tie-high spares drive a pin other than their island's nand2_N/B: \['spare_l00_tie_hi_0 to spare_l00_nand2_0/A" \
	    $(BAD_DIR)/tie_high_other_pin.txt
	sed 's/^export SPARE_PREFIX := .*/export SPARE_PREFIX := spare_x_/' flow/flow.mk > $(BAD_DIR)/flow_other_prefix.mk
	! cmp -s flow/flow.mk $(BAD_DIR)/flow_other_prefix.mk
	! python3 scripts/floorplan_check.py --def $(PLACE_DEF) --settings $(BAD_DIR)/flow_other_prefix.mk \
	    $(FLOORPLAN_CHECK_LEFS) > $(BAD_DIR)/other_prefix.txt
	grep -q '^FAIL: [0-9]* scan flops that are no spares are on no chain' $(BAD_DIR)/other_prefix.txt
	awk '$$2 == "control_port.request_sync.q$$_DFF_P_" { for (i = 1; i < NF; i++) if ($$i == "PLACED") $$(i + 2) += 30000; \
	    $$0 = "    " $$0 } { print }' $(PLACE_DEF) > $(BAD_DIR)/synchronizer_apart.def
	! cmp -s $(PLACE_DEF) $(BAD_DIR)/synchronizer_apart.def
	! python3 scripts/floorplan_check.py --def $(BAD_DIR)/synchronizer_apart.def --settings flow/flow.mk \
	    $(FLOORPLAN_CHECK_LEFS) > $(BAD_DIR)/synchronizer_apart.txt
	grep -q '^FAIL: synchronizer control_port.request_sync: stages .* um apart, more than 5$$' $(BAD_DIR)/synchronizer_apart.txt
	! $(MAKE) floorplan FLOORPLAN_DIR=$(BAD_DIR)/ceiling UTILIZATION_CEILING=40 > $(BAD_DIR)/ceiling.txt 2>&1
	grep -q 'floorplan: utilization .* is above the ceiling of 40%' $(BAD_DIR)/ceiling.txt
	$(MAKE) equivalence-copies-fail
	$(MAKE) backend-checks-fail
	$(MAKE) power-record-fails
	$(MAKE) grid-checks-fail

# WHOLE SIGN-OFF
# Rebuilds every stage to GDS and the hand-off views once, then signs the one layout off at both grades:
# the specification's 1.0 GHz (signoff/bolster_pfl.toml) and the 1.2 GHz grade (signoff/bolster_pfl_1200.toml),
# each with the project's own checks that read its sign-off run. Each step runs even when an earlier one
# failed, and the target fails at the end.
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
GRADE_CONFIG := signoff/$(DESIGN)_1200.toml
GRADE_OUT := build/signoff/$(DESIGN)_1200
GRADE_DESIGN := build/grade_1200/design.json
CLEAN_DIRS += build/grade_1200
# The steps that read a sign-off run, once for each grade, and the steps that read only the layout
GRADE_STEPS := whole-signoff worst-paths ir-parts spare-power power-record
LAYOUT_STEPS := reset-x scan-flush-final clock-tree bus-plan hold-count vt-mix-final floorplan-check \
    floorplan-check-final handoff-checks-fail chip-trial-checks-fail grid-share regions-wrap
SIGNOFF_STEPS := $(GRADE_STEPS) $(LAYOUT_STEPS)
GRADE_VIEW := SIGNOFF_CONFIG=$(GRADE_CONFIG) SIGNOFF_OUT=$(GRADE_OUT) CLOCK_PERIOD_PS=833 OWN_CHECKS_DIR=build/own_checks_1200

signoff:
	$(MAKE) synth
	$(MAKE) final
	$(MAKE) handoff
	failed=""; \
	for step in $(GRADE_STEPS); do $(MAKE) $$step || failed="$$failed $$step"; done; \
	for step in $(GRADE_STEPS); do $(MAKE) $$step $(GRADE_VIEW) || failed="$$failed $$step-1200"; done; \
	for step in $(LAYOUT_STEPS); do $(MAKE) $$step || failed="$$failed $$step"; done; \
	    if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; echo "signoff: all steps passed"

SIGNOFF_FLAGS ?=

whole-signoff: $(GRADE_DESIGN)
	signoff run -j 8 $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

scan-flush-final:
	$(MAKE) scan-flush SCAN_FLUSH_NETLIST=$(FINAL_DIR)/$(DESIGN).v SCAN_FLUSH_DIR=build/scan_flush_final \
	    SCAN_CHAIN_RECORD=$(CTS_DIR)/scan_chains.txt

vt-mix-final:
	python3 scripts/vt_mix.py $(FINAL_DIR)/$(DESIGN).v --spare-prefix $(SPARE_PREFIX)

# THE 1.2 GHZ GRADE
# Its design file is design.json with the clock at 0.833 ns; the bench of the sources runs at that period.
# The bench's clock toggles every 416.5 ps, which a precision of 1 ps rounds to 417 ps, so that the bench's
# reset trials, which predict edges from the time, drift by an edge every 833 cycles. The grade's bench
# therefore runs at a precision of 100 fs. A design file with two clocks must stop the generator.
grade-design: $(GRADE_DESIGN)

$(GRADE_DESIGN): design.json scripts/grade_design.py
	python3 scripts/grade_design.py --design design.json --period-ns 0.833 --bench-timescale 1ns/100fs --out $@

grade-source-signoff: $(GRADE_DESIGN)
	signoff run -j $(SIGNOFF_JOBS) $(GRADE_CONFIG) --only lock,design,bench --out build/signoff/grade_source

grade-design-fails:
	mkdir -p build/own_checks
	python3 -c 'import json, sys; d = json.load(open("design.json")); d["clocks"].append(dict(d["clocks"][0], port="clk2")); \
	    json.dump(d, open(sys.argv[1], "w"))' build/own_checks/design_two_clocks.json
	! python3 scripts/grade_design.py --design build/own_checks/design_two_clocks.json --period-ns 0.833 \
	    --out build/own_checks/grade_two_clocks.json > build/own_checks/grade_two_clocks.txt 2>&1
	grep -q 'has 2 clocks, not one' build/own_checks/grade_two_clocks.txt

# CONTINUOUS INTEGRATION
ci:
	$(MAKE) model-check
	$(MAKE) source-signoff
	$(MAKE) reset-x
	$(MAKE) align-saturation
	$(MAKE) align-saturation-fails
	$(MAKE) ci-flow
	$(MAKE) scan-flush
	$(MAKE) own-checks-fail
	$(MAKE) regions-wrap
	$(MAKE) regions-wrap-fail
	$(MAKE) grade-source-signoff
	$(MAKE) grade-design-fails
	@echo "ci: 12 passed, 0 failed"

.PHONY: synth early ci-flow clean model-check source-signoff own-checks-fail ci signoff whole-signoff \
    scan-flush-final vt-mix-final grade-design grade-source-signoff grade-design-fails
