# scp_port layout settings

FLOW_PORT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export SCP_ROOT := $(abspath $(FLOW_PORT_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = scp_port
export DESIGN_NICKNAME = scp_port
export NUM_CORES ?= 4

# Libraries
# Every threshold voltage is read, LVT first, and both corners are repaired.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Netlist and constraints
# The netlist comes from the project's own synthesis step, so the stock
# synthesis never runs.
export SYNTH_NETLIST_FILES ?= $(SCP_ROOT)/build/scp_port/synth/scp_port.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(SCP_ROOT)/constraints/scp_port/scp_port.sdc
export FLOW_SDC = $(SDC_FILE)

# Floorplan
# The die was sized from the synthesized area with scan at 60% and the
# plan's 90 x 104 um aspect, so no utilization is given here. Its core of
# 146.016 x 169.02 um (die 147.096 x 170.1 um) is fixed from RTL freeze on,
# so the top's floorplan stays as it is.
export PORT_UTILIZATION = 0.60
export PORT_ASPECT = 1.156
export PORT_CORE_UM = 146.016 169.02
export PRE_FLOORPLAN_TCL = $(FLOW_PORT_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(SCP_ROOT)/flow/scripts/scan_swap.tcl
export PDN_TCL = $(FLOW_PORT_DIR)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# Pins
# The framer side faces south, towards the top's framer pins. Every other
# port faces north, towards the macros and the plane slice. Both edges use
# the vertical layers M3 and M5.
export PORT_SOUTH_PINS = fr_in_* fr_out_* line_a_clk line_b_clk line_rst_n rate_*
export PORT_PIN_LAYERS = M3 M5
export IO_PLACER_V = $(PORT_PIN_LAYERS)
export IO_PLACER_H = M4
export PRE_IO_PLACEMENT_TCL = $(FLOW_PORT_DIR)/pins.tcl
export POST_IO_PLACEMENT_TCL = $(FLOW_PORT_DIR)/pin_density.tcl

# Placement
# Scan flip-flops, port buffers and taps come on top of the synthesized
# area, so the density is set a little above the lower bound that they leave.
export PLACE_DENSITY_LB_ADDON = 0.05
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L
# The placer swells cells where global routes would fill more than 75% of
# the derated tracks. At the default of 100%, the egress read data column
# on the east side and the pin fields under the north edge overflowed by
# a track on 20 to 30 gcell edges, and at 80% one edge still did once the
# hold buffers at the ports were added.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.75
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SCP_ROOT)/flow/scripts/scan_stitch.tcl
export POST_RESIZE_TCL = $(SCP_ROOT)/flow/scripts/place_repair.tcl
export SCAN_CHAINS = 4
export SCAN_BUFFER = BUFx2_ASAP7_75t_L
# Chain 0 starts behind the RTL's own scan segment, which runs from
# scan_in[0] through every flip-flop with an asynchronous clear or preset
# and ends at the line reset synchronizer.
export SCAN_SEGMENT_TAILS = 0 u_port_reset.u_line_reset_sync.u_second/QN

# Clock tree
# SLVT buffers throughout. A skew limit of 30 ps holds the port registers
# within the port skew window and the line_clk registers well inside 60 ps.
# A leaf slew of 70 ps at SS saves a level of the tree against 50 ps and
# stays under 60 ps at the typical corner.
export PRE_CTS_TCL = $(FLOW_PORT_DIR)/clock_tree.tcl
export CLOCK_SKEW_LIMIT = 30
export CLOCK_SINK_SLEW = 70
export CTS_ARGS = -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -root_buf BUFx24_ASAP7_75t_SL -apply_ndr none $(CTS_TOOL_ARGS)
export CLOCK_PORTS = core_clk line_a_clk line_b_clk

# The SDC is read again once the tree exists, so that line_clk and the
# port budgets follow it, before repair.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SCP_ROOT)/flow/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# Reports
# report_checks from an input that selects a clock does not end.
export SKIP_REPORT_METRICS = 1
