# scan_en at the shift period with the port free, at both levels and flat

SCAN_EN_OUT ?= build/scan_en
SCAN_EN_ENV = SCAN_EN_SLICE_RESULTS=$(FLAT_SLICE_RESULTS) SCAN_EN_TOP_RESULTS=$(FLAT_TOP_RESULTS) \
  SCAN_EN_FLAT_TOP_SPEF=$(FLAT_COUPLED)/ege_top.spef SCAN_EN_FLAT_SLICE_SPEF=$(FLAT_COUPLED)/ege_slice.spef \
  SCAN_EN_THREADS=$(FLAT_THREADS)

.PHONY: scan-en-timing scan-en-timing-test

# The flat design reads flat timing's coupled extractions.
scan-en-timing: $(FLAT_COUPLED)/ege_top.spef $(FLAT_COUPLED)/ege_slice.spef
	$(SCAN_EN_ENV) scripts/scan_en/run.sh $(SCAN_EN_OUT)

# The check must fail on the slice with scan_en held low, as the func mode holds it.
scan-en-timing-test:
	! $(SCAN_EN_ENV) SCAN_EN_MODE=func SCAN_EN_LEVELS=ege_slice SCAN_EN_CORNERS=slow \
	  scripts/scan_en/run.sh $(SCAN_EN_OUT)/bad > /dev/null
	grep -E '^FAIL ege_slice slow: .*[0-9]+ SE checks untimed' $(SCAN_EN_OUT)/bad/scan_en.rpt
