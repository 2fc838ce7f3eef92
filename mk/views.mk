# Hand-off views of both levels, each in build/views/LEVEL

# The views are made from the results on disk and do not bring the flow up
# to date first: make signoff runs them after both levels' final stages.
VIEWS_BUILD := $(CURDIR)/build/views
VIEWS_SLICE_RESULTS ?= $(FLOW_BUILD)/ege_slice/results
VIEWS_TOP_RESULTS ?= $(FLOW_BUILD)/ege_top/results
VIEWS_THREADS ?= 3
VIEWS_SLICE := $(VIEWS_BUILD)/ege_slice
VIEWS_TOP := $(VIEWS_BUILD)/ege_top
VIEWS_CORNERS := slow typical fast
VIEWS_MODES := func shift

# The views follow the results that they are made from: each level's views
# depend on a stamp named by those results' real paths, sizes and times, so
# that pointing VIEWS_TOP_RESULTS or the build/flow/ege_top link at another
# run makes them again, even where that run is older.
views_inputs = $(firstword $(shell (realpath $(1); stat -L -c '%s %Y' $(1)) 2>&1 | sha1sum))
VIEWS_SLICE_INPUTS := $(addprefix $(VIEWS_SLICE_RESULTS)/,6_final.gds 6_final.v 6_final.odb 6_final.spef \
  ege_slice.lef ege_slice_slow.lib ege_slice_typical.lib ege_slice_fast.lib)
VIEWS_TOP_INPUTS := $(addprefix $(VIEWS_TOP_RESULTS)/,6_final.gds 6_final.v 6_final.odb 6_final.spef) \
  $(addprefix $(VIEWS_SLICE_RESULTS)/,ege_slice_slow.lib ege_slice_typical.lib ege_slice_fast.lib)
VIEWS_SLICE_STAMP := $(VIEWS_BUILD)/stamps/ege_slice.$(call views_inputs,$(VIEWS_SLICE_INPUTS))
VIEWS_TOP_STAMP := $(VIEWS_BUILD)/stamps/ege_top.$(call views_inputs,$(VIEWS_TOP_INPUTS))

$(VIEWS_SLICE_STAMP) $(VIEWS_TOP_STAMP):
	rm -f $(basename $@).*
	mkdir -p $(@D) && touch $@

view_files = $(addprefix $(2)/$(1),.gds .lef .v $(VIEWS_CORNERS:%=_%.lib) $(VIEWS_CORNERS:%=_%.spef) $(VIEWS_MODES:%=_%.sdc))
VIEWS_SLICE_FILES := $(call view_files,ege_slice,$(VIEWS_SLICE))
VIEWS_TOP_FILES := $(call view_files,ege_top,$(VIEWS_TOP))
$(VIEWS_SLICE_FILES): $(VIEWS_SLICE_STAMP)
$(VIEWS_TOP_FILES): $(VIEWS_TOP_STAMP)

# an OpenROAD session of one level in the flow's environment
define orfs_views
mkdir -p $(VIEWS_BUILD)/work/$(1) && cd $(VIEWS_BUILD)/work/$(1) && env -u MAKEFLAGS -u MAKELEVEL $(MAKE) -f $(FLOW_HOME)/Makefile --no-print-directory \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(VIEWS_BUILD)/work/$(1) \
  RESULTS_DIR=$(VIEWS_BUILD)/$(1) \
  LOG_DIR=$(VIEWS_BUILD)/logs \
  REPORTS_DIR=$(VIEWS_BUILD)/work/$(1) \
  OBJECTS_DIR=$(VIEWS_BUILD)/work/$(1) \
  NUM_CORES=$(VIEWS_THREADS) \
  SLICE_RESULTS=$(abspath $(VIEWS_SLICE_RESULTS)) \
  VIEWS_SLICE_RESULTS=$(abspath $(VIEWS_SLICE_RESULTS)) \
  VIEWS_OUT=$(VIEWS_BUILD)/$(1) \
  VIEWS_WORK=$(VIEWS_BUILD)/work/$(1)
endef

