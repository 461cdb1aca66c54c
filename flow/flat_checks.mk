# Flat checks of the top with its tiles

STA ?= sta
FLAT_DIR ?= build/flat
FLAT_THREADS ?= 2
FLAT_TOP_NETLIST ?= build/bsc_top/final.v
FLAT_TILE_NETLIST ?= build/bsc_tile/final.v

# Parasitics of each corner with the fill, from the levels' final extraction; % stands for the corner's name
# FLAT_PARASITICS=unfilled reads the sign-off runs' own extraction, which does not see the fill. It bounds the
# capacitance from below, for hold.
FLAT_PARASITICS ?= filled
ifeq ($(FLAT_PARASITICS),unfilled)
FLAT_TOP_SPEF ?= build/signoff/bsc_top/parasitics/%.spef
FLAT_TILE_SPEF ?= build/signoff/bsc_tile/parasitics/%.spef
FLAT_SPEF_slow = slow_1p08V_125C
FLAT_SPEF_fast = fast_1p32V_m40C
FLAT_DIR = build/flat/unfilled
else
FLAT_TOP_SPEF ?= build/bsc_top/final_%.spef
FLAT_TILE_SPEF ?= build/bsc_tile/final_%.spef
FLAT_SPEF_slow = slow
FLAT_SPEF_fast = fast
endif
FLAT_SDC = constraints/bsc_top/func.sdc
FLAT_LIBS_slow = $(SLOW_LIB) $(SRAM_SLOW_LIB)
FLAT_LIBS_fast = $(FAST_LIB) $(SRAM_FAST_LIB)

# Limits of the register clock tree and the SRAM clock offset, in ns
# The offset is judged at the corners in SRAM_OFFSET_CORNERS and reported at the others.
SKEW_LIMIT ?= 0.6
SRAM_OFFSET ?= 1.0
SRAM_OFFSET_TOLERANCE ?= 0.15
SRAM_OFFSET_CORNERS ?= slow

# FLAT_DEV=1 times the netlist that flat-dev-netlist writes from an earlier top database, without the top's
# parasitics. Its figures are for development only.
FLAT_DEV_DB ?= build/bsc_top/cts.odb
ifeq ($(FLAT_DEV),1)
FLAT_TOP_NETLIST = $(FLAT_DIR)/dev/bsc_top.v
FLAT_TOP_SPEF =
endif

# SKEW_TEST_DELAY="u_tile2/clk 0.5" adds 0.5 ns to the clock wire into that pin, to see the skew check fail.
SKEW_TEST_DELAY ?=

# Run one corner of a check in its own session: $(call flat_session,script,corner,log)
flat_session = FLAT_CORNER=$(2) FLAT_OUT=$(FLAT_DIR) FLAT_DEV=$(FLAT_DEV) THREADS=$(FLAT_THREADS) \
  LIBERTY="$(FLAT_LIBS_$(2))" TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(subst %,$(FLAT_SPEF_$(2)),$(FLAT_TOP_SPEF)) \
  TILE_NETLIST=$(FLAT_TILE_NETLIST) TILE_SPEF=$(subst %,$(FLAT_SPEF_$(2)),$(FLAT_TILE_SPEF)) SDC=$(FLAT_SDC) \
  SKEW_LIMIT=$(SKEW_LIMIT) SRAM_OFFSET=$(SRAM_OFFSET) SRAM_OFFSET_TOLERANCE=$(SRAM_OFFSET_TOLERANCE) \
  SRAM_OFFSET_CORNERS="$(SRAM_OFFSET_CORNERS)" SKEW_TEST_DELAY="$(SKEW_TEST_DELAY)" \
  $(STA) -no_init -no_splash -exit scripts/$(1).tcl 2>&1 | tee $(FLAT_DIR)/$(3)_$(2).log

# Check that the inputs exist, naming each one that does not
flat_inputs = missing=0; \
  for file in $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST) $(FLAT_SDC) \
    $(foreach corner,slow fast,$(subst %,$(FLAT_SPEF_$(corner)),$(FLAT_TOP_SPEF) $(FLAT_TILE_SPEF))) \
    $(FLAT_LIBS_slow) $(FLAT_LIBS_fast); do \
    test -f $$file || { echo "$(1): $$file is missing"; missing=1; }; \
  done; \
  if [ "$(FLAT_DEV)" != 1 ] && [ -z "$(FLAT_TOP_SPEF)" ]; then echo "$(1): no top parasitics named"; missing=1; fi; \
  if [ $$missing = 1 ]; then echo "$(1): FAIL"; exit 1; fi

# Run both corners and end on one verdict: $(call flat_check,target,script,name)
flat_check = mkdir -p $(FLAT_DIR); \
  rm -f $(FLAT_DIR)/$(3)_slow.summary $(FLAT_DIR)/$(3)_fast.summary $(FLAT_DIR)/$(3).summary; \
  $(call flat_inputs,$(1)); \
  status=0; \
  { $(call flat_session,$(2),slow,$(3)); } || status=1; \
  { $(call flat_session,$(2),fast,$(3)); } || status=1; \
  for corner in slow fast; do \
    if [ -f $(FLAT_DIR)/$(3)_$$corner.summary ]; then cat $(FLAT_DIR)/$(3)_$$corner.summary; \
    else echo "$(1): $$corner corner wrote no summary"; fi; \
    echo; \
    grep -qx 'result: PASS' $(FLAT_DIR)/$(3)_$$corner.summary 2>/dev/null || status=1; \
  done > $(FLAT_DIR)/$(3).summary; \
  cat $(FLAT_DIR)/$(3).summary; \
  if [ $$status = 0 ]; then echo "$(1): PASS$(if $(filter 1,$(FLAT_DEV)), (development run))"; \
  else echo "$(1): FAIL"; exit 1; fi

.PHONY: flat-timing flat-timing-unfilled clock-skew
flat-timing:
	@$(call flat_check,flat-timing,flat_timing,timing)

flat-timing-unfilled:
	@$(MAKE) --no-print-directory flat-timing FLAT_PARASITICS=unfilled

clock-skew:
	@$(call flat_check,clock-skew,clock_skew,skew)

# Write the development netlist of the top
.PHONY: flat-dev-netlist
flat-dev-netlist:
	mkdir -p $(FLAT_DIR)/dev
	$(OPENROAD) -no_init -no_splash -exit <(echo "read_db $(FLAT_DEV_DB); write_verilog $(FLAT_DIR)/dev/bsc_top.v")
	@echo "flat-dev-netlist: wrote $(FLAT_DIR)/dev/bsc_top.v from $(FLAT_DEV_DB)"
