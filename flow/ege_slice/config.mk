# ege_slice on ASAP7, hardened once and placed eight times by the top
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = ege_slice
export DESIGN_NICKNAME = ege_slice

# sources, in the order of the slice's design file
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/ege_slice.json))
export SDC_FILE = $(PROJECT_ROOT)/constraints/ege_slice.sdc

# SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# synthesis
# Slow corner throughout, LVT first so that flops and clock buffers are LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/slice_synth_memories.tcl
export ABC_CLOCK_PERIOD_IN_PS = 888
export ABC_AREA = 0
# The stock adder map (FAx1, HAxp5) gives slow ripple adders at 888 ps.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# floorplan
# 90.72 x 181.44 um: 1:2, height 21 x 8.64 um (672 rows, 2,835 M6 tracks).
# Of the 1:2 outlines on that grid it is the nearest to 46% for the
# synthesized slice (5,630 um2 of cells and taps after the scan swap, 1,966
# um2 of SRAM): 46.2%, against 42.1% at 95.04 x 190.08 um.
export DIE_AREA = 0 0 90.72 181.44
# The core starts one row up: pdngen drops the vias of a rail that lies on
# the die edge (PDN-0195), which cut the lowest VSS rail off in the first
# routed run.
export CORE_AREA = 0 0.27 90.72 181.44
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/slice_footprint.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/slice_netlist.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/slice_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_TAPCELL_TCL = $(FLOW_SCRIPTS)/lane_placement.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/slice_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/slice_pdn_m6.tcl

# timing corners from the floorplan on
# Repair sees the slow and the fast corner. The SRAM views are typical only
# and serve both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SETUP_SLACK_MARGIN = 10
# Hold inside a block reads a few ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN = 15

# placement
export PLACE_DENSITY = 0.60
export TNS_END_PERCENT = 100
# Routing adds slew over the estimates: 23 pins of u_decomp ended up to 21 ps
# over the 320 ps limit at the slow corner, so repair aims 20% below it.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# clock tree
# The flow's own repair after the tree is skipped: the hook reads the SDC
# again with the tree built and repairs against that.
export SLICE_SDC = $(SDC_FILE)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Clusters smaller than the builder's own choice (20 sinks, 50 um): one leaf
# ended 0.03 ps over the 60 ps clock-pin slew at typical. The hook gives the
# SRAMs leaves of their own and splits the nets still over.
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 40
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/slice_back_cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/slice_back_cts_post.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/slice_back_grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/slice_back_grt_post.tcl
