# Ponoka-BSC physical flow

SHELL := /bin/bash
.SHELLFLAGS := -e -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

LEVEL ?= bsc_tile
LEVELS :=
include flow/*.mk

# Stages through placement; flow/stages.mk adds cts, grt, route and finish
STAGES := synth floorplan place

# Level settings
BUILD_DIR = build/$(LEVEL)$(VARIANT_SUFFIX)
DESIGN = $($(LEVEL)_DESIGN)
TOP = $($(LEVEL)_TOP)
RTL = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN))
DEFINES = $($(LEVEL)_DEFINES) $(VARIANT_DEFINES)
BLACKBOXES = $($(LEVEL)_BLACKBOXES)
KEEP_MODULES = $($(LEVEL)_KEEP_MODULES)
SDC = $($(LEVEL)_SDC)
SDC_FILES = $(wildcard constraints/$(LEVEL)/*.sdc)
FLOORPLAN_TCL = $($(LEVEL)_FLOORPLAN_TCL)
PINS_TCL = $($(LEVEL)_PINS_TCL)
PDN_TCL = $($(LEVEL)_PDN_TCL)
PLACE_TCL = $($(LEVEL)_PLACE_TCL)
RC_TCL = $($(LEVEL)_RC_TCL)
SCAN_CHAINS = $(or $($(LEVEL)_SCAN_CHAINS),0)
SCAN_REPLACE = $(or $($(LEVEL)_SCAN_REPLACE),1)
SCAN_CHAINS_PER_CLOCK = $(or $($(LEVEL)_SCAN_CHAINS_PER_CLOCK),$(SCAN_CHAINS))
MODES = $($(LEVEL)_MODES)
PICTURE_GROUPS = $($(LEVEL)_PICTURE_GROUPS)
CORE_UTILIZATION = $($(LEVEL)_CORE_UTILIZATION)
ASPECT_RATIO = $($(LEVEL)_ASPECT_RATIO)
SYNTH_LIBS = $($(LEVEL)_SYNTH_LIBS)
EXTRA_LEFS = $($(LEVEL)_EXTRA_LEFS)
EXTRA_SLOW_LIBS = $($(LEVEL)_EXTRA_SLOW_LIBS)
EXTRA_FAST_LIBS = $($(LEVEL)_EXTRA_FAST_LIBS)
NETLIST = $(BUILD_DIR)/synth.v

export LEVEL BUILD_DIR TOP RTL DEFINES BLACKBOXES KEEP_MODULES SYNTH_LIBS SDC NETLIST
export PICTURE_GROUPS FLOORPLAN_TCL PINS_TCL PDN_TCL PLACE_TCL SCAN_CHAINS SCAN_REPLACE SCAN_CHAINS_PER_CLOCK CORE_UTILIZATION ASPECT_RATIO
export TECH_LEF SC_LEF SLOW_LIB FAST_LIB SET_RC_TCL RC_TCL EXTRA_LEFS EXTRA_SLOW_LIBS EXTRA_FAST_LIBS
export DONT_USE SYNTH_DONT_USE ABC_SCRIPT ABC_DRIVER ABC_LOAD SYNTH_BOOTH CLOCK_PERIOD_PS
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER REMOVE_ABC_BUFFERS GPL_TIMING_DRIVEN SYNC_FIRST_STAGE THREADS
export YOSYS_MAX_THREADS = $(THREADS)

# Run a stage, keeping its log, run time and peak memory
TIME = /usr/bin/time -f '%e s, %M kB' -o $(BUILD_DIR)/$(1).time
run_yosys = $(TIME) $(YOSYS) -c flow/common/$(1).tcl > $(BUILD_DIR)/$(1).log 2>&1 \
	|| { tail -20 $(BUILD_DIR)/$(1).log; exit 1; }
run_openroad = $(TIME) $(OPENROAD) -no_init -no_splash -exit $(2) > $(BUILD_DIR)/$(1).log 2>&1 \
	|| { tail -20 $(BUILD_DIR)/$(1).log; exit 1; }
stamp = flow/common/stamp.sh $(BUILD_DIR)/$(1).digest "$(2)" $(3)
stage_done = @echo "== $(LEVEL) $(1) done in $$(cat $(BUILD_DIR)/$(1).time)"

.PHONY: help all $(STAGES) picture check early clean FORCE
FORCE:

help:
	@echo "Ponoka-BSC physical flow"
	@echo
	@echo "  make STAGE [LEVEL=name]   run one level up to STAGE (default level: $(LEVEL))"
	@echo "  make name-STAGE           the same, per level, e.g. make bsc_tile-place"
	@echo
	@echo "  stages: $(STAGES) $(ROUTE_STAGES)"
	@echo "  levels: $(LEVELS)"
	@echo
	@echo "  make check LEVEL=name     hold the placed database (or DATABASE=file) to the floorplan targets"
	@echo "  make early LEVEL=name     signoff's early checks on the placed database"
	@echo "  make clean LEVEL=name     remove the level's build folder"
	@echo "  make signoff              both levels to GDS, their signoff runs and the project's own checks"
	@echo "  make name-handoff         GDS, netlist, DEF, SPEF, SDC, abstract and timing models of a level"
	@echo "  make name-fill            fill list of a level's routed GDS, in build/NAME/routed_fill.tsv"
	@echo "  make name-fill-check      the final database and GDS against the fill list"
	@echo "  make name-density         density of each layer of the final GDS, in build/NAME/density.txt"
	@echo "  make clock-power          clock network power of both levels from their sign-off runs"
	@echo "  make clock-picture        the clock nets of both levels over their floorplans, in build/NAME/clock.png"
	@echo "  make tile-under-top       timing cost of the top's metal over one tile (TILE_UNDER_TOP_INSTANCE), in build/tile_under_top"
	@echo "  LANES=1                   tile test build at one weight datapath, in build/NAME-lanes1"
	@echo
	@echo "Each stage writes build/LEVEL/STAGE.odb (synthesis: synth.v) with its log, reports and"
	@echo "STAGE.time. A stage is redone only when the content of an input or a setting changes."

# Per-level targets
LEVEL_TARGETS := $(foreach level,$(LEVELS),$(foreach stage,$(STAGES) picture check early clean,$(level)-$(stage)))
.PHONY: $(LEVEL_TARGETS)
$(LEVEL_TARGETS):
	$(MAKE) --no-print-directory $(lastword $(subst -, ,$@)) LEVEL=$(patsubst %-$(lastword $(subst -, ,$@)),%,$@)

all: place

$(BUILD_DIR):
	mkdir -p $@

# Synthesis
synth: $(NETLIST)

$(BUILD_DIR)/synth.digest: FORCE | $(BUILD_DIR)
	@$(call stamp,synth,$(TOP) $(DEFINES) $(BLACKBOXES) $(KEEP_MODULES) $(SLOW_LIB) $(SYNTH_LIBS) $(SYNTH_DONT_USE) \
	  $(ABC_SCRIPT) $(ABC_DRIVER) $(ABC_LOAD) $(SYNTH_BOOTH) $(CLOCK_PERIOD_PS),$(DESIGN) $(RTL) flow/common/synth.tcl)

$(NETLIST): $(BUILD_DIR)/synth.digest
	@test -n "$(TOP)" || { echo "unknown level $(LEVEL): no $(LEVEL)_TOP in flow/*.mk"; exit 1; }
	$(call run_yosys,synth)
	$(call stage_done,synth)

# Floorplan: outline, tracks, pins, scan flip-flops and power grid
floorplan: $(BUILD_DIR)/floorplan.odb

$(BUILD_DIR)/floorplan.digest: $(NETLIST) FORCE
	@$(call stamp,floorplan,$(TECH_LEF) $(SC_LEF) $(DONT_USE) \
	  $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(REMOVE_ABC_BUFFERS) $(SCAN_CHAINS) $(SCAN_REPLACE) $(CORE_UTILIZATION) \
	  $(ASPECT_RATIO),$(NETLIST) $(EXTRA_LEFS) $(EXTRA_SLOW_LIBS) $(EXTRA_FAST_LIBS) $(SDC_FILES) /opt/signoff/sdc.tcl flow/common/libraries.tcl \
	  flow/common/settings.tcl $(RC_TCL) flow/common/floorplan.tcl flow/common/pins.tcl $(FLOORPLAN_TCL) $(PINS_TCL) $(PDN_TCL))

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.digest
	$(call run_openroad,floorplan,flow/common/floorplan.tcl)
	$(call stage_done,floorplan)

# Placement: global placement, scan chains, repair_design and detailed placement
place: $(BUILD_DIR)/place.odb picture

$(BUILD_DIR)/place.digest: $(BUILD_DIR)/floorplan.odb FORCE
	@$(call stamp,place,$(MODES) $(DONT_USE) $(GPL_TIMING_DRIVEN) $(SCAN_CHAINS) $(SCAN_CHAINS_PER_CLOCK) $(SYNC_FIRST_STAGE),$(BUILD_DIR)/floorplan.odb $(SDC_FILES) \
	  $(EXTRA_SLOW_LIBS) $(EXTRA_FAST_LIBS) flow/common/libraries.tcl flow/common/settings.tcl $(RC_TCL) flow/common/place.tcl flow/common/mode_timing.tcl flow/common/scan_chains.tcl $(PLACE_TCL))

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.digest
	$(call run_openroad,place,flow/common/place.tcl)
	$(call stage_done,place)
	@# time each sign-off mode on its own SDC
	@for mode in $(MODES); do \
	  DATABASE=$@ MODE=$$mode MODE_SDC=constraints/$(LEVEL)/$$mode.sdc REPORT=$(BUILD_DIR)/place_$$mode.rpt \
	    $(OPENROAD) -no_init -no_splash -exit flow/common/mode_timing.tcl > $(BUILD_DIR)/place_$$mode.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/place_$$mode.log; exit 1; }; \
	  grep -A8 '^mode' $(BUILD_DIR)/place_$$mode.log | tr '\n' ' '; echo; \
	done

# Layout picture of the placed database
picture: $(BUILD_DIR)/place.png

$(BUILD_DIR)/picture.digest: $(BUILD_DIR)/place.odb FORCE
	@$(call stamp,picture,$(PICTURE_GROUPS),$(BUILD_DIR)/place.odb flow/common/picture.tcl)

$(BUILD_DIR)/place.png: $(BUILD_DIR)/picture.digest
	QT_QPA_PLATFORM=offscreen DATABASE=$(BUILD_DIR)/place.odb IMAGE=$@ \
	  $(call run_openroad,picture,-gui flow/common/picture.tcl)
	$(call stage_done,picture)

# Checks
check: $(BUILD_DIR)/place.odb
ifeq ($(LEVEL),bsc_top)
	$(MAKE) --no-print-directory top-check-floorplan LEVEL=bsc_top
else
	$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl
endif

early: $(BUILD_DIR)/place.odb
	signoff run signoff/$(LEVEL).toml --early $(BUILD_DIR)/place.odb --out $(BUILD_DIR)/early

clean:
	rm -rf $(BUILD_DIR)

# Hold the placed database, or another stage's (CHECK_STAGE=final), to its constraints, macros and supplies
# (CHECK_SDCS names other constraint files, to see the check fail on a bad one)
CHECK_SDCS ?= $(foreach mode,$(MODES),constraints/$(LEVEL)/$(mode).sdc)
CHECK_STAGE ?= place
check-stage: $(BUILD_DIR)/$(CHECK_STAGE).odb
	DATABASE=$< MODE_SDCS="$(CHECK_SDCS)" \
	  flow/common/check_stage.sh $(BUILD_DIR)/check_stage_$(CHECK_STAGE).log

# Checks of every landing, as CI runs them
.PHONY: ci
ci:
	scripts/ci.sh

# Both levels from the sources to GDS, each level's signoff run and the project's own checks
.PHONY: signoff
signoff:
	scripts/signoff.sh

# Run a Tcl script of your own in OpenROAD with the level's settings, e.g. to read its reports
.PHONY: openroad-script
openroad-script:
	$(OPENROAD) -no_init -no_splash -exit $(SCRIPT)
