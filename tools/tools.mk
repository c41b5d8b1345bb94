SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
PICTURE_TOOL := openroad

SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null)
PNR_VERSION := $(shell $(PNR_TOOL) --version 2>/dev/null | head -1)

# The ECO level's repairs may trade more area for period than laypnr's default: tools/eco_repair.tcl
# sets set_opt_config -area_per_period, and the ECO's layout scripts source it through
# ECO_REPAIR_SETTINGS. An earlier setting in the environment, PNR_AREA_PER_PERIOD, was not read by
# laypnr: a database read with it set held no such setting. The file counts as part of the tool's
# version in the ECO stages' inputs.
export ECO_REPAIR_SETTINGS := $(abspath tools/eco_repair.tcl)
ECO_PNR_SETTINGS := $(shell sha256sum tools/eco_repair.tcl | cut -c1-16)
ifdef ECO_LEVEL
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
