# FOUR-STATE RESET RUN
# The simulator starts every register and memory unknown. Only its exit code and the bench's closing line
# are read, so a run that stops early or does not build fails the target.
RESET_X_DIR := build/reset_x
RESET_X_BENCH := tb/reset_x_tb.sv
RESET_X_MODELS := tb/models/fakeram7_128x64.sv tb/models/fakeram_32x46.sv
RESET_X_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

reset-x: $(RTL) $(RESET_X_BENCH) $(RESET_X_MODELS)
	rm -rf $(RESET_X_DIR)
	mkdir -p $(RESET_X_DIR)
	$(SIM) --timescale 1ns/1ps --threads 1 --seed 1 --top reset_x_tb -nospecify -v $(RESET_X_CELLS) \
	    $(RTL) $(RESET_X_MODELS) $(RESET_X_BENCH) > $(RESET_X_DIR)/run.log 2>&1 \
	    || { tail -n 20 $(RESET_X_DIR)/run.log; exit 1; }
	grep -q '^RESET X PASS' $(RESET_X_DIR)/run.log || { tail -n 20 $(RESET_X_DIR)/run.log; exit 1; }
	grep '^RESET X PASS' $(RESET_X_DIR)/run.log

.PHONY: reset-x
