AOU_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export AOU_FLOW := $(AOU_ROOT)/flow

export PLATFORM = asap7
export DESIGN_NAME = aou_slice
export DESIGN_NICKNAME = aou_slice

# synthesis
export VERILOG_FILES = $(AOU_ROOT)/rtl/common/aou_pkg.sv \
	$(filter-out %/aou_pkg.sv,$(sort $(wildcard $(AOU_ROOT)/rtl/common/*.sv))) \
	$(sort $(wildcard $(AOU_ROOT)/rtl/slice/*.sv))
export SDC_FILE = $(AOU_FLOW)/constraints/aou_slice.sdc
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 909

# memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(AOU_FLOW)/aou_slice/setup.tcl

# floorplan
export PRE_FLOORPLAN_TCL = $(AOU_FLOW)/lib/outline.tcl
include $(AOU_FLOW)/aou_slice/outline.mk
export OUTLINE_UTILIZATION = 0.54
export OUTLINE_CORE_HEIGHT = 74.52
export OUTLINE_MARGIN = 0.432 0.54
export POST_FLOORPLAN_TCL = $(AOU_FLOW)/aou_slice/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(AOU_FLOW)/aou_slice/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(AOU_FLOW)/lib/stitch.tcl
export PRE_RESIZE_TCL = $(AOU_FLOW)/lib/scan_enable.tcl
export POST_RESIZE_TCL = $(AOU_FLOW)/lib/supplies.tcl
export SCAN_CHAINS = clk:0,1,2,3,4,5
export SCAN_PORT_SIDE = east

# clock tree
# the flow sdc is read again once the tree is built, and by then the stage
# has dropped SDC_FILE
export AOU_SDC = $(SDC_FILE)
export CTS_BUF_LIST = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export MACRO_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export PRE_CTS_TCL = $(AOU_FLOW)/lib/macro_clocks.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(AOU_FLOW)/aou_slice/clock.tcl
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M5
export POST_GLOBAL_ROUTE_TCL = $(AOU_FLOW)/lib/global_route.tcl

# sign-off reports
export POST_FINAL_REPORT_TCL = $(AOU_FLOW)/lib/final.tcl
