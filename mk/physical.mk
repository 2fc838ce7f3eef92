# Physical targets measured on the databases, for make signoff

.PHONY: physical-checks physical-checks-test \
  check-util check-util-test check-slvt check-slvt-test check-channels check-channels-test \
  check-reserved check-reserved-test check-ir-sum check-ir-sum-test reserved-use

PHYSICAL_BUILD := build/physical
PHYSICAL_OPENROAD ?= /opt/orfs/tools/install/OpenROAD/bin/openroad
physical_openroad = $(PHYSICAL_OPENROAD) -no_init -no_splash -exit -threads 1

# inputs
PHYSICAL_SLICE_START ?= build/flow/ege_slice/results/2_floorplan.odb
PHYSICAL_SLICE_ODB ?= build/flow/ege_slice/results/6_final.odb
PHYSICAL_SLICE_REPORT ?= build/signoff/ege_slice/report.json
PHYSICAL_TOP_REPORT ?= build/signoff/ege_top/report.json

# The top's latest stage stands in until its routed database exists.
PHYSICAL_TOP_STAGES := 6_final 5_route 5_1_grt 4_cts 3_6_place_repair_timing 3_place 2_floorplan
PHYSICAL_TOP_ODB ?= $(firstword $(wildcard $(PHYSICAL_TOP_STAGES:%=build/flow/ege_top/results/%.odb)))

# A check passes only on its own PASS line, so that a crash or a missing
# tool fails it whatever its exit status.
define physical_check
mkdir -p $(PHYSICAL_BUILD)
$(3) 2>&1 | tee $(PHYSICAL_BUILD)/$(1).log
tail -n 1 $(PHYSICAL_BUILD)/$(1).log | grep -q '^$(2) PASS'
endef

physical-checks: check-util check-slvt check-channels check-reserved check-ir-sum

physical-checks-test: check-util-test check-slvt-test check-channels-test check-reserved-test check-ir-sum-test

# starting utilization of the slice
check-util: export UTIL_ODB = $(PHYSICAL_SLICE_START)
check-util:
	$(call physical_check,util,UTIL,$(physical_openroad) scripts/physical/check_util.tcl)

# The check must fail on the slice's floorplan moved to the next larger outline.
check-util-test:
	mkdir -p $(PHYSICAL_BUILD)
	UTIL_BAD_IN=$(PHYSICAL_SLICE_START) UTIL_BAD_OUT=$(PHYSICAL_BUILD)/util_bad.odb \
	  $(physical_openroad) tests/cases/util_bad/larger_outline.tcl > $(PHYSICAL_BUILD)/util_bad_make.log 2>&1
	! UTIL_ODB=$(PHYSICAL_BUILD)/util_bad.odb $(physical_openroad) scripts/physical/check_util.tcl > $(PHYSICAL_BUILD)/util_bad.log 2>&1
	tail -n 1 $(PHYSICAL_BUILD)/util_bad.log | grep '^UTIL FAIL [0-9.]*% at the floorplan of 95.04 x 190.08 um'

# SLVT share of the routed slice, the top and the whole strip
check-slvt: export SLVT_SLICE_ODB = $(PHYSICAL_SLICE_ODB)
check-slvt: export SLVT_TOP_ODB = $(PHYSICAL_TOP_ODB)
check-slvt:
	$(call physical_check,slvt,SLVT,$(physical_openroad) scripts/physical/check_slvt.tcl)

# The check must fail on the routed slice with half its RVT and LVT cells turned SLVT.
check-slvt-test:
	mkdir -p $(PHYSICAL_BUILD)
	SLVT_BAD_IN=$(PHYSICAL_SLICE_ODB) SLVT_BAD_OUT=$(PHYSICAL_BUILD)/slvt_bad.odb \
	  $(physical_openroad) tests/cases/slvt_bad/slvt_swap.tcl > $(PHYSICAL_BUILD)/slvt_bad_make.log 2>&1
	! SLVT_SLICE_ODB=$(PHYSICAL_BUILD)/slvt_bad.odb SLVT_TOP_ODB=$(PHYSICAL_TOP_ODB) \
	  $(physical_openroad) scripts/physical/check_slvt.tcl > $(PHYSICAL_BUILD)/slvt_bad.log 2>&1
	tail -n 1 $(PHYSICAL_BUILD)/slvt_bad.log | grep -E '^SLVT FAIL slice (3[5-9]|[4-9][0-9])\.[0-9]%'

