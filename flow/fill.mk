# Metal and Activ fill of each level

FILL_LEVELS = bsc_tile bsc_top
FILL_DIR = build/$(LEVEL)$(VARIANT_SUFFIX)
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_FILLER = $(KIT_KLAYOUT)/tech/scripts/filler.py

# Layers and macros of each level
# The tile fills the layers it routes on. The top fills its own metal up to Metal5 outside the tiles and
# SRAMs, Metal5 over them too, since neither holds metal above Metal4, and TopMetal1 with the kit's filler.
# TopMetal2 is left to the chip.
bsc_tile_FILL_METALS = Metal1 Metal2 Metal3 Metal4
bsc_top_FILL_METALS = Metal1 Metal2 Metal3 Metal4 Metal5
bsc_top_FILL_MACROS = bsc_tile RM_IHPSG13_1P_256x64_c2_bm_bist
bsc_top_FILL_KIT = TopMetal1
bsc_top_FILL_TILE = bsc_tile

# The top's Metal5 fill keeps FILL_ABOVE_SPACE off the tile's Metal4 wires that the tile's own fill keeps
# back from, and off those of the worst path through each tile port, since these lose the most to the
# grounded Metal5 fill above them (run record "Tile timing under the top's metal").
bsc_tile_FILL_PORT_PATHS = 1
bsc_top_FILL_ABOVE = build/bsc_tile/routed_fill_above.tsv
bsc_top_FILL_ABOVE_LAYER = Metal5
FILL_ABOVE_SPACE = 1.0
FILL_METALS = $($(LEVEL)_FILL_METALS)
FILL_MACROS = $($(LEVEL)_FILL_MACROS)
FILL_KIT = $($(LEVEL)_FILL_KIT)
FILL_TILE = $($(LEVEL)_FILL_TILE)
FILL_PORT_PATHS = $(or $($(LEVEL)_FILL_PORT_PATHS),0)
FILL_ABOVE = $($(LEVEL)_FILL_ABOVE)
FILL_ABOVE_LAYER = $($(LEVEL)_FILL_ABOVE_LAYER)

# Wires that the fill keeps back from, and by how much, in ns and um
# A first fill at the rules' spacing is extracted as grounded metal. The fill then keeps FILL_HELD_SPACE
# from every clock tree wire and from each wire of a path that the first fill leaves under FILL_CLEAR_SLACK
# of setup slack at the slow corner, on the wire's own layer. The tile's Metal2 and Metal3 stay within
# 1 point of their density minimum at 1 um, so the tile holds back less than the top.
bsc_tile_FILL_CLEAR_SLACK = 0.5
bsc_tile_FILL_HELD_SPACE = 1.0
bsc_top_FILL_CLEAR_SLACK = 0.4
bsc_top_FILL_HELD_SPACE = 2.0
FILL_CLEAR_SLACK = $($(LEVEL)_FILL_CLEAR_SLACK)
FILL_HELD_SPACE = $($(LEVEL)_FILL_HELD_SPACE)

# Fill on the layers above and below the worst paths' wires, kept FILL_PATHS_SPACE off them, in um
# At the top, fill beside these wires alone still left the worst path 0.07 ns short, most of it from the fill
# above and below them (run record "Fill in the timing").
bsc_top_FILL_PATHS_SPACE = 1.0
FILL_PATHS_SPACE = $($(LEVEL)_FILL_PATHS_SPACE)

.PHONY: fill density fill-check $(foreach level,$(FILL_LEVELS),$(level)-fill $(level)-density $(level)-fill-check)
$(foreach level,$(FILL_LEVELS),$(level)-fill $(level)-density):
	$(MAKE) --no-print-directory $(lastword $(subst -, ,$@)) LEVEL=$(firstword $(subst -, ,$@))

$(foreach level,$(FILL_LEVELS),$(level)-fill-check):
	$(MAKE) --no-print-directory fill-check LEVEL=$(patsubst %-fill-check,%,$@)

fill: $(FILL_DIR)/routed_fill.tsv

