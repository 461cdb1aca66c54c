# Hand-off views of each level

HANDOFF_LEVELS = bsc_tile bsc_top
HANDOFF_DIR = build/handoff/$(LEVEL)
HANDOFF_LOGS = build/handoff_logs/$(LEVEL)
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typ fast
HANDOFF_SUMMARY = build/handoff/$(LEVEL)_timing.txt
HANDOFF_LEF_REPORT = build/handoff/$(LEVEL)_lef.txt
HANDOFF_ANTENNA_REPORT = build/handoff/$(LEVEL)_antenna.txt
HANDOFF_PORTS_REPORT = build/handoff/$(LEVEL)_ports.txt
HANDOFF_SIGNOFF = build/signoff/$(LEVEL)

# Sign-off corners and their extraction
# The hand-off SPEF is the flow's extraction with the fill grounded. The sign-off run's own extraction does
# not see the fill, so each mode and corner is also read back on it and held to the sign-off run's slack.
HANDOFF_CORNER_slow = slow_1p08V_125C
HANDOFF_CORNER_typ = typ_1p20V_25C
HANDOFF_CORNER_fast = fast_1p32V_m40C
HANDOFF_SPEF_slow = build/$(LEVEL)/final_slow.spef
HANDOFF_SPEF_typ = build/$(LEVEL)/final.spef
HANDOFF_SPEF_fast = build/$(LEVEL)/final_fast.spef
HANDOFF_UNFILLED_SPEF = $(HANDOFF_SIGNOFF)/parasitics/$(HANDOFF_CORNER_$(1)).spef

# Libraries of each corner
# The top times its tiles on the flow's tile views, as its sign-off run does. The tile's hand-off models carry
# margins for the die integrator and are not read here.
HANDOFF_TYP_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
HANDOFF_EXTRA_TYP_LIBS = $(if $(filter bsc_top,$(LEVEL)),$(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(TILE_VIEWS)/bsc_tile_typ.lib)
HANDOFF_LIBS_slow = $(SLOW_LIB) $(EXTRA_SLOW_LIBS)
HANDOFF_LIBS_typ = $(HANDOFF_TYP_LIB) $(HANDOFF_EXTRA_TYP_LIBS)
HANDOFF_LIBS_fast = $(FAST_LIB) $(EXTRA_FAST_LIBS)
HANDOFF_CELL_LIB_slow = $(SLOW_LIB)
HANDOFF_CELL_LIB_typ = $(HANDOFF_TYP_LIB)
HANDOFF_CELL_LIB_fast = $(FAST_LIB)
HANDOFF_TILE_DIR = build/handoff/bsc_tile
HANDOFF_TILE_SUMMARY = build/handoff/bsc_tile_timing.txt
HANDOFF_TILE_LOGS = build/handoff_logs/bsc_tile

# Timing models before their margins, of each mode and of both modes in one
# The top's flow times its tiles on the functional ones (flow/bsc_top.mk), so their name stays as it was.
HANDOFF_UNMARGINED_func = $(HANDOFF_LOGS)/$(TOP)_$(1)_unmargined.lib
HANDOFF_UNMARGINED_shift = $(HANDOFF_LOGS)/$(TOP)_$(1)_shift_unmargined.lib
HANDOFF_UNMARGINED = $(HANDOFF_LOGS)/$(TOP)_$(1)_modes_unmargined.lib

# Largest difference in ns between the two modes' arcs of a pin that share one table
# A pin whose arcs differ more gets an arc for each mode. In test mode the reset pins clear every flip-flop
# through the synchronizer bypass, so their arcs lie 0.3 to 1.6 ns apart.
HANDOFF_MODE_TOLERANCE = 0.002

# Port margins of the models, in ns
# Every port is left HANDOFF_GUARD pessimistic against the netlist, and the check allows no optimism and up to
# HANDOFF_PESSIMISM of pessimism.
HANDOFF_GUARD = 0.002
HANDOFF_PESSIMISM = 0.10

# Largest difference of a read-back slack from the sign-off run's, in ns
# Both levels read back on the very files and views that their sign-off runs timed.
HANDOFF_TOLERANCE = 0.001

# Inputs of the views
HANDOFF_INPUTS = $(foreach suffix,odb v def,build/$(LEVEL)/final.$(suffix)) build/$(LEVEL)/final.gds \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SPEF_$(corner))) \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(LEVEL)/$(mode).sdc)

