# Stages after placement

# The level's folder, spelled out because BUILD_DIR is set only after the includes
STAGE_DIR = build/$(LEVEL)$(VARIANT_SUFFIX)
CTS_TCL = $(wildcard flow/$(LEVEL)/cts.tcl)
ROUTE_TCL = $(wildcard flow/$(LEVEL)/route.tcl)
ECO_TCL = $(wildcard flow/$(LEVEL)/eco.tcl)
CLOCK_TREE_TCL = $(wildcard flow/$(LEVEL)/clock_tree.tcl)
GRT_SESSIONS = $(or $($(LEVEL)_GRT_SESSIONS),1)
ROUTE_ITERATIONS = $($(LEVEL)_ROUTE_ITERATIONS)
export ROUTE_ITERATIONS
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT ?= klayout
STREAM_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $($(LEVEL)_EXTRA_GDS)
export CTS_TCL ROUTE_TCL ECO_TCL RCX_RULES

ROUTE_STAGES := cts grt route eco trim finish final
.PHONY: $(ROUTE_STAGES)

final: $(STAGE_DIR)/final.gds

# Per-level targets
ROUTE_TARGETS := $(foreach level,$(LEVELS),$(foreach stage,$(ROUTE_STAGES),$(level)-$(stage)))
.PHONY: $(ROUTE_TARGETS)
$(ROUTE_TARGETS):
	$(MAKE) --no-print-directory $(lastword $(subst -, ,$@)) LEVEL=$(patsubst %-$(lastword $(subst -, ,$@)),%,$@)

# Clock tree, timing repair against it and legalization
cts: $(STAGE_DIR)/cts.odb

$(STAGE_DIR)/cts.digest: $(STAGE_DIR)/place.odb FORCE
	@$(call stamp,cts,$(DONT_USE),$(STAGE_DIR)/place.odb $(SDC_FILES) /opt/signoff/sdc.tcl \
	  $(EXTRA_SLOW_LIBS) $(EXTRA_FAST_LIBS) flow/common/libraries.tcl flow/common/settings.tcl $(RC_TCL) flow/common/cts.tcl \
	  flow/common/clock_arrivals.tcl flow/common/clock_build.tcl $(CTS_TCL) $(CLOCK_TREE_TCL))

$(STAGE_DIR)/cts.odb: $(STAGE_DIR)/cts.digest
	$(call run_openroad,cts,flow/common/cts.tcl)
	$(call stage_done,cts)

# Global routing, repair on its parasitics and antenna diodes
grt: $(STAGE_DIR)/grt.odb

$(STAGE_DIR)/grt.digest: $(STAGE_DIR)/cts.odb FORCE
	@$(call stamp,grt,$(DONT_USE) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(GRT_SESSIONS),$(STAGE_DIR)/cts.odb $(SDC_FILES) \
	  $(EXTRA_SLOW_LIBS) $(EXTRA_FAST_LIBS) \
	  flow/common/libraries.tcl flow/common/settings.tcl $(RC_TCL) flow/common/global_route.tcl flow/common/clock_arrivals.tcl \
	  flow/common/pick_session.tcl $(ROUTE_TCL))

# A level with several sessions routes in each and takes the best
$(STAGE_DIR)/grt.odb: $(STAGE_DIR)/grt.digest
	@for session in $$(seq 1 $(GRT_SESSIONS)); do \
	  echo "grt session $$session of $(GRT_SESSIONS)"; \
	  GRT_SESSION=$$session GRT_SESSIONS=$(GRT_SESSIONS) \
	    $(call run_openroad,grt$$(test $(GRT_SESSIONS) -eq 1 || echo _session$$session),flow/common/global_route.tcl); \
	done
	@if [ $(GRT_SESSIONS) -gt 1 ]; then \
	  $(call TIME,grt) tclsh flow/common/pick_session.tcl $(BUILD_DIR) $(GRT_SESSIONS) > $(BUILD_DIR)/grt.log 2>&1 \
	    || { cat $(BUILD_DIR)/grt.log; exit 1; }; cat $(BUILD_DIR)/grt.log; fi
	$(call stage_done,grt)

