# Top back end: clock tree, routing, GDS and reports

ifneq ($(SLICE_ON_DISK),1)
$(TOP_FLOORPLAN): $(SLICE_VIEWS)
endif

TOP_CTS := $(call stamp,ege_top,cts,flow/ege_top/config.mk constraints/ege_top.sdc \
  $(addprefix flow/scripts/,top_cts_pre.tcl top_clock_spine.tcl top_cts_post.tcl top_hold_cells.tcl top_areas.tcl),$(TOP_PLACE))
TOP_GRT := $(call stamp,ege_top,grt,flow/ege_top/config.mk \
  $(addprefix flow/scripts/,top_global_route.tcl top_grt_pre.tcl top_grt_post.tcl top_hold_cells.tcl top_areas.tcl top_clock_leaves.tcl),$(TOP_CTS))
TOP_ROUTE := $(call stamp,ege_top,route,flow/ege_top/config.mk flow/scripts/top_drt_pre.tcl flow/scripts/top_drt_post.tcl \
  flow/scripts/top_guides.tcl,$(TOP_GRT))
TOP_FINAL := $(call stamp,ege_top,final,flow/ege_top/config.mk flow/scripts/top_final_report_pre.tcl \
  flow/scripts/top_vt_eco.tcl flow/scripts/top_vt_swap.tcl \
  $(FLOW_BUILD)/ege_slice/results/6_final.gds,$(TOP_ROUTE))

TOP_RESULTS := $(FLOW_BUILD)/ege_top/results

.PHONY: top-cts top-grt top-route top-final

top-cts: $(TOP_CTS)
top-grt: $(TOP_GRT)
top-route: $(TOP_ROUTE)
top-final: $(TOP_FINAL)

# The tree starts from the placement after the top's own repair.
$(TOP_CTS): $(TOP_PLACE)
	rm -f $(FLOW_BUILD)/ege_top/stamps/cts.*
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	$(call orfs,ege_top) do-cts
	mkdir -p $(@D) && touch $@

# The top's own global-route stage (top_global_route.tcl)
$(TOP_GRT): $(TOP_CTS)
	rm -f $(FLOW_BUILD)/ege_top/stamps/grt.*
	$(call orfs,ege_top) RUN_SCRIPT=$(CURDIR)/flow/scripts/top_global_route.tcl RUN_LOG_NAME_STEM=5_1_grt run
	mkdir -p $(@D) && touch $@

