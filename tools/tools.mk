SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
PICTURE_TOOL := openroad

SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null)
PNR_VERSION := $(shell $(PNR_TOOL) --version 2>/dev/null | head -1)

# The ECO level's repairs may trade more area for period than laypnr's default (PNR_AREA_PER_PERIOD,
# the environment's form of set_opt_config -area_per_period): an ECO's added area counts for
# little, and at the default the repair of the ECO's routed layout stopped 0.17 ns short, with
# its further steps judged not worth their area. At 20 the repair of the crowd check's layout took
# back every step at -2.98 ns; 30 is the top of the range that laypnr suggests. The setting counts
# as part of the tool's version in the ECO stages' inputs.
ECO_PNR_SETTINGS := PNR_AREA_PER_PERIOD=30
ifdef ECO_LEVEL
export PNR_AREA_PER_PERIOD := 30
PNR_VERSION := $(PNR_VERSION) $(ECO_PNR_SETTINGS)
endif

# synthesis, settings in the environment
define run_synthesis
$(SYNTH_TOOL) --run-record $(REPORTS)/synth.run.json tools/synth.tcl
endef

# one layout stage: script, log name
define run_layout
$(PNR_TOOL) -exit -no_splash -threads $(THREADS) -log $(LOGS)/$(2).log $(1)
endef

# one layout stage with its log elsewhere: script, log file
define run_layout_logged
$(PNR_TOOL) -exit -no_splash -threads $(THREADS) -log $(2) $(1)
endef

# pictures need the open tool, which cannot read the router's database
define run_picture
QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit -no_splash $(1) > $(LOGS)/$(2).log 2>&1
endef
