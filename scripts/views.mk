# hand-off views of the routed design, and their checks

VIEWS := $(BUILD)/views
VIEW_CHECKS := $(BUILD)/view_checks
MODEL_SDC := $(BUILD)/views_func.sdc
MODES := func shift bist
TIMING_CORNERS := slow fast
TIMER := sta
TOP_CASE := tests/cases/top
MODEL_FILES := $(filter-out %__pycache__,$(wildcard model/*))

VIEW_FILES := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_physical.v \
    $(foreach corner,$(TIMING_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) \
    $(foreach corner,slow fast typical,$(VIEWS)/$(DESIGN)_$(corner).spef) \
    $(foreach mode,$(MODES),$(foreach corner,$(TIMING_CORNERS),$(VIEWS)/$(DESIGN)_$(mode)_$(corner).sdc \
        $(VIEWS)/$(DESIGN)_$(mode)_$(corner).arrival)) \
    $(VIEWS)/$(DESIGN).pins $(addprefix $(VIEWS)/,$(MODEL_FILES))

.PHONY: views check-views check-views-rejects check-lef check-lef-rejects check-liberty check-liberty-rejects \
    check-top-timing check-top-timing-rejects

views: $(VIEW_FILES)

$(VIEWS) $(VIEWS)/model $(VIEW_CHECKS):
	mkdir -p $@

# layout views
$(VIEWS)/$(DESIGN).gds: $(BUILD)/final.gds | $(VIEWS)
	ln -f $< $@

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_physical.v &: $(BUILD)/final.def flow/views_layout.tcl | $(VIEWS) $(LOGS)
	VIEWS=$(VIEWS) $(call run_layout,flow/views_layout.tcl,views_layout)

# parasitics
$(VIEWS)/$(DESIGN)_slow.spef: $(FINAL_PARASITICS)/$(SLOW_RC_CORNER).spef | $(VIEWS)
	ln -f $< $@

$(VIEWS)/$(DESIGN)_fast.spef: $(FINAL_PARASITICS)/$(FAST_RC_CORNER).spef | $(VIEWS)
	ln -f $< $@

$(VIEWS)/$(DESIGN)_typical.spef: $(FINAL_PARASITICS)/$(TYPICAL_RC_CORNER).spef | $(VIEWS)
	ln -f $< $@

# timing models
# A driving cell on the clock pins would be counted into every arc of the models, so they are written
# from the functional constraints without the set_driving_cell lines.
$(MODEL_SDC): $(SDC)
	grep -q '^set_driving_cell' $<
	sed '/^set_driving_cell/d' $< > $@
	! grep -q 'set_driving_cell' $@

$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN)_%.spef $(MODEL_SDC) $(BUILD)/final.def flow/views_timing.tcl | $(LOGS)
	CORNER=$* VIEW=model VIEW_SDC=$(MODEL_SDC) VIEW_SPEF=$< VIEW_OUTPUT=$@ \
	    $(call run_layout,flow/views_timing.tcl,views_model_$*)

# constraints of each mode, with the port budgets' reference registers written out by name
define mode_constraints
$(VIEWS)/$(DESIGN)_$(1)_%.sdc $(VIEWS)/$(DESIGN)_$(1)_%.arrival &: constraints/$(DESIGN)_$(1).sdc $(VIEWS)/$(DESIGN)_%.spef \
        $(BUILD)/final.def flow/views_timing.tcl | $(LOGS)
	CORNER=$$* VIEW=constraints VIEW_SDC=$$< VIEW_SPEF=$(VIEWS)/$(DESIGN)_$$*.spef VIEW_OUTPUT=$(VIEWS)/$(DESIGN)_$(1)_$$*.sdc \
	    $$(call run_layout,flow/views_timing.tcl,views_$(1)_$$*)
endef
$(foreach mode,$(MODES),$(eval $(call mode_constraints,$(mode))))

# pin order and reference model, as they stand in the repository
$(VIEWS)/$(DESIGN).pins: $(PIN_ORDER) | $(VIEWS)
	cp $< $@

$(VIEWS)/model/%: model/% | $(VIEWS)/model
	cp $< $@

check-views: check-lef check-liberty check-top-timing

check-views-rejects: check-lef-rejects check-liberty-rejects check-top-timing-rejects

# abstract against the pin-order file and the netlist's ports
check-lef: $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v | $(VIEW_CHECKS) $(LOGS)
	LEF_INPUT=$(VIEWS)/$(DESIGN).lef LEF_TABLE=$(VIEW_CHECKS)/lef_pins.txt $(call run_layout,scripts/lef_pins.tcl,lef_pins)
	python3 scripts/check_lef.py $(VIEW_CHECKS)/lef_pins.txt $(PIN_ORDER) $(VIEWS)/$(DESIGN).v

# The check must reject an abstract with two south-edge pins swapped.
check-lef-rejects: $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v | $(VIEW_CHECKS) $(LOGS)
	sed -E -e 's/^(  (PIN|END) )sample_clk$$/\1swapped/' -e 's/^(  (PIN|END) )sample_in_valid$$/\1sample_clk/' \
	    -e 's/^(  (PIN|END) )swapped$$/\1sample_in_valid/' $(VIEWS)/$(DESIGN).lef > $(VIEW_CHECKS)/swapped.lef
	! cmp -s $(VIEWS)/$(DESIGN).lef $(VIEW_CHECKS)/swapped.lef
	LEF_INPUT=$(VIEW_CHECKS)/swapped.lef LEF_TABLE=$(VIEW_CHECKS)/swapped_pins.txt $(call run_layout,scripts/lef_pins.tcl,lef_pins_swapped)
	! python3 scripts/check_lef.py $(VIEW_CHECKS)/swapped_pins.txt $(PIN_ORDER) $(VIEWS)/$(DESIGN).v
	@echo "check_lef rejected $(VIEW_CHECKS)/swapped.lef"

# timing models, as the open timer reads them
LIBERTY_VIEWS := $(foreach corner,$(TIMING_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)

check-liberty: $(LIBERTY_VIEWS) $(VIEWS)/$(DESIGN).v | $(VIEW_CHECKS) $(LOGS)
	LIBERTY_FILES="$(LIBERTY_VIEWS)" ARC_TABLE=$(VIEW_CHECKS)/liberty_arcs.txt \
	    $(TIMER) -no_splash -exit scripts/liberty_arcs.tcl > $(LOGS)/liberty_arcs.log 2>&1
	python3 scripts/check_liberty.py $(VIEW_CHECKS)/liberty_arcs.txt $(VIEWS)/$(DESIGN).v $(TIMING_CORNERS)

# The check must reject a slow model whose sample_in_valid checks name the fabric clock.
check-liberty-rejects: $(LIBERTY_VIEWS) $(VIEWS)/$(DESIGN).v | $(VIEW_CHECKS) $(LOGS)
	sed '/pin("sample_in_valid")/,/pin(/s/related_pin : "sample_clk"/related_pin : "fabric_clk"/' \
	    $(VIEWS)/$(DESIGN)_slow.lib > $(VIEW_CHECKS)/$(DESIGN)_slow.lib
	! cmp -s $(VIEWS)/$(DESIGN)_slow.lib $(VIEW_CHECKS)/$(DESIGN)_slow.lib
	LIBERTY_FILES="$(VIEW_CHECKS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_fast.lib" ARC_TABLE=$(VIEW_CHECKS)/liberty_arcs_swapped.txt \
	    $(TIMER) -no_splash -exit scripts/liberty_arcs.tcl > $(LOGS)/liberty_arcs_swapped.log 2>&1
	! python3 scripts/check_liberty.py $(VIEW_CHECKS)/liberty_arcs_swapped.txt $(VIEWS)/$(DESIGN).v $(TIMING_CORNERS)
	@echo "check_liberty rejected $(VIEW_CHECKS)/$(DESIGN)_slow.lib"

# a top of the block's abstract and model, against the block itself at each corner
$(VIEW_CHECKS)/$(DESIGN)_top.v: $(VIEWS)/$(DESIGN).v scripts/top_wrapper.py | $(VIEW_CHECKS)
	python3 scripts/top_wrapper.py $< $(DESIGN) $(DESIGN)_top $@

$(VIEW_CHECKS)/block_%.slack $(VIEW_CHECKS)/block_%.credit &: $(VIEWS)/$(DESIGN)_%.spef $(BUILD)/final.def $(SDC) \
        scripts/top_timing.tcl | $(VIEW_CHECKS) $(LOGS)
	CORNER=$* TOP_SIDE=block TOP_SPEF=$< TOP_SLACKS=$(VIEW_CHECKS)/block_$*.slack \
	    $(call run_layout,scripts/top_timing.tcl,top_timing_block_$*)

# the top's port slacks: model, corner, table
define top_slacks
TOP_SIDE=top TOP_LEF=$(VIEWS)/$(DESIGN).lef TOP_MODEL=$(1) TOP_ARRIVAL=$(VIEWS)/$(DESIGN)_func_$(2).arrival \
    TOP_NETLIST=$(VIEW_CHECKS)/$(DESIGN)_top.v TOP_SDC=$(TOP_CASE)/$(DESIGN)_top.sdc TOP_SLACKS=$(3) CORNER=$(2) \
    $(call run_layout,scripts/top_timing.tcl,$(basename $(notdir $(3))))
endef

$(VIEW_CHECKS)/top_%.slack: $(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_func_%.arrival $(VIEWS)/$(DESIGN).lef \
        $(VIEW_CHECKS)/$(DESIGN)_top.v $(TOP_CASE)/$(DESIGN)_top.sdc scripts/top_timing.tcl | $(LOGS)
	$(call top_slacks,$<,$*,$@)

check-top-timing: $(foreach corner,$(TIMING_CORNERS),$(VIEW_CHECKS)/block_$(corner).slack $(VIEW_CHECKS)/block_$(corner).credit \
        $(VIEW_CHECKS)/top_$(corner).slack)
	python3 scripts/compare_slacks.py $(VIEW_CHECKS)/block_slow.slack $(VIEW_CHECKS)/top_slow.slack $(TOP_CASE)/tolerance.txt \
	    $(VIEW_CHECKS)/block_slow.credit
	python3 scripts/compare_slacks.py $(VIEW_CHECKS)/block_fast.slack $(VIEW_CHECKS)/top_fast.slack $(TOP_CASE)/tolerance.txt \
	    $(VIEW_CHECKS)/block_fast.credit

# The check must reject a top at the slow corner that reads the fast model.
check-top-timing-rejects: $(VIEW_CHECKS)/block_slow.slack $(VIEWS)/$(DESIGN)_fast.lib $(VIEWS)/$(DESIGN)_func_slow.arrival \
        $(VIEWS)/$(DESIGN).lef $(VIEW_CHECKS)/$(DESIGN)_top.v | $(LOGS)
	$(call top_slacks,$(VIEWS)/$(DESIGN)_fast.lib,slow,$(VIEW_CHECKS)/top_slow_fast_model.slack)
	! python3 scripts/compare_slacks.py $(VIEW_CHECKS)/block_slow.slack $(VIEW_CHECKS)/top_slow_fast_model.slack \
	    $(TOP_CASE)/tolerance.txt
	@echo "compare_slacks rejected the fast model at the slow corner"