# Fill and detailed routing
route: $(STAGE_DIR)/route.odb

$(STAGE_DIR)/route.digest: $(STAGE_DIR)/grt.odb FORCE
	@$(call stamp,route,$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ROUTE_ITERATIONS),$(STAGE_DIR)/grt.odb \
	  $(EXTRA_SLOW_LIBS) $(EXTRA_FAST_LIBS) \
	  flow/common/libraries.tcl flow/common/settings.tcl $(RC_TCL) flow/common/route.tcl flow/common/antennas.tcl $(ROUTE_TCL))

$(STAGE_DIR)/route.odb: $(STAGE_DIR)/route.digest
	$(call run_openroad,route,flow/common/route.tcl)
	$(call stage_done,route)

# Repair on the extracted wires and incremental routing, for a level that has an ECO script
# A level without one goes from detailed routing straight to its final views. A level that sets
# LEVEL_CLOCK_TRIM has its clock tree trimmed on the repaired layout's extracted wires, by its ECO script's
# trim_clock_tree, in a stage of its own.
eco: $(STAGE_DIR)/eco.odb
trim: $(STAGE_DIR)/trim.odb
FINISH_FROM = $(if $(ECO_TCL),$(if $($(LEVEL)_CLOCK_TRIM),trim,eco),route)
export FINISH_FROM

# A level names further inputs of its ECO script in LEVEL_ECO_INPUTS. A level that sets LEVEL_FILL_REPAIR
# repairs on wires extracted with the fill that the stage's layout would get.
repair_fill = $(if $($(LEVEL)_FILL_REPAIR),$(call stage_gds,$(1))$(newline)$(call fill_list,$(1)))
repair_extract = $(if $($(LEVEL)_FILL_REPAIR),EXTRACT_FILL=$(1)_fill.tsv)
define newline


endef

$(STAGE_DIR)/eco.digest: $(STAGE_DIR)/route.odb $($(LEVEL)_ECO_INPUTS) $(STAGE_DIR)/klayout.lyt FORCE
	@$(call stamp,eco,$(DONT_USE) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(if $($(LEVEL)_FILL_REPAIR),$(FILL_SETTINGS)),$(STAGE_DIR)/route.odb $(SDC_FILES) \
	  $(RCX_RULES) flow/common/libraries.tcl flow/common/settings.tcl $(RC_TCL) flow/common/extract.tcl flow/common/extract_db.tcl flow/common/eco.tcl \
	  flow/common/reroute.tcl flow/common/antennas.tcl flow/common/clock_arrivals.tcl $(ECO_TCL) $(EXTRA_SLOW_LIBS) $(EXTRA_FAST_LIBS) $($(LEVEL)_ECO_INPUTS) \
	  $(if $($(LEVEL)_FILL_REPAIR),$(FILL_INPUTS) $(FILL_DIR)/klayout.lyt $(STREAM_GDS)))

$(STAGE_DIR)/eco.odb: $(STAGE_DIR)/eco.digest
	$(call repair_fill,route)
	EXTRACT_FROM=route $(call repair_extract,route) $(call run_openroad,eco_extract,flow/common/extract_db.tcl)
	ECO_STAGE=eco $(call run_openroad,eco,flow/common/eco.tcl)
	$(call stage_done,eco)

$(STAGE_DIR)/trim.digest: $(STAGE_DIR)/eco.odb $($(LEVEL)_ECO_INPUTS) $(STAGE_DIR)/klayout.lyt FORCE
	@$(call stamp,trim,$(DONT_USE) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(if $($(LEVEL)_FILL_REPAIR),$(FILL_SETTINGS)),$(STAGE_DIR)/eco.odb $(SDC_FILES) \
	  $(RCX_RULES) flow/common/libraries.tcl flow/common/settings.tcl $(RC_TCL) flow/common/extract.tcl flow/common/extract_db.tcl flow/common/eco.tcl \
	  flow/common/reroute.tcl flow/common/antennas.tcl flow/common/clock_arrivals.tcl $(ECO_TCL) $(EXTRA_SLOW_LIBS) $(EXTRA_FAST_LIBS) $($(LEVEL)_ECO_INPUTS) \
	  $(if $($(LEVEL)_FILL_REPAIR),$(FILL_INPUTS) $(FILL_DIR)/klayout.lyt $(STREAM_GDS)))

