# Testbench checks on failing inputs. Each patch goes into a copy of the RTL, and
# the run must fail on the named check.

.PHONY: bench-test

BENCH_BAD := build/bench_bad

# bench_fails NAME,PATCH,PLUSARGS,CHECK
define bench_fails
	rm -rf $(BENCH_BAD)/$(1)
	mkdir -p $(BENCH_BAD)/$(1)
	cp -r rtl $(BENCH_BAD)/$(1)/rtl
	patch -p1 -d $(BENCH_BAD)/$(1) < tests/cases/bench_bad/$(2)
	! tb/run_bench.sh $(BENCH_BAD)/$(1)/rtl $(BENCH_BAD)/$(1)/sim $(3) > $(BENCH_BAD)/$(1)/result.log
	grep '^BENCH FAIL.*CHECK $(4):' $(BENCH_BAD)/$(1)/sim/run.log | head -1
endef

bench-test:
	$(call bench_fails,credit,credit_delay_early.patch,+test=reset_core +seed=9,credit_start)
	$(call bench_fails,ring_late,ring_node_late_claim.patch,+test=reset_ring +seed=10,ring_first_write)
	$(call bench_fails,ack_reset,ring_ack_reset_high.patch,+test=reset_core +seed=9,reset_core_each_cycle)
	$(call bench_fails,lru_way1,lru_victim_way1.patch,+test=misses +seed=2,lru_victim)
	$(call bench_fails,lru_alloc,lru_no_alloc_update.patch,+test=misses +seed=2,lru_victim)
	$(call bench_fails,valid_kept,victim_valid_kept.patch,+test=misses +seed=2,failed_fill_victim)