# Inputs of a fill list, beside the stage's database and GDS
FILL_INPUTS = $(SDC_FILES) $(RCX_RULES) $(EXTRA_SLOW_LIBS) $(EXTRA_FAST_LIBS) flow/common/libraries.tcl \
  flow/common/settings.tcl $(RC_TCL) flow/common/extract.tcl flow/common/fill.py flow/common/fill_db.tcl \
  flow/common/fill_paths.tcl flow/common/fill_held.py $(FILL_ABOVE) \
  $(if $(FILL_KIT),$(KIT_FILLER) $(KIT_KLAYOUT)/tech/macros/sg13g2_filler_TopMetal.lym)
FILL_SETTINGS = $(FILL_METALS) / $(FILL_MACROS) / $(FILL_KIT) / $(FILL_TILE) / $(FILL_CLEAR_SLACK) $(FILL_HELD_SPACE) \
  $(FILL_PATHS_SPACE) / $(FILL_PORT_PATHS) $(FILL_ABOVE_LAYER) $(FILL_ABOVE_SPACE)

$(FILL_DIR)/fill.digest: $(FILL_DIR)/routed.gds FORCE
	@test -n "$(FILL_METALS)" -a -n "$(FILL_CLEAR_SLACK)" -a -n "$(FILL_HELD_SPACE)" || { echo "fill: no fill settings for $(LEVEL)"; exit 1; }
	@$(call stamp,fill,$(FILL_SETTINGS),$(FILL_DIR)/routed.gds $(FILL_DIR)/routed.odb $(FILL_INPUTS))

$(FILL_DIR)/routed_fill.tsv: $(FILL_DIR)/fill.digest
	$(call fill_list,routed)

# Run the fill on a stage's GDS, with the options of the pass: $(call fill_pass,stage,log,options)
fill_pass = $(call TIME,$(1)_$(2)) $(KLAYOUT) -b -r flow/common/fill.py -rd step=fill -rd gds=$(FILL_DIR)/$(1).gds \
  -rd "metals=$(FILL_METALS)" -rd "macros=$(FILL_MACROS)" $(if $(FILL_TILE),-rd tile_cell=$(FILL_TILE)) \
  $(if $(FILL_KIT),-rd kit_gds=$(FILL_DIR)/$(1)_fill_kit.gds -rd "kit_layers=$(FILL_KIT)") \
  $(if $(FILL_ABOVE),-rd tile_above=$(FILL_ABOVE) -rd tile_above_layer=$(FILL_ABOVE_LAYER) -rd tile_above_space=$(FILL_ABOVE_SPACE)) $(3) \
  > $(FILL_DIR)/$(1)_$(2).log 2>&1 || { tail -20 $(FILL_DIR)/$(1)_$(2).log; exit 1; }

# Fill list of a stage's database and GDS: $(call fill_list,stage)
# The kit's filler fills only inside a seal ring, and its Activ and metal patterns leave the routed blocks
# under the density minimums, so it runs on a scratch frame of the outline for the layers in FILL_KIT alone.
define fill_list
@rm -f $(FILL_DIR)/$(1)_fill*.tsv $(FILL_DIR)/$(1)_fill_frame.gds $(FILL_DIR)/$(1)_fill_kit.gds
$(if $(FILL_KIT),$(call TIME,$(1)_fill_kit) bash -c '$(KLAYOUT) -b -r flow/common/fill.py -rd step=frame \
    -rd gds=$(FILL_DIR)/$(1).gds -rd out=$(FILL_DIR)/$(1)_fill_frame.gds \
  && PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_FILLER) \
    -rd output_file=$(FILL_DIR)/$(1)_fill_kit.gds -rd no_activ -rd no_metal $(FILL_DIR)/$(1)_fill_frame.gds' \
  > $(FILL_DIR)/$(1)_fill_kit.log 2>&1 || { tail -20 $(FILL_DIR)/$(1)_fill_kit.log; exit 1; })
