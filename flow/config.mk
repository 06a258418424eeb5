# Kamet-NTL flow settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Design
export DESIGN_NAME     = kamet_ntl
export DESIGN_NICKNAME = kamet_ntl
export PLATFORM        = asap7

# Synthesized netlist and constraints, handed in by the project Makefile
export SYNTH_NETLIST_FILES ?= $(WORK_HOME)/synth/kamet_ntl.v
export SDC_FILE            ?= $(WORK_HOME)/kamet_ntl_flow.sdc

# Libraries at the slow corner in three threshold voltages, RVT first for
# taps, ties, fill and hold buffers
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# Corners: the slow one for setup, the fast one for hold. The SRAM has one
# view, which serves both.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/pre_floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/post_macro_place.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export CORE_ASPECT             = 4
export CORE_MARGIN_UM          = 2.16
export CENTRE_WIDTH_UM         = 65
export MACRO_ROWS_HALO_X       = 1.0
export MACRO_ROWS_HALO_Y       = 1.0
export MACRO_PLACE_HALO        = 1.0 1.0

# SRAM banks, told apart by the path that holds them
export SRAM_MASTER      = fakeram_256x64
export TX_PATH_INSTANCE ?= u_tx_path
export RX_PATH_INSTANCE ?= u_rx_path

# Units placed in fences, by instance name in the top
export LANE_INSTANCES     ?= u_capture0 u_capture1 u_lane_transmit.u_launch0 u_lane_transmit.u_launch1
export REG_PORT_INSTANCES ?= u_reg_port
export REG_PORT_CLOCK      = hk_clk
export FENCE_DENSITY       = 0.5

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Scan chains, eight in clk_core and one in each other domain
export SCAN_CHAIN_CLOCKS = clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core rx_fclk0 rx_fclk1 tx_clk hk_clk
export SCAN_BUFFER       = BUFx2_ASAP7_75t_R
export SYNC_STAGE_NAMES  = stage1 stage2

# Clock tree
export CLOCK_PORTS      = clk_core rx_fclk0 rx_fclk1 tx_clk hk_clk
export SRAM_CLOCK_PIN   = clk
export PRE_CTS_TCL      = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL     = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15
export FORWARD_DELAY_CELL = BUFx2_ASAP7_75t_R
export FORWARD_DELAY_STEP = 20
export SRAM_CLOCK_BUFFER  = BUFx12f_ASAP7_75t_SL
export RX_CAPTURE_FLOPS   = rx_fclk0 u_capture0.pin_* rx_fclk1 u_capture1.pin_*
export RX_CAPTURE_BUFFER  = BUFx4f_ASAP7_75t_SL

# Signal routing layers, with the supply straps above on M8 and M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL     = $(FLOW_DIR)/fastroute.tcl

# Run
export NUM_CORES ?= 8
export SKIP_REPORT_METRICS = 1

# Settings of the grade, which the constraints read as KAMET_GRADE: its
# settings files in the order that the grade table gives, and its outline
include $(FLOW_DIR)/grade_table.mk
include $(foreach settings,$(GRADE_SETTINGS),$(FLOW_DIR)/config_$(settings).mk)
export CORE_UTILIZATION_TARGET = $(GRADE_UTILIZATION)
export FROZEN_OUTLINE          = $(GRADE_OUTLINE)
