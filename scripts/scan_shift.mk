SCAN_NETLIST ?= $(BUILD)/place.v
SCAN_CHAINS ?= $(REPORTS)/scan_chains.txt
SCAN_BUILD := $(BUILD)/scan_shift
SCAN_MODELS := $(SCAN_BUILD)/cells.v $(SCAN_BUILD)/macros.v
SCAN_BROKEN_CHAIN ?= 0
# a list of stitched registers, the first of which is cut out of SCAN_BROKEN_CHAIN instead
SCAN_BREAK_LISTED ?=

.PHONY: scan-shift scan-shift-rejects

# Cell models are built from the Liberty views that the flow times with, and the SRAMs are empty
# shells. Liberty gives the clock gate no function, so the testbench models it.
$(SCAN_MODELS) &: $(SLOW_LIB) $(MACRO_SLOW_LIBS)
	mkdir -p $(SCAN_BUILD)
	yosys -q -p 'read_liberty -ignore_miss_func $(SLOW_LIB); write_verilog -noattr $(SCAN_BUILD)/cells.v; design -reset; read_liberty -lib $(MACRO_SLOW_LIBS); write_verilog -noattr -blackboxes $(SCAN_BUILD)/macros.v'

scan-shift: $(SCAN_MODELS) $(SCAN_NETLIST) $(SCAN_CHAINS) | $(LOGS)
	$(call run_scan_shift,$(SCAN_NETLIST),$(SCAN_CHAINS),$(SCAN_MODELS),scan_shift) || { tail -20 $(LOGS)/scan_shift.log; exit 1; }
	grep -q "scan shift: all 16 chains passed" $(LOGS)/scan_shift.log
	@grep "scan shift:" $(LOGS)/scan_shift.log

# The simulation must reject a copy of the netlist with one chain broken, and only for that chain.
scan-shift-rejects: $(SCAN_MODELS) $(SCAN_NETLIST) $(SCAN_CHAINS) | $(LOGS)
	python3 scripts/scan_shift.py --break-chain $(SCAN_BROKEN_CHAIN) $(if $(SCAN_BREAK_LISTED),--at-listed $(SCAN_BREAK_LISTED)) $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BUILD)/broken.v
	! $(call run_scan_shift,$(SCAN_BUILD)/broken.v,$(SCAN_CHAINS),$(SCAN_MODELS),scan_shift_broken)
	grep -q "scan shift: 1 of 16 chains failed" $(LOGS)/scan_shift_broken.log
	grep -Eq "scan shift: chain +$(SCAN_BROKEN_CHAIN) length +[0-9]+, [1-9]" $(LOGS)/scan_shift_broken.log
	@echo "scan shift rejected chain $(SCAN_BROKEN_CHAIN) of $(SCAN_BUILD)/broken.v"
