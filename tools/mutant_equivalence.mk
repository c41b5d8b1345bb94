# eqcheck refuses a path through a symbolic link, and build/ is one
MUTANT_DIR ?= $(shell readlink -m $(BUILD))/mutants
MUTANT_CASES := tests/cases/mutants
MUTANT_REFERENCE := $(MUTANT_DIR)/reference
MUTANT_BUDGET ?= 600
UNIT_BUDGET ?= 300

# the RTL that the patches apply to, rtl/ or a snapshot of it
MUTANT_RTL ?= rtl
MUTANT_RTL_FILES = $(patsubst rtl/%,$(MUTANT_RTL)/%,$(RTL_FILES))

# survivors of the mutant check, and one mutant that the lanes run catches
MUTANTS := lane5_clock_enable lane4_replica_valid sum_group_im_reset context_amp_reset \
    queue_pending_release pair_test_multiplying engine_spare_write
OBSERVABLE_MUTANTS := records_lane5_position

# Both designs start from the reset of both domains. Afterwards every input is free, resets
# included, but scan and test mode stay off, as in the testbench.
MUTANT_MODE ?= reset
MUTANT_RESET ?= sample_rst_n: 0, fabric_rst_n: 0
MUTANT_RESET_CYCLES ?= 4
MUTANT_HOLD ?= $(SCAN_ENABLE): 0, test_mode: 0
MUTANT_UNSET ?=

# Each mutant is also checked in the module that it changes, against the original module with
# the design's parameters. MUTANT=1 selects the changed instance where the patch adds that parameter.
UNIT.lane5_clock_enable := pcu_lane
UNIT.lane4_replica_valid := pcu_lane
UNIT.sum_group_im_reset := pcu_sum
UNIT.context_amp_reset := pcu_est_context
UNIT.queue_pending_release := pcu_est_queue
UNIT.pair_test_multiplying := pcu_pair_test
UNIT.engine_spare_write := pcu_est_engine
UNIT.records_lane5_position := pcu_records
UNIT_MUTANT.lane5_clock_enable := MUTANT=1
UNIT_MUTANT.lane4_replica_valid := MUTANT=1
UNIT_MUTANT.context_amp_reset := MUTANT=1
UNIT_MUTANT.queue_pending_release := MUTANT=1
UNIT_MUTANT.engine_spare_write := MUTANT=1
UNIT_PARAMETERS.pcu_sum := LANES=$(LANES)
UNIT_PARAMETERS.pcu_records := LANES=$(LANES)
UNIT_HOLD.pcu_lane := scan_enable: 0
UNIT_HOLD.pcu_est_context := scan_enable: 0
UNIT_HOLD.pcu_est_queue := scan_enable: 0
UNIT_HOLD.pcu_records := scan_enable: 0

.PHONY: mutants-equiv mutants-equiv-rejects mutants-reference

mutants-reference: $(MUTANT_REFERENCE)/in/reference.v

$(MUTANT_REFERENCE)/in/reference.v: $(MUTANT_RTL_FILES)
	rm -rf $(MUTANT_REFERENCE)
	mkdir -p $(MUTANT_REFERENCE)/in
	$(SYNTH_TOOL) ref --top $(DESIGN) -G LANES=$(LANES) --threads $(THREADS) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	    --findings $(MUTANT_REFERENCE)/in/reference.findings -o $@ $(MUTANT_RTL_FILES) > $(MUTANT_REFERENCE)/reference.log 2>&1

# mutated copy of the RTL: name
define mutant_source
rm -rf $(MUTANT_DIR)/$(1)/source
mkdir -p $(MUTANT_DIR)/$(1)/source/rtl
cp -R $(MUTANT_RTL)/. $(MUTANT_DIR)/$(1)/source/rtl
patch -p1 -s -d $(MUTANT_DIR)/$(1)/source < $(MUTANT_CASES)/$(1).patch
endef