# Run one session with its log, and fail on an error or a time-out: $(call handoff_run,log,command)
HANDOFF_TIMEOUT = 900
handoff_run = timeout $(HANDOFF_TIMEOUT) $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 \
  || { tail -20 $(HANDOFF_LOGS)/$(1).log; echo "handoff: $(LEVEL) $(1) failed or timed out; log in $(HANDOFF_LOGS)/$(1).log"; exit 1; }
handoff_openroad = $(call handoff_run,$(1),$(OPENROAD) -no_init -no_splash -exit $(2))

.PHONY: handoff level-handoff level-handoff-timing level-handoff-margins level-handoff-lef level-handoff-antenna \
  $(foreach level,$(HANDOFF_LEVELS),$(level)-handoff $(level)-handoff-timing $(level)-handoff-margins)

handoff:
	@start=$$SECONDS; \
	for level in $(HANDOFF_LEVELS); do \
	  $(MAKE) --no-print-directory level-handoff LEVEL=$$level || exit 1; \
	done; \
	echo "== handoff of $(HANDOFF_LEVELS) done in $$((SECONDS - start)) s"

$(foreach level,$(HANDOFF_LEVELS),$(level)-handoff): %-handoff:
	$(MAKE) --no-print-directory level-handoff LEVEL=$*

$(foreach level,$(HANDOFF_LEVELS),$(level)-handoff-timing): %-handoff-timing:
	$(MAKE) --no-print-directory level-handoff-timing LEVEL=$*

$(foreach level,$(HANDOFF_LEVELS),$(level)-handoff-margins): %-handoff-margins:
	$(MAKE) --no-print-directory level-handoff-margins LEVEL=$*

# Write every view, each in a session of its own, then margin the models and check the views
level-handoff:
	@test -n "$(filter $(LEVEL),$(HANDOFF_LEVELS))" || { echo "handoff: unknown level $(LEVEL)"; exit 1; }
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	  test -f $$file || { echo "handoff: $$file is missing (make $(LEVEL)-finish and $(LEVEL)-fill build it)"; missing=1; }; \
	done; test $$missing = 0
ifeq ($(LEVEL),bsc_top)
	@if ! grep -qx 'result: PASS' $(HANDOFF_TILE_SUMMARY) 2>/dev/null || [ $(TILE_DB) -nt $(HANDOFF_TILE_SUMMARY) ]; then \
	  echo "handoff: the tile's views are missing or older than $(TILE_DB); building them first"; \
	  $(MAKE) --no-print-directory level-handoff LEVEL=bsc_tile; \
	fi
