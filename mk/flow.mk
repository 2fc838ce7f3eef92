# Physical flow of both levels on OpenROAD-flow-scripts

FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 8
FLOW_BUILD := $(CURDIR)/build/flow

# The platform resets DONT_USE_CELLS, so the list goes on ORFS's command line.
# DFFHQx4 has no scan twin and would escape the scan swap.
ASAP7_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# ORFS for one level, all of its output under build/flow/LEVEL
define orfs
mkdir -p $(FLOW_BUILD)/$(1) && cd $(FLOW_BUILD)/$(1) && env -u MAKEFLAGS -u MAKELEVEL $(MAKE) -f $(FLOW_HOME)/Makefile --no-print-directory \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(FLOW_BUILD)/$(1) \
  RESULTS_DIR=$(FLOW_BUILD)/$(1)/results \
  LOG_DIR=$(FLOW_BUILD)/$(1)/logs \
  REPORTS_DIR=$(FLOW_BUILD)/$(1)/reports \
  OBJECTS_DIR=$(FLOW_BUILD)/$(1)/objects \
  NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS='$(ASAP7_DONT_USE)'
endef

# A stage reruns only when the content of its inputs changes: each stamp is
# named by a hash of its inputs and of the stamp of the stage before.
content_hash = $(firstword $(shell (cat $(sort $(1)) /dev/null; echo '$(2)') | sha1sum))
stamp = $(FLOW_BUILD)/$(1)/stamps/$(2).$(call content_hash,$(3),$(4))

design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SLICE_RTL := $(call design_files,designs/ege_slice.json)
TOP_RTL := $(filter-out $(SLICE_RTL),$(call design_files,design.json))

# slice stages
SLICE_SYNTH := $(call stamp,ege_slice,synth,$(SLICE_RTL) designs/ege_slice.json constraints/ege_slice.sdc flow/ege_slice/config.mk \
  flow/scripts/slice_synth_memories.tcl,$(ASAP7_DONT_USE))
SLICE_FLOORPLAN := $(call stamp,ege_slice,floorplan,flow/ege_slice/config.mk \
  $(addprefix flow/scripts/,slice_footprint.tcl slice_tracks.tcl slice_pins.tcl slice_netlist.tcl lane_buffers.tcl \
  scan_swap.tcl slice_macros.tcl lane_placement.tcl slice_pdn.tcl slice_pdn_m6.tcl),$(SLICE_SYNTH))
SLICE_GLOBAL_PLACE := $(call stamp,ege_slice,global_place,flow/ege_slice/config.mk flow/scripts/scan_stitch.tcl,$(SLICE_FLOORPLAN))
SLICE_PLACE := $(call stamp,ege_slice,place,flow/ege_slice/config.mk,$(SLICE_FLOORPLAN))
SLICE_REPORT := $(call stamp,ege_slice,report,flow/scripts/report_place.tcl,$(SLICE_PLACE))
SLICE_ABSTRACT := $(call stamp,ege_slice,abstract,flow/scripts/slice_abstract.tcl,$(SLICE_PLACE))

# top stages
TOP_SYNTH := $(call stamp,ege_top,synth,$(TOP_RTL) design.json constraints/ege_top.sdc flow/ege_top/config.mk \
  flow/scripts/top_synth_keep.tcl,$(ASAP7_DONT_USE) $(SLICE_ABSTRACT))
# From the floorplan on the top reads the slice's views as they are on disk,
# routed ones once the slice is routed, and reruns when their content changes.
SLICE_VIEW_FILES := $(addprefix $(FLOW_BUILD)/ege_slice/results/,ege_slice.lef ege_slice_grt.lef \
  ege_slice_slow.lib ege_slice_fast.lib)
TOP_FLOORPLAN := $(call stamp,ege_top,floorplan,flow/ege_top/config.mk $(wildcard $(SLICE_VIEW_FILES)) \
  $(addprefix flow/scripts/,top_pins.tcl scan_swap.tcl top_floorplan.tcl top_pdn.tcl top_blockages.tcl),$(TOP_SYNTH))
