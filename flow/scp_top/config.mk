# scp_top flow settings

SCP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SCP_TOP_FLOW := $(SCP_ROOT)/flow/scp_top
export SCP_TOP_SDC = $(SCP_ROOT)/constraints/scp_top/scp_top.sdc

export PLATFORM = asap7
export DESIGN_NAME = scp_top
export DESIGN_NICKNAME = scp_top

# Design
export SYNTH_NETLIST_FILES ?= $(SCP_ROOT)/build/scp_top/synth/scp_top.v
export SDC_FILE = $(SCP_TOP_SDC)
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# Partition and memory views
# The partition's abstract and timing views come from its own flow, from
# after its clock tree. Views of the placed partition give core_clk the
# load of its whole unbuffered clock net (7.8 pF), which no top tree drives.
export SCP_PORT_VIEWS ?= $(SCP_ROOT)/build/scp_port/views
MEMORY_VIEWS = $(PLATFORM_DIR)
export ADDITIONAL_LEFS = $(MEMORY_VIEWS)/lef/fakeregfile_128x64.lef $(SCP_PORT_VIEWS)/scp_port.lef
export ADDITIONAL_LIBS = $(MEMORY_VIEWS)/lib/NLDM/fakeregfile_128x64.lib $(SCP_PORT_VIEWS)/scp_port_slow.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_VIEWS)/lib/NLDM/fakeregfile_128x64.lib $(SCP_PORT_VIEWS)/scp_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_VIEWS)/lib/NLDM/fakeregfile_128x64.lib $(SCP_PORT_VIEWS)/scp_port_fast.lib
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(SCP_ROOT)/build/scp_port/scp_port_final.gds

# Floorplan
# Eight partitions of 147.1 to 147.3 um with seven channels of 12 um need
# up to 1262.5 um, and at least 3.8 um on each side leave room for the west
# pins and the clock root: 1270.08 um. A quarter of that, 317.52 um, stacks
# 8.1 um under the partitions, their 170.1 um, a 4 um trunk strip and two
# macro rows of 33.6 um with a 2 um gap, and leaves a plane band of 65 um
# under the north edge. The first estimate of 810 x 205 um came from
# partitions of 90 x 104 um; the hardened partition is about 1.6 times
# that each way.
export DIE_AREA = 0 0 1270.08 317.52
export CORE_AREA = 1.08 1.08 1269.0 316.44
export FOOTPRINT_TCL = $(SCP_TOP_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(SCP_TOP_FLOW)/pdn.tcl

# Scan
# The top's flip-flops are swapped for scan flip-flops after the floorplan
# and stitched by location after global placement into sixteen
# strips, west to east. Top chain k runs through chains 2j and 2j+1 of
# partition k/2 (j = k mod 2) in the RTL and then through strip k to
# scan_out[k]. Chain 0 also takes the reset synchronizers' segment, which
# the RTL hangs behind partition 0's chain 1 and ends at the status reader.
export POST_FLOORPLAN_TCL = $(SCP_ROOT)/flow/scripts/scan_swap.tcl
export SCAN_CHAINS = 16
export SCAN_BUFFER = BUFx2_ASAP7_75t_L
export SCAN_SEGMENT_TAILS = 0 u_status.u_reset.u_second/QN 1 u_port0/scan_out[3] \
  2 u_port1/scan_out[1] 3 u_port1/scan_out[3] 4 u_port2/scan_out[1] 5 u_port2/scan_out[3] \
  6 u_port3/scan_out[1] 7 u_port3/scan_out[3] 8 u_port4/scan_out[1] 9 u_port4/scan_out[3] \
  10 u_port5/scan_out[1] 11 u_port5/scan_out[3] 12 u_port6/scan_out[1] 13 u_port6/scan_out[3] \
  14 u_port7/scan_out[1] 15 u_port7/scan_out[3]
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# Timing-driven placement strung chains of buffers along the plane slices'
# widest fan-outs, which no repair closes (120,000 buffers at one trial),
# so the placer goes by wire length. Setup is repaired once after the
# design repair, with the long nets on the upper layers, and again behind
# the clock tree.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(SCP_TOP_FLOW)/global_place_post.tcl
export PRE_RESIZE_TCL = $(SCP_TOP_FLOW)/resize_pre.tcl
export POST_RESIZE_TCL = $(SCP_ROOT)/flow/scripts/place_repair.tcl

# Clock tree
export PRE_CTS_TCL = $(SCP_TOP_FLOW)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SCP_TOP_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 15

# Routing
# The last setup and hold misses are repaired on the routed layout with
# extracted wires, and only the changed nets are routed again. The routed
# layout came out 18 ps short of setup at SS, so setup repair aims 20 ps
# past zero after a hold repair with 5 ps in hand.
export POST_DETAIL_ROUTE_TCL = $(SCP_ROOT)/flow/scripts/route_eco.tcl
export ECO_SDC = $(SCP_TOP_SDC)
export ECO_HOLD_MARGIN = 5
export ECO_SETUP_MARGIN = 20
# Hold buffers come off paths under 10 ps of setup where FF hold keeps
# 10 ps without them. The session reads such setup about 2 ps better than
# sign-off, and FF hold about 9 ps worse.
export ECO_TRIM_SETUP = 10
export ECO_TRIM_HOLD = 10
# The fabric inputs are then timed in two extractions, the flow's own and
# one with the kit's rules alone, which read the wide clock trunk at
# minimum width as sign-off does, and mended in eight rounds by threshold
# swaps and delay cells, to 3 ps past zero in each. Register paths under
# 10 ps of setup join the slow lists, since the status copies between the
# plane slices hang on different taps of the trunk too.
export BALANCE_ROUNDS = 8
export BALANCE_SETUP_MARGIN = 3
export BALANCE_HOLD_MARGIN = 3
export BALANCE_CORE_BOUND = 10
# Once at most ten path ends are short of setup, each such path takes the
# fastest threshold throughout and its hold paths get delay cells, since
# the plane slices' input controls share their first cells between short
# setup and hold paths.
export BALANCE_FORCE_ENDS = 10
# The framer's fr*_out_ready inputs keep 8 ps of hold at FF and no more:
# flat timing counts their budget from the partition registers' mean
# arrival, so every further hold buffer comes off its setup at SS.
export BALANCE_TRIM_PORTS = fr*_out_ready
export BALANCE_TRIM_ENDS = u_port*/fr_out_ready
export BALANCE_TRIM_HOLD = 8

# Reports
export SKIP_REPORT_METRICS = 1