endif
	@start=$$SECONDS; \
	rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS) $(HANDOFF_SUMMARY) $(HANDOFF_LEF_REPORT) $(HANDOFF_PORTS_REPORT); \
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS); \
	cp build/$(LEVEL)/final.gds $(HANDOFF_DIR)/$(TOP).gds; \
	cp build/$(LEVEL)/final.v $(HANDOFF_DIR)/$(TOP).v; \
	cp build/$(LEVEL)/final.def $(HANDOFF_DIR)/$(TOP).def; \
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_SPEF_$(corner)) $(HANDOFF_DIR)/$(TOP)_$(corner).spef;) \
	echo "== $(LEVEL) handoff: abstract"; \
	VIEW=lef OUT=$(HANDOFF_ABSTRACT) $(call handoff_openroad,lef,flow/common/views.tcl); \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	  echo "== $(LEVEL) handoff: $(corner) timing model, $(mode) mode"; \
	  VIEW=$(corner) OUT=$(call HANDOFF_UNMARGINED_$(mode),$(corner)) LIBERTY="$(HANDOFF_LIBS_$(corner))" \
	    SPEF=$(HANDOFF_SPEF_$(corner)) MODE_SDC=constraints/$(LEVEL)/$(mode).sdc \
	    $(call handoff_openroad,lib_$(mode)_$(corner),flow/common/views.tcl);)) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	  echo "== $(LEVEL) handoff: $(mode) constraints at the $(corner) corner"; \
	  MODE=$(mode) CORNER=$(corner) CORNER_NAME=$(HANDOFF_CORNER_$(corner)) LIBERTY="$(HANDOFF_LIBS_$(corner))" \
	    SPEF=$(HANDOFF_SPEF_$(corner)) MODE_SDC=constraints/$(LEVEL)/$(mode).sdc \
	    OUT=$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).sdc EFFECTIVE=$(HANDOFF_LOGS)/effective_$(mode)_$(corner).sdc \
	    $(call handoff_openroad,sdc_$(mode)_$(corner),flow/common/handoff_sdc.tcl);)) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	  echo "== $(LEVEL) handoff: $(mode) constraints at the $(corner) corner, without the fill"; \
	  MODE=$(mode) CORNER=$(corner) CORNER_NAME=$(HANDOFF_CORNER_$(corner)) LIBERTY="$(HANDOFF_LIBS_$(corner))" \
	    SPEF=$(call HANDOFF_UNFILLED_SPEF,$(corner)) MODE_SDC=constraints/$(LEVEL)/$(mode).sdc \
	    OUT=$(HANDOFF_LOGS)/unfilled_$(mode)_$(corner).sdc EFFECTIVE=$(HANDOFF_LOGS)/unfilled_effective_$(mode)_$(corner).sdc \
	    $(call handoff_openroad,unfilled_sdc_$(mode)_$(corner),flow/common/handoff_sdc.tcl);)) \
	echo "== $(LEVEL) views written in $$((SECONDS - start)) s"
	@$(MAKE) --no-print-directory level-handoff-margins
	@$(MAKE) --no-print-directory level-handoff-antenna
	@$(MAKE) --no-print-directory level-handoff-lef
	@$(MAKE) --no-print-directory level-handoff-timing
	@ls -l $(HANDOFF_DIR)

# Antenna areas of the abstract's signal pins
# The cell figures come from the kit's own abstracts on disk, never from the database's masters, because the
# top's flow may read a copy of the SRAM abstract with its antenna figures changed for the flow's own repair.
# At the top, a net that enters a tile takes the tile's figures from the tile's hand-off abstract.
HANDOFF_ABSTRACT = $(HANDOFF_LOGS)/$(TOP)_abstract.lef
HANDOFF_CELL_LEFS = $(SC_LEF) $(if $(filter bsc_top,$(LEVEL)),$(SRAM_LEF))
HANDOFF_BLOCK_LEFS = $(if $(filter bsc_top,$(LEVEL)),$(HANDOFF_TILE_DIR)/bsc_tile.lef)

level-handoff-antenna:
	@echo "== $(LEVEL) handoff: antenna areas"
	@rm -f $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_ANTENNA_REPORT)
	@mkdir -p $(HANDOFF_LOGS)
	@start=$$SECONDS; \
	$(call handoff_openroad,antenna,-python scripts/handoff_antenna.py --database build/$(LEVEL)/final.odb \
	  --abstract $(HANDOFF_ABSTRACT) --out $(HANDOFF_DIR)/$(TOP).lef --report $(HANDOFF_ANTENNA_REPORT) \
	  $(foreach lef,$(HANDOFF_CELL_LEFS),--cell-lef $(lef)) $(foreach lef,$(HANDOFF_BLOCK_LEFS),--block-lef $(lef))); \
	echo "   $$(grep -h 'antenna areas on' $(HANDOFF_LOGS)/antenna.log) in $$((SECONDS - start)) s"

