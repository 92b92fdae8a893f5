# Vertex tagger on ASAP7

export DESIGN_NAME     = vtx_tagger
export DESIGN_NICKNAME = vtx_tagger
export PLATFORM        = asap7

export PROJECT_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export DESIGN_JSON     = $(PROJECT_DIR)/designs/vtx_tagger_asap7.json
export FLOW_COMMON_DIR = $(PROJECT_DIR)/flow/scripts
export FLOW_KIT_DIR    = $(PROJECT_DIR)/flow/asap7

# Synthesis
export VERILOG_FILES      = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(DESIGN_JSON)))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_DEFINES    = -D VTX_KIT_ASAP7=1

# ORFS copies the SDC into its results folder, where the constraint files that
# it sources would not be found, so the flow reads a one-line file that
# sources it from the repository (written by the top Makefile)
export SDC_FILE               = $(WORK_HOME)/constraints_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 922.93
export VTX_SCAN_EN_FREE       = 1

# Map at the slow corner, with Yosys's own adders in place of the stock map
# (FAx1, HAxp5), which is slow at this size. ABC_AREA stays 0, because the
# script it selects maps for delay and puts over a third of the cells in SLVT.
export CORNER         = WC
export ASAP7_USE_VT   = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

# Timing corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Floorplan
export CORE_UTILIZATION  = 58
export CORE_ASPECT_RATIO = 1.2
export CORE_MARGIN       = 2.16
export FOOTPRINT_TCL     = $(FLOW_COMMON_DIR)/pins.tcl
export PIN_LAYER_EDGE_WE = M4
export PIN_LAYER_EDGE_NS = M5
export PDN_TCL           = $(FLOW_KIT_DIR)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# Placement
export PLACE_DENSITY           = 0.68
export POST_GLOBAL_PLACE_TCL   = $(FLOW_COMMON_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL   = $(FLOW_COMMON_DIR)/place_repair.tcl

# ORFS unsets SDC_FILE after synthesis, and the placed timing report reads
# the constraints again
export FUNC_SDC_FILE = $(SDC_FILE)
