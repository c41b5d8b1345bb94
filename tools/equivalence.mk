EQUIV_TOOL := eqcheck

# eqcheck refuses a path through a symbolic link, and build/ is one
EQUIV_DIR := $(shell readlink -m $(BUILD))/equiv
STAGES := $(BUILD)/stages
EQUIV_LIBS = $(realpath $(SLOW_LIB) $(MACRO_SLOW_LIBS))
EQUIV_CLOCKS := sample_clk fabric_clk
EQUIV_BUDGET := 1800

# inserted scan
SCAN_OUTPUTS := scan_out
SCAN_HOLD := $(SCAN_ENABLE): 0, test_mode: 0

comma := ,
space := $(subst ,, )
yaml_list = [$(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))]

.PHONY: equiv-synth equiv-place equiv-final equiv-rejects

# reference from the RTL: folder, options
define equiv_reference
$(SYNTH_TOOL) ref --top $(DESIGN) -G LANES=$(LANES) --threads $(THREADS) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
    --findings $(1)/in/reference.findings -o $(1)/in/reference.v $(2) $(RTL_FILES) > $(1)/reference.log 2>&1
endef

# job file: folder, constants
define equiv_job
{ echo "input_paths:"; \
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
  echo "verilog_design1_top: '$(DESIGN)'"; \
  echo "verilog_design2_top: '$(DESIGN)'"; \
  echo "liberty_files: $(call yaml_list,$(EQUIV_LIBS))"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: $(call yaml_list,$(EQUIV_CLOCKS))"; \
  echo "control_rule: off"; \
  $(if $(2),echo "constants: {$(2)}";) \
  echo "hints: ['in/stages']"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: $(EQUIV_BUDGET)"; \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; \
} > $(1)/job.yaml
endef

# Inputs are copied one folder below the working folder, where eqcheck wants them. Ports that scan
# adds are taken off the reference and off the copy of the netlist.
# name, netlist, scan outputs, constants
define equiv_prepare
@test $(STAGES)/hints.lec -nt $(BUILD)/synth.sum || { echo "no stages of the last synthesis in $(STAGES)"; exit 1; }
rm -rf $(EQUIV_DIR)/$(1)
mkdir -p $(EQUIV_DIR)/$(1)/in
$(call equiv_reference,$(EQUIV_DIR)/$(1),$(foreach port,$(3),--remove-port $(port)))
cp -R $(STAGES) $(EQUIV_DIR)/$(1)/in/stages
$(if $(3),python3 tools/remove_outputs.py $(2) $(EQUIV_DIR)/$(1)/in/netlist.v $(3),cp $(2) $(EQUIV_DIR)/$(1)/in/netlist.v)
@$(call equiv_job,$(EQUIV_DIR)/$(1),$(4))
endef

# Only exit 0 is a proof. The code is kept so that a run with no answer (2) fails too.
define equiv_run
cd $(EQUIV_DIR)/$(1) && { $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; echo $$? > status; }
@grep -h 'Verdict' $(EQUIV_DIR)/$(1)/run.log || tail -5 $(EQUIV_DIR)/$(1)/run.log
endef

equiv-synth: $(BUILD)/synth.v
	$(call equiv_prepare,synth,$(BUILD)/synth.v,,)
	$(call equiv_run,synth)
	@test "$$(cat $(EQUIV_DIR)/synth/status)" = 0

equiv-place: $(BUILD)/place.v
	$(call equiv_prepare,place,$(BUILD)/place.v,$(SCAN_OUTPUTS),$(SCAN_HOLD))
	$(call equiv_run,place)
	@test "$$(cat $(EQUIV_DIR)/place/status)" = 0

equiv-final: $(BUILD)/final.v
	$(call equiv_prepare,final,$(BUILD)/final.v,$(SCAN_OUTPUTS),$(SCAN_HOLD))
	$(call equiv_run,final)
	@test "$$(cat $(EQUIV_DIR)/final/status)" = 0

# The check must find the first NAND2 of the netlist turned into a NOR2, and answer 1, not a
# refusal or no answer.
equiv-rejects: $(BUILD)/synth.v
	sed '0,/^  sg13g2_nand2_1 /s//  sg13g2_nor2_1 /' $(BUILD)/synth.v > $(BUILD)/synth_broken.v
	! cmp -s $(BUILD)/synth.v $(BUILD)/synth_broken.v
	$(call equiv_prepare,rejects,$(BUILD)/synth_broken.v,,)
	$(call equiv_run,rejects)
	@test "$$(cat $(EQUIV_DIR)/rejects/status)" = 1
	@echo "$(EQUIV_TOOL) rejected $(BUILD)/synth_broken.v"
