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

# Clock skew across the slice boundaries
# Every pair of registers that a path through a slice's data port connects,
# on the flat design with the same parasitics, in func mode at both corners.
BOUNDARY_SKEW_LIMIT_PS ?= 30
BOUNDARY_SKEW_OUT ?= $(FLAT_BUILD)/boundary_skew
# 1: also write each port's register pairs (pairs.txt) for scripts/flat_timing/skew_plan.py
BOUNDARY_SKEW_DUMP ?= 0
BOUNDARY_SKEW_CORNERS ?= slow fast
BOUNDARY_SKEW_SLICES ?= 8
FLAT_SLICE_DEF ?= $(FLAT_SLICE_RESULTS)/6_final.def

# $(1) output folder, $(2) limit in ps, $(3) corners, $(4) slice instances expected
define boundary_skew
rm -rf $(1); mkdir -p $(1); failures=""; \
for corner in slow fast; do \
  case " $(3) " in *" $$corner "*) ;; *) failures="$$failures; $$corner not run"; continue ;; esac; \
  case $$corner in slow) group=WC ;; fast) group=BC ;; esac; \
  mkdir -p $(1)/$$corner; \
  libs=$$(cd $(1)/$$corner && env -u MAKEFLAGS -u MAKELEVEL make -f $(FLOW_HOME)/Makefile --no-print-directory \
    DESIGN_CONFIG=$(CURDIR)/flow/ege_slice/config.mk WORK_HOME=$$PWD \
    print-$${group}_NLDM_LIB_FILES print-ADDITIONAL_LIBS | sed 's/^[^:]*: //' | tr '\n' ' '); \
  for file in $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF) $(FLAT_SLICE_DEF) $$libs; do \
    [ -f $$file ] || failures="$$failures; missing $$file"; \
  done; \
  [ -n "$${libs// }" ] || failures="$$failures; $$corner: no Liberty files from the flow"; \
  case "$$failures" in *missing*|*Liberty*) continue ;; esac; \
  echo "boundary skew: $$corner"; \
  start=$$(date +%s); \
  status=0; \
  FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_OUT=$(1)/$$corner FLAT_THREADS=$(FLAT_THREADS) \
    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
    FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_SLICE_DEF=$(FLAT_SLICE_DEF) \
    FLAT_SDC=constraints/ege_top.sdc BOUNDARY_SKEW_LIMIT_PS=$(2) BOUNDARY_SKEW_SLICES=$(4) \
    BOUNDARY_SKEW_DUMP=$(BOUNDARY_SKEW_DUMP) \
    timeout 3600 sta -no_init -no_splash -exit scripts/flat_timing/boundary_skew.tcl > $(1)/$$corner/sta.log 2>&1 || status=$$?; \
  echo "session $$(( $$(date +%s) - start )) s, status $$status" >> $(1)/$$corner/sta.log; \
  verdict=$$(tail -1 $(1)/$$corner/boundary_skew.rpt 2>/dev/null || true); \
  errors=$$(grep -m1 '^Error' $(1)/$$corner/sta.log || true); \
  if [ -n "$$errors" ]; then failures="$$failures; $$corner: $$errors"; fi; \
  warnings=$$(grep '^Warning' $(1)/$$corner/sta.log | \
    grep -vE '^Warning 1212: .*/asap7sc7p5t_.*timing group from output port|^Warning 1010: No common period' | head -1 || true); \
  if [ -n "$$warnings" ]; then failures="$$failures; $$corner: $$warnings"; fi; \
  case "$$status $$verdict" in \
    "0 PASS "*) ;; \
    *" FAIL "*) failures="$$failures; $${verdict#FAIL }" ;; \
    *) failures="$$failures; $$corner: sta stopped with status $$status and no verdict" ;; \
  esac; \
  cat $(1)/$$corner/boundary_skew.rpt >> $(1)/boundary_skew.rpt 2>/dev/null || true; \
  echo >> $(1)/boundary_skew.rpt; \
