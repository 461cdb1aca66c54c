# Tile timing under the top's metal

# Inputs
TILE_UNDER_TOP_INSTANCE ?= u_tile0
TILE_UNDER_TOP_TILE_ODB ?= build/bsc_tile/final.odb
TILE_UNDER_TOP_TILE_GDS ?= build/bsc_tile/final.gds
TILE_UNDER_TOP_TOP_GDS ?= build/bsc_top/final.gds
TILE_UNDER_TOP_TOP_DEF ?= build/bsc_top/final.def
TILE_UNDER_TOP_SIGNOFF ?= build/signoff/bsc_tile
TILE_UNDER_TOP_SDC = constraints/bsc_tile/func.sdc
TILE_UNDER_TOP_DIR = build/tile_under_top/$(TILE_UNDER_TOP_INSTANCE)

# Bounds
# A port path may lose a tenth of the margin, any other path the whole margin. The margin of each check and
# corner is the tile's worst slack with its own fill, unless given here in ns.
TILE_UNDER_TOP_PORT_SHARE ?= 0.1
TILE_UNDER_TOP_SETUP_MARGIN ?=
TILE_UNDER_TOP_HOLD_MARGIN ?=

# Corners, named as the sign-off names them
TILE_UNDER_TOP_CORNERS = slow fast
TILE_UNDER_TOP_LIB_slow = $(SLOW_LIB)
TILE_UNDER_TOP_LIB_fast = $(FAST_LIB)
TILE_UNDER_TOP_FACTS = $(foreach corner,$(TILE_UNDER_TOP_CORNERS),\
  $(TILE_UNDER_TOP_SIGNOFF)/timing/func/$(HANDOFF_CORNER_$(corner))/sta.tsv)
TILE_UNDER_TOP_INPUTS = $(TILE_UNDER_TOP_TILE_ODB) $(TILE_UNDER_TOP_TILE_GDS) $(TILE_UNDER_TOP_TOP_GDS) \
  $(TILE_UNDER_TOP_TOP_DEF) $(TILE_UNDER_TOP_SDC) $(TILE_UNDER_TOP_FACTS)

# Run a step, keeping its log and showing its end on a failure
tile_under_top_run = $(1) > $(TILE_UNDER_TOP_DIR)/$(2).log 2>&1 || { tail -20 $(TILE_UNDER_TOP_DIR)/$(2).log; exit 1; }

# Three cases of the tile are extracted and timed: bare, which must give its sign-off figures, with its own fill,
# and with its fill and the top's metal over the instance. Every shape added is grounded.
.PHONY: tile-under-top
tile-under-top:
	@for input in $(TILE_UNDER_TOP_INPUTS); do \
	  test -f $$input || { echo "tile-under-top: $$input is missing"; exit 1; }; \
	done
	@rm -rf $(TILE_UNDER_TOP_DIR)
	@mkdir -p $(TILE_UNDER_TOP_DIR)
	@{ echo "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' (modified)')"; \
	  echo "instance $(TILE_UNDER_TOP_INSTANCE)"; md5sum $(TILE_UNDER_TOP_INPUTS); } > $(TILE_UNDER_TOP_DIR)/inputs.txt
	@cp $(TILE_UNDER_TOP_TILE_ODB) $(TILE_UNDER_TOP_DIR)/bare.odb

	@echo "== tile-under-top: shapes of $(TILE_UNDER_TOP_TOP_GDS) over $(TILE_UNDER_TOP_INSTANCE)"
	@$(call tile_under_top_run,$(KLAYOUT) -b -r scripts/tile_under_top.py -rd step=shapes \
	  -rd top_gds=$(TILE_UNDER_TOP_TOP_GDS) -rd top_def=$(TILE_UNDER_TOP_TOP_DEF) -rd top_cell=bsc_top \
	  -rd tile_gds=$(TILE_UNDER_TOP_TILE_GDS) -rd tile_cell=bsc_tile -rd instance=$(TILE_UNDER_TOP_INSTANCE) \
	  -rd out=$(TILE_UNDER_TOP_DIR),shapes)
	@grep -v '^reading' $(TILE_UNDER_TOP_DIR)/shapes.log

	@echo "== tile-under-top: grounded nets in scratch copies of $(TILE_UNDER_TOP_TILE_ODB)"
	@$(call tile_under_top_run,TILE_UNDER_TOP_OUT=$(TILE_UNDER_TOP_DIR) TILE_ODB=$(TILE_UNDER_TOP_DIR)/bare.odb \
	  $(OPENROAD) -no_init -no_splash -exit scripts/tile_under_top_layout.tcl,layout)
	@grep -h 'rectangles from' $(TILE_UNDER_TOP_DIR)/layout.log

	@for case in bare fill over; do \
	  echo "== tile-under-top: extraction of $$case"; \
	  $(call tile_under_top_run,DATABASE=$(TILE_UNDER_TOP_DIR)/$$case.odb SPEF=$(TILE_UNDER_TOP_DIR)/$$case.spef \
	    $(OPENROAD) -no_init -no_splash -exit scripts/tile_under_top_extract.tcl,extract_$$case); \
	done

	@$(foreach corner,$(TILE_UNDER_TOP_CORNERS),for case in bare fill over; do \
	  echo "== tile-under-top: timing of $$case at $(corner)"; \
	  $(call tile_under_top_run,LIBERTY=$(TILE_UNDER_TOP_LIB_$(corner)) DATABASE=$(TILE_UNDER_TOP_DIR)/$$case.odb \
	    SPEF=$(TILE_UNDER_TOP_DIR)/$${case}_$(corner).spef MODE_SDC=$(TILE_UNDER_TOP_SDC) \
	    FACTS=$(TILE_UNDER_TOP_DIR)/$${case}_$(corner).tsv \
	    $(OPENROAD) -no_init -no_splash -exit scripts/tile_under_top_timing.tcl,timing_$${case}_$(corner)); \
	  tail -1 $(TILE_UNDER_TOP_DIR)/timing_$${case}_$(corner).log; \
	done;)

	@echo "== tile-under-top: comparison"
	@$(KLAYOUT) -b -r scripts/tile_under_top.py -rd step=compare -rd out=$(TILE_UNDER_TOP_DIR) \
	  -rd instance=$(TILE_UNDER_TOP_INSTANCE) -rd "corners=$(TILE_UNDER_TOP_CORNERS)" \
	  -rd "signoff=$(TILE_UNDER_TOP_FACTS)" -rd port_share=$(TILE_UNDER_TOP_PORT_SHARE) \
	  -rd setup_margin=$(TILE_UNDER_TOP_SETUP_MARGIN) -rd hold_margin=$(TILE_UNDER_TOP_HOLD_MARGIN)