$(STAGE_DIR)/trim.odb: $(STAGE_DIR)/trim.digest
	@test -n "$(ECO_TCL)" -a -n "$($(LEVEL)_CLOCK_TRIM)" || { echo "$(LEVEL) has no clock trim stage"; exit 1; }
	$(call repair_fill,eco)
	EXTRACT_FROM=eco $(call repair_extract,eco) $(call run_openroad,trim_extract,flow/common/extract_db.tcl)
	ECO_STAGE=trim $(call run_openroad,trim,flow/common/eco.tcl)
	$(call stage_done,trim)

# Routed database and its GDS, ahead of the fill
finish: $(STAGE_DIR)/final.gds

$(STAGE_DIR)/finish.digest: $(STAGE_DIR)/$(FINISH_FROM).odb FORCE
	@$(call stamp,finish,$(FINISH_FROM),$(STAGE_DIR)/$(FINISH_FROM).odb $(STREAM_GDS) \
	  $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map flow/common/libraries.tcl flow/common/settings.tcl $(RC_TCL) \
	  flow/common/finish.tcl)

$(STAGE_DIR)/routed.odb: $(STAGE_DIR)/finish.digest
	$(call run_openroad,finish,flow/common/finish.tcl)
	$(call stage_done,finish)

# The technology file's LEF paths count from the DEF's folder, so its run-time copy lives beside the DEF
$(STAGE_DIR)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt | $(STAGE_DIR)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(SC_LEF) $(EXTRA_LEFS) --reference-dir $(@D) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map

$(STAGE_DIR)/routed.gds: $(STAGE_DIR)/routed.odb $(STAGE_DIR)/klayout.lyt
	$(call TIME,gds) $(KLAYOUT) -zz -rd design_name=$(TOP) -rd in_def=$(BUILD_DIR)/routed.def -rd in_files="$(STREAM_GDS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD_DIR)/gds.log 2>&1 || { tail -20 $(BUILD_DIR)/gds.log; exit 1; }
	@if grep -q '^\[ERROR\]' $(BUILD_DIR)/gds.log; then grep '^\[ERROR\]' $(BUILD_DIR)/gds.log | head; rm -f $@; exit 1; fi
	@grep -i 'warn' $(BUILD_DIR)/gds.log | head -5 || true
	$(call stage_done,gds)

# Final database with its fill, DEF, netlist, extracted timing and GDS
# One fill list goes into both the database and the GDS.
$(STAGE_DIR)/final.digest: $(STAGE_DIR)/routed_fill.tsv FORCE
	@$(call stamp,final,,$(STAGE_DIR)/routed.odb $(STAGE_DIR)/routed.gds $(STAGE_DIR)/routed_fill.tsv $(SDC_FILES) $(RCX_RULES) \
	  $(EXTRA_SLOW_LIBS) $(EXTRA_FAST_LIBS) flow/common/libraries.tcl flow/common/settings.tcl $(RC_TCL) \
	  flow/common/final.tcl flow/common/fill_db.tcl \
	  flow/common/extract.tcl flow/common/clock_arrivals.tcl flow/common/fill.py)

$(STAGE_DIR)/final.odb: $(STAGE_DIR)/final.digest
	$(call run_openroad,final,flow/common/final.tcl)
	$(call stage_done,final)

$(STAGE_DIR)/final.gds: $(STAGE_DIR)/final.odb
	$(call TIME,final_gds) $(KLAYOUT) -b -r flow/common/fill.py -rd step=merge -rd gds=$(BUILD_DIR)/routed.gds \
	  -rd listing=$(BUILD_DIR)/routed_fill.tsv -rd out=$@ > $(BUILD_DIR)/final_gds.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/final_gds.log; rm -f $@; exit 1; }
	$(call stage_done,final_gds)