# Layers and edges of the abstract's pins and obstructions, the layout's metal that they cover, and the antenna
# areas of every signal pin as OpenROAD reads them back after the technology LEF
level-handoff-lef:
	@echo "== $(LEVEL) handoff: abstract against the layout"
	@rm -f $(HANDOFF_LEF_REPORT)
	@mkdir -p $(HANDOFF_LOGS)
	@TECH_LEF=$(TECH_LEF) ABSTRACT=$(HANDOFF_DIR)/$(TOP).lef OUT=$(HANDOFF_LOGS)/$(TOP)_readback.lef \
	  $(call handoff_openroad,lef_read,scripts/handoff_lef_read.tcl)
	@$(call handoff_run,lef_check,$(KLAYOUT) -b -rd level=$(LEVEL) -rd lef=$(HANDOFF_DIR)/$(TOP).lef \
	  -rd layout_def=$(HANDOFF_DIR)/$(TOP).def -rd gds=$(HANDOFF_DIR)/$(TOP).gds -rd report=$(HANDOFF_LEF_REPORT) \
	  -rd readback=$(HANDOFF_LOGS)/$(TOP)_readback.lef -rd readback_log=$(HANDOFF_LOGS)/lef_read.log \
	  -r scripts/handoff_lef.py)
	@cat $(HANDOFF_LEF_REPORT)

# Join the models of both modes, then margin them from their ports' slacks beside the netlist's in each mode
level-handoff-margins:
	@echo "== $(LEVEL) handoff: timing model margins"
	@mkdir -p $(HANDOFF_LOGS)
	@rm -f $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
	@$(foreach corner,$(HANDOFF_CORNERS), \
	  echo "   both modes in one model, $(corner) corner"; \
	  $(PYTHON) scripts/handoff_modes.py --label "$(TOP) $(corner)" \
	    $(foreach mode,$(HANDOFF_MODES),--model $(mode)=$(call HANDOFF_UNMARGINED_$(mode),$(corner)) \
	      --sdc $(mode)=$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).sdc) \
	    --tolerance $(HANDOFF_MODE_TOLERANCE) --out $(call HANDOFF_UNMARGINED,$(corner)) || exit 1; \
	  $(foreach mode,$(HANDOFF_MODES), \
	    echo "   netlist, $(mode) mode, $(corner) corner"; \
	    LABEL="$(LEVEL) $(mode) $(corner)" THREADS=$(THREADS) TOP=$(TOP) LIBERTY="$(HANDOFF_LIBS_$(corner))" \
	      NETLIST=$(HANDOFF_DIR)/$(TOP).v SPEF=$(HANDOFF_DIR)/$(TOP)_$(corner).spef \
	      SDC=$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).sdc RESULT=$(HANDOFF_LOGS)/margins_timing_$(mode)_$(corner).txt \
	      PORTS=$(HANDOFF_LOGS)/margins_netlist_$(mode)_$(corner).txt \
	      $(call handoff_run,margins_netlist_$(mode)_$(corner),$(STA) -no_init -no_splash -exit scripts/handoff_timing.tcl); \
	    echo "   unmargined model, $(mode) mode, $(corner) corner"; \
	    LABEL="$(LEVEL) $(mode) $(corner) unmargined" THREADS=$(THREADS) TOP=$(TOP) LIBERTY=$(HANDOFF_CELL_LIB_$(corner)) \
	      MODEL=$(call HANDOFF_UNMARGINED,$(corner)) NETLIST=$(HANDOFF_DIR)/$(TOP).v \
	      SDC=$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).sdc PORTS=$(HANDOFF_LOGS)/margins_model_$(mode)_$(corner).txt \
	      $(call handoff_run,margins_model_$(mode)_$(corner),$(STA) -no_init -no_splash -exit scripts/handoff_model.tcl);) \
	  $(PYTHON) scripts/handoff_margins.py --label "$(TOP) $(corner) ($(HANDOFF_CORNER_$(corner)))" \
	    --model $(call HANDOFF_UNMARGINED,$(corner)) \
	    $(foreach mode,$(HANDOFF_MODES),--netlist-ports $(mode)=$(HANDOFF_LOGS)/margins_netlist_$(mode)_$(corner).txt \
	      --model-ports $(mode)=$(HANDOFF_LOGS)/margins_model_$(mode)_$(corner).txt \
	      --sdc $(mode)=$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).sdc) \
	    --guard $(HANDOFF_GUARD) --pessimism $(HANDOFF_PESSIMISM) --out $(HANDOFF_DIR)/$(TOP)_$(corner).lib || exit 1;)

