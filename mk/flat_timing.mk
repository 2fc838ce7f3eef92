# Flat timing of the top with every slice instance, outside CI

FLAT_BUILD ?= build/flat_timing
FLAT_TOP_RESULTS ?= build/flow/ege_top/results
FLAT_SLICE_RESULTS ?= build/flow/ege_slice/results
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_TOP_ROUTED_ODB ?= $(FLAT_TOP_RESULTS)/6_final.odb
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_RESULTS)/6_final.v
FLAT_SLICE_ROUTED_ODB ?= $(FLAT_SLICE_RESULTS)/6_final.odb
FLAT_THREADS ?= 4
FLAT_CORNERS ?= slow fast
FLAT_MODES ?= func shift
FLAT_RCX_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Parasitics
# Each level is extracted again with the other's shapes beside it: the slice
# with a grounded wire on every reserved M6 track, the top with the routed
# slice's M5 and M6 shapes in each instance. FLAT_COUPLING=0 reads the flow's
# own SPEF of each level instead, which leaves out the coupling between them.
FLAT_COUPLING ?= 1
FLAT_SLICE_LAYERS ?= M5 M6
FLAT_COUPLED := $(FLAT_BUILD)/coupled
FLAT_CROSSING ?= $(FLAT_BUILD)/crossing_nets.txt
ifeq ($(FLAT_COUPLING),1)
FLAT_TOP_SPEF ?= $(FLAT_COUPLED)/ege_top.spef
FLAT_SLICE_SPEF ?= $(FLAT_COUPLED)/ege_slice.spef
FLAT_REPORT ?= $(FLAT_BUILD)/final
flat_inputs := $(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF) $(FLAT_CROSSING)
else
FLAT_TOP_SPEF ?= $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_SLICE_SPEF ?= $(FLAT_SLICE_RESULTS)/6_final.spef
FLAT_REPORT ?= $(FLAT_BUILD)/uncoupled
flat_inputs := $(FLAT_CROSSING)
endif

flat_openroad = openroad -no_init -no_splash -exit -threads $(FLAT_THREADS)

flat_timing = FLAT_TOP_NETLIST='$(FLAT_TOP_NETLIST)' FLAT_TOP_SPEF='$(FLAT_TOP_SPEF)' \
  FLAT_SLICE_NETLIST='$(FLAT_SLICE_NETLIST)' FLAT_SLICE_SPEF='$(2)' FLAT_CROSSING='$(FLAT_CROSSING)' \
  FLAT_THREADS=$(FLAT_THREADS) FLAT_CORNERS='$(3)' FLAT_MODES='$(4)' \
  scripts/flat_timing/run.sh $(1)

.PHONY: flat-timing flat-timing-test flat-timing-placed-top

# setup and hold at the slow and fast corners in both modes, report in $(FLAT_REPORT)
flat-timing: $(flat_inputs)
	$(call flat_timing,$(FLAT_REPORT),$(FLAT_SLICE_SPEF),$(FLAT_CORNERS),$(FLAT_MODES))

# The extractions write to a temporary name first, so that a run that stops
# leaves no SPEF behind for the next make to take as done.
$(FLAT_COUPLED)/ege_slice.spef: $(FLAT_SLICE_ROUTED_ODB) scripts/flat_timing/extract_slice.tcl
	mkdir -p $(@D)
	FLAT_SLICE_ODB=$< FLAT_RCX_RULES=$(FLAT_RCX_RULES) FLAT_SPEF=$@.part \
	  $(flat_openroad) scripts/flat_timing/extract_slice.tcl > $(@D)/ege_slice.log 2>&1
	mv $@.part $@

$(FLAT_COUPLED)/ege_top.spef: $(FLAT_TOP_ROUTED_ODB) $(FLAT_SLICE_ROUTED_ODB) scripts/flat_timing/extract_top.tcl
	mkdir -p $(@D)
	FLAT_TOP_ODB=$< FLAT_SLICE_ODB=$(FLAT_SLICE_ROUTED_ODB) FLAT_SLICE_LAYERS='$(FLAT_SLICE_LAYERS)' \
	  FLAT_RCX_RULES=$(FLAT_RCX_RULES) FLAT_SPEF=$@.part \
	  $(flat_openroad) scripts/flat_timing/extract_top.tcl > $(@D)/ege_top.log 2>&1
	mv $@.part $@

$(FLAT_BUILD)/crossing_nets.txt: $(FLAT_TOP_ROUTED_ODB) scripts/flat_timing/crossing_nets.tcl
	mkdir -p $(@D)
	FLAT_TOP_ODB=$< FLAT_CROSSING=$@.part \
	  $(flat_openroad) scripts/flat_timing/crossing_nets.tcl > $(FLAT_BUILD)/crossing_nets.log 2>&1
	mv $@.part $@

# The check must fail on a slice whose wire capacitance is four times the
# extracted. One session is enough to show it.
flat-timing-test: $(flat_inputs)
	rm -rf $(FLAT_BUILD)/bad
	mkdir -p $(FLAT_BUILD)/bad
	tclsh scripts/flat_timing/scale_spef.tcl $(FLAT_SLICE_SPEF) 4 $(FLAT_BUILD)/bad/ege_slice_scaled.spef
	! $(call flat_timing,$(FLAT_BUILD)/bad/run,$(FLAT_BUILD)/bad/ege_slice_scaled.spef,slow,func) > $(FLAT_BUILD)/bad/result.log
	tail -1 $(FLAT_BUILD)/bad/run/flat_timing.rpt | grep -E '^FLAT FAIL: .*slow func setup WNS -[0-9]'

# The top's netlist from an unrouted database, for runs before the top is
# routed, which have no top SPEF and no routed top to take the coupling from:
# make flat-timing FLAT_COUPLING=0 FLAT_CROSSING= FLAT_TOP_NETLIST=build/flat_timing/ege_top_placed.v FLAT_TOP_SPEF=
FLAT_TOP_ODB ?= build/flow/ege_top/results/3_place.odb
flat-timing-placed-top:
	mkdir -p $(FLAT_BUILD)
	FLAT_ODB=$(FLAT_TOP_ODB) FLAT_VERILOG=$(FLAT_BUILD)/ege_top_placed.v \
	  openroad -no_init -no_splash -exit -threads 1 scripts/flat_timing/top_netlist.tcl
