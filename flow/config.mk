# e5_acq, ORFS design configuration (platform ihp-sg13g2)

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export E5_FLOW_DIR = $(PROJECT_DIR)/flow

export DESIGN_NAME = e5_acq
export DESIGN_NICKNAME = e5_acq
export PLATFORM = ihp-sg13g2

# Sources
export VERILOG_FILES = $(foreach file,$(shell $(PYTHON_EXE) $(PROJECT_DIR)/scripts/design_files.py $(PROJECT_DIR)/design.json),$(PROJECT_DIR)/$(file))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export E5_SDC = $(SDC_FILE)

# SRAM views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist \
              RM_IHPSG13_1P_64x64_c2_bm_bist \
              RM_IHPSG13_1P_256x32_c2_bm_bist \
              RM_IHPSG13_2P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)

# Corners
# The SRAM fast views are characterized at -55 C, the cells at -40 C.
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Wire parasitics
# The platform's layer values underestimate Metal5 by half against the sign-off extraction,
# so a 1.3 mm net round a macro read 112 fF in the flow and 324 fF in sign-off. These are
# fitted to the sign-off extraction of a routed layout of this block (scripts/fit_parasitics.py).
export LAYER_PARASITICS_FILE = $(E5_FLOW_DIR)/parasitics.tcl

# Synthesis
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0
# The sine and twiddle tables are ROMs of up to 1024 x 10 bits that synthesis maps to logic.
export SYNTH_MEMORY_MAX_BITS = 16384

# Floorplan
# Outline fixed from the first full synthesis (make outline, scripts/derive_outline.tcl).
# Synthesis gave 126,636 cells. Without its buffers and with every flop a scan flop they are
# 60,768 cells of 1,028,478 um2, and with 706,378 um2 of SRAM the total is 1,734,856 um2.
# At 52% that asks for 3,336,262 um2, which at 1.6:1 is 382 rows of 3.78 um by 4,813 sites
# of 0.48 um, a core of 2310.24 by 1443.96 um. The die adds 10 um on each side for pins.
export CORE_AREA = 10.08 11.34 2320.32 1455.30
export DIE_AREA = 0 0 2330.40 1466.64
export MAKE_TRACKS = $(E5_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(E5_FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(E5_FLOW_DIR)/scan_insert.tcl
export MACRO_PLACEMENT_TCL = $(E5_FLOW_DIR)/floorplan.tcl
export PDN_TCL = $(E5_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(E5_FLOW_DIR)/pdn_check.tcl

# Placement
export PLACE_DENSITY = 0.60
export PRE_IO_PLACEMENT_TCL = $(E5_FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(E5_FLOW_DIR)/place.tcl
export E5_FLOW_SCAN_FREE = 1

# Clock tree
# Release 1.1.1 built the whole tree of buf_16 with dummy loads (doc/power.rst: 38.5 of
# 80.8 mW were clock network). The tree builder now gets a buffer list, buf_8 above the
# leaves and CLOCK_LEAF_BUFFER at the leaves, and no dummy loads. CTS_ARGS replaces the
# cluster and distance variables, so they are repeated as flags: a leaf drives at most 8
# sinks (the kit's fanout limit) within 60 um, and the root is buffered every 100 um.
export CLOCK_LEAF_BUFFER ?= sg13g2_buf_4
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 \
	-sink_clustering_size 8 -sink_clustering_max_diameter 60 -dont_use_dummy_load \
	-buf_list {sg13g2_buf_4 sg13g2_buf_8} -tree_buf sg13g2_buf_8 \
	-sink_clustering_buffer $(CLOCK_LEAF_BUFFER)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(E5_FLOW_DIR)/clock_roots.tcl
export POST_CTS_TCL = $(E5_FLOW_DIR)/cts.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.05
# Routed wires broke the slew and load limits on 18 and 23 pins that repair at global route
# had met (layout rc3), so repair_design keeps 20% below both limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routing
# Setup and hold are repaired again on global-route parasitics, with both corners loaded.
# The tree reaches the delay channel round the east end of u_fftd128, which placement
# parasitics do not see, and its registers were clocked up to 0.97 ns late there.
export SKIP_INCREMENTAL_REPAIR = 0
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(E5_FLOW_DIR)/route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Run
export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1