TOP_PLACE := $(call stamp,ege_top,place,flow/ege_top/config.mk \
  $(addprefix flow/scripts/,top_areas.tcl top_buffers.tcl top_settle.tcl top_global_place_post.tcl \
  top_scan_common.tcl top_scan_heads.tcl top_scan_stitch.tcl top_tracks.tcl top_port_cells.tcl \
  top_repair.tcl),$(TOP_FLOORPLAN))
TOP_REPORT := $(call stamp,ege_top,report,flow/scripts/report_place.tcl,$(TOP_PLACE))

.PHONY: slice-synth slice-floorplan slice-global-place slice-place slice-abstract top-synth top-floorplan \
  top-place ci-flow check-floorplan check-floorplan-test check-floorplan-missing-test

slice-synth: $(SLICE_SYNTH)
slice-floorplan: $(SLICE_FLOORPLAN)
slice-global-place: $(SLICE_GLOBAL_PLACE)
slice-place: $(SLICE_PLACE) $(SLICE_REPORT)
slice-abstract: $(SLICE_ABSTRACT)
top-synth: $(TOP_SYNTH)
top-floorplan: $(TOP_FLOORPLAN)
top-place: $(TOP_PLACE) $(TOP_REPORT)

# CI: the slice through global placement, then the floorplan check
ci-flow: $(SLICE_GLOBAL_PLACE)
	$(call orfs,ege_slice) RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks run
	! grep -E 'STA-[0-9]+.*(not found|matched nothing)|^Warning: There (is|are) ' $(FLOW_BUILD)/ege_slice/logs/ci_checks.log | grep -v 'STA-1111'
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_STAGE=3_3_place_gp FLOORPLAN_LEVELS=ege_slice

$(SLICE_SYNTH):
	rm -f $(FLOW_BUILD)/ege_slice/stamps/synth.*
	$(call orfs,ege_slice) do-yosys-canonicalize do-yosys do-1_synth
	grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$$' $(FLOW_BUILD)/ege_slice/reports/synth_stat.txt | tail -1
	mkdir -p $(@D) && touch $@

$(SLICE_FLOORPLAN): $(SLICE_SYNTH)
	rm -f $(FLOW_BUILD)/ege_slice/stamps/floorplan.*
	$(call orfs,ege_slice) do-floorplan
	mkdir -p $(@D) && touch $@

# Global placement has a stamp of its own, so that CI's checks and the rest of
# the placement share one run of it. The placement skips it when that stamp is
# newer than the floorplan's.
$(SLICE_GLOBAL_PLACE): $(SLICE_FLOORPLAN)
	rm -f $(FLOW_BUILD)/ege_slice/stamps/global_place.*
	$(call orfs,ege_slice) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	mkdir -p $(@D) && touch $@

$(SLICE_PLACE): $(SLICE_FLOORPLAN)
	rm -f $(FLOW_BUILD)/ege_slice/stamps/place.*
	if [ $(SLICE_GLOBAL_PLACE) -nt $(SLICE_FLOORPLAN) ]; then \
	  $(call orfs,ege_slice) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing; \
	else \
	  $(call orfs,ege_slice) do-place do-3_6_place_repair_timing; \
	fi
	mkdir -p $(@D) && touch $@

# timing by unit and a picture of the placed slice, in reports/
$(SLICE_REPORT): $(SLICE_PLACE)
	rm -f $(FLOW_BUILD)/ege_slice/stamps/report.*
	$(call orfs,ege_slice) RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=report_place run
	cat $(FLOW_BUILD)/ege_slice/reports/place_timing.rpt
	touch $@

# The top places against the placed slice: LEF, and Liberty written one
# corner per session.
$(SLICE_ABSTRACT): $(SLICE_PLACE)
	rm -f $(FLOW_BUILD)/ege_slice/stamps/abstract.*
	$(call orfs,ege_slice) RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_abstract.tcl ABSTRACT_CORNER=slow run
	$(call orfs,ege_slice) RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_abstract.tcl ABSTRACT_CORNER=typical CORNER=TC run
	$(call orfs,ege_slice) RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_abstract.tcl ABSTRACT_CORNER=fast CORNER=BC run
	mkdir -p $(@D) && touch $@