.PHONY: views views-slice views-top views-check views-check-test

views: views-slice views-top

views-slice: $(VIEWS_SLICE_FILES)
	@ls -l $^

views-top: $(VIEWS_TOP_FILES)
	@ls -l $^

# slice
$(VIEWS_SLICE)/ege_slice.gds: $(VIEWS_SLICE_RESULTS)/6_final.gds
	mkdir -p $(@D) && cp $< $@

$(VIEWS_SLICE)/ege_slice.v: $(VIEWS_SLICE_RESULTS)/6_final.v
	mkdir -p $(@D) && cp $< $@

$(VIEWS_SLICE)/ege_slice.lef: $(VIEWS_SLICE_RESULTS)/ege_slice.lef
	mkdir -p $(@D) && cp $< $@

$(VIEWS_SLICE)/ege_slice_%.lib: $(VIEWS_SLICE_RESULTS)/ege_slice_%.lib
	mkdir -p $(@D) && cp $< $@

# ASAP7 has one set of extraction rules (one density model), so the three
# corners share one extraction, and the typical and fast files are hard links
# of the slow one.
$(VIEWS_SLICE)/ege_slice_slow.spef: $(VIEWS_SLICE_RESULTS)/6_final.spef
	mkdir -p $(@D) && cp $< $@

$(VIEWS_SLICE)/ege_slice_typical.spef $(VIEWS_SLICE)/ege_slice_fast.spef: $(VIEWS_SLICE)/ege_slice_slow.spef
	ln -f $< $@

$(VIEWS_SLICE)/ege_slice_%.sdc: $(VIEWS_SLICE_RESULTS)/6_final.odb $(VIEWS_SLICE_RESULTS)/6_final.spef \
  constraints/ege_slice.sdc flow/scripts/views_sdc.tcl
	$(call orfs_views,ege_slice) RUN_SCRIPT=$(CURDIR)/flow/scripts/views_sdc.tcl RUN_LOG_NAME_STEM=ege_slice_$* \
	  VIEWS_MODE=$* VIEWS_RESULTS=$(abspath $(VIEWS_SLICE_RESULTS)) run
	test -s $@

# top
# The flow's GDS of the top already holds the slice's, merged at do-gds.
$(VIEWS_TOP)/ege_top.gds: $(VIEWS_TOP_RESULTS)/6_final.gds
	mkdir -p $(@D) && cp $< $@

$(VIEWS_TOP)/ege_top.v: $(VIEWS_TOP_RESULTS)/6_final.v
	mkdir -p $(@D) && cp $< $@

$(VIEWS_TOP)/ege_top_slow.spef: $(VIEWS_TOP_RESULTS)/6_final.spef
	mkdir -p $(@D) && cp $< $@

$(VIEWS_TOP)/ege_top_typical.spef $(VIEWS_TOP)/ege_top_fast.spef: $(VIEWS_TOP)/ege_top_slow.spef
	ln -f $< $@

VIEWS_TOP_SESSION := $(VIEWS_TOP_RESULTS)/6_final.odb $(VIEWS_TOP_RESULTS)/6_final.spef constraints/ege_top.sdc

# LEF with the slow corner's session
$(VIEWS_TOP)/ege_top_slow.lib $(VIEWS_TOP)/ege_top.lef &: $(VIEWS_TOP_SESSION) $(VIEWS_SLICE_RESULTS)/ege_slice_slow.lib \
  flow/scripts/views_top.tcl
	$(call orfs_views,ege_top) RUN_SCRIPT=$(CURDIR)/flow/scripts/views_top.tcl RUN_LOG_NAME_STEM=ege_top_slow \
	  VIEWS_CORNER=slow VIEWS_RESULTS=$(abspath $(VIEWS_TOP_RESULTS)) run
	test -s $(VIEWS_TOP)/ege_top_slow.lib -a -s $(VIEWS_TOP)/ege_top.lef

