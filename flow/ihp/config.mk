# Vertex tagger on IHP SG13G2

export DESIGN_NAME     = vtx_tagger
export DESIGN_NICKNAME = vtx_tagger
export PLATFORM        = ihp-sg13g2

export PROJECT_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export DESIGN_JSON     = $(PROJECT_DIR)/designs/vtx_tagger_ihp.json
export FLOW_COMMON_DIR = $(PROJECT_DIR)/flow/scripts
export FLOW_KIT_DIR    = $(PROJECT_DIR)/flow/ihp

# Synthesis
export VERILOG_FILES      = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(DESIGN_JSON)))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_DEFINES    = -D VTX_KIT_IHP=1

# ORFS copies the SDC into its results folder, where the constraint files that
# it sources would not be found, so the flow reads a one-line file that
# sources it from the repository (written by the top Makefile)
export SDC_FILE               = $(WORK_HOME)/constraints_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 5076.1
export VTX_SCAN_EN_FREE       = 1

# Map at the slow corner. ABC's default script gives slow logic on this kit,
# and its buffers are removed again at the floorplan.
export LIB_FILES          = $(SLOW_LIB_FILES)
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# Timing corners
export CORNERS = slow fast

# Wire RC fitted to sign-off's extraction of run F3 (clock wires too, so the
# tree keeps no layer figure of its own). The platform's figures read the
# global-routed layout 0.12 ns better than extraction at the slow corner.
export LAYER_PARASITICS_FILE = $(FLOW_KIT_DIR)/wire_rc.tcl

# Floorplan
# Outline fixed at RTL freeze from the final cell area, 58% utilization and
# 1.2 tall to 1 wide (plan, Outline): 2,605 sites by 397 rows
export CORE_AREA         = 3.84 3.78 1254.24 1504.44
export DIE_AREA          = 0 0 1258.08 1508.22
export FOOTPRINT_TCL     = $(FLOW_COMMON_DIR)/pins.tcl
export PIN_LAYER_EDGE_WE = Metal3
export PIN_LAYER_EDGE_NS = Metal4
export PDN_TCL           = $(FLOW_KIT_DIR)/pdn.tcl

# The platform's tracks miss the cells' pin grid
export MAKE_TRACKS   = $(FLOW_KIT_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_KIT_DIR)/fastroute.tcl

# Pin placement by script needs none of the platform's pad views
export LOAD_ADDITIONAL_FILES = 0

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY         = 0.68
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL        = $(FLOW_KIT_DIR)/ties.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON_DIR)/place_repair.tcl
export VTX_SCAN_TAIL         = *u_counters.g_counter*.g_held.copy*

# Clock tree: a trunk of sg13g2_buf_16 from the corner pin to the centre of
# the loads, then a tree of sg13g2_buf_4 and sg13g2_buf_8 from its end to the
# clock gates and the ungated registers. The fan-out limit
# of 8 holds on clock nets too, so the flops of each gate are split into groups
# of at most 8, each with its own copy of the gate and one sg13g2_buf_8. Every
# branch then has the same depth. The copies' shared enables get their own
# buffer trees, and a clock net that the tree step leaves with more than 8
# loads is split. Gates whose flops miss setup while the paths they launch have
# room are delayed by up to two sg13g2_buf_4 (about 0.13 ns each at the slow
# corner), keeping 0.2 ns on the launch side. The trunk's cell stays out of the
# tree's list, because the tree step skips a net that a listed buffer already
# drives.
export VTX_CORE_CLOCK         = clk
export VTX_CLOCK_LAYER        =
export VTX_TRUNK_BUFFER       = sg13g2_buf_16
export VTX_TRUNK_STEP         = 700
export VTX_GATE_PATTERN       = sg13g2_slgcp*
export VTX_GATE_FANOUT        = 8
export VTX_GATE_SPAN          = 300
export VTX_GATE_GROUP         = 8
export VTX_GATE_BUFFERED      = 1
export VTX_GATE_BUFFER        = sg13g2_buf_8
export VTX_ENABLE_FANOUT      = 8
export VTX_ENABLE_BUFFER      = sg13g2_buf_4
export VTX_CLOCK_FANOUT       = 8
export VTX_BALANCE_BUFFER     = sg13g2_buf_4
export VTX_BALANCE_LIMIT      = 12
export VTX_BALANCE_OFFSET     = 0
export VTX_SKEW_BUFFER        = sg13g2_buf_4
export VTX_SKEW_STEP          = 0.13
export VTX_SKEW_MARGIN        = 0.2
export VTX_SKEW_LIMIT         = 2
export VTX_REPAIR_DESIGN_AFTER_TREE = 1
export PRE_CTS_TCL            = $(FLOW_COMMON_DIR)/clock_trunk.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -sink_clustering_size 8 -sink_clustering_max_diameter 200 -distance_between_buffers 300
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_COMMON_DIR)/cts_repair.tcl

# Repair margins, in ns
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 0.05

# Slew and capacitance margins of the flow's design repair, in percent of
# each pin's limit. Run G2 left one flop output at 309.8 fF after extraction
# (limit 300 fF), and the ECO's own design repair buffers nets over the
# fan-out limit on this kit, so the margin is taken before routing.
export SLEW_MARGIN = 10
export CAP_MARGIN  = 10

# Routing. Metal2 and Metal3 are kept sparser in global routing, which
# shortens detailed routing. Fill has no decap cells, since decaps placed
# after routing break the Metal1 rules.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_KIT_DIR)/global_route.tcl
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2

# ORFS unsets SDC_FILE after synthesis, and the placed timing report reads
# the constraints again
export FUNC_SDC_FILE = $(SDC_FILE)

# The timing repair on the routed database and the final report extract the
# layout as sign-off does, one set of parasitics for each corner. IHP's rules
# are nominal, and sign-off scales their capacitance at slow and fast.
export VTX_RCX_SCALE        = slow 1.12 fast 0.88
export POST_FINAL_REPORT_TCL = $(FLOW_COMMON_DIR)/final_report.tcl

# Setup margin of the timing repair on the routed database, in ns
export VTX_ECO_SETUP_MARGIN = 0.05
export VTX_ECO_SETUP_SEQUENCE = sizeup,swap

# Rounds of the timing repair on the routed database, each routed and
# extracted again, while a setup or hold miss remains. Run G2's one round
# reached -0.018 ns before routing and -0.146 ns after it, on a path whose
# nets the round had routed again.
export VTX_ECO_ROUNDS     = 3
export VTX_ECO_FULL_ROUTE = 0
