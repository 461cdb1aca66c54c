# Top level settings

LEVELS += bsc_top

bsc_top_DESIGN = design.json
bsc_top_TOP = bsc_top
bsc_top_SDC = constraints/bsc_top/flow.sdc
bsc_top_FLOORPLAN_TCL = flow/bsc_top/floorplan.tcl
bsc_top_PINS_TCL = flow/bsc_top/pins.tcl
bsc_top_PDN_TCL = flow/bsc_top/pdn.tcl
bsc_top_PLACE_TCL = flow/bsc_top/place.tcl
bsc_top_RC_TCL = flow/bsc_top/rc.tcl
bsc_top_BLACKBOXES = bsc_tile
bsc_top_MODES = func shift
bsc_top_PICTURE_GROUPS = {u_pointing_engine.*} {u_handover_ctrl.*} {u_core_regs.*} {u_ahb_slave.*} {u_feeder*} \
  {u_lane_ports.*}
bsc_top_GRT_SESSIONS = 3

# Trim the SRAM clocks on the repaired layout's extracted wires (flow/bsc_top/clock_tune.tcl)
bsc_top_CLOCK_TRIM = 1

# Repair and trim on wires extracted with the fill
bsc_top_FILL_REPAIR = 1

# Stop the detailed router's iterations at 30: the top's first pass reaches its last marker in about 20
# and then spins on it
bsc_top_ROUTE_ITERATIONS = 30
bsc_top_SCAN_CHAINS = 2
bsc_top_SCAN_CHAINS_PER_CLOCK = 1

# SRAM views, read where the kit keeps them
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_LEF = $(SRAM_DIR)/lef/$(SRAM).lef
SRAM_SLOW_LIB = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
SRAM_FAST_LIB = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib

# Tile views, written from the tile's finished database
# TILE_VIEWS can point at another folder that holds bsc_tile.lef, bsc_tile_{slow,fast,typ}.lib and
# bsc_tile_registers.txt.
TILE_DB = build/bsc_tile/final.odb
TILE_SPEF = build/bsc_tile/final.spef
TILE_SPEF_slow = build/bsc_tile/final_slow.spef
TILE_SPEF_typ = build/bsc_tile/final.spef
TILE_SPEF_fast = build/bsc_tile/final_fast.spef
TILE_VIEWS ?= build/bsc_top/tile
export TILE_VIEWS
TILE_LEF = $(TILE_VIEWS)/bsc_tile.lef
TILE_LIBS = $(foreach corner,slow fast typ,$(TILE_VIEWS)/bsc_tile_$(corner).lib)
TILE_TYP_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# The flow reads a copy of the SRAM's abstract whose inputs count their own metal in the antenna check
SRAM_ANTENNA_LEF = build/bsc_top/lef/$(SRAM).lef
bsc_top_EXTRA_LEFS = $(SRAM_ANTENNA_LEF) $(TILE_LEF)
bsc_top_EXTRA_SLOW_LIBS = $(SRAM_SLOW_LIB) $(TILE_VIEWS)/bsc_tile_slow.lib
bsc_top_EXTRA_FAST_LIBS = $(SRAM_FAST_LIB) $(TILE_VIEWS)/bsc_tile_fast.lib
bsc_top_SYNTH_LIBS = $(SRAM_SLOW_LIB)
bsc_top_ECO_INPUTS = flow/common/clock_build.tcl flow/bsc_top/clock_tree.tcl flow/bsc_top/clock_tune.tcl $(TILE_VIEWS)/bsc_tile_registers.txt
bsc_top_EXTRA_GDS = $(SRAM_DIR)/gds/$(SRAM).gds build/bsc_tile/final.gds

# The SRAM LEF also defines the cells of its bit-cell kit, which the design never places and whose GDS the
# kit keeps inside the SRAM's own
ifeq ($(LEVEL),bsc_top)
export GDS_ALLOW_EMPTY = RM_IHPSG13_1P_BITKIT_.*
endif

# The top routes signals up to Metal5, over the tiles on Metal5 alone
ifeq ($(LEVEL),bsc_top)
override MAX_ROUTING_LAYER = Metal5

