# checks that CI runs, and the whole sign-off run

SIGNOFF_CONFIG := signoff/pcu.toml
SIGNOFF_OUT := build/signoff

.PHONY: test test-model test-function test-flow feed-points signoff

test: test-model test-function test-flow

# A check that fails is allowed only while signoff/pending lists it under its own key.
test-model:
	python3 model/test_model.py
	python3 model/requirement_eight.py || grep -q '^requirement-eight-per-channel ' signoff/pending
	python3 model/residual_resolved.py
	python3 model/residual_resolved.py --without-check
	python3 model/residual_crowds.py --cases

test-function: xcheck xcheck-rejects
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

test-flow: place check-floorplan check-floorplan-rejects scan-shift scan-shift-rejects equiv-synth equiv-place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def --out $(SIGNOFF_OUT)/early
	$(MAKE) final records slow-corner fast-corner
	$(MAKE) check-layers check-layers-rejects
	$(MAKE) scan-shift SCAN_NETLIST=$(BUILD)/final.v
	$(MAKE) equiv-final
	python3 scripts/check_routed.py $(REPORTS) $(LOGS) signoff/pending eco

# the whole build to GDS, the project's own checks on the final views, the sign-off run, then the
# hand-off views and their checks
# (SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv)
SIGNOFF_FLAGS ?=

signoff: final final-picture records slow-corner fast-corner
	python3 scripts/check_routed.py $(REPORTS) $(LOGS) signoff/pending eco
	$(MAKE) scan-shift scan-shift-rejects SCAN_NETLIST=$(BUILD)/final.v
	$(MAKE) equiv-final xcheck
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/pcu
	$(MAKE) views check-views check-views-rejects

# feed points of the IR-drop check, where the chip's TopMetal2 straps cross the block's pins
feed-points: $(BUILD)/final.def
	python3 scripts/feed_points.py $(BUILD)/final.def signoff/pcu.power.toml
