# Top back end: clock tree, routing, GDS and reports

ifneq ($(SLICE_ON_DISK),1)
$(TOP_FLOORPLAN): $(SLICE_VIEWS)
endif

TOP_CTS := $(call stamp,ege_top,cts,flow/ege_top/config.mk constraints/ege_top.sdc \
  $(addprefix flow/scripts/,top_cts_pre.tcl top_clock_spine.tcl top_cts_post.tcl top_areas.tcl),$(TOP_PLACE))
TOP_GRT := $(call stamp,ege_top,grt,flow/ege_top/config.mk \
  $(addprefix flow/scripts/,top_global_route.tcl top_grt_pre.tcl top_grt_post.tcl top_areas.tcl),$(TOP_CTS))
TOP_ROUTE := $(call stamp,ege_top,route,flow/ege_top/config.mk,$(TOP_GRT))
TOP_FINAL := $(call stamp,ege_top,final,flow/ege_top/config.mk flow/scripts/top_final_report_pre.tcl \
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

$(TOP_ROUTE): $(TOP_GRT)
	rm -f $(FLOW_BUILD)/ege_top/stamps/route.*
	$(call orfs,ege_top) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	mkdir -p $(@D) && touch $@

# The GDS merges the slice's own GDS, so it follows that file's content.
$(TOP_FINAL): $(TOP_ROUTE)
	rm -f $(FLOW_BUILD)/ege_top/stamps/final.*
	$(call orfs,ege_top) do-finish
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
