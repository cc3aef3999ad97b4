# DESIGN
export DESIGN_NAME = mfc
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard rtl/*.sv))
export SDC_FILE = constraints/mfc_func.sdc

# Hooks that run after ORFS has dropped SDC_FILE read the constraints from here.
export MFC_SDC_FILE = constraints/mfc_func.sdc

# Scan enable stays free in every flow session, so that hold repair sees the
# shift paths too. Sign-off holds it in each mode by case analysis.
export MFC_SCAN_ENABLE_FREE = 1

export WORK_HOME ?= build/orfs
export NUM_CORES ?= 8
export SKIP_REPORT_METRICS = 1

# LIBRARIES
# LVT comes first, so flip-flops and clock buffers are LVT. RVT holds the
# clock gate cell that the RTL instantiates.
export ASAP7_USE_VT = LVT RVT SLVT

export MACRO_LEF = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export MACRO_SLOW_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export MACRO_FAST_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS = $(MACRO_LEF)
export ADDITIONAL_LIBS = $(MACRO_SLOW_LIB)

export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_FAST_LIB)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export POST_SYNTH_TCL = flow/scan_swap.tcl

# FLOORPLAN
export MFC_UTILIZATION = 56
export MFC_CORE_MARGIN = 2.16
export MFC_MACRO_HALO = 2.16
export MFC_CHANNEL_WIDTH = 20
export PRE_FLOORPLAN_TCL = flow/floorplan_size.tcl
export POST_FLOORPLAN_TCL = flow/floorplan_macros.tcl
export MACRO_ROWS_HALO_X = $(MFC_MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MFC_MACRO_HALO)
export PDN_TCL = flow/pdn.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export LAYER_PARASITICS_FILE = flow/parasitics.tcl

# PLACEMENT
export PLACE_DENSITY = 0.66
export PRE_IO_PLACEMENT_TCL = flow/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = flow/global_place_post.tcl

# CLOCK TREE
export PRE_CTS_TCL = flow/cts_pre.tcl
export POST_CTS_TCL = flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# TIMING REPAIR
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = flow/final_report_pre.tcl