# channels between the slices of the top
check-channels: export CHANNELS_ODB = $(PHYSICAL_TOP_ODB)
check-channels:
	$(call physical_check,channels,CHANNELS,$(physical_openroad) scripts/physical/check_channels.tcl)

# The check must fail on the top with u_slice_7 two sites east.
check-channels-test:
	mkdir -p $(PHYSICAL_BUILD)
	CHANNELS_BAD_IN=$(PHYSICAL_TOP_ODB) CHANNELS_BAD_OUT=$(PHYSICAL_BUILD)/channels_bad.odb \
	  $(physical_openroad) tests/cases/channels_bad/slice7_east.tcl > $(PHYSICAL_BUILD)/channels_bad_make.log 2>&1
	! CHANNELS_ODB=$(PHYSICAL_BUILD)/channels_bad.odb $(physical_openroad) scripts/physical/check_channels.tcl \
	  > $(PHYSICAL_BUILD)/channels_bad.log 2>&1
	tail -n 1 $(PHYSICAL_BUILD)/channels_bad.log | grep -E '^CHANNELS FAIL channels( [0-9.]+){6} 1[2-9]\.[0-9]+ um'

# reserved M6 tracks of the routed slice, supply wires included
check-reserved: export RESERVED_ODB = $(PHYSICAL_SLICE_ODB)
check-reserved:
	$(call physical_check,reserved,RESERVED,$(physical_openroad) scripts/physical/check_reserved.tcl)

# The check must fail on the routed slice with one VDD strap on M6 at 0.072 um.
check-reserved-test:
	mkdir -p $(PHYSICAL_BUILD)
	RESERVED_BAD_IN=$(PHYSICAL_SLICE_ODB) RESERVED_BAD_OUT=$(PHYSICAL_BUILD)/reserved_bad.odb \
	  $(physical_openroad) tests/cases/reserved_bad/wide_strap.tcl > $(PHYSICAL_BUILD)/reserved_bad_make.log 2>&1
	! RESERVED_ODB=$(PHYSICAL_BUILD)/reserved_bad.odb $(physical_openroad) scripts/physical/check_reserved.tcl \
	  > $(PHYSICAL_BUILD)/reserved_bad.log 2>&1
	grep '^  special VDD ' $(PHYSICAL_BUILD)/reserved_bad.log
	tail -n 1 $(PHYSICAL_BUILD)/reserved_bad.log | grep '^RESERVED FAIL [0-9]* of'

# IR drop of both levels added per rail
check-ir-sum:
	$(call physical_check,ir_sum,IR_SUM,scripts/physical/check_ir_sum.py $(PHYSICAL_SLICE_REPORT) $(PHYSICAL_TOP_REPORT))

# The check must fail on a VDD sum over 3% and on a rail that was not measured.
check-ir-sum-test:
	mkdir -p $(PHYSICAL_BUILD)
	! scripts/physical/check_ir_sum.py tests/cases/ir_sum_bad/ege_slice.json tests/cases/ir_sum_bad/ege_top_over.json \
	  > $(PHYSICAL_BUILD)/ir_sum_over.log
	grep '^IR_SUM FAIL VDD 0.94 + 2.31 = 3.25%' $(PHYSICAL_BUILD)/ir_sum_over.log
	! scripts/physical/check_ir_sum.py tests/cases/ir_sum_bad/ege_slice.json tests/cases/ir_sum_bad/ege_top_unmeasured.json \
	  > $(PHYSICAL_BUILD)/ir_sum_unmeasured.log
	grep '^IR_SUM FAIL VSS of ege_top was not measured' $(PHYSICAL_BUILD)/ir_sum_unmeasured.log

# Use of the reserved M6 tracks over each slice of the routed top, for the bus plan
RESERVED_USE_ODB ?= build/flow/ege_top/results/6_final.odb
RESERVED_USE_OUT ?= $(PHYSICAL_BUILD)
reserved-use: export RESERVED_USE_ODB := $(RESERVED_USE_ODB)
reserved-use:
	mkdir -p $(RESERVED_USE_OUT)
	$(physical_openroad) scripts/physical/reserved_use.tcl 2>&1 | tee $(RESERVED_USE_OUT)/reserved_use.log
	tail -n 1 $(RESERVED_USE_OUT)/reserved_use.log | grep -q '^RESERVED_USE DONE'
