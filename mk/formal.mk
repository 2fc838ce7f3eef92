# Formal proofs: the index port's head table register (SymbiYosys, abc pdr)
# and the row queue with the top's surviving mutant (formal-rowq)

.PHONY: formal formal-test

FORMAL_DIR := build/formal
FORMAL_BAD := build/formal_bad

# sby_prove SOURCE_ROOT,WORK_DIR
# The .sby file names its sources relative to its own folder, so sby runs there.
define sby_prove
	cd $(1)/formal/head_table && sby -f -d $(abspath $(2)) head_table.sby > $(abspath $(2)).log 2>&1
endef

formal: formal-rowq
	mkdir -p $(FORMAL_DIR)
	$(call sby_prove,.,$(FORMAL_DIR)/head_table) || { tail -5 $(abspath $(FORMAL_DIR))/head_table.log; echo "FORMAL FAIL: head_table"; exit 1; }
	grep -q '^PASS' $(FORMAL_DIR)/head_table/status
	echo "FORMAL PASS: head_table"

# The proof must fail, with a counterexample and not an error, on an index port
# whose head table register loads the stale port register after a take.
formal-test: formal-rowq-test
	rm -rf $(FORMAL_BAD)
	mkdir -p $(FORMAL_BAD)/formal
	cp -r rtl $(FORMAL_BAD)/rtl
	cp -r formal/head_table $(FORMAL_BAD)/formal/head_table
	patch -p1 -d $(FORMAL_BAD) < tests/cases/formal_bad/index_port_take_table.patch
	$(call sby_prove,$(FORMAL_BAD),$(FORMAL_BAD)/run) || test $$? -eq 2
	grep -q '^FAIL' $(FORMAL_BAD)/run/status
	grep 'failed assertion head_table_check' $(FORMAL_BAD)/run.log

# Row queue against its copy with entry 2's clock gate on an inverted clock
# (SymbiYosys, k-induction on z3), and a cover that entry 2 is written and read.
ROWQ_DIR ?= build/formal_rowq

.PHONY: formal-rowq formal-rowq-test

# sby_rowq TASK
define sby_rowq
	cd formal/rowq_gate && sby -f -d $(abspath $(ROWQ_DIR))/$(1) rowq_gate.sby $(1) > $(abspath $(ROWQ_DIR))/$(1).log 2>&1
endef

# The miter stands for the slice only if every input of the row queue comes from
# a register on clk or from the core reset synchronizer.
SLICE_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/ege_slice.json'))['files']))")

# rowq_slice ROOT,JSON
define rowq_slice
	yosys -q -l $(2:.json=.log) -p "read_verilog -sv -lib formal/rowq_gate/icg_cell.sv sim/fakeram_256x64.sv sim/fakeregfile_128x64.sv; read_slang --top ege_slice $(addprefix $(1)/,$(SLICE_RTL)); proc; flatten; opt_clean; write_json $(2)"
endef

formal-rowq:
	mkdir -p $(ROWQ_DIR)
	$(call rowq_slice,.,$(ROWQ_DIR)/slice.json)
	python3 formal/rowq_gate/rowq_inputs.py $(ROWQ_DIR)/slice.json
	$(call sby_rowq,mutant) || { tail -5 $(ROWQ_DIR)/mutant.log; echo "FORMAL FAIL: rowq_gate mutant"; exit 1; }
	grep -q '^PASS' $(ROWQ_DIR)/mutant/status
	grep -q 'successful proof by k-induction' $(ROWQ_DIR)/mutant.log
	$(call sby_rowq,reach) || { tail -5 $(ROWQ_DIR)/reach.log; echo "FORMAL FAIL: rowq_gate reach"; exit 1; }
	grep -q '^PASS' $(ROWQ_DIR)/reach/status
	echo "FORMAL PASS: rowq_gate"

# The input check must fail on a decompressor whose ready follows tile_ready, and
# both proof runs must end in a counterexample at a queue output: an inverted
# enable at the same gate, and the inverted clock with scan_en free, which holds
# every gate open so that an entry is written in the cycle that it is read.
formal-rowq-test:
	rm -rf $(ROWQ_DIR)/bad
	mkdir -p $(ROWQ_DIR)/bad
	cp -r rtl $(ROWQ_DIR)/bad/rtl
	patch -p1 -d $(ROWQ_DIR)/bad < tests/cases/formal_bad/decomp_ready_tile_ready.patch
	$(call rowq_slice,$(ROWQ_DIR)/bad,$(ROWQ_DIR)/bad/slice.json)
	python3 formal/rowq_gate/rowq_inputs.py $(ROWQ_DIR)/bad/slice.json > $(ROWQ_DIR)/bad/inputs.log || test $$? -eq 1
	grep 'ROWQ INPUTS FAIL: slice input tile_ready' $(ROWQ_DIR)/bad/inputs.log
	$(call sby_rowq,enable) || test $$? -eq 2
	grep -q '^FAIL' $(ROWQ_DIR)/enable/status
	grep -E 'failed assertion rowq_gate_miter\.(in_ready|dq_[a-z]+)_equal' $(ROWQ_DIR)/enable.log
	$(call sby_rowq,scan) || test $$? -eq 2
	grep -q '^FAIL' $(ROWQ_DIR)/scan/status
	grep -E 'failed assertion rowq_gate_miter\.(in_ready|dq_[a-z]+)_equal' $(ROWQ_DIR)/scan.log
