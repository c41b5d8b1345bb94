# ECO 1 on the final database of release 1.2
# The RTL and testbench changes are patches in eco/, applied to a copy. The changed RTL is
# synthesized, its new logic is brought into the base's final database, and the ECO level then takes
# the base's repair, finish, view and check stages in a make of its own, with its build folder,
# RTL and sign-off configuration.

ECO_BUILD := build/$(DESIGN)_eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CONFIG := signoff/$(DESIGN)_eco.toml
ECO_REGISTERS := eco/registers.txt
ECO_PLAN := $(ECO_BUILD)/eco_plan.tcl
ECO_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_SIGNOFF_OUT := build/signoff
# A spare gate stands in for a new one only within this reach of the new gate's place (um): a spare
# is of the weakest size, and the detour to it is wire on the path.
ECO_SPARE_REACH := 30
# setup margin of the patch stage's repair on the placement's estimate (ns)
ECO_PATCH_MARGIN := 0.8
# A chain takes new registers up to its domain's mean length plus this margin. At 25 the longest
# chain is 1,077 flip-flops against 1,034 before, and the longest new link 472 um, against 714 um
# for release 1.2's longest link. In a trial on release 1.3's places without a limit, one chain
# grew to 1,097, and with a margin of 10 new links reached 920 um.
ECO_CHAIN_MARGIN := 25

# The ECO's routed database comes from the patch stage here, so the level's own make must never
# rebuild it from the base's stages.
ECO_MAKE = $(MAKE) --no-print-directory ECO_LEVEL=1 BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" SIGNOFF_CONFIG=$(ECO_CONFIG) \
    REPAIR_SCRIPT=flow/eco_close.tcl REPAIR_INPUTS="flow/eco_close.tcl flow/eco_common.tcl" \
    ECO_CELLS=$(ECO_BUILD)/reports/eco_cells.txt \
    SCAN_CHAINS=$(ECO_BUILD)/reports/scan_chains.txt SCAN_LINKS=$(ECO_BUILD)/reports/eco_scan_links.txt -o $(ECO_BUILD)/route.odb -o $(ECO_BUILD)/route.def

.PHONY: eco eco-source eco-route eco-route-check eco-cone-check eco-cone-check-rejects eco-function eco-test eco-signoff eco-views

# The level's own make takes the base's rules alone.
ifndef ECO_LEVEL

$(ECO_BUILD) $(ECO_BUILD)/reports $(ECO_BUILD)/logs:
	mkdir -p $@