# Build the tile views ahead of the floorplan, and the tile ahead of them
build/bsc_top/floorplan.digest: $(TILE_LEF) $(TILE_LIBS) $(SRAM_ANTENNA_LEF)
$(TILE_DB):
	$(MAKE) --no-print-directory bsc_tile-finish
endif

.PHONY: bsc_top-tile-views
bsc_top-tile-views: $(TILE_LEF) $(TILE_LIBS)

# SRAM abstract for antenna repair
$(SRAM_ANTENNA_LEF): $(SRAM_LEF) $(TECH_LEF) scripts/sram_antenna_lef.py
	mkdir -p $(@D)
	$(PYTHON) scripts/sram_antenna_lef.py --tech $(TECH_LEF) --lef $(SRAM_LEF) --out $@

# Abstract of the tile
build/bsc_top/tile/bsc_tile.lef: $(TILE_DB) flow/bsc_top/tile_views.tcl
	mkdir -p $(@D)
	TILE_DB=$(TILE_DB) VIEW=abstract OUT=$@ THREADS=$(THREADS) \
	  $(OPENROAD) -no_init -no_splash -exit flow/bsc_top/tile_views.tcl > $(@D)/abstract.log 2>&1 \
	  || { tail -20 $(@D)/abstract.log; exit 1; }

# Timing models of the tile, one corner a session on that corner's extraction
build/bsc_top/tile/bsc_tile_%.lib: $(TILE_DB) flow/bsc_top/tile_views.tcl constraints/bsc_tile/func.sdc
	mkdir -p $(@D)
	TILE_DB=$(TILE_DB) TILE_SPEF=$(TILE_SPEF_$*) VIEW=$* OUT=$@ THREADS=$(THREADS) SDC=constraints/bsc_tile/func.sdc \
	  SLOW_LIB=$(SLOW_LIB) FAST_LIB=$(FAST_LIB) TYP_LIB=$(TILE_TYP_LIB) SET_RC_TCL=$(SET_RC_TCL) \
	  $(OPENROAD) -no_init -no_splash -exit flow/bsc_top/tile_views.tcl > $(@D)/timing_$*.log 2>&1 \
	  || { tail -20 $(@D)/timing_$*.log; exit 1; }

$(foreach corner,slow typ fast,$(eval build/bsc_top/tile/bsc_tile_$(corner).lib: $(TILE_SPEF_$(corner))))

# Register count of the tile, for the top's clock tuning
build/bsc_top/tile/bsc_tile_registers.txt: $(TILE_DB) flow/bsc_top/tile_views.tcl constraints/bsc_tile/func.sdc
	mkdir -p $(@D)
	TILE_DB=$(TILE_DB) TILE_SPEF=$(TILE_SPEF) VIEW=registers OUT=$@ THREADS=$(THREADS) SDC=constraints/bsc_tile/func.sdc \
	  SLOW_LIB=$(SLOW_LIB) SET_RC_TCL=$(SET_RC_TCL) \
	  $(OPENROAD) -no_init -no_splash -exit flow/bsc_top/tile_views.tcl > $(@D)/registers.log 2>&1 \
	  || { tail -20 $(@D)/registers.log; exit 1; }

# Floorplan check of the top
.PHONY: bsc_top-check-floorplan top-check-floorplan
bsc_top-check-floorplan:
	$(MAKE) --no-print-directory top-check-floorplan LEVEL=bsc_top

top-check-floorplan: $(BUILD_DIR)/place.odb
	DATABASE=$(or $(DATABASE),$(BUILD_DIR)/place.odb) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan_top.tcl

# Congestion estimate of the placed top by global routing
.PHONY: bsc_top-congestion top-congestion
bsc_top-congestion:
	$(MAKE) --no-print-directory top-congestion LEVEL=bsc_top

top-congestion: $(BUILD_DIR)/place.odb
	$(call run_openroad,congestion,flow/bsc_top/congestion.tcl)
	@grep -E "^Total|worst slack|tns" $(BUILD_DIR)/congestion.log | tail -3
