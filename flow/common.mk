# Shared flow settings

# Kit views, read where the platform keeps them
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SLOW_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl

# Tools
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3
THREADS = 4

# Cells that no stage may choose
DONT_USE = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# Synthesis
# The clock gates are instantiated in the RTL, so no gate is inferred. Flip-flops map to sg13g2_dfrbpq_1 or
# sg13g2_dfrbp_1, whose scan twins (sg13g2_sdfrbpq_1, sg13g2_sdfrbp_1) the floorplan swaps in.
SYNTH_DONT_USE = $(DONT_USE) sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl*
ABC_SCRIPT = delay
ABC_DRIVER = sg13g2_buf_4
ABC_LOAD = 6.0
SYNTH_BOOTH = 0
CLOCK_PERIOD_PS = 7520

# Floorplan
MIN_ROUTING_LAYER = Metal2
MAX_ROUTING_LAYER = Metal4
REMOVE_ABC_BUFFERS = 1

# Placement
GPL_TIMING_DRIVEN = 1

# Test build of the tile at one weight datapath: make synth LANES=1
ifneq ($(LANES),)
VARIANT_DEFINES = BSC_LANES=$(LANES)
VARIANT_SUFFIX = -lanes$(LANES)
endif

# Scan
# execute_dft_plan may end a chain on any flip-flop, and must not end one on the first stage of a synchronizer.
SYNC_FIRST_STAGE = *meta*_reg
