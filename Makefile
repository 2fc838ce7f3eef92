# Mistle-EGE: RTL, bench, flow and sign-off of both levels
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
export TMPDIR := /tmp

SIGNOFF_JOBS ?= 8

.PHONY: all ci lock bench mutants early-slice early-top model-test signoff signoff-slice signoff-top clean
all: ci

# The README's test command. Each step's log is in build/ci/. A step starts
# when the steps after its colon have ended, so the bench and the mutants run
# beside the flow, and every slice check shares one global placement. The
# flow up to the top's early run is the longest chain, so the bench and the
# mutants run at a lower priority.
CI_STEPS := lock bench model-test mutants slice-global-place ci-flow:slice-global-place \
  check-floorplan-test:slice-global-place check-floorplan-missing-test early-slice:slice-global-place early-top:slice-global-place
ci:
	STEP_PARALLEL=1 STEP_NICE="bench mutants" scripts/ci_steps.sh $(CI_STEPS)

# Both levels from the RTL to GDS, the sign-off command in full at both
# levels, and the project's own checks. It runs outside CI, for some hours.
# The top is made in a make of its own, after the slice's views, so that its
# stages see their content. Steps start when the steps after their colon have
# ended: the slice's sign-off runs beside the top's flow, and the views, the
# scan flush and flat timing beside the top's sign-off. The top ends with its
# slew ECO (make top-eco), whose final views replace the top's. The top's
# sign-off waits for the slice's, whose report its levels check reads, and
# the physical checks for both (the IR sum). The boundary skew and the
# scan_en timing read flat timing's extractions.
SIGNOFF_STEPS := slice-final slice-views:slice-final top-eco:slice-views views:top-eco views-check:views \
  signoff-slice:slice-views signoff-top:top-eco,signoff-slice physical-checks:signoff-top \
  check-floorplan:top-eco scan-flush:top-eco flat-timing:top-eco boundary-skew:flat-timing \
  scan-en-timing:flat-timing fourstate latency formal
signoff:
	STEP_PARALLEL=1 STEP_LOGS=build/signoff/steps STEP_NAME=signoff scripts/ci_steps.sh $(SIGNOFF_STEPS)

signoff-slice:
	signoff run signoff/ege_slice.toml -j $(SIGNOFF_JOBS) --out build/signoff/ege_slice

signoff-top:
	signoff run signoff/ege_top.toml -j $(SIGNOFF_JOBS) --out build/signoff/ege_top

include $(wildcard mk/*.mk)

# function checks, RTL only
lock:
	signoff lock

bench:
	signoff run signoff/ege_top.toml --only lock,design,bench,coverage --out build/signoff/ege_top.bench
	signoff run signoff/ege_slice.toml --only lock,design,bench,coverage --out build/signoff/ege_slice.bench

mutants:
	signoff run signoff/ege_top.toml --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/ege_top.mutants

# constraints and taps before routing: the slice as CI places it, the top as synthesized
early-slice: slice-global-place
	signoff run signoff/ege_slice.toml --early build/flow/ege_slice/results/3_3_place_gp.odb --out build/signoff/ege_slice.early

early-top: top-synth
	signoff run signoff/ege_top.toml --early build/flow/ege_top/results/1_2_yosys.v --out build/signoff/ege_top.early

model-test:
	python3 -m pytest -q tests/test_model.py

clean:
	rm -rf build/*