# synthesis of the mutant with the flow's own script and settings: name
define mutant_synthesis
rm -rf $(MUTANT_DIR)/$(1)/check $(MUTANT_DIR)/$(1)/stages
mkdir -p $(MUTANT_DIR)/$(1)/reports $(MUTANT_DIR)/$(1)/check/in
BUILD=$(MUTANT_DIR)/$(1) REPORTS=$(MUTANT_DIR)/$(1)/reports NETLIST=$(MUTANT_DIR)/$(1)/check/in/netlist.v \
    RTL_FILES="$(addprefix $(MUTANT_DIR)/$(1)/source/,$(RTL_FILES))" \
    $(SYNTH_TOOL) --run-record $(MUTANT_DIR)/$(1)/synth.run.json tools/synth.tcl > $(MUTANT_DIR)/$(1)/synth.log 2>&1
cp -R $(MUTANT_DIR)/$(1)/stages $(MUTANT_DIR)/$(1)/check/in/stages
cp $(MUTANT_REFERENCE)/in/reference.v $(MUTANT_REFERENCE)/in/reference.v.boxes $(MUTANT_DIR)/$(1)/check/in/
endef

define mutant_job
{ echo "input_paths:"; \
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
  echo "verilog_design1_top: '$(DESIGN)'"; \
  echo "verilog_design2_top: '$(DESIGN)'"; \
  echo "liberty_files: $(call yaml_list,$(EQUIV_LIBS))"; \
  echo "mode: $(MUTANT_MODE)"; \
  $(if $(MUTANT_RESET),echo "reset: {$(MUTANT_RESET)}"; echo "reset_cycles: $(MUTANT_RESET_CYCLES)";) \
  $(if $(MUTANT_UNSET),echo "unset_registers: $(MUTANT_UNSET)";) \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: $(call yaml_list,$(EQUIV_CLOCKS))"; \
  echo "control_rule: off"; \
  echo "constants: {$(MUTANT_HOLD)}"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: $(MUTANT_BUDGET)"; \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; \
} > $(MUTANT_DIR)/$(1)/check/job.yaml
endef

# The exit code and the wall time are kept. Only 0 is a proof, 1 a difference, 2 no answer.
# name, folder
define mutant_check
cd $(MUTANT_DIR)/$(1)/$(2) && { start=$$(date +%s); $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
    echo $$? > status; echo $$(( $$(date +%s) - start )) > seconds; }
@echo "$(1) ($(2)): exit $$(cat $(MUTANT_DIR)/$(1)/$(2)/status) in $$(cat $(MUTANT_DIR)/$(1)/$(2)/seconds) s"
@grep -h 'Verdict' $(MUTANT_DIR)/$(1)/$(2)/run.log || tail -5 $(MUTANT_DIR)/$(1)/$(2)/run.log
endef

mutant-equiv-%: $(MUTANT_REFERENCE)/in/reference.v $(MUTANT_CASES)/%.patch
	$(call mutant_source,$*)
	$(call mutant_synthesis,$*)
	@$(call mutant_job,$*)
	$(call mutant_check,$*,check)

# Each survivor is checked in the whole design and in its module. The target fails unless one of
# the two proves it. The checks share each mutant's folder, so they run one at a time.
.NOTPARALLEL: mutants-equiv mutants-equiv-rejects

mutants-equiv: $(foreach name,$(MUTANTS),mutant-equiv-$(name) mutant-unit-equiv-$(name))
	@for name in $(MUTANTS); do \
	    echo "$$name $$(cat $(MUTANT_DIR)/$$name/check/status) $$(cat $(MUTANT_DIR)/$$name/check/seconds)" \
	        "$$(cat $(MUTANT_DIR)/$$name/unit/status) $$(cat $(MUTANT_DIR)/$$name/unit/seconds)"; \
	done | tee $(MUTANT_DIR)/survivors.txt
	@awk '$$2 != 0 && $$4 != 0 { print $$1 ": not proved"; failed = 1 } END { exit failed }' $(MUTANT_DIR)/survivors.txt

