# Metal and active fill of each level's GDS

FILL_LEVELS = bsc_tile bsc_top
FILL_DIR = build/$(LEVEL)$(VARIANT_SUFFIX)
FILL_GDS = $(FILL_DIR)/final_filled.gds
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
bsc_top_FILL_TILE = build/bsc_tile/final_filled.gds
FILL_METALS = $($(LEVEL)_FILL_METALS)
FILL_MACROS = $($(LEVEL)_FILL_MACROS)
FILL_KIT = $($(LEVEL)_FILL_KIT)
FILL_TILE = $($(LEVEL)_FILL_TILE)

.PHONY: fill density $(foreach level,$(FILL_LEVELS),$(level)-fill $(level)-density)
$(foreach level,$(FILL_LEVELS),$(level)-fill $(level)-density):
	$(MAKE) --no-print-directory $(lastword $(subst -, ,$@)) LEVEL=$(firstword $(subst -, ,$@))

fill: $(FILL_GDS)

# The stage reads the finished GDS as it stands and never builds it, so that a fill never reruns the finish
$(FILL_DIR)/fill.digest: FORCE
	@test -n "$(FILL_METALS)" || { echo "fill: no fill settings for $(LEVEL)"; exit 1; }
	@test -f $(FILL_DIR)/final.gds || { echo "fill: $(FILL_DIR)/final.gds is missing (make $(LEVEL)-finish builds it)"; exit 1; }
ifneq ($(FILL_TILE),)
	@$(MAKE) --no-print-directory fill LEVEL=bsc_tile
endif
	@$(call stamp,fill,$(FILL_METALS) / $(FILL_MACROS) / $(FILL_KIT),$(FILL_DIR)/final.gds $(FILL_TILE) \
	  flow/common/fill.py $(if $(FILL_KIT),$(KIT_FILLER) $(KIT_KLAYOUT)/tech/macros/sg13g2_filler_TopMetal.lym))

# The kit's filler fills only inside a seal ring, and its Activ and metal patterns leave the routed blocks
# under the density minimums, so it runs on a scratch frame of the outline for the layers in FILL_KIT alone.
$(FILL_GDS): $(FILL_DIR)/fill.digest
	@rm -f $@ $(FILL_DIR)/fill_frame.gds $(FILL_DIR)/fill_kit.gds
ifneq ($(FILL_KIT),)
	$(call TIME,fill_kit) bash -c '$(KLAYOUT) -b -r flow/common/fill.py -rd step=frame -rd gds=$(FILL_DIR)/final.gds \
	    -rd out=$(FILL_DIR)/fill_frame.gds \
	  && PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_FILLER) \
	    -rd output_file=$(FILL_DIR)/fill_kit.gds -rd no_activ -rd no_metal $(FILL_DIR)/fill_frame.gds' \
	  > $(FILL_DIR)/fill_kit.log 2>&1 || { tail -20 $(FILL_DIR)/fill_kit.log; exit 1; }
	@echo "== $(LEVEL) kit filler done in $$(cat $(FILL_DIR)/fill_kit.time)"
endif
	$(call TIME,fill) $(KLAYOUT) -b -r flow/common/fill.py -rd step=merge -rd gds=$(FILL_DIR)/final.gds -rd out=$@ \
	  -rd "metals=$(FILL_METALS)" -rd "macros=$(FILL_MACROS)" \
	  $(if $(FILL_TILE),-rd tile_gds=$(FILL_TILE) -rd tile_cell=bsc_tile) \
	  $(if $(FILL_KIT),-rd kit_gds=$(FILL_DIR)/fill_kit.gds -rd "kit_layers=$(FILL_KIT)") \
	  > $(FILL_DIR)/fill.log 2>&1 || { tail -20 $(FILL_DIR)/fill.log; rm -f $@; exit 1; }
	@sed -n '/^layer/,/^$$/p' $(FILL_DIR)/fill.log
	@echo "== $(LEVEL) fill done in $$(cat $(FILL_DIR)/fill.time)"

# Density of each layer, over the block and in the kit's windows (DENSITY_GDS names another layout)
DENSITY_GDS ?= $(FILL_GDS)
DENSITY_REPORT ?= $(FILL_DIR)/density.txt
density: $(if $(filter $(FILL_GDS),$(DENSITY_GDS)),$(FILL_GDS))
	$(call TIME,density) $(KLAYOUT) -b -r scripts/density.py -rd gds=$(DENSITY_GDS) -rd report=$(DENSITY_REPORT) \
	  > $(FILL_DIR)/density.log 2>&1 || { tail -20 $(FILL_DIR)/density.log; exit 1; }
	@cat $(DENSITY_REPORT)
