SIM_TOOL := poppy

# scan shift simulation: netlist, chain report, cell models, log name
define run_scan_shift
$(SIM_TOOL) sim --top scan_shift_tb --timescale 1ns/1ps -nospecify --threads $(THREADS) \
    $(3) $(1) scripts/scan_shift.sv +chains=$(2) > $(LOGS)/$(4).log 2>&1
endef
