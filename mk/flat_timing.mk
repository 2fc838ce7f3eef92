# Flat timing of the top with every slice instance, outside CI

FLAT_BUILD := build/flat_timing
FLAT_TOP_NETLIST ?= build/flow/ege_top/results/6_final.v
FLAT_TOP_SPEF ?= build/flow/ege_top/results/6_final.spef
FLAT_SLICE_NETLIST ?= build/flow/ege_slice/results/6_final.v
FLAT_SLICE_SPEF ?= build/flow/ege_slice/results/6_final.spef
FLAT_THREADS ?= 4
FLAT_CORNERS ?= slow fast
FLAT_MODES ?= func shift

flat_timing = FLAT_TOP_NETLIST='$(FLAT_TOP_NETLIST)' FLAT_TOP_SPEF='$(FLAT_TOP_SPEF)' \
  FLAT_SLICE_NETLIST='$(FLAT_SLICE_NETLIST)' FLAT_SLICE_SPEF='$(2)' \
  FLAT_THREADS=$(FLAT_THREADS) FLAT_CORNERS='$(3)' FLAT_MODES='$(4)' \
  scripts/flat_timing/run.sh $(1)

.PHONY: flat-timing flat-timing-test flat-timing-placed-top

# setup and hold at the slow and fast corners in both modes, report in build/flat_timing/final
flat-timing:
	$(call flat_timing,$(FLAT_BUILD)/final,$(FLAT_SLICE_SPEF),$(FLAT_CORNERS),$(FLAT_MODES))

# The check must fail on a slice whose wire capacitance is four times the
# extracted. One session is enough to show it.
flat-timing-test:
	rm -rf $(FLAT_BUILD)/bad
	mkdir -p $(FLAT_BUILD)/bad
	tclsh scripts/flat_timing/scale_spef.tcl $(FLAT_SLICE_SPEF) 4 $(FLAT_BUILD)/bad/ege_slice_scaled.spef
	! $(call flat_timing,$(FLAT_BUILD)/bad/run,$(FLAT_BUILD)/bad/ege_slice_scaled.spef,slow,func) > $(FLAT_BUILD)/bad/result.log
	tail -1 $(FLAT_BUILD)/bad/run/flat_timing.rpt | grep -E '^FLAT FAIL: .*slow func setup WNS -[0-9]'

# The top's netlist from an unrouted database, for runs before the top is routed:
# make flat-timing FLAT_TOP_NETLIST=build/flat_timing/ege_top_placed.v FLAT_TOP_SPEF=
FLAT_TOP_ODB ?= build/flow/ege_top/results/3_place.odb
flat-timing-placed-top:
	mkdir -p $(FLAT_BUILD)
	FLAT_ODB=$(FLAT_TOP_ODB) FLAT_VERILOG=$(FLAT_BUILD)/ege_top_placed.v \
	  openroad -no_init -no_splash -exit -threads 1 scripts/flat_timing/top_netlist.tcl
