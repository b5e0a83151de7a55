# SCAN FLUSH
# All chains shift at once in scan mode, on a netlist with stitched chains. The kit's cell models are
# RVT only, so the LVT and SLVT models are renamed copies made at run time. Only the exit code and the
# bench's closing line are read, so a run that stops early or does not build fails the target.
#
# Every flop gets 20 ps from clock to output through an SDF. A flop whose clock passes more gates than
# its neighbour's then cannot take the neighbour's new value, whatever order the simulator gives the
# zero-delay events of one edge.
SCAN_FLUSH_DIR ?= build/scan_flush
SCAN_FLUSH_NETLIST ?= $(PLACE_NETLIST)
SCAN_CHAIN_RECORD ?= build/place/scan_chains.txt
SCAN_FLUSH_THREADS ?= 4
SCAN_FLUSH_WALL ?= 900
SCAN_FLUSH_BENCH := tb/scan_flush_tb.sv
SCAN_FLUSH_MODELS := $(wildcard tb/models/*.sv)
SCAN_FLUSH_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_FLUSH_RVT_CELLS := $(wildcard $(SCAN_FLUSH_KIT_CELLS)/asap7sc7p5t_*_RVT_*.v)
SCAN_FLUSH_OTHER_CELLS := $(foreach flavour,LVT SLVT,\
    $(addprefix $(SCAN_FLUSH_DIR)/cells/,$(subst _RVT_,_$(flavour)_,$(notdir $(SCAN_FLUSH_RVT_CELLS)))))
CLEAN_DIRS += build/scan_flush

scan-flush: $(SCAN_FLUSH_BENCH) $(SCAN_FLUSH_MODELS) scripts/scan_chains.py
	test -s $(SCAN_FLUSH_NETLIST)
	test -s $(SCAN_CHAIN_RECORD)
	mkdir -p $(SCAN_FLUSH_DIR)
	rm -rf $(SCAN_FLUSH_DIR)/cells $(SCAN_FLUSH_DIR)/scan_chains.svh $(SCAN_FLUSH_DIR)/flops.sdf $(SCAN_FLUSH_DIR)/run.log
	mkdir -p $(SCAN_FLUSH_DIR)/cells
	for model in $(SCAN_FLUSH_RVT_CELLS); do \
	    for flavour in L SL; do \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model \
	            > $(SCAN_FLUSH_DIR)/cells/$$(basename $$model | sed "s/_RVT_/_$${flavour}VT_/"); \
	    done; \
	done
	python3 scripts/scan_chains.py --record $(SCAN_CHAIN_RECORD) --netlist $(SCAN_FLUSH_NETLIST) \
	    --include $(SCAN_FLUSH_DIR)/scan_chains.svh --sdf $(SCAN_FLUSH_DIR)/flops.sdf | tee $(SCAN_FLUSH_DIR)/chains.txt
	timeout $(SCAN_FLUSH_WALL) /usr/bin/time -f '%e s wall, %M kB peak' \
	    $(SIM) --timescale 1ns/1ps --threads $(SCAN_FLUSH_THREADS) --build-threads $(SCAN_FLUSH_THREADS) --seed 1 \
	    --top scan_flush_tb -notimingchecks -sdf typ:scan_flush_tb.dut=$(SCAN_FLUSH_DIR)/flops.sdf \
	    +incdir+$(SCAN_FLUSH_DIR) $(addprefix -v ,$(SCAN_FLUSH_RVT_CELLS)) \
	    -v $(SCAN_FLUSH_KIT_CELLS)/empty.v $(addprefix -v ,$(SCAN_FLUSH_OTHER_CELLS)) \
	    $(SCAN_FLUSH_MODELS) $(SCAN_FLUSH_NETLIST) $(SCAN_FLUSH_BENCH) > $(SCAN_FLUSH_DIR)/run.log 2>&1 \
	    || { tail -n 30 $(SCAN_FLUSH_DIR)/run.log; exit 1; }
	grep -q '^SCAN FLUSH PASS' $(SCAN_FLUSH_DIR)/run.log || { tail -n 30 $(SCAN_FLUSH_DIR)/run.log; exit 1; }
	grep -E '^(chain|SCAN FLUSH PASS)' $(SCAN_FLUSH_DIR)/run.log

.PHONY: scan-flush
