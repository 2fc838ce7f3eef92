# ege_top on ASAP7: shared logic, stations and eight placed slices
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts
SLICE_RESULTS ?= $(PROJECT_ROOT)/build/flow/ege_slice/results

export PLATFORM = asap7
export DESIGN_NAME = ege_top
export DESIGN_NICKNAME = ege_top

# sources; the slice is a hardened block, black-boxed by its Liberty view
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))
export SDC_FILE = $(PROJECT_ROOT)/constraints/ege_top.sdc

# slice views from its placement; the SRAM views only let the slice's RTL,
# which is read with the rest, elaborate
export ADDITIONAL_LEFS = $(SLICE_RESULTS)/ege_slice.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(SLICE_RESULTS)/ege_slice_slow.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/top_synth_keep.tcl
export ABC_CLOCK_PERIOD_IN_PS = 888
export ABC_AREA = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# floorplan
# The strip: west block 49.68 um, eight slices of 90.72 um with 11.664 um
# channels, east block 24.624 um. Every width is a multiple of 0.432 um (site
# and M5 pitch). At 34.992 um the west block reached 70% utilization after
# the tree and its hold buffers, its first 5 um next to the 1,800 west pins
# 90 to 100%, and nine tenths of what detailed routing left lay there (run
# top_r8). The die is 673 rows and two half rows tall: the core starts one
# row up, so that its lowest VSS rail is not on the die's edge, where pdngen
# drops its vias (PSM-0069 in run top_r8), and the slices stand at
# y = 0.384 um, on the top's M6 grid.
export DIE_AREA = 0 0 881.712 182.25
export CORE_AREA = 0 0.27 881.712 181.98
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_floorplan.tcl
export MACRO_PLACE_HALO = 0.432 0
export MACRO_ROWS_HALO_X = 0.432
export MACRO_ROWS_HALO_Y = 0
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/top_blockages.tcl

# placement
# Over the slices the top has only the reserved M6 tracks, so the placer's
# congestion estimate is high everywhere and inflating cells cannot relieve
# it. The bus plan sizes that routing, and the placer works on timing alone.
# At 0.70 the west block and the channel stations packed the band of the
# slice pins at 70 to 88% after the tree's hold buffers, and global routing
# overflowed there (run top_r2), so the target is near the west block's own
# utilization of 55%.
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 0
# Timing-driven global placement inflated the cells of the channel 3|4
# stations by a fifth and then diverged in that region (GPL-0307), at the
# stock step coefficient and at 1.02. The top is placed on wire length, and
# repair after placement closes timing.
export GPL_TIMING_DRIVEN = 0
export TNS_END_PERCENT = 100

# Port buffers and channel repeaters are inserted ahead of global placement,
# each in its own area, and every stage that adds cells puts them back in
# theirs (top_repair.tcl takes the place of the stock timing repair).
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_buffers.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_global_place_post.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/top_settle.tcl
# Height of a crossing signal's reserved track: its port's (ports) or the mean
# of all its ends (ends, run top_r10 and before)
export TRACK_HEIGHT ?= ports
# Input port cells (top_port_cells.tcl): first chain this far from the die
# edge (um), cells of a chain this many sites apart, and this many sites free
# between chains in a row
export PORT_CELL_INSET = 0.864
export PORT_CELL_STEP = 2
export PORT_CELL_GAP = 12

# A station output that drives a slice pin one channel away ends up just over
# the slew limit after legalization, so repair aims 20% below the limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# timing corners from the floorplan on
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_RESULTS)/ege_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_RESULTS)/ege_slice_fast.lib
export SETUP_SLACK_MARGIN = 10
# The repair after the tree (top_cts_post.tcl) works to 40 ps of setup
# margin. On run top_r11 the head table's select path read +13.0 ps there
# (placement parasitics) and -96.3 ps routed: its BUFx2 tree of fanout 10
# across the west block took 904 ps against 790 estimated. At 10 ps of margin
# the repair left it alone. The floorplan's sizing keeps SETUP_SLACK_MARGIN.
export TREE_SETUP_MARGIN = 40
export HOLD_SLACK_MARGIN = 15

