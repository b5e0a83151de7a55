# REGIONS COUNTER ACROSS BIT 29 AND THE WRAP
# The bench deposits the counter just below each boundary and reads it through the control port, on the
# design's RTL. Only the exit code and the bench's closing
# lines are read, so a run that stops early or does not build fails the target. The bad case holds bit 29 of
# the REGIONS read at 0 in a copy of config_regs.sv, and must end in the bench's own finding.
REGIONS_WRAP_DIR := build/regions_wrap
REGIONS_WRAP_BENCH := tb/regions_wrap_tb.sv
REGIONS_WRAP_HELPERS := tb/control_hub.sv tb/control_monitor.sv
REGIONS_WRAP_MODELS := tb/models/fakeram7_128x64.sv tb/models/fakeram_32x46.sv
REGIONS_WRAP_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
REGIONS_WRAP_WALL ?= 300
REGIONS_WRAP_TB := $(REGIONS_WRAP_MODELS) $(REGIONS_WRAP_HELPERS) $(REGIONS_WRAP_BENCH)
REGIONS_WRAP_MUTANT := $(REGIONS_WRAP_DIR)/mutant
CLEAN_DIRS += $(REGIONS_WRAP_DIR)

REGIONS_WRAP_MUTANT_RTL = $(addprefix $(REGIONS_WRAP_MUTANT)/,$(RTL))

# $(call regions_wrap_run,LOG,RTL FILES)
regions_wrap_run = timeout $(REGIONS_WRAP_WALL) /usr/bin/time -f '%e s wall, %M kB peak' \
    $(SIM) --timescale 1ns/1ps --threads 1 --build-threads 2 --seed 1 --top regions_wrap_tb -nospecify \
    -v $(REGIONS_WRAP_CELLS) $(2) $(REGIONS_WRAP_TB) > $(REGIONS_WRAP_DIR)/$(1) 2>&1

regions-wrap: $(RTL) $(REGIONS_WRAP_TB)
	mkdir -p $(REGIONS_WRAP_DIR)
	rm -f $(REGIONS_WRAP_DIR)/rtl.log
	$(call regions_wrap_run,rtl.log,$(RTL)) || { tail -n 20 $(REGIONS_WRAP_DIR)/rtl.log; exit 1; }
	grep -q '^REGIONS WRAP PASS' $(REGIONS_WRAP_DIR)/rtl.log || { tail -n 20 $(REGIONS_WRAP_DIR)/rtl.log; exit 1; }
	grep -E '^REGIONS WRAP PASS' $(REGIONS_WRAP_DIR)/rtl.log

regions-wrap-fail: $(RTL) $(REGIONS_WRAP_TB)
	rm -rf $(REGIONS_WRAP_MUTANT)
	mkdir -p $(REGIONS_WRAP_MUTANT)
	cp -r rtl $(REGIONS_WRAP_MUTANT)/
	sed -i "s/^\(\s*REGIONS_ADDRESS:\s*reg_rdata = \)regions;/\1regions \& ~32'h2000_0000;/" \
	    $(REGIONS_WRAP_MUTANT)/rtl/config_regs.sv
	! cmp -s rtl/config_regs.sv $(REGIONS_WRAP_MUTANT)/rtl/config_regs.sv
	! $(call regions_wrap_run,fail.log,$(REGIONS_WRAP_MUTANT_RTL))
	! grep -q '^REGIONS WRAP PASS' $(REGIONS_WRAP_DIR)/fail.log
	grep -E 'REGIONS reads 0x00000000 after [0-9]+ regions, expected 0x20000000' $(REGIONS_WRAP_DIR)/fail.log \
	    || { tail -n 20 $(REGIONS_WRAP_DIR)/fail.log; exit 1; }

.PHONY: regions-wrap regions-wrap-fail
