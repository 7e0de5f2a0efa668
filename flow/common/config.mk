COR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
COR_COMMON := $(COR_ROOT)/flow/common

export PLATFORM = ihp-sg13g2

# APPROVED CELLS
# Written by 'make cells'. It sets DONT_USE_CELLS, FILL_CELLS and the buffer and tie cells, and overrides the
# platform's own choices, which would otherwise take sg13g2_buf_1 as the minimum buffer.
include $(COR_ROOT)/build/cells/cells.mk

# LIBRARIES
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export CORNERS = slow fast
# The kit's SRAM LEFs give every input pin its gate area and every output its diffusion area, so the flow's antenna
# check and sign-off's judge the nets into them from these files as they stand.
export ADDITIONAL_LEFS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_SLOW_LIBS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# Synthesis maps against the slow corner, where setup binds.
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
export MAKE_TRACKS = $(COR_COMMON)/make_tracks.tcl
export FASTROUTE_TCL = $(COR_COMMON)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2

# SCAN
# Each level lists its chains in SCAN_CHAINS, and SCAN_NOT_LAST the flops that must not end one.
export POST_FLOORPLAN_TCL = $(COR_COMMON)/post_floorplan.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COR_COMMON)/post_global_place_skip_io.tcl

# PLACEMENT
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# PARASITICS
# Layer and via R and C fitted to sign-off's extraction of the routed levels (scripts/rc_fit.py).
export LAYER_PARASITICS_FILE = $(COR_COMMON)/layer_rc.tcl

# Long wires are buffered by length after the placement's own repair. The 300 fF limit binds before the 2.51 ns
# slew limit (sg13g2_buf_2 reaches 0.96 ns at 300 fF, slow). With 20% kept for the fit's per-net scatter and
# 40 fF of pins, a strip net may carry 200 fF of wire, 800 um at the fitted 0.25 fF/um of Metal3 and Metal5.
export POST_RESIZE_TCL = $(COR_COMMON)/post_resize.tcl
export MAX_WIRE_LENGTH_UM ?= 800
export SLEW_MARGIN ?= 20
export CAP_MARGIN ?= 20

# CLOCK TREE
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COR_COMMON)/post_cts.tcl
export COR_CONSTRAINTS = $(SDC_FILE)
export SRAM_CLOCK_LEAD_NS = 0.95
# The window that DR-12 asks for at the slow corner
export SRAM_CLOCK_LEAD_MIN_NS = 0.9
export SRAM_CLOCK_LEAD_MAX_NS = 1.0
export SRAM_CLOCK_LEAD_TOLERANCE_NS = 0.03
export SRAM_CLOCK_LEAD_ROUTING_BY_SRAM ?=
# Registers further than this ahead of their clock's mean arrival at slow get clock buffers of their own.
export CLOCK_EARLY_LIMIT_NS = 0.3

# TIMING REPAIR
export HOLD_SLACK_MARGIN = 0.05
# After the fit, the flow's estimate still reads the worst hundred sign-off paths of the first routed top 0.39 ns
# optimistic at the 95th percentile at global route, and 0.52 ns on average at placement, which sets the two
# repairs' margins.
export SETUP_SLACK_MARGIN ?= 0.4
export CTS_SETUP_SLACK_MARGIN ?= 0.5
export TNS_END_PERCENT = 100

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(COR_COMMON)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(COR_COMMON)/post_global_route.tcl
export PRE_FINAL_REPORT_TCL = $(COR_COMMON)/pre_final_report.tcl
export GRT_METAL3_ADJUSTMENT ?= 0.5
export GRT_METAL5_ADJUSTMENT ?= 0.15

# CONSTRAINTS
# The flow's SDC leaves scan_en free, so that repair also sees the shift paths.
export SCAN_EN_FREE = 1
