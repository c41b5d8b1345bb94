DESIGN := pcu
LANES ?= 7
THREADS := 4
.DEFAULT_GOAL := all

BUILD := build/$(DESIGN)
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs

# kit
# Every view comes from the flow platform's copy of the kit, which sign-off reads too. The kit's own
# technology LEF names via rules that the platform's lacks, so a DEF written with it does not load there.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
DELAY_MACRO := RM_IHPSG13_1P_256x48_c2_bm_bist
HISTORY_MACRO := RM_IHPSG13_1P_256x64_c2_bm_bist
MACRO_LEFS := $(foreach macro,$(DELAY_MACRO) $(HISTORY_MACRO),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_SLOW_LIBS := $(foreach macro,$(DELAY_MACRO) $(HISTORY_MACRO),$(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
FAST_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACRO_FAST_LIBS := $(foreach macro,$(DELAY_MACRO) $(HISTORY_MACRO),$(PLATFORM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
GDS_FILES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(DELAY_MACRO) $(HISTORY_MACRO),$(PLATFORM_DIR)/gds/$(macro).gds)
SITE := CoreSite
CLOCK_GATE_CELL := sg13g2_slgcp_1
DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_sdf* sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn*

# design
RTL_FILES := $(sort $(filter %_pkg.sv,$(wildcard rtl/*.sv))) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
SDC := constraints/$(DESIGN)_func.sdc
PIN_ORDER := flow/$(DESIGN).pins
SCAN_ENABLE := scan_enable

# floorplan
# The outline is fixed: cells and macros placed in the first full pass fill 62% of this core.
CORE_WIDTH := 2960
CORE_MARGIN := 70
MACRO_CHANNEL := 150
MACRO_HALO := 6
# the global router's gcell: 15 tracks of 0.48 um, as its congestion reports show
GCELL_SIZE := 7.2
COLUMN_CORRIDOR := 90
RECORD_DENSITY := 0.43
LANE_DENSITY := 0.65
ESTIMATOR_DENSITY := 0.68
PAIR_TEST_DENSITY := 0.70
PAIR_TEST_DEPTH := 100.8
PLACE_DENSITY := 0.62
# spare cells: lattice spacing, and the reach that the floorplan check holds every register to
SPARE_LATTICE := 120
SPARE_REACH := 150
PORT_REGION_DENSITY := 0.75
REGION_GAP := 10
# rows under each delay-line SRAM kept for its held capture and launch registers
HELD_ROWS := 12

# routing
ROUTE_THREADS := 8
ECO_SETUP_MARGIN := 0.05

# floorplan check
# The record file's fence is sized at 0.43 before timing repair, which adds about a tenth to its
# cells, so the check holds it to 0.55, still below the lanes' 0.65.
UTILIZATION_LIMIT := 0.62
RECORD_DENSITY_LIMIT := 0.55
REGION_DENSITY_LIMIT := 0.85

include tools/tools.mk
include tools/equivalence.mk
include tools/mutant_equivalence.mk
include tools/scan_shift.mk

export DESIGN LANES THREADS BUILD REPORTS PLATFORM_DIR TECH_LEF SC_LEF SLOW_LIB DELAY_MACRO HISTORY_MACRO \
    MACRO_LEFS MACRO_SLOW_LIBS FAST_LIB MACRO_FAST_LIBS SITE CLOCK_GATE_CELL DONT_USE RTL_FILES SDC PIN_ORDER SCAN_ENABLE \
    CORE_WIDTH CORE_MARGIN MACRO_CHANNEL MACRO_HALO GCELL_SIZE COLUMN_CORRIDOR RECORD_DENSITY LANE_DENSITY ESTIMATOR_DENSITY PAIR_TEST_DENSITY PAIR_TEST_DEPTH PLACE_DENSITY \
    PORT_REGION_DENSITY REGION_GAP HELD_ROWS SPARE_LATTICE SPARE_REACH \
    ROUTE_THREADS ECO_SETUP_MARGIN ECO_SPARE_REACH ECO_PATCH_MARGIN ECO_CHAIN_MARGIN ECO_CELLS UTILIZATION_LIMIT RECORD_DENSITY_LIMIT REGION_DENSITY_LIMIT

KIT_FILES := $(TECH_LEF) $(SC_LEF) $(SLOW_LIB) $(MACRO_LEFS) $(MACRO_SLOW_LIBS) $(PLATFORM_DIR)/IHP_rcx_patterns.rules
LAYOUT_FILES := flow/common.tcl flow/layer_rc.tcl $(SDC) $(KIT_FILES)
FAST_KIT_FILES := $(FAST_LIB) $(MACRO_FAST_LIBS)
FLOORPLAN_VARIABLES := $(CORE_WIDTH) $(CORE_MARGIN) $(MACRO_CHANNEL) $(MACRO_HALO) $(GCELL_SIZE) $(COLUMN_CORRIDOR) $(RECORD_DENSITY) $(LANE_DENSITY) \
    $(ESTIMATOR_DENSITY) $(PAIR_TEST_DENSITY) $(PAIR_TEST_DEPTH) $(SITE)

.PHONY: all synth floorplan place picture cts route repair final final-picture fast-corner slow-corner records layer-rc check-floorplan \
    check-floorplan-rejects check-layers check-layers-rejects clean FORCE
.DELETE_ON_ERROR:

all: place picture final final-picture

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb
picture: $(BUILD)/place.png
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
repair: $(BUILD)/eco.odb
final: $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.gds
final-picture: $(BUILD)/final.png
fast-corner: $(REPORTS)/cts_fast.txt $(REPORTS)/route_fast.txt $(REPORTS)/eco_fast.txt $(REPORTS)/eco_shift_fast.txt
slow-corner: $(REPORTS)/cts_slow.txt $(REPORTS)/route_slow.txt $(REPORTS)/eco_slow.txt $(REPORTS)/eco_shift_slow.txt

$(BUILD) $(REPORTS) $(LOGS):
	mkdir -p $@

# A stage runs when the content of its inputs changes: its .sum file is written only when the hash of
# the files and settings differs, so make's date comparison sees content alone.
define input_hash
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

$(BUILD)/synth.sum: FORCE | $(REPORTS) $(LOGS)
	$(call input_hash,$(RTL_FILES) $(SDC) tools/synth.tcl $(SLOW_LIB) $(MACRO_SLOW_LIBS) $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS),$(LANES) $(DONT_USE) $(CLOCK_GATE_CELL) $(SYNTH_VERSION))

$(BUILD)/synth.v: $(BUILD)/synth.sum
	NETLIST=$@.tmp $(run_synthesis) > $(LOGS)/synth.log 2>&1
	mv $@.tmp $@

$(BUILD)/floorplan.sum: FORCE | $(BUILD)/synth.v
	$(call input_hash,$(BUILD)/synth.v flow/floorplan.tcl $(LAYOUT_FILES),$(FLOORPLAN_VARIABLES) $(PNR_VERSION))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sum
	$(call run_layout,flow/floorplan.tcl,floorplan)

$(BUILD)/pins.sum: FORCE | $(BUILD)/floorplan.odb
	$(call input_hash,$(BUILD)/floorplan.odb flow/pins.tcl flow/regions.tcl $(PIN_ORDER) $(LAYOUT_FILES),$(MACRO_CHANNEL) $(MACRO_HALO) $(COLUMN_CORRIDOR) $(PORT_REGION_DENSITY) $(REGION_GAP) $(HELD_ROWS) $(PNR_VERSION))

$(BUILD)/pins.odb: $(BUILD)/pins.sum
	$(call run_layout,flow/pins.tcl,pins)

$(BUILD)/scan.sum: FORCE | $(BUILD)/pins.odb
	$(call input_hash,$(BUILD)/pins.odb flow/scan.tcl $(LAYOUT_FILES),$(SCAN_ENABLE) $(PNR_VERSION))

$(BUILD)/scan.odb: $(BUILD)/scan.sum
	$(call run_layout,flow/scan.tcl,scan)

$(BUILD)/pdn.sum: FORCE | $(BUILD)/scan.odb
	$(call input_hash,$(BUILD)/scan.odb flow/pdn.tcl $(LAYOUT_FILES),$(PNR_VERSION))

$(BUILD)/pdn.odb: $(BUILD)/pdn.sum
	$(call run_layout,flow/pdn.tcl,pdn)

$(BUILD)/place.sum: FORCE | $(BUILD)/pdn.odb
	$(call input_hash,$(BUILD)/pdn.odb flow/place.tcl flow/stitch.tcl flow/spares.tcl $(LAYOUT_FILES),$(PLACE_DENSITY) $(RECORD_DENSITY) $(DONT_USE) $(SPARE_LATTICE) $(HELD_ROWS) $(PNR_VERSION))

$(BUILD)/place.odb $(BUILD)/place.def $(BUILD)/place.v &: $(BUILD)/place.sum
	$(call run_layout,flow/place.tcl,place)

$(BUILD)/place.png: $(BUILD)/place.def flow/picture.tcl
	$(call run_picture,flow/picture.tcl,picture)

$(BUILD)/cts.sum: FORCE | $(BUILD)/place.odb
	$(call input_hash,$(BUILD)/place.odb flow/cts.tcl flow/fences.tcl $(LAYOUT_FILES) $(FAST_KIT_FILES),$(DONT_USE) $(SCAN_ENABLE) $(PNR_VERSION))

$(BUILD)/cts.odb: $(BUILD)/cts.sum
	$(call run_layout,flow/cts.tcl,cts)

$(BUILD)/route.sum: FORCE | $(BUILD)/cts.odb
	$(call input_hash,$(BUILD)/cts.odb flow/route.tcl flow/fences.tcl $(LAYOUT_FILES) $(FAST_KIT_FILES),$(DONT_USE) $(ROUTE_THREADS) $(PNR_VERSION))

$(BUILD)/route.odb $(BUILD)/route.def $(BUILD)/route.spef &: $(BUILD)/route.sum
	$(call run_layout,flow/route.tcl,route)

# The ECO repairs against the parasitics that sign-off extracts from the routed layout, because the
# flow's own extraction read about half their resistance (run 010).
ECO_PARASITICS := $(BUILD)/route_rc/parasitics
# the repair stage's script and the files that it reads; the ECO level names its own
REPAIR_SCRIPT ?= flow/eco.tcl
REPAIR_INPUTS ?= $(REPAIR_SCRIPT) flow/eco_reset.tcl flow/eco_skew.tcl
SLOW_RC_CORNER := slow_1p08V_125C
FAST_RC_CORNER := fast_1p32V_m40C
export ECO_PARASITICS SLOW_RC_CORNER FAST_RC_CORNER

$(ECO_PARASITICS)/$(SLOW_RC_CORNER).spef $(ECO_PARASITICS)/$(FAST_RC_CORNER).spef &: $(BUILD)/route.def
	signoff run $(SIGNOFF_CONFIG) --only parasitics -D layout=route --out $(BUILD)/route_rc > $(LOGS)/route_rc.log 2>&1

# sign-off's extraction of the final layout, for the routed checks and the views
FINAL_PARASITICS := $(BUILD)/final_rc/parasitics
TYPICAL_RC_CORNER := typ_1p20V_25C

$(FINAL_PARASITICS)/$(SLOW_RC_CORNER).spef $(FINAL_PARASITICS)/$(FAST_RC_CORNER).spef $(FINAL_PARASITICS)/$(TYPICAL_RC_CORNER).spef &: \
        $(BUILD)/final.def | $(LOGS)
	signoff run $(SIGNOFF_CONFIG) --only parasitics --out $(BUILD)/final_rc > $(LOGS)/final_rc.log 2>&1

$(BUILD)/eco.sum: FORCE | $(BUILD)/route.odb $(ECO_PARASITICS)/$(SLOW_RC_CORNER).spef
	$(call input_hash,$(BUILD)/route.odb $(ECO_PARASITICS)/$(SLOW_RC_CORNER).spef $(ECO_PARASITICS)/$(FAST_RC_CORNER).spef $(REPAIR_INPUTS) flow/fences.tcl $(LAYOUT_FILES) $(FAST_KIT_FILES),$(DONT_USE) $(ROUTE_THREADS) $(ECO_SETUP_MARGIN) $(PNR_VERSION))

$(BUILD)/eco.odb $(BUILD)/eco.spef &: $(BUILD)/eco.sum
	$(call run_layout,$(REPAIR_SCRIPT),eco)

$(BUILD)/finish.sum: FORCE | $(BUILD)/eco.odb
	$(call input_hash,$(BUILD)/eco.odb flow/finish.tcl $(LAYOUT_FILES),$(PNR_VERSION))

$(BUILD)/final.def $(BUILD)/final.v &: $(BUILD)/finish.sum
	$(call run_layout,flow/finish.tcl,finish)

# The kit's cell layouts replace the abstracts of the DEF.
$(BUILD)/final.gds: $(BUILD)/final.def flow/stream.py $(GDS_FILES)
	klayout -zz -r flow/stream.py -rd design=$(BUILD)/final.def -rd out=$@.tmp.gds \
	    -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd map=$(PLATFORM_DIR)/sg13g2.map \
	    -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" -rd gds="$(GDS_FILES)" > $(LOGS)/stream.log 2>&1
	mv $@.tmp.gds $@

$(BUILD)/final.png: $(BUILD)/final.def flow/picture_final.tcl
	$(call run_picture,flow/picture_final.tcl,picture_final)

# each corner is timed in a session of its own
$(REPORTS)/cts_%.txt: $(BUILD)/cts.odb flow/corner.tcl flow/layer_rc.tcl $(KIT_FILES) $(FAST_KIT_FILES)
	CORNER=$* STAGE=cts $(call run_layout,flow/corner.tcl,cts_$*)

$(REPORTS)/route_%.txt: $(BUILD)/route.odb $(BUILD)/route.spef flow/corner.tcl flow/layer_rc.tcl $(KIT_FILES) $(FAST_KIT_FILES)
	CORNER=$* STAGE=route $(call run_layout,flow/corner.tcl,route_$*)

# The routed design is timed on sign-off's extraction of the final layout, because the flow's own
# extraction gives short nets up to a fifth more capacitance (run 017).
$(REPORTS)/eco_slow.txt: $(BUILD)/eco.odb $(FINAL_PARASITICS)/$(SLOW_RC_CORNER).spef flow/corner.tcl flow/layer_rc.tcl $(KIT_FILES)
	SIGNOFF_SPEF=$(FINAL_PARASITICS)/$(SLOW_RC_CORNER).spef CORNER=slow STAGE=eco $(call run_layout,flow/corner.tcl,eco_slow)

$(REPORTS)/eco_fast.txt: $(BUILD)/eco.odb $(FINAL_PARASITICS)/$(FAST_RC_CORNER).spef flow/corner.tcl flow/layer_rc.tcl $(FAST_KIT_FILES)
	SIGNOFF_SPEF=$(FINAL_PARASITICS)/$(FAST_RC_CORNER).spef CORNER=fast STAGE=eco $(call run_layout,flow/corner.tcl,eco_fast)

# shift mode on sign-off's extraction, with the links that an ECO stitched into the chains
$(REPORTS)/eco_shift_slow.txt: $(BUILD)/eco.odb $(FINAL_PARASITICS)/$(SLOW_RC_CORNER).spef flow/corner.tcl flow/layer_rc.tcl $(KIT_FILES) $(SCAN_LINKS)
	SDC=constraints/$(DESIGN)_shift.sdc MODE=shift $(if $(SCAN_LINKS),SCAN_LINKS=$(SCAN_LINKS)) SIGNOFF_SPEF=$(FINAL_PARASITICS)/$(SLOW_RC_CORNER).spef \
	    CORNER=slow STAGE=eco $(call run_layout,flow/corner.tcl,eco_shift_slow)

$(REPORTS)/eco_shift_fast.txt: $(BUILD)/eco.odb $(FINAL_PARASITICS)/$(FAST_RC_CORNER).spef flow/corner.tcl flow/layer_rc.tcl $(FAST_KIT_FILES) $(SCAN_LINKS)
	SDC=constraints/$(DESIGN)_shift.sdc MODE=shift $(if $(SCAN_LINKS),SCAN_LINKS=$(SCAN_LINKS)) SIGNOFF_SPEF=$(FINAL_PARASITICS)/$(FAST_RC_CORNER).spef \
	    CORNER=fast STAGE=eco $(call run_layout,flow/corner.tcl,eco_shift_fast)

# record-file paths and congestion on the routed design
records: $(BUILD)/eco.odb $(FINAL_PARASITICS)/$(SLOW_RC_CORNER).spef $(FINAL_PARASITICS)/$(FAST_RC_CORNER).spef \
        flow/layer_rc.tcl scripts/report_records.tcl
	SLOW_SIGNOFF_SPEF=$(FINAL_PARASITICS)/$(SLOW_RC_CORNER).spef FAST_SIGNOFF_SPEF=$(FINAL_PARASITICS)/$(FAST_RC_CORNER).spef \
	    $(call run_layout,scripts/report_records.tcl,records)

# Layer and via RC fitted to sign-off's extraction of the routed layout. It runs by hand and on the
# layout that stands, because that layout was built with the values that it writes.
layer-rc:
	python3 scripts/fit_layer_rc.py --def $(BUILD)/route.def --lef $(TECH_LEF) \
	    --spef $(ECO_PARASITICS)/typ_1p20V_25C.spef \
	    --corner slow=$(ECO_PARASITICS)/$(SLOW_RC_CORNER).spef --corner fast=$(ECO_PARASITICS)/$(FAST_RC_CORNER).spef \
	    -o flow/layer_rc.tcl

# floorplan and scan targets on the placed design
# A failed utilization item alone is allowed while signoff/pending lists it.
check-floorplan: $(BUILD)/place.def
	CHECK_INPUT=$(BUILD)/place.def $(call run_layout,scripts/check_floorplan.tcl,check_floorplan) || { \
	    grep -q '^floorplan-utilization ' signoff/pending && grep -q '^1 failed$$' $(LOGS)/check_floorplan.log && \
	    test "$$(grep -c '^FAIL' $(LOGS)/check_floorplan.log)" = 1 && grep -q '^FAIL  utilization ' $(LOGS)/check_floorplan.log && \
	    echo "check_floorplan: utilization over its limit, listed in signoff/pending"; }

# The check must reject a placement with one delay-line macro turned over, one with the output stage
# moved out of its region, and one with every spare cell moved to a corner, each for that fault.
check-floorplan-rejects: $(BUILD)/place.def
	sed -E '/u_delay_line\.u_bank_0\.u_macro /s/ N ;/ FS ;/' $(BUILD)/place.def > $(BUILD)/rotated.def
	! CHECK_INPUT=$(BUILD)/rotated.def $(call run_layout,scripts/check_floorplan.tcl,check_floorplan_rotated)
	grep -q '^FAIL  u_delay_line.u_bank_0.u_macro orientation' $(LOGS)/check_floorplan_rotated.log
	@echo "check_floorplan rejected $(BUILD)/rotated.def"
	sed -E '/^ +- u_output\./s/\( -?[0-9]+ -?[0-9]+ \)/( 1000000 600000 )/' $(BUILD)/place.def > $(BUILD)/output_moved.def
	! CHECK_INPUT=$(BUILD)/output_moved.def $(call run_layout,scripts/check_floorplan.tcl,check_floorplan_output_moved)
	grep -q '^FAIL  region port_output holds' $(LOGS)/check_floorplan_output_moved.log
	@echo "check_floorplan rejected $(BUILD)/output_moved.def"
	sed -E '/^ +- spare_/s/\( -?[0-9]+ -?[0-9]+ \)/( 200000 200000 )/' $(BUILD)/place.def > $(BUILD)/spares_moved.def
	! CHECK_INPUT=$(BUILD)/spares_moved.def $(call run_layout,scripts/check_floorplan.tcl,check_floorplan_spares_moved)
	grep -q '^FAIL  spare group within' $(LOGS)/check_floorplan_spares_moved.log
	@echo "check_floorplan rejected $(BUILD)/spares_moved.def"

# signal routing layers on the routed layout
check-layers: $(BUILD)/route.def
	LAYER_INPUT=$(BUILD)/route.def $(call run_layout,scripts/check_layers.tcl,check_layers)

# The check must reject a copy of the routed layout with one signal wire moved up to TopMetal1, for that
# fault alone.
check-layers-rejects: $(BUILD)/route.def
	awk '/^NETS / { nets = 1 } nets && !done && /^ +NEW Metal[1-5] \( -?[0-9]+ -?[0-9]+ \) \( [-0-9*]+ [-0-9*]+ \)$$/ \
	    { sub(/NEW Metal[1-5]/, "NEW TopMetal1"); done = 1 } { print } END { exit !done }' $(BUILD)/route.def > $(BUILD)/raised.def
	! LAYER_INPUT=$(BUILD)/raised.def $(call run_layout,scripts/check_layers.tcl,check_layers_raised)
	grep -q '^FAIL  signal wires and vias on Metal5 or below (1 above, on 1 nets' $(LOGS)/check_layers_raised.log
	grep -q '^1 failed' $(LOGS)/check_layers_raised.log
	rm $(BUILD)/raised.def
	@echo "check_layers rejected a copy of $(BUILD)/route.def with one signal wire on TopMetal1"

clean:
	rm -rf $(BUILD)

include scripts/test.mk
include scripts/views.mk
include scripts/scan_shift.mk
include tools/xcheck.mk