# Read back each mode and corner on the hand-off files alone, and on the sign-off run's extraction beside the
# sign-off run, then hold each timing model to the netlist port by port in every mode
level-handoff-timing:
	@echo "== $(LEVEL) handoff: timing read back"
	@rm -f $(HANDOFF_SUMMARY) $(HANDOFF_PORTS_REPORT)
	@mkdir -p $(HANDOFF_LOGS)
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	  echo "   $(mode) mode, $(corner) corner"; \
	  LABEL="$(LEVEL) $(mode) $(corner)" THREADS=$(THREADS) TOP=$(TOP) LIBERTY="$(HANDOFF_LIBS_$(corner))" \
	    NETLIST=$(HANDOFF_DIR)/$(TOP).v SPEF=$(HANDOFF_DIR)/$(TOP)_$(corner).spef SDC=$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).sdc \
	    RESULT=$(HANDOFF_LOGS)/timing_$(mode)_$(corner).txt PORTS=$(HANDOFF_LOGS)/ports_netlist_$(mode)_$(corner).txt \
	    $(call handoff_run,timing_$(mode)_$(corner),$(STA) -no_init -no_splash -exit scripts/handoff_timing.tcl);))
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	  echo "   $(mode) mode, $(corner) corner, without the fill"; \
	  LABEL="$(LEVEL) $(mode) $(corner) unfilled" THREADS=$(THREADS) TOP=$(TOP) LIBERTY="$(HANDOFF_LIBS_$(corner))" \
	    NETLIST=$(HANDOFF_DIR)/$(TOP).v SPEF=$(call HANDOFF_UNFILLED_SPEF,$(corner)) \
	    SDC=$(HANDOFF_LOGS)/unfilled_$(mode)_$(corner).sdc RESULT=$(HANDOFF_LOGS)/unfilled_$(mode)_$(corner).txt \
	    $(call handoff_run,unfilled_$(mode)_$(corner),$(STA) -no_init -no_splash -exit scripts/handoff_timing.tcl);))
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	  echo "   timing model, $(mode) mode, $(corner) corner"; \
	  LABEL="$(LEVEL) $(mode) $(corner)" THREADS=$(THREADS) TOP=$(TOP) LIBERTY=$(HANDOFF_CELL_LIB_$(corner)) \
	    MODEL=$(HANDOFF_DIR)/$(TOP)_$(corner).lib NETLIST=$(HANDOFF_DIR)/$(TOP).v SDC=$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).sdc \
	    PORTS=$(HANDOFF_LOGS)/ports_model_$(mode)_$(corner).txt \
	    $(call handoff_run,model_$(mode)_$(corner),$(STA) -no_init -no_splash -exit scripts/handoff_model.tcl);))
	$(PYTHON) scripts/handoff_summary.py --level $(LEVEL) --report $(HANDOFF_SIGNOFF)/report.json \
	  --results $(HANDOFF_LOGS) --modes "$(HANDOFF_MODES)" \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner)=$(HANDOFF_CORNER_$(corner))) \
	  --layout build/$(LEVEL)/final.gds=$(HANDOFF_DIR)/$(TOP).gds \
	  $(foreach corner,$(HANDOFF_CORNERS),--spef $(HANDOFF_DIR)/$(TOP)_$(corner).spef=$(HANDOFF_SIGNOFF)/parasitics/$(HANDOFF_CORNER_$(corner)).spef) \
	  $(foreach mode,$(HANDOFF_MODES),--constraints constraints/$(LEVEL)/$(mode).sdc \
	    $(foreach corner,$(HANDOFF_CORNERS),--effective $(HANDOFF_LOGS)/unfilled_effective_$(mode)_$(corner).sdc=$(HANDOFF_SIGNOFF)/timing/$(mode)/$(HANDOFF_CORNER_$(corner))/effective.sdc)) \
	  --tolerance $(HANDOFF_TOLERANCE) --pessimism $(HANDOFF_PESSIMISM) \
	  $(if $(filter bsc_top,$(LEVEL)),$(foreach corner,$(HANDOFF_CORNERS),--tile-model $(TILE_VIEWS)/bsc_tile_$(corner).lib=$(HANDOFF_TILE_LOGS)/bsc_tile_$(corner)_unmargined.lib)) \
	  --top $(TOP) --out $(HANDOFF_SUMMARY) --ports-out $(HANDOFF_PORTS_REPORT)
