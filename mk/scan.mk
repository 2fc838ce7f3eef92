# Scan shift through every chain of the final netlists

SCAN_DIR := build/scan
SCAN_SLICE_NETLIST ?= $(FLOW_BUILD)/ege_slice/results/6_final.v
SCAN_TOP_NETLIST ?= $(FLOW_BUILD)/ege_top/results/6_final.v
SCAN_BROKEN := $(SCAN_DIR)/broken

.PHONY: scan-flush scan-flush-test

# The top's netlist holds the slice as a macro, so the slice's netlist goes with it.
scan-flush:
	failed=""; \
	scripts/scan/run.sh ege_slice $(SCAN_DIR)/ege_slice $(SCAN_SLICE_NETLIST) || failed="$$failed ege_slice"; \
	scripts/scan/run.sh ege_top $(SCAN_DIR)/ege_top $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) || failed="$$failed ege_top"; \
	if [[ -n "$$failed" ]]; then echo "SCAN FAIL:$$failed"; exit 1; fi; \
	echo "SCAN PASS: every chain of ege_slice and ege_top flushes"

# The check must fail on a slice whose chain 3 has a flop with SE and D tied low.
scan-flush-test:
	rm -rf $(SCAN_BROKEN)
	mkdir -p $(SCAN_BROKEN)
	python3 scripts/scan/break_chain.py --top ege_slice --chain 3 --out $(SCAN_BROKEN)/ege_slice.v $(SCAN_SLICE_NETLIST) \
	  --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*.lib*
	! scripts/scan/run.sh ege_slice $(SCAN_BROKEN)/run $(SCAN_BROKEN)/ege_slice.v > $(SCAN_BROKEN)/result.log
	tail -1 $(SCAN_BROKEN)/result.log | grep '^SCAN FAIL ege_slice: chain 3 does not flush$$'
	grep -c 'bits flushed$$' $(SCAN_BROKEN)/result.log | grep -qx 7
