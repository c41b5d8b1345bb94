SIM_TOOL ?= poppy

XCHECK_BUILD := $(BUILD)/xcheck
XCHECK_FILES := $(XCHECK_BUILD)/xcheck.f
XCHECK_SEED := 1
XCHECK_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
XCHECK_SRAM_MODELS := $(XCHECK_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(foreach macro,$(DELAY_MACRO) $(HISTORY_MACRO),$(XCHECK_SRAM_DIR)/$(macro).v)
XCHECK_BENCH := tb/sg13g2_slgcp_1.sv tb/xcheck_tb.sv

# The failure check leaves this input at X. X on the I data reaches the
# delay line, whose gap code is in-band, so sample_out_valid turns X.
XCHECK_UNDRIVEN := sample_in_i
XCHECK_UNKNOWN_OUTPUT := sample_out_valid

.PHONY: xcheck xcheck-rejects

# The kit's SRAM models hold their behaviour under FUNCTIONAL.
define xcheck_file_list
mkdir -p $(XCHECK_BUILD)
printf '%s\n' +define+FUNCTIONAL $(XCHECK_SRAM_MODELS) $(RTL_FILES) $(XCHECK_BENCH) > $(XCHECK_FILES)
endef

# unknown outputs after reset: extra plusargs, log name
define run_xcheck
$(SIM_TOOL) sim -f $(XCHECK_FILES) --top pcu_xcheck_tb --timescale 1ns/1ps --seed $(XCHECK_SEED) \
    --threads $(THREADS) $(1) > $(LOGS)/$(2).log 2>&1
endef

xcheck: $(XCHECK_SRAM_MODELS) $(RTL_FILES) $(XCHECK_BENCH) | $(LOGS)
	$(xcheck_file_list)
	$(call run_xcheck,,xcheck) || { tail -20 $(LOGS)/xcheck.log; exit 1; }
	@grep -q '^xcheck: PASS' $(LOGS)/xcheck.log || { tail -20 $(LOGS)/xcheck.log; exit 1; }
	@grep '^xcheck:' $(LOGS)/xcheck.log

# The check must fail, and name the output, when one input is left undriven.
xcheck-rejects: $(XCHECK_SRAM_MODELS) $(RTL_FILES) $(XCHECK_BENCH) | $(LOGS)
	$(xcheck_file_list)
	! $(call run_xcheck,+undriven=$(XCHECK_UNDRIVEN),xcheck_rejects)
	grep -q '^xcheck: FAIL (.*$(XCHECK_UNKNOWN_OUTPUT) [xz]' $(LOGS)/xcheck_rejects.log
	@grep '^xcheck:' $(LOGS)/xcheck_rejects.log
	@echo "xcheck rejected $(XCHECK_UNDRIVEN) left undriven"
