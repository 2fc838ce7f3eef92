# Slice back end: clock tree, routing, GDS, hand-off views and sign-off

# The chains are stitched in the placement's POST_GLOBAL_PLACE hook, so a
# change of the stitching places the slice again.
$(SLICE_PLACE): flow/scripts/scan_stitch.tcl

SLICE_CTS := $(call stamp,ege_slice,cts,flow/ege_slice/config.mk constraints/ege_slice.sdc \
  $(addprefix flow/scripts/,slice_back_cts_pre.tcl slice_back_cts_post.tcl),$(SLICE_PLACE))
SLICE_GRT := $(call stamp,ege_slice,grt,flow/ege_slice/config.mk \
  $(addprefix flow/scripts/,slice_back_grt_pre.tcl slice_back_grt_post.tcl),$(SLICE_CTS))
SLICE_ROUTE := $(call stamp,ege_slice,route,flow/ege_slice/config.mk,$(SLICE_GRT))
SLICE_FINAL := $(call stamp,ege_slice,final,flow/ege_slice/config.mk,$(SLICE_ROUTE))
SLICE_VIEWS := $(call stamp,ege_slice,views,flow/scripts/slice_abstract.tcl constraints/ege_slice.sdc,$(SLICE_FINAL))
SLICE_ROUTE_REPORT := $(call stamp,ege_slice,route_report,flow/scripts/slice_back_report.tcl \
  constraints/ege_slice.sdc,$(SLICE_FINAL))

SLICE_RESULTS := $(FLOW_BUILD)/ege_slice/results

.PHONY: slice-cts slice-grt slice-route slice-final slice-views slice-route-report slice-signoff

slice-cts: $(SLICE_CTS)
slice-grt: $(SLICE_GRT)
slice-route: $(SLICE_ROUTE)
slice-final: $(SLICE_FINAL) $(SLICE_ROUTE_REPORT)
slice-views: $(SLICE_VIEWS)
slice-route-report: $(SLICE_ROUTE_REPORT)

# The tree starts from the placement after its timing repair, which the flow
# itself would leave aside (its CTS reads 3_place.odb).
$(SLICE_CTS): $(SLICE_PLACE)
	rm -f $(FLOW_BUILD)/ege_slice/stamps/cts.*
	cp $(SLICE_RESULTS)/3_6_place_repair_timing.odb $(SLICE_RESULTS)/3_place.odb
	$(call orfs,ege_slice) do-cts
	mkdir -p $(@D) && touch $@

$(SLICE_GRT): $(SLICE_CTS)
	rm -f $(FLOW_BUILD)/ege_slice/stamps/grt.*
	$(call orfs,ege_slice) do-grt
	mkdir -p $(@D) && touch $@

$(SLICE_ROUTE): $(SLICE_GRT)
	rm -f $(FLOW_BUILD)/ege_slice/stamps/route.*
	$(call orfs,ege_slice) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	mkdir -p $(@D) && touch $@

$(SLICE_FINAL): $(SLICE_ROUTE)
	rm -f $(FLOW_BUILD)/ege_slice/stamps/final.*
	$(call orfs,ege_slice) do-finish
	$(call orfs,ege_slice) do-gds
	mkdir -p $(@D) && touch $@

# Timing at each corner in a session of its own, the reserved M6 tracks and
# a picture, in reports/
$(SLICE_ROUTE_REPORT): $(SLICE_FINAL)
	rm -f $(FLOW_BUILD)/ege_slice/stamps/route_report.*
	$(call orfs,ege_slice) RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_back_report.tcl REPORT_CORNER=slow RUN_LOG_NAME_STEM=route_report_slow run
	$(call orfs,ege_slice) RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_back_report.tcl REPORT_CORNER=typical CORNER=TC RUN_LOG_NAME_STEM=route_report_typical run
	$(call orfs,ege_slice) RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_back_report.tcl REPORT_CORNER=fast CORNER=BC RUN_LOG_NAME_STEM=route_report_fast run
	cat $(FLOW_BUILD)/ege_slice/reports/route_{slow,typical,fast}.rpt $(FLOW_BUILD)/ege_slice/reports/route_reserved.rpt
	touch $@

# Hand-off views of the routed slice, under the names that the top reads:
# LEF, Liberty a corner per session, netlist and parasitics. The GDS is
# 6_final.gds.
$(SLICE_VIEWS): $(SLICE_FINAL) | $(SLICE_ABSTRACT)
	rm -f $(FLOW_BUILD)/ege_slice/stamps/views.*
	$(call orfs,ege_slice) RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_abstract.tcl ABSTRACT_STAGE=routed ABSTRACT_CORNER=slow RUN_LOG_NAME_STEM=views_slow run
	$(call orfs,ege_slice) RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_abstract.tcl ABSTRACT_STAGE=routed ABSTRACT_CORNER=typical CORNER=TC RUN_LOG_NAME_STEM=views_typical run
	$(call orfs,ege_slice) RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_abstract.tcl ABSTRACT_STAGE=routed ABSTRACT_CORNER=fast CORNER=BC RUN_LOG_NAME_STEM=views_fast run
	cp $(SLICE_RESULTS)/6_final.v $(SLICE_RESULTS)/ege_slice.v
	cp $(SLICE_RESULTS)/6_final.spef $(SLICE_RESULTS)/ege_slice.spef
	mkdir -p $(@D) && touch $@

slice-signoff: $(SLICE_FINAL)
	signoff run signoff/ege_slice.toml -j $(SIGNOFF_JOBS) --out build/signoff/ege_slice