# clock tree
# clk runs on the project's own spine (top_clock_spine.tcl), and the builder
# grows trees only under its taps and ring_clk. Extra delay buffers per area
# (area, count) bring each area's registers level with the slices' own
# registers beside them. The top has no clock gates since its stations load
# through enables; with them the gated banks came 30 to 118 ps after the
# ungated registers of their area (run top_r10). At the tree stage of run
# top_r11 with the counts of top_r10 (3, 5 and 4 in areas 4, 5 and 8),
# channel 3|4 came 48 ps early and channel 4|5 and the east block 35 ps and
# 32 ps late against the mean at SS, one delay buffer being about 26 ps.
#
# The registers of channels 3|4 and 4|5 then came 60 to 90 ps after the
# middle of the registers of the slices beside them (slices 3 to 5 at 739 to
# 763 ps, the channels' registers at 820 to 839 ps, slow corner, run
# top_r11), so each channel has three delay buffers fewer. The channels hold
# no port register. Their registers then sat within the slices' range (run
# top_r12), but the R stations' west-to-mid crossings through the slices'
# lanes lost the same time in flat timing (-99.8 ps on top_r11, -133.6 ps on
# top_r12 at SS). With two buffers fewer than top_r11's counts flat setup
# read -109.8 ps (run top_r13), the worst path again a west-to-mid hop.
#
# The registers on both sides of every slice boundary must lie within 30 ps
# (specification, section Clocks). On top_r17f the slices' pins spread over
# 449.9 to 522.1 ps at SS: slice 4 hangs on four pad hops in channel 3|4
# and slice 5 on three in channel 4|5, and the pad wires there carry about
# twice the capacitance of the pads in the other channels, so both pins came
# late, and the boundary from slice 4 to slice 3 read 62.4 ps (make
# boundary-skew). Each of slices 1, 4 and 5 now has one pad hop fewer and a
# delay buffer before its pin (about -12, -49 and -33 ps), and channel 3|4,
# channel 4|5 and the east block one tap delay fewer (about -28 ps each).
# The offsets come from the register pairs that the boundary check walks on
# top_r17f, each slice's own registers taken relative to its pin.
export TAP_DELAYS = 0 0 4 2 5 1 8 2
export GATE_DELAYS =
export SLICE_HOP_TRIMS = 1 -1 4 -1 5 -1
export SLICE_PIN_DELAYS = 1 1 4 1 5 1
# The builder balances each area's tree on placement estimates, and the
# global routes then load some of its branches more: the west block's
# registers spread over 38.7 ps at SS on top_r17f, which alone puts slice
# 0's west boundary over 30 ps. Each area's leaf buffers are resized on the
# global routes towards the upper quartile of the area's leaf arrivals
# (top_clock_leaves.tcl).
export CLOCK_LEAF_TOLERANCE = 2
export CLOCK_LEAF_SLEW = 60
export CLOCK_LEAF_PASSES = 2
export CLOCK_LEAF_QUANTILE = 0.75
# Clock trim on the routed top, ahead of the ECO (top_clock_trim.tcl):
# (domain, ps) pairs, a slice's pin driver (S1 to S7) or an area's tap
# (W, M34, M45, E) resized in place towards the shift. On top_r18's routed
# top the boundary check read 30.8 ps at SS and 31.7 ps at FF (slices 3
# to 4 and a west-to-mid lane), and scripts/flat_timing/skew_plan.py gave
# 25.2 ps for these shifts from its register pairs (23.0 ps at best with
# every domain free, 24.6 ps with no domain more than 4 ps earlier).
export CLOCK_TRIM = W -4 M34 6 S1 6 S4 6 S2 -4 S3 -4
export TOP_SDC = $(SDC_FILE)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_post.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SLICE_GRT_LEF = $(SLICE_RESULTS)/ege_slice_grt.lef
# Every wire over a slice has a reserved track of its own (top_tracks.tcl),
# so the global router only has to keep to it. The routes are kept with
# what overflow ten rounds leave (later rounds of run top_r8 went from 3,991
# back up to 11,341), the repair on their estimates is skipped
# (top_global_route.tcl: in run top_r9b repair_timing alone spent 40 CPU
# minutes on its first move at -60.7 ps), and detailed routing stops before
# the router's guide-tiles pass. In run top_r9b that pass took all 48 GB of
# the machine and was killed twice: as the eighth pass with the limit at 20,
# after 51 violations, and as the seventh with the limit at 7. With the limit
# at 5 the router made six passes, left 95 violations and peaked at 22 GB.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 1
export DETAILED_ROUTE_END_ITERATION = 5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_grt_post.tcl
# the slices' M6 supply straps as the top's own obstructions while the
# detailed router runs
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_drt_pre.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_drt_post.tcl

# GDS and final report
export ADDITIONAL_GDS = $(SLICE_RESULTS)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_final_report_pre.tcl
export SKIP_REPORT_METRICS = 1
