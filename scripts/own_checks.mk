# CLOCK TREE
# The flow extracts one SPEF for both corners, so each corner's file defaults to it.
OWN_CHECKS_DIR := build/own_checks
CLOCK_TREE_DIR := $(OWN_CHECKS_DIR)/clock_tree
CLOCK_TREE_DEF ?= $(FINAL_DEF)
CLOCK_TREE_SPEF ?= $(FINAL_DIR)/$(DESIGN).spef
CLOCK_TREE_SLOW_SPEF ?= $(CLOCK_TREE_SPEF)
CLOCK_TREE_FAST_SPEF ?= $(CLOCK_TREE_SPEF)
CLOCK_TREE_THREADS ?= 4
CLOCK_TREE_BOUNDS ?=

clock-tree:
	test -s $(CLOCK_TREE_DEF)
	test -s $(CLOCK_TREE_SLOW_SPEF)
	test -s $(CLOCK_TREE_FAST_SPEF)
	rm -rf $(CLOCK_TREE_DIR)
	mkdir -p $(CLOCK_TREE_DIR)
	CLOCK_TREE_CORNER=slow CLOCK_TREE_LIBS="$(SLOW_LIBS)" CLOCK_TREE_SPEF=$(CLOCK_TREE_SLOW_SPEF) \
	CLOCK_TREE_DEF=$(CLOCK_TREE_DEF) CLOCK_TREE_OUT=$(CLOCK_TREE_DIR)/slow.txt CLOCK_TREE_THREADS=$(CLOCK_TREE_THREADS) \
	    openroad -exit -no_splash scripts/clock_tree.tcl > $(CLOCK_TREE_DIR)/slow.log 2>&1
	CLOCK_TREE_CORNER=fast CLOCK_TREE_LIBS="$(FAST_LIBS)" CLOCK_TREE_SPEF=$(CLOCK_TREE_FAST_SPEF) \
	CLOCK_TREE_DEF=$(CLOCK_TREE_DEF) CLOCK_TREE_OUT=$(CLOCK_TREE_DIR)/fast.txt CLOCK_TREE_THREADS=$(CLOCK_TREE_THREADS) \
	    openroad -exit -no_splash scripts/clock_tree.tcl > $(CLOCK_TREE_DIR)/fast.log 2>&1
	python3 scripts/clock_tree.py --slow $(CLOCK_TREE_DIR)/slow.txt --fast $(CLOCK_TREE_DIR)/fast.txt \
	    $(if $(CLOCK_TREE_BOUNDS),--bounds $(CLOCK_TREE_BOUNDS)) | tee $(CLOCK_TREE_DIR)/clock_tree.txt

# BUSES
BUS_PLAN_DEF ?= $(FINAL_DEF)

bus-plan:
	test -s $(BUS_PLAN_DEF)
	mkdir -p $(OWN_CHECKS_DIR)
	python3 scripts/bus_plan.py --def $(BUS_PLAN_DEF) $(addprefix --lef ,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)) \
	    --max-layer $(MAX_ROUTING_LAYER) --rst $(OWN_CHECKS_DIR)/bus_plan.rst --csv $(OWN_CHECKS_DIR)/bus_plan.csv \
	    | tee $(OWN_CHECKS_DIR)/bus_plan.txt

# BAD INPUTS
# Each check must reject its case with its own finding, since a crash would also end in a non-zero status.
backend-checks-fail:
	mkdir -p $(OWN_CHECKS_DIR)
	! python3 scripts/clock_tree.py --slow tests/cases/clock_tree_late_port_slow.txt \
	    --fast tests/cases/clock_tree_late_port_fast.txt > $(OWN_CHECKS_DIR)/clock_tree_bad.txt
	grep -q '^FAIL: slow: port register unit.r5' $(OWN_CHECKS_DIR)/clock_tree_bad.txt
	! python3 scripts/bus_plan.py --def tests/cases/bus_plan_m8.def $(addprefix --lef ,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)) \
	    > $(OWN_CHECKS_DIR)/bus_plan_bad.txt
	grep -q '^FAIL: source.data has wire on M8' $(OWN_CHECKS_DIR)/bus_plan_bad.txt

.PHONY: clock-tree bus-plan backend-checks-fail