$(call fill_pass,$(1),fill_stock,-rd listing=$(FILL_DIR)/$(1)_fill_stock.tsv)
@echo "== $(LEVEL) $(1) stock fill done in $$(cat $(FILL_DIR)/$(1)_fill_stock.time)"
FILL_FROM=$(1) FILL_CLEAR_SLACK=$(FILL_CLEAR_SLACK) FILL_PORT_PATHS=$(FILL_PORT_PATHS) $(call run_openroad,$(1)_fill_paths,flow/common/fill_paths.tcl)
@grep -E '^fill paths:|^worst slack' $(FILL_DIR)/$(1)_fill_paths.log
FILL_FROM=$(1) $(call run_openroad,$(1)_fill_held,-python flow/common/fill_held.py)
@grep '^fill held:' $(FILL_DIR)/$(1)_fill_held.log
$(call fill_pass,$(1),fill,-rd listing=$(FILL_DIR)/$(1)_fill.part -rd held=$(FILL_DIR)/$(1)_fill_held.tsv \
  -rd held_space=$(FILL_HELD_SPACE) $(if $(FILL_PATHS_SPACE),-rd paths=$(FILL_DIR)/$(1)_fill_paths.tsv -rd paths_space=$(FILL_PATHS_SPACE)))
@sed -n '/^layer/,/^$$/p' $(FILL_DIR)/$(1)_fill.log
@mv $(FILL_DIR)/$(1)_fill.part $(FILL_DIR)/$(1)_fill.tsv
@echo "== $(LEVEL) $(1) fill done in $$(cat $(FILL_DIR)/$(1)_fill.time)"
endef

# GDS of a stage's database, for its fill: $(call stage_gds,stage)
define stage_gds
$(OPENROAD) -no_init -no_splash -exit <(printf 'read_db %s\nwrite_def %s\n' $(FILL_DIR)/$(1).odb $(FILL_DIR)/$(1).def) \
  > $(FILL_DIR)/$(1)_def.log 2>&1 || { tail -20 $(FILL_DIR)/$(1)_def.log; exit 1; }
$(KLAYOUT) -zz -rd design_name=$(TOP) -rd in_def=$(FILL_DIR)/$(1).def -rd in_files="$(STREAM_GDS)" \
  -rd seal_file="" -rd out_file=$(FILL_DIR)/$(1).gds -rd tech_file=$(FILL_DIR)/klayout.lyt -rd layer_map="" \
  -r $(FLOW_HOME)/util/def2stream.py > $(FILL_DIR)/$(1)_gds.log 2>&1 || { tail -20 $(FILL_DIR)/$(1)_gds.log; exit 1; }
endef

# Check that the database and the GDS hold the fill of the list, and no other
# FILL_CHECK_GDS and FILL_CHECK_DATABASE can name other files, to see the check fail.
FILL_CHECK_GDS ?= $(FILL_DIR)/final.gds
FILL_CHECK_DATABASE ?= $(FILL_DIR)/final.odb
fill-check: $(FILL_DIR)/final.gds
	@rm -f $(FILL_DIR)/fill_database.tsv
	DATABASE=$(FILL_CHECK_DATABASE) OUT=$(FILL_DIR)/fill_database.tsv \
	  $(OPENROAD) -no_init -no_splash -exit scripts/fill_dump.tcl > $(FILL_DIR)/fill_dump.log 2>&1 \
	  || { tail -5 $(FILL_DIR)/fill_dump.log; echo "fill-check: FAIL"; exit 1; }
	$(KLAYOUT) -b -r scripts/fill_check.py -rd gds=$(FILL_CHECK_GDS) -rd database=$(FILL_DIR)/fill_database.tsv \
	  -rd listing=$(FILL_DIR)/routed_fill.tsv

# Density of each layer, over the block and in the kit's windows (DENSITY_GDS names another layout)
DENSITY_GDS ?= $(FILL_DIR)/final.gds
DENSITY_REPORT ?= $(FILL_DIR)/density.txt
density: $(if $(filter $(FILL_DIR)/final.gds,$(DENSITY_GDS)),$(FILL_DIR)/final.gds)
	$(call TIME,density) $(KLAYOUT) -b -r scripts/density.py -rd gds=$(DENSITY_GDS) -rd report=$(DENSITY_REPORT) \
	  > $(FILL_DIR)/density.log 2>&1 || { tail -20 $(FILL_DIR)/density.log; exit 1; }
	@cat $(DENSITY_REPORT)