# Detailed routing at a pinned thread count of its own: 88 minutes and
# 26.7 GB at the peak with 12 threads on run top_r11.
TOP_ROUTE_CORES ?= 12
$(TOP_ROUTE): $(TOP_GRT)
	rm -f $(FLOW_BUILD)/ege_top/stamps/route.*
	$(call orfs,ege_top) NUM_CORES=$(TOP_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	mkdir -p $(@D) && touch $@

# The threshold-voltage ECO (top_vt_eco.tcl) takes the place of the
# platform's fill step, which only copies the routed database. The GDS
# merges the slice's own GDS, so it follows that file's content.
$(TOP_FINAL): $(TOP_ROUTE)
	rm -f $(FLOW_BUILD)/ege_top/stamps/final.*
	$(call orfs,ege_top) do-6_1_fill.sdc
	$(call orfs,ege_top) VT_SWAP_INPUT=5_route.odb VT_SWAP_STEP=choose RUN_SCRIPT=$(CURDIR)/flow/scripts/top_vt_eco.tcl \
	  RUN_LOG_NAME_STEM=6_1_vt_swap run
	$(call orfs,ege_top) VT_SWAP_INPUT=5_route.odb VT_SWAP_STEP=apply RUN_SCRIPT=$(CURDIR)/flow/scripts/top_vt_eco.tcl \
	  RUN_LOG_NAME_STEM=6_1_vt_apply run
	$(call orfs,ege_top) do-6_final.sdc do-6_report elapsed
	$(call orfs,ege_top) do-gds
	mkdir -p $(@D) && touch $@

# Timing at each corner in a session of its own, clk at the slice pins
# against the top's registers beside them, and a picture, in reports/
TOP_ROUTE_REPORT := $(call stamp,ege_top,route_report,flow/scripts/top_back_report.tcl \
  constraints/ege_top.sdc,$(TOP_FINAL))

.PHONY: top-route-report
top-final: $(TOP_ROUTE_REPORT)
top-route-report: $(TOP_ROUTE_REPORT)

$(TOP_ROUTE_REPORT): $(TOP_FINAL)
	rm -f $(FLOW_BUILD)/ege_top/stamps/route_report.*
	$(call orfs,ege_top) RUN_SCRIPT=$(CURDIR)/flow/scripts/top_back_report.tcl REPORT_CORNER=slow RUN_LOG_NAME_STEM=route_report_slow run
	$(call orfs,ege_top) RUN_SCRIPT=$(CURDIR)/flow/scripts/top_back_report.tcl REPORT_CORNER=typical CORNER=TC RUN_LOG_NAME_STEM=route_report_typical run
	$(call orfs,ege_top) RUN_SCRIPT=$(CURDIR)/flow/scripts/top_back_report.tcl REPORT_CORNER=fast CORNER=BC RUN_LOG_NAME_STEM=route_report_fast run
	cat $(FLOW_BUILD)/ege_top/reports/route_{slow,typical,fast}.rpt
	touch $@

# ECO on the routed top
# Three rounds of slew repair, each chosen on an extracted copy and replayed
# on the routed database as read, then a detailed route of the nets that it
# touched, every other wire held. Each round repairs the one before on its
# routed wires, and the third gives the buffers of nets still over the limit
# a twin for half their loads. The third round's route keeps the other nets
# as ordinary routed nets, so that the router judges the new wires of all
# three rounds against the kept ones and repairs what it finds (run
# top_r17). The threshold-voltage ECO follows, and the final views then take the place of
# the top's. The ECO starts from the routed database (5_route.odb) and makes
# its own final stage, so it does not wait for top-final, whose results it
# would overwrite.
TOP_ECO_DIR := $(FLOW_BUILD)/ege_top_eco
TOP_ECO := $(call stamp,ege_top,eco,flow/ege_top/config.mk constraints/ege_top.sdc \
  $(addprefix flow/scripts/,top_eco.tcl top_eco_edits.tcl top_clock_trim.tcl top_vt_eco.tcl top_vt_swap.tcl top_areas.tcl top_back_report.tcl top_drt_pre.tcl top_drt_post.tcl top_guides.tcl) \
  flow/scripts/top_final_report_pre.tcl $(FLOW_BUILD)/ege_slice/results/6_final.gds,$(TOP_ROUTE))

# ORFS in an ECO folder of the top's own
define orfs_at
mkdir -p $(1) && cd $(1) && env -u MAKEFLAGS -u MAKELEVEL $(MAKE) -f $(FLOW_HOME)/Makefile --no-print-directory \
  DESIGN_CONFIG=$(CURDIR)/flow/ege_top/config.mk \
  WORK_HOME=$(1) \
  RESULTS_DIR=$(1)/results \
  LOG_DIR=$(1)/logs \
  REPORTS_DIR=$(1)/reports \
  OBJECTS_DIR=$(1)/objects \
  NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS='$(ASAP7_DONT_USE)'
endef
orfs_eco = $(call orfs_at,$(TOP_ECO_DIR))

# The last steps of an ECO folder: the final report and the GDS, the route
# reports of each corner, and the final views in place of the top's.
define top_final_views
$(call orfs_at,$(1)) do-6_final.sdc do-6_report
$(call orfs_at,$(1)) do-gds
$(call orfs_at,$(1)) RUN_SCRIPT=$(CURDIR)/flow/scripts/top_back_report.tcl REPORT_CORNER=slow RUN_LOG_NAME_STEM=route_report_slow run
$(call orfs_at,$(1)) RUN_SCRIPT=$(CURDIR)/flow/scripts/top_back_report.tcl REPORT_CORNER=typical CORNER=TC RUN_LOG_NAME_STEM=route_report_typical run
$(call orfs_at,$(1)) RUN_SCRIPT=$(CURDIR)/flow/scripts/top_back_report.tcl REPORT_CORNER=fast CORNER=BC RUN_LOG_NAME_STEM=route_report_fast run
cat $(1)/reports/route_{slow,typical,fast}.rpt
for view in odb gds v spef def sdc; do cp $(1)/results/6_final.$$view $(TOP_RESULTS)/6_final.$$view; done
endef

# One ECO round in folder $(1), from database $(2) to $(3), its logs named
# $(4)_*: a choose session with the script and settings $(5), which writes
# the edit list, its replay on the database as read, and a route of the
# touched nets with the settings $(6).
define eco_round
$(call orfs_at,$(1)) ECO_INPUT=$(2) ECO_OUTPUT=$(3) $(5) RUN_LOG_NAME_STEM=$(4)_choose run
$(call orfs_at,$(1)) ECO_STEP=apply ECO_INPUT=$(2) ECO_OUTPUT=$(3) RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=$(4)_apply run
$(call orfs_at,$(1)) ECO_STEP=route ECO_INPUT=$(2) ECO_OUTPUT=$(3) NUM_CORES=$(TOP_ROUTE_CORES) DETAILED_ROUTE_END_ITERATION=20 $(6) \
  RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=$(4)_route run
endef

.PHONY: top-eco
top-eco: $(TOP_ECO)

$(TOP_ECO): $(TOP_ROUTE)
	rm -f $(FLOW_BUILD)/ege_top/stamps/eco.*
	rm -rf $(TOP_ECO_DIR)
	mkdir -p $(TOP_ECO_DIR)/results
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/4_cts.sdc $(TOP_ECO_DIR)/results/
	trim="$$(sed -n 's/^export CLOCK_TRIM *= *//p' flow/ege_top/config.mk)"; \
	if [ -n "$$trim" ]; then \
	  $(orfs_eco) ECO_INPUT=5_route ECO_OUTPUT=5_clk RUN_SCRIPT=$(CURDIR)/flow/scripts/top_clock_trim.tcl RUN_LOG_NAME_STEM=clock_trim run && \
	  $(orfs_eco) ECO_STEP=apply ECO_INPUT=5_route ECO_OUTPUT=5_clk \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=clock_trim_apply run && \
	  $(orfs_eco) ECO_STEP=route ECO_INPUT=5_route ECO_OUTPUT=5_clk NUM_CORES=$(TOP_ROUTE_CORES) DETAILED_ROUTE_END_ITERATION=20 \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=clock_trim_route run; \
	else \
	  cp $(TOP_ECO_DIR)/results/5_route.odb $(TOP_ECO_DIR)/results/5_clk.odb && \
	  cp $(TOP_ECO_DIR)/results/5_route.sdc $(TOP_ECO_DIR)/results/5_clk.sdc; \
	fi
	$(call eco_round,$(TOP_ECO_DIR),5_clk,5_eco_1,eco_1,ECO_STEP=choose ECO_SLEW_MARGIN=5 RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco.tcl,)
	$(call eco_round,$(TOP_ECO_DIR),5_eco_1,5_eco_2,eco_2,ECO_STEP=choose ECO_SLEW_MARGIN=5 RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco.tcl,)
	$(call eco_round,$(TOP_ECO_DIR),5_eco_2,5_eco,eco_3,ECO_STEP=choose ECO_SLEW_MARGIN=5 ECO_SPLIT_LOADS=16 RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco.tcl,\
	  ECO_KEPT_WIRES=routed ECO_ROUTE_ATTEMPTS=6)
	$(orfs_eco) do-6_1_fill.sdc
	$(orfs_eco) VT_SWAP_INPUT=5_eco.odb VT_SWAP_STEP=choose RUN_SCRIPT=$(CURDIR)/flow/scripts/top_vt_eco.tcl RUN_LOG_NAME_STEM=6_1_vt_swap run
	$(orfs_eco) VT_SWAP_INPUT=5_eco.odb VT_SWAP_STEP=apply RUN_SCRIPT=$(CURDIR)/flow/scripts/top_vt_eco.tcl RUN_LOG_NAME_STEM=6_1_vt_apply run
	$(call top_final_views,$(TOP_ECO_DIR))
	mkdir -p $(@D) && touch $@

# Flat-timing ECO on the routed top
# The edits of flow/ege_top/flat_eco.txt (top_flat_eco.tcl), chosen from
# flat timing with the coupling between the levels, which the top's own
# extraction does not show: a stronger gate on slice 7's AR hop from the west
# block into channel 3|4, and a delay cell on the idx_data bits whose hold
# into the index port is short. They are replayed on the slew ECO's routed
# and swapped database (6_1_fill.odb) and routed against the kept wires as
# ordinary nets (ECO_KEPT_WIRES=routed), so that the router judges the new
# wires against the old. The final report and the GDS follow, and the final
# views take the place of the top's.
TOP_FLAT_ECO_DIR := $(FLOW_BUILD)/ege_top_flat_eco
TOP_FLAT_ECO := $(call stamp,ege_top,flat_eco,flow/ege_top/config.mk constraints/ege_top.sdc flow/ege_top/flat_eco.txt \
  $(addprefix flow/scripts/,top_flat_eco.tcl top_eco.tcl top_eco_edits.tcl top_areas.tcl top_back_report.tcl top_drt_pre.tcl top_drt_post.tcl top_guides.tcl) \
  flow/scripts/top_final_report_pre.tcl $(FLOW_BUILD)/ege_slice/results/6_final.gds,$(TOP_ECO))
orfs_flat_eco = $(call orfs_at,$(TOP_FLAT_ECO_DIR))

top-eco: $(TOP_FLAT_ECO)

$(TOP_FLAT_ECO): $(TOP_ECO)
	rm -f $(FLOW_BUILD)/ege_top/stamps/flat_eco.*
	rm -rf $(TOP_FLAT_ECO_DIR)
	mkdir -p $(TOP_FLAT_ECO_DIR)/results
	cp $(TOP_ECO_DIR)/results/6_1_fill.odb $(TOP_FLAT_ECO_DIR)/results/6_vt.odb
	cp $(TOP_ECO_DIR)/results/6_1_fill.sdc $(TOP_FLAT_ECO_DIR)/results/6_vt.sdc
	cp $(TOP_ECO_DIR)/results/5_route.sdc $(TOP_ECO_DIR)/results/4_cts.sdc $(TOP_FLAT_ECO_DIR)/results/
	$(call eco_round,$(TOP_FLAT_ECO_DIR),6_vt,6_flat,flat_eco,FLAT_ECO_EDITS=$(CURDIR)/flow/ege_top/flat_eco.txt \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/top_flat_eco.tcl,ECO_KEPT_WIRES=routed ECO_ROUTE_ATTEMPTS=6)
	cp $(TOP_FLAT_ECO_DIR)/results/6_flat.odb $(TOP_FLAT_ECO_DIR)/results/6_1_fill.odb
	cp $(TOP_FLAT_ECO_DIR)/results/6_flat.sdc $(TOP_FLAT_ECO_DIR)/results/6_1_fill.sdc
	$(call top_final_views,$(TOP_FLAT_ECO_DIR))
	mkdir -p $(@D) && touch $@

# Global route of the top's tree alone in build/grt_probe/NAME, with each
# layer's overflowing gcells counted by place across the strip. Settings of
# the stage, such as TOP_GRT_CHANNEL_M6, pass through on the command line.
GRT_PROBE_NAME ?= base
GRT_PROBE_DIR = $(CURDIR)/build/grt_probe/$(GRT_PROBE_NAME)

.PHONY: top-grt-probe
top-grt-probe:
	mkdir -p $(GRT_PROBE_DIR)/results
	ln -sf $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(GRT_PROBE_DIR)/results/
	cd $(GRT_PROBE_DIR) && env -u MAKEFLAGS -u MAKELEVEL $(MAKE) -f $(FLOW_HOME)/Makefile --no-print-directory \
	  DESIGN_CONFIG=$(CURDIR)/flow/ege_top/config.mk WORK_HOME=$(GRT_PROBE_DIR) \
	  RESULTS_DIR=$(GRT_PROBE_DIR)/results LOG_DIR=$(GRT_PROBE_DIR)/logs \
	  REPORTS_DIR=$(GRT_PROBE_DIR)/reports OBJECTS_DIR=$(GRT_PROBE_DIR)/objects \
	  NUM_CORES=4 DONT_USE_CELLS='$(ASAP7_DONT_USE)' \
	  OPENROAD_CMD='openroad -gui -threads 4' \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/top_grt_probe.tcl RUN_LOG_NAME_STEM=grt_probe run
	grep -A12 'Final congestion report' $(GRT_PROBE_DIR)/logs/grt_probe.log
	scripts/grt/congestion_by_place.py $(GRT_PROBE_DIR)/reports | tee $(GRT_PROBE_DIR)/reports/congestion_by_place.txt
