# Hand-off views of each level

HANDOFF_DIR = build/handoff/$(LEVEL)
HANDOFF_CORNERS = slow typ fast
EXTRA_TYP_LIBS = $(if $(filter bsc_top,$(LEVEL)),$(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(TILE_VIEWS)/bsc_tile_typ.lib)
export EXTRA_TYP_LIBS

.PHONY: handoff bsc_tile-handoff bsc_top-handoff
bsc_tile-handoff bsc_top-handoff:
	$(MAKE) --no-print-directory handoff LEVEL=$(patsubst %-handoff,%,$@)

# GDS, netlist, DEF, SPEF, constraints, abstract and one timing model a corner, each corner in its own session
handoff: build/$(LEVEL)/final.gds
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp build/$(LEVEL)/final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp build/$(LEVEL)/final.v $(HANDOFF_DIR)/$(TOP).v
	cp build/$(LEVEL)/final.def $(HANDOFF_DIR)/$(TOP).def
	cp build/$(LEVEL)/final.spef $(HANDOFF_DIR)/$(TOP).spef
	cp $(wildcard constraints/$(LEVEL)/*.sdc) $(HANDOFF_DIR)/
	for view in lef $(HANDOFF_CORNERS); do \
	  out=$(HANDOFF_DIR)/$(TOP)$$( [ $$view = lef ] && echo .lef || echo _$$view.lib ); \
	  VIEW=$$view OUT=$$out MODE_SDC=constraints/$(LEVEL)/func.sdc TYP_LIB=$(TILE_TYP_LIB) \
	    $(OPENROAD) -no_init -no_splash -exit flow/common/views.tcl > $(HANDOFF_DIR)/views_$$view.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/views_$$view.log; exit 1; }; \
	done
	@ls -l $(HANDOFF_DIR)