# A mutant that the lanes run catches must be answered with a difference, not a proof or no answer.
# Only its module answers within the budget.
mutants-equiv-rejects: $(foreach name,$(OBSERVABLE_MUTANTS),mutant-unit-equiv-$(name))
	@for name in $(OBSERVABLE_MUTANTS); do test "$$(cat $(MUTANT_DIR)/$$name/unit/status)" = 1 || exit 1; done
	@echo "$(EQUIV_TOOL) found a difference in $(OBSERVABLE_MUTANTS)"

# unit reference from the unmutated RTL: module
define unit_reference
rm -rf $(MUTANT_DIR)/units/$(1)
mkdir -p $(MUTANT_DIR)/units/$(1)/in
$(SYNTH_TOOL) ref --top $(1) $(addprefix -G ,$(UNIT_PARAMETERS.$(1))) --threads $(THREADS) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
    --findings $(MUTANT_DIR)/units/$(1)/in/reference.findings -o $(MUTANT_DIR)/units/$(1)/in/reference.v $(MUTANT_RTL_FILES) \
    > $(MUTANT_DIR)/units/$(1)/reference.log 2>&1
endef

# The unit is synthesized with the settings of tools/synth.tcl, less the constraints, which name
# the ports of the block.
define unit_synthesis
rm -rf $(MUTANT_DIR)/$(1)/unit
mkdir -p $(MUTANT_DIR)/$(1)/unit/in
cd $(MUTANT_DIR)/$(1) && $(SYNTH_TOOL) --run-record unit.run.json -e "set_thread_count $(THREADS)" \
    "read_lef $(realpath $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS))" \
    "read_liberty -dont_use {$(DONT_USE)} $(realpath $(SLOW_LIB))" \
    "read_liberty $(realpath $(MACRO_SLOW_LIBS))" \
    "read_rtl -top $(UNIT.$(1)) $(addprefix -parameter ,$(UNIT_PARAMETERS.$(UNIT.$(1))) $(UNIT_MUTANT.$(1))) $(addprefix source/,$(RTL_FILES))" \
    "set_design_rules -same_polarity" "set_register_policy keep" "set_keep_registers" "set_keep_hierarchy -all -across" \
    "foreach cell [get_cells -hierarchical -quiet -filter {ref_name == $(CLOCK_GATE_CELL)}] { set_dont_touch \$$cell }" \
    "synthesize -stages unit/in/stages" "write_netlist -flat -paths unit/in/netlist.v" > unit.log 2>&1
cp $(MUTANT_DIR)/units/$(UNIT.$(1))/in/reference.v $(MUTANT_DIR)/units/$(UNIT.$(1))/in/reference.v.boxes $(MUTANT_DIR)/$(1)/unit/in/
endef

define unit_job
{ echo "input_paths:"; \
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
  echo "verilog_design1_top: '$(UNIT.$(1))'"; \
  echo "verilog_design2_top: '$(UNIT.$(1))'"; \
  echo "liberty_files: $(call yaml_list,$(EQUIV_LIBS))"; \
  echo "mode: $(MUTANT_MODE)"; \
  echo "reset: {rst_n: 0}"; \
  echo "reset_cycles: $(MUTANT_RESET_CYCLES)"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk']"; \
  echo "control_rule: off"; \
  $(if $(UNIT_HOLD.$(UNIT.$(1))),echo "constants: {$(UNIT_HOLD.$(UNIT.$(1)))}";) \
  echo "hints: ['in/stages']"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: $(UNIT_BUDGET)"; \
  echo "report_json: report.json"; \
  echo "trace_vcd: difference.vcd"; \
  echo "log_file: eqcheck.log"; \
} > $(MUTANT_DIR)/$(1)/unit/job.yaml
endef

mutant-unit-equiv-%: $(MUTANT_CASES)/%.patch $(MUTANT_RTL_FILES)
	$(call unit_reference,$(UNIT.$*))
	$(call mutant_source,$*)
	$(call unit_synthesis,$*)
	@$(call unit_job,$*)
	$(call mutant_check,$*,unit)