# patched copy of the RTL and the testbench
$(ECO_BUILD)/source.sum: FORCE | $(ECO_BUILD)
	$(call input_hash,$(sort $(wildcard rtl/* tb/*)) $(ECO_PATCHES),$(ECO_PATCHES))

$(ECO_SOURCE)/applied: $(ECO_BUILD)/source.sum
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -R rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 --forward --no-backup-if-mismatch -s < $$patch || exit 1; done
	touch $@

eco-source: $(ECO_SOURCE)/applied

# synthesis of the changed RTL, by the base's rule
$(ECO_BUILD)/synth.v: $(ECO_SOURCE)/applied FORCE
	$(ECO_MAKE) $@

# the changed registers' cones, as cells and connections to add to the base's final database
$(ECO_PLAN): $(ECO_BUILD)/synth.v $(BUILD)/synth.v $(BUILD)/final.v $(ECO_REGISTERS) flow/eco_cones.py | $(ECO_BUILD)/reports
	python3 flow/eco_cones.py $(BUILD)/synth.v $(ECO_BUILD)/synth.v --liberty $(SLOW_LIB) $(MACRO_SLOW_LIBS) \
	    --standing $(BUILD)/final.v --registers $(ECO_REGISTERS) --plan $@.tmp --summary $(ECO_BUILD)/reports/eco_plan.txt
	mv $@.tmp $@

$(ECO_BUILD)/patch.sum: FORCE | $(ECO_PLAN) $(BUILD)/final.def $(ECO_BUILD)/logs
	$(call input_hash,$(ECO_PLAN) $(BUILD)/finish.odb flow/eco_patch.tcl flow/eco_common.tcl flow/eco_stitch.tcl flow/fences.tcl $(LAYOUT_FILES),$(ECO_SPARE_REACH) $(ECO_PATCH_MARGIN) $(ECO_CHAIN_MARGIN) $(ROUTE_THREADS) $(PNR_VERSION) $(ECO_PNR_SETTINGS))

# The layout's extraction of the old route would be taken as current, so it goes with it.
$(ECO_BUILD)/route.odb $(ECO_BUILD)/route.def &: $(ECO_BUILD)/patch.sum
	rm -rf $(ECO_BUILD)/route_rc
	BUILD=$(ECO_BUILD) REPORTS=$(ECO_BUILD)/reports ECO_START_DB=$(BUILD)/finish.odb ECO_PLAN=$(ECO_PLAN) \
	    $(call run_layout_logged,flow/eco_patch.tcl,$(ECO_BUILD)/logs/eco_patch.log)

eco-route: $(ECO_BUILD)/route.odb

# The ECO's netlists against the resynthesized patched netlist, register by register, by random
# patterns (scripts/eco_cone_check.py), in CI on the patch stage's netlist, where the equivalence
# proof of the final netlist does not run. A try of ECO 1 that wired an enable inverted showed two
# registers different here, and the proof gave no answer on it.
ECO_CONE_CHECK = python3 scripts/eco_cone_check.py $(subst $(space),$(comma),$(strip $(SLOW_LIB) $(MACRO_SLOW_LIBS))) \
    $(ECO_BUILD)/synth.v $(1) --skip-port scan_out --patterns 256

$(ECO_BUILD)/route.v: $(ECO_BUILD)/route.odb flow/write_netlist.tcl
	NETLIST_DB=$(ECO_BUILD)/route.odb NETLIST_OUT=$@ $(call run_layout_logged,flow/write_netlist.tcl,$(ECO_BUILD)/logs/route_netlist.log)

eco-cone-check: $(ECO_BUILD)/route.v
	$(call ECO_CONE_CHECK,$(ECO_BUILD)/route.v)

# The check must find the NAND2 cells of the new logic turned into NOR2 cells. (With the first one
# alone it found no difference in 256 patterns: that cell's cone was masked.)
eco-cone-check-rejects: $(ECO_BUILD)/route.v
	python3 -c 'import re,sys; t=open(sys.argv[1]).read(); n=re.sub(r"(?m)^(\s*)sg13g2_nand2_1(\s+\S*eco1__)", r"\1sg13g2_nor2_1\2", t); assert n != t; open(sys.argv[2], "w").write(n)' \
	    $(ECO_BUILD)/route.v $(ECO_BUILD)/route_broken.v
	! $(call ECO_CONE_CHECK,$(ECO_BUILD)/route_broken.v)
	@echo "eco_cone_check rejected $(ECO_BUILD)/route_broken.v"

# a copy of the netlist with the first stitched register cut out of its chain must fail the shift
ECO_SCAN_REJECT = SCAN_BREAK_LISTED=$(ECO_BUILD)/reports/eco_scan_links.txt \
    SCAN_BROKEN_CHAIN=$$(awk -F'\t' 'NR == 2 { print $$2 }' $(ECO_BUILD)/reports/eco_scan_links.txt)

# the patch stage's routes, layers and chains, before the ECO level is extracted and timed
eco-route-check: eco-route eco-cone-check eco-cone-check-rejects
	python3 scripts/check_routed.py $(ECO_BUILD)/reports $(ECO_BUILD)/logs signoff/pending eco_patch --no-slack --key-prefix eco-
	$(ECO_MAKE) check-layers check-layers-rejects
	$(ECO_MAKE) scan-shift scan-shift-rejects SCAN_NETLIST=$(ECO_BUILD)/route.v $(ECO_SCAN_REJECT)

# the base to its final database, then the ECO to its own
eco: final
	$(MAKE) --no-print-directory eco-route
	$(ECO_MAKE) $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.png

# the patched testbench on the patched RTL
eco-function: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(ECO_SIGNOFF_OUT)/eco_function

# the ECO's routed design, timed at both corners on sign-off's extraction, with the base's checks
eco-test: eco
	$(ECO_MAKE) records $(ECO_BUILD)/reports/eco_slow.txt $(ECO_BUILD)/reports/eco_fast.txt \
	    $(ECO_BUILD)/reports/eco_shift_slow.txt $(ECO_BUILD)/reports/eco_shift_fast.txt
	python3 scripts/check_routed.py $(ECO_BUILD)/reports $(ECO_BUILD)/logs signoff/pending eco --key-prefix eco-
	$(ECO_MAKE) scan-shift scan-shift-rejects SCAN_NETLIST=$(ECO_BUILD)/final.v $(ECO_SCAN_REJECT)
	$(call ECO_CONE_CHECK,$(ECO_BUILD)/final.v)
	$(ECO_MAKE) equiv-final

eco-views:
	$(ECO_MAKE) views check-views check-views-rejects

eco-signoff: eco-test
	$(ECO_MAKE) xcheck
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT)/$(DESIGN)_eco
	$(MAKE) --no-print-directory eco-views

endif
