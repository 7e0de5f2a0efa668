export DESIGN_NAME = cor_chan
export DESIGN_NICKNAME = cor_chan

include $(dir $(lastword $(MAKEFILE_LIST)))../common/config.mk
COR_LEVEL := $(COR_ROOT)/flow/cor_chan

# SOURCES
export VERILOG_FILES = $(addprefix $(COR_ROOT)/rtl/,cor_pkg.sv cor_clock_gate.sv cor_bank.sv cor_capture.sv \
  cor_fanout.sv cor_unit.sv cor_unload.sv cor_chan.sv)
export SDC_FILE = $(COR_LEVEL)/func.sdc
export SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist

# FLOORPLAN
# Native frame, pin edge north. Synthesis gives 298,500 um2 of cells without ABC's buffers, scan adds 43,700
# and the tree and repair another 17.5%, so 402,000 um2 at 52% needs 773,300 um2 beside the two banks. The core
# keeps the width at twice the height plus 267 um, which makes the die 2:1 with its 280 um strip and 50 um
# channels, and both sides are whole multiples of 9.12 um and 3.78 um.
export DIE_AREA = 0 0 1623.36 684.18
export CORE_AREA = 9.12 7.56 1614.24 676.62
export MACRO_PLACEMENT_TCL = $(COR_LEVEL)/macros.tcl
export TAPCELL_TCL = $(COR_LEVEL)/tapcell.tcl
export IO_CONSTRAINTS = $(COR_LEVEL)/pins.tcl
export PDN_TCL = $(COR_LEVEL)/pdn.tcl
export MAX_ROUTING_LAYER = TopMetal1
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export SCAN_CHAINS = clk_core scan_in[0] scan_out[0] clk_core scan_in[1] scan_out[1] \
  clk_core scan_in[2] scan_out[2] clk_core scan_in[3] scan_out[3]

# PLACEMENT
export PLACE_DENSITY = 0.52