done; \
if [ -z "$$failures" ]; then \
  echo "BOUNDARY SKEW PASS: every slice boundary within $(2) ps at both corners" >> $(1)/boundary_skew.rpt; \
else \
  echo "BOUNDARY SKEW FAIL: $${failures#; }" >> $(1)/boundary_skew.rpt; \
fi; \
cat $(1)/boundary_skew.rpt; \
[ -z "$$failures" ]
endef

.PHONY: boundary-skew boundary-skew-test

# largest clk skew across each slice boundary, report in $(BOUNDARY_SKEW_OUT)
boundary-skew: $(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF)
	$(call boundary_skew,$(BOUNDARY_SKEW_OUT),$(BOUNDARY_SKEW_LIMIT_PS),$(BOUNDARY_SKEW_CORNERS),$(BOUNDARY_SKEW_SLICES))

# The check must fail at the slow corner on a limit of 1 ps.
boundary-skew-test: $(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF)
	! ( $(call boundary_skew,$(BOUNDARY_SKEW_OUT)/bad,1,slow,$(BOUNDARY_SKEW_SLICES)) ) > /dev/null
	grep -E '^BOUNDARY SKEW FAIL: .*u_slice_[0-7] (west|east) -?[0-9.]+ ps over 1 ps' $(BOUNDARY_SKEW_OUT)/bad/boundary_skew.rpt

# ring_clk arrivals on the routed top at each corner (scripts/ring_clk_arrival.tcl):
# the slices' ring_clk pins and the top's ring registers, in $(RING_CLK_OUT)/ring_clk.rpt.
# A corner whose session fails or gives no result fails the target.
RING_CLK_OUT ?= $(FLAT_BUILD)/ring_clk
RING_TOP_RESULTS ?= $(FLAT_TOP_RESULTS)
RING_SLICE_RESULTS ?= $(FLAT_SLICE_RESULTS)

define ring_clk_arrival
rm -rf $(1); mkdir -p $(1); \
for corner in slow typical fast; do \
  case $$corner in slow) group=WC ;; typical) group=TC ;; fast) group=BC ;; esac; \
  libs=$$(cd $(1) && env -u MAKEFLAGS -u MAKELEVEL make -f $(FLOW_HOME)/Makefile --no-print-directory \
    DESIGN_CONFIG=$(CURDIR)/flow/ege_top/config.mk WORK_HOME=$$PWD print-$${group}_NLDM_LIB_FILES | sed 's/^[^:]*: //'); \
  [ -n "$${libs// }" ] || { echo "ring_clk arrival: $$corner: no Liberty files from the flow"; exit 1; }; \
  RING_CORNER=$$corner RING_TOP_RESULTS=$(2) RING_SLICE_RESULTS=$(3) RING_LIBS="$$libs" \
    timeout 1800 openroad -no_init -no_splash -exit -threads $(FLAT_THREADS) scripts/ring_clk_arrival.tcl \
    > $(1)/$$corner.log 2>&1 || { echo "ring_clk arrival: $$corner session failed ($(1)/$$corner.log)"; exit 1; }; \
  grep -q "^RING_CLK DONE $$corner" $(1)/$$corner.log || { echo "ring_clk arrival: $$corner gave no result"; exit 1; }; \
  sed -n '/^ege_top routed/,/^RING_CLK DONE/p' $(1)/$$corner.log | grep -v '^RING_CLK DONE' >> $(1)/ring_clk.rpt; \
done; \
cat $(1)/ring_clk.rpt
endef

.PHONY: ring-clk-arrival ring-clk-arrival-test
ring-clk-arrival:
	$(call ring_clk_arrival,$(RING_CLK_OUT),$(RING_TOP_RESULTS),$(RING_SLICE_RESULTS))

# The same on a top results folder without a database must fail.
ring-clk-arrival-test:
	mkdir -p $(RING_CLK_OUT)/empty
	! ( $(call ring_clk_arrival,$(RING_CLK_OUT)/bad,$(RING_CLK_OUT)/empty,$(RING_SLICE_RESULTS)) ) > /dev/null 2>&1
	@echo "ring-clk-arrival-test: a top without a database fails as it should"
