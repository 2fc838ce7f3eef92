# Formal proof of the index port's head table register (SymbiYosys, abc pdr)

.PHONY: formal formal-test

FORMAL_DIR := build/formal
FORMAL_BAD := build/formal_bad

# sby_prove SOURCE_ROOT,WORK_DIR
# The .sby file names its sources relative to its own folder, so sby runs there.
define sby_prove
	cd $(1)/formal/head_table && sby -f -d $(abspath $(2)) head_table.sby > $(abspath $(2)).log 2>&1
endef

formal:
	mkdir -p $(FORMAL_DIR)
	$(call sby_prove,.,$(FORMAL_DIR)/head_table) || { tail -5 $(abspath $(FORMAL_DIR))/head_table.log; echo "FORMAL FAIL: head_table"; exit 1; }
	grep -q '^PASS' $(FORMAL_DIR)/head_table/status
	echo "FORMAL PASS: head_table"

# The proof must fail, with a counterexample and not an error, on an index port
# whose head table register loads the stale port register after a take.
formal-test:
	rm -rf $(FORMAL_BAD)
	mkdir -p $(FORMAL_BAD)/formal
	cp -r rtl $(FORMAL_BAD)/rtl
	cp -r formal/head_table $(FORMAL_BAD)/formal/head_table
	patch -p1 -d $(FORMAL_BAD) < tests/cases/formal_bad/index_port_take_table.patch
	$(call sby_prove,$(FORMAL_BAD),$(FORMAL_BAD)/run) || test $$? -eq 2
	grep -q '^FAIL' $(FORMAL_BAD)/run/status
	grep 'failed assertion head_table_check' $(FORMAL_BAD)/run.log
