# Steatite-LL, ORFS design configuration

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME   ?= /opt/orfs/flow
ASAP7_DIR    = $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME     = steatite_ll
export DESIGN_NICKNAME = steatite_ll
export PLATFORM        = asap7
export PROJECT_DIR

# Sources and work folders
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE      ?= $(PROJECT_DIR)/constraints/flow.sdc
export WORK_HOME     ?= $(PROJECT_DIR)/build/steatite_ll
export NUM_CORES      = 8

# Macros
export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeram_256x128.lef \
                         $(ASAP7_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(ASAP7_DIR)/lib/NLDM/fakeram7_64x256.lib

# Repair corners
# The macros have only a typical view, so it stands in both corners.
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10    # ps

# Synthesis
# The platform maps for its fast corner unless told otherwise. LVT comes first
# because the first flavour gives the flops and clock buffers. SLVT stays
# available for the critical paths, and its share must stay under 32% of cells.
export CORNER                = WC
export ASAP7_USE_VT          = LVT RVT SLVT
export ADDER_MAP_FILE        =
export SYNTH_ARGS            = -noabc
export SYNTH_MEMORY_MAX_BITS = 32768
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_keep.tcl

# Flat names keep the module path with a slash (u_clock_mux/u_test_mux_ll),
# so that the SDC reaches leaf pins by their hierarchical names.
export SYNTH_HIER_SEPARATOR = /

# The platform assigns DONT_USE_CELLS after this file is read, so flow.mk
# passes this list on make's command line. DFFHQx4 has no scan twin.
BLOCK_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Floorplan
export PRE_FLOORPLAN_TCL     = $(PROJECT_DIR)/flow/floorplan.tcl
export FLOORPLAN_UTILIZATION = 53
export FLOORPLAN_ASPECT      = 1.4
export FLOORPLAN_MARGIN      = 2.16
# The outline is fixed at the core that the search gave the frozen RTL (die
# 193.536 x 267.840 um, 51,837 um2, under the specification's 51,900). On the
# mended RTL's 0.1% more cell area the search took 187.920 x 265.680 (run r21,
# die 51,905 um2), so the shape is no longer searched.
export FLOORPLAN_CORE_UM     = 189.216 263.520
export IO_CONSTRAINTS        = $(PROJECT_DIR)/flow/pins.tcl
export PRE_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/clock_root.tcl
export IO_PLACER_H           = M4 M6
export IO_PLACER_V           = M5 M7
export MACRO_PLACEMENT_TCL   = $(PROJECT_DIR)/flow/macros.tcl
export MACRO_ROWS_HALO_X     = 1.08
export MACRO_ROWS_HALO_Y     = 0.54
export PDN_TCL               = $(PROJECT_DIR)/flow/pdn.tcl

# Scan swap after the floorplan, stitch after global placement
SCAN_TCL = $(wildcard $(PROJECT_DIR)/flow/scan.tcl)
ifneq ($(SCAN_TCL),)
export POST_FLOORPLAN_TCL            = $(SCAN_TCL)
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SCAN_TCL)
endif

# Placement
export PLACE_DENSITY = 0.60

# Clock tree
# The flow's own repair after the tree is skipped: cts_post.tcl re-reads the
# flow SDC with the tree built, so that port budgets follow the tree, and
# repairs then. SDC_FILE is unset in that step, hence a name of our own.
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/cts_pre.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export STEATITE_FLOW_SDC      = $(PROJECT_DIR)/constraints/flow.sdc
# One tree for gates, flops and macros alike (flow/clock_gates.tcl puts a
# gate or a buffer at every cluster, so no branch needs the builder's latency
# balancing), SLVT buffers, leaf clusters of at most 16 within 35 um (5 ps
# faster at SS than 20 within 50 in the tree-only experiment e10).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
                  -root_buf BUFx24_ASAP7_75t_SL -buf_list {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
                  -sink_clustering_size 16 -sink_clustering_max_diameter 35

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
