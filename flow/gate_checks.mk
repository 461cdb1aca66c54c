# Gate-level checks

GATE_CHECKS_DIR = build/gate_checks
GATE_NETLIST ?= build/$(LEVEL)/final.v
GATE_TILE_NETLIST ?= build/bsc_tile/final.v
SCAN_FLUSH_OPTIONS ?=
RESET_X_NETLIST ?=
RESET_X_OPTIONS ?=

.PHONY: scan-flush reset-x reset-skew place-netlist

# Shift a pattern through every scan chain of a level's netlist
# SCAN_FLUSH_OPTIONS takes --break scd|sce to check a broken copy, or --simulator icarus.
scan-flush:
	$(PYTHON) scripts/scan_flush.py --level $(LEVEL) --netlist $(GATE_NETLIST) --out $(GATE_CHECKS_DIR) \
	  $(if $(filter bsc_top,$(LEVEL)),--tile-netlist $(GATE_TILE_NETLIST)) $(SCAN_FLUSH_OPTIONS)

# Hold the top's control outputs free of X after reset, on the RTL or on RESET_X_NETLIST
# RESET_X_OPTIONS takes --break to check a copy of the RTL with one reset removed.
reset-x:
	scripts/reset_x.sh --out $(GATE_CHECKS_DIR) \
	  $(if $(RESET_X_NETLIST),--gate $(RESET_X_NETLIST) --tile-netlist $(GATE_TILE_NETLIST)) $(RESET_X_OPTIONS)

# Skew the asynchronous resets against the bus handshake and the SRAM pins, on the RTL
reset-skew:
	scripts/reset_skew.sh --out $(GATE_CHECKS_DIR)

# Write the netlist of a level's placed database (or DATABASE=file), for checks ahead of routing
PLACE_NETLIST = $(GATE_CHECKS_DIR)/$(LEVEL)_place.v

place-netlist:
	mkdir -p $(GATE_CHECKS_DIR)
	$(OPENROAD) -no_init -no_splash -exit \
	  <(echo "read_db $(or $(DATABASE),build/$(LEVEL)/place.odb); write_verilog $(PLACE_NETLIST)") \
	  > $(GATE_CHECKS_DIR)/$(LEVEL)_place_netlist.log 2>&1 || { tail -3 $(GATE_CHECKS_DIR)/$(LEVEL)_place_netlist.log; exit 1; }
	@echo "wrote $(PLACE_NETLIST)"
