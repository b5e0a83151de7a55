# TOOL COMMANDS
SYNTH_THREADS ?= 4
PNR_THREADS ?= 4
EQUIV_THREADS ?= 4

SYNTH := gatesyn
PNR := laypnr -exit -threads $(PNR_THREADS)
SIM := poppy sim
VERILATE := poppy verilate
EQUIV := eqcheck

# SYNTHESIS
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_SLVT ?= bar
SYNTH_EFFORT ?= medium
CLEAN_DIRS += $(SYNTH_DIR)

$(SYNTH_NETLIST): tools/synth.tcl $(RTL) $(CONSTRAINTS)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SLVT=$(SYNTH_SLVT) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    /usr/bin/time -f '%e s wall, %M kB peak' $(SYNTH) tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log

# EQUIVALENCE
# The scan chains are compared in functional mode: scan_en and test_mode are held at 0, and scan_out
# is taken off the reference and off a copy of the netlist. eqcheck refuses paths through symbolic
# links and inputs in its own folder, so the job runs in the real folder with its inputs in in/.
EQUIV_DIR := build/eqcheck
EQUIV_NETLIST ?= $(PLACE_NETLIST)
EQUIV_WALL ?= 3600
CLEAN_DIRS += $(EQUIV_DIR)

equivalence:
	test -s $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/ref.v.found -o $(EQUIV_DIR)/in/ref.v $(RTL) 2>&1 | tee $(EQUIV_DIR)/ref.log
	python3 tools/eqcheck_job.py --work $(EQUIV_DIR) --netlist $(EQUIV_NETLIST) --top $(DESIGN) \
	    --stages $(SYNTH_DIR)/stages --remove-port scan_out --constant scan_en=0 --constant test_mode=0 --clock clk \
	    --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL) $(SLOW_LIBS)
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV) --config job.yaml 2>&1 | tee run.log

eqcheck: equivalence

.PHONY: equivalence eqcheck

# OTHER STEPS
include $(filter-out tools/tools.mk,$(wildcard tools/*.mk))
