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
# Outline fixed at RTL freeze from the final cell area, 58% utilization and
# 1.2 tall to 1 wide (plan, Outline): a core of 1,941 sites by 466 rows, and
# a die of the same shape around it (109.134 x 130.96 um, 1.2 to 1), which
# leaves 2.16 um on three sides and 2.98 um at the top
export CORE_AREA         = 2.16 2.16 106.974 127.98
export DIE_AREA          = 0 0 109.134 130.96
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
export VTX_SCAN_TAIL           = *u_counters.g_counter*.g_held.copy*

# Clock tree: a trunk of two BUFx16f from the corner pin to the centre of
# the loads, a tree of BUFx8 and BUFx12 from its end to the clock gates and
# the ungated registers, all SLVT and estimated on M5. Each gate is an
# ICGx8DC that drives its flops directly, from the centre of its flops. A gate
# with more than 20 flops, or with flops over more than 30 um, is copied to
# the centre of each group of at most 16 within 30 um (run F3, with 40 and 40
# and the gates left where placement put them, had 25 flops over 28 um on one
# gate and a clock-pin slew of 65.8 ps at typical). The repair after the tree
# reads the constraints again, so it runs from the hook.
export VTX_CORE_CLOCK         = clk
export VTX_CLOCK_LAYER        = M5
export VTX_TRUNK_BUFFER       = BUFx16f_ASAP7_75t_SL
export VTX_TRUNK_STEP         = 120
export VTX_GATE_PATTERN       = ICG*
export VTX_GATE_CELL          = ICGx8DC_ASAP7_75t_SL
export VTX_GATE_FANOUT        = 20
export VTX_GATE_SPAN          = 30
export VTX_GATE_GROUP         = 16
export VTX_GATE_BUFFERED      = 0
export VTX_GATE_BUFFER        = BUFx12_ASAP7_75t_SL
export VTX_BALANCE_BUFFER     = BUFx4_ASAP7_75t_SL
export VTX_BALANCE_LIMIT      = 12
export VTX_BALANCE_OFFSET     = 0
export PRE_CTS_TCL            = $(FLOW_COMMON_DIR)/clock_trunk.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} -root_buf BUFx12_ASAP7_75t_SL \
  -sink_clustering_size 16 -sink_clustering_max_diameter 20 -distance_between_buffers 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_COMMON_DIR)/cts_repair.tcl

# Repair margins, in ps
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10

# Slew and capacitance margins of the flow's design repair, in percent of
# each pin's limit. Run G2 repaired the scan-enable tree to the limit on
# estimated wires, and five SE pins of u_row[23] read 0.3214 ns after
# extraction (limit 0.32 ns).
export SLEW_MARGIN = 10
export CAP_MARGIN  = 10

# ORFS unsets SDC_FILE after synthesis, and the placed timing report reads
# the constraints again
export FUNC_SDC_FILE = $(SDC_FILE)

# The timing repair on the routed database and the final report extract the
# layout as sign-off does, one set of parasitics for each corner
export POST_FINAL_REPORT_TCL = $(FLOW_COMMON_DIR)/final_report.tcl

# Setup margin of the timing repair on the routed database, in ps
export VTX_ECO_SETUP_MARGIN = 5
export VTX_ECO_REPAIR_DESIGN = 1

# Rounds of the timing repair on the routed database, each routed and
# extracted again, while a setup or hold miss remains. Where the rerouted
# nets leave routing markers, every signal net is routed again on its global
# route (run G2's ECO left 36 markers after 5 and after 20 iterations).
export VTX_ECO_ROUNDS     = 2
export VTX_ECO_FULL_ROUTE = 1