$(VIEWS_TOP)/ege_top_typical.lib $(VIEWS_TOP)/ege_top_fast.lib: $(VIEWS_TOP)/ege_top_%.lib: $(VIEWS_TOP_SESSION) \
  $(VIEWS_SLICE_RESULTS)/ege_slice_%.lib flow/scripts/views_top.tcl
	$(call orfs_views,ege_top) RUN_SCRIPT=$(CURDIR)/flow/scripts/views_top.tcl RUN_LOG_NAME_STEM=ege_top_$* \
	  VIEWS_CORNER=$* VIEWS_RESULTS=$(abspath $(VIEWS_TOP_RESULTS)) run
	test -s $@

$(VIEWS_TOP)/ege_top_%.sdc: $(VIEWS_TOP_SESSION) $(addprefix $(VIEWS_SLICE_RESULTS)/ege_slice_,$(VIEWS_CORNERS:=.lib)) \
  flow/scripts/views_sdc.tcl
	$(call orfs_views,ege_top) RUN_SCRIPT=$(CURDIR)/flow/scripts/views_sdc.tcl RUN_LOG_NAME_STEM=ege_top_$* \
	  VIEWS_MODE=$* VIEWS_RESULTS=$(abspath $(VIEWS_TOP_RESULTS)) run
	test -s $@

# read-back of both levels, logs in build/views/check
# Loaded drivers that no SPEF annotates, at most. Drivers without a load (the
# clock trees' dummy loads, unread inputs) are listed in the annotation
# reports and do not count.
VIEWS_SLICE_UNANNOTATED ?= 0
VIEWS_TOP_UNANNOTATED ?= 0

views-check:
	status=0; \
	VIEWS_UNANNOTATED=$(VIEWS_SLICE_UNANNOTATED) scripts/views/check.sh ege_slice $(VIEWS_SLICE) \
	  $(VIEWS_BUILD)/check/ege_slice || status=1; \
	VIEWS_UNANNOTATED=$(VIEWS_TOP_UNANNOTATED) scripts/views/check.sh ege_top $(VIEWS_TOP) \
	  $(VIEWS_BUILD)/check/ege_top $(VIEWS_SLICE) || status=1; \
	exit $$status

# The check must fail on a slice set with a Liberty cut off inside its cell,
# a SPEF that names a net the netlist lacks, and no shift SDC.
VIEWS_BROKEN := $(VIEWS_BUILD)/broken/ege_slice
views-check-test: $(VIEWS_SLICE_FILES)
	rm -rf $(VIEWS_BROKEN)
	mkdir -p $(VIEWS_BROKEN) $(VIEWS_BUILD)/check
	ln $(filter-out %_typical.lib %_fast.spef %_shift.sdc,$^) $(VIEWS_BROKEN)/
	head -n $$(( $$(wc -l < $(VIEWS_SLICE)/ege_slice_typical.lib) / 2 )) $(VIEWS_SLICE)/ege_slice_typical.lib \
	  > $(VIEWS_BROKEN)/ege_slice_typical.lib
	sed -E '0,/^\*1 /s/^(\*1 \S+)$$/\1_absent/' $(VIEWS_SLICE)/ege_slice_fast.spef > $(VIEWS_BROKEN)/ege_slice_fast.spef
	! VIEWS_UNANNOTATED=$(VIEWS_SLICE_UNANNOTATED) scripts/views/check.sh ege_slice $(VIEWS_BROKEN) \
	  $(VIEWS_BUILD)/check/broken > $(VIEWS_BUILD)/check/broken.log
	cat $(VIEWS_BUILD)/check/broken.log
	grep -q '^VIEWS FAIL missing .*/ege_slice_shift.sdc$$' $(VIEWS_BUILD)/check/broken.log
	grep -q '^VIEWS FAIL abstract: no PASS' $(VIEWS_BUILD)/check/broken.log
	grep -q '^VIEWS FAIL fast: 1 loaded drivers without parasitics' $(VIEWS_BUILD)/check/broken.log
	grep -q '^VIEWS FAIL parasitics: 0 errors and 2 warnings' $(VIEWS_BUILD)/check/broken.log
	tail -n 1 $(VIEWS_BUILD)/check/broken.log | grep -q '^VIEWS ege_slice FAIL'