# SLICE_ON_DISK=1 builds the top against the slice results as they are,
# without bringing the slice's own stages up to date first.
ifeq ($(SLICE_ON_DISK),1)
TOP_SLICE_SYNTH :=
else
TOP_SLICE_SYNTH = $(SLICE_ABSTRACT)
endif

$(TOP_SYNTH): $(TOP_SLICE_SYNTH)
	rm -f $(FLOW_BUILD)/ege_top/stamps/synth.*
	$(call orfs,ege_top) do-yosys-canonicalize do-yosys do-1_synth
	grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$$' $(FLOW_BUILD)/ege_top/reports/synth_stat.txt | tail -1
	mkdir -p $(@D) && touch $@

$(TOP_FLOORPLAN): $(TOP_SYNTH)
	rm -f $(FLOW_BUILD)/ege_top/stamps/floorplan.*
	$(call orfs,ege_top) do-floorplan
	mkdir -p $(@D) && touch $@

# The top's timing repair is its own step, so that the cells it adds join
# their area's region before legalization.
$(TOP_PLACE): $(TOP_FLOORPLAN)
	rm -f $(FLOW_BUILD)/ege_top/stamps/place.*
	$(call orfs,ege_top) do-place
	$(call orfs,ege_top) RUN_SCRIPT=$(CURDIR)/flow/scripts/top_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair_timing run
	mkdir -p $(@D) && touch $@

$(TOP_REPORT): $(TOP_PLACE)
	rm -f $(FLOW_BUILD)/ege_top/stamps/report.*
	$(call orfs,ege_top) RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=report_place run
	cat $(FLOW_BUILD)/ege_top/reports/place_timing.rpt
	touch $@

# floorplan and scan targets of the placed levels
FLOORPLAN_STAGE ?= 3_6_place_repair_timing
check_floorplan = FLOORPLAN_LEVEL=$(1) FLOORPLAN_CONFIG=$(2) \
  FLOORPLAN_START=$(FLOW_BUILD)/$(1)/results/2_floorplan.odb \
  FLOORPLAN_ODB=$(FLOW_BUILD)/$(1)/results/$(FLOORPLAN_STAGE).odb \
  openroad -no_init -no_splash -exit -threads 1 scripts/check_floorplan.tcl

# CI checks the slice at global placement, and make signoff both placed levels.
# A level without its database fails.
FLOORPLAN_LEVELS ?= ege_slice ege_top
check-floorplan:
	failed=""; \
	for level in $(FLOORPLAN_LEVELS); do \
	  echo "floorplan check: $$level at $(FLOORPLAN_STAGE)"; \
	  if [ ! -e $(FLOW_BUILD)/$$level/results/$(FLOORPLAN_STAGE).odb ]; then \
	    echo "FAIL $$level: no database $(FLOW_BUILD)/$$level/results/$(FLOORPLAN_STAGE).odb"; \
	    failed="$$failed $$level"; \
	    continue; \
	  fi; \
	  $(call check_floorplan,$$level,flow/$$level/config.mk) || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "FLOORPLAN FAIL:$$failed"; exit 1; fi; \
	echo "FLOORPLAN PASS: $(FLOORPLAN_LEVELS)"

# The check must fail on settings that route the slice on M7.
check-floorplan-test: FLOORPLAN_STAGE = 3_3_place_gp
check-floorplan-test: $(SLICE_GLOBAL_PLACE)
	! $(call check_floorplan,ege_slice,tests/cases/floorplan_m7_slice/config.mk) > $(FLOW_BUILD)/check_floorplan_test.log
	grep -q '^FAIL routing_layers' $(FLOW_BUILD)/check_floorplan_test.log

# It must also fail on a level whose database is missing.
check-floorplan-missing-test:
	mkdir -p $(FLOW_BUILD)
	! $(MAKE) --no-print-directory check-floorplan FLOORPLAN_LEVELS=ege_top FLOORPLAN_STAGE=no_such_stage \
	  > $(FLOW_BUILD)/check_floorplan_missing.log 2>&1
	grep -q '^FAIL ege_top: no database .*/ege_top/results/no_such_stage.odb$$' $(FLOW_BUILD)/check_floorplan_missing.log
