EXTRA_BENCH_DIR := build/extra_bench
EXTRA_BENCH_TIMEOUT_S ?= 60
EXTRA_BENCH_SOURCES = tests/link_peer.sv tests/trial_top/extra_bench_tb.sv
EXTRA_BENCH_INCLUDES = tests/cetu_harness.svh

# test and case, where a case is clean or a sed script planted in a copy of the rtl
EXTRA_BENCH_CASES ?= \
	commit_horizon:clean \
	commit_horizon:tests/cases/horizon_commit_bit2.sed \
	idle_bounds:clean \
	blocked_bounds:clean \
	blocked_bounds:tests/cases/approach_inverted.sed \
	blocked_bounds:tests/cases/framer_clean_start_never.sed

.PHONY: extra-bench

# the simulator exits 0 on a failing bench, so a run is judged by its closing line. A clean copy must pass and a
# planted one must fail on its own checks, not by the watchdog or the time limit.
extra-bench: $(RTL_FILES) $(EXTRA_BENCH_SOURCES) $(EXTRA_BENCH_INCLUDES) \
		$(filter %.sed,$(subst :, ,$(EXTRA_BENCH_CASES)))
	@failed=0; \
	for entry in $(EXTRA_BENCH_CASES); do \
	    test=$${entry%%:*}; case=$${entry#*:}; \
	    run=$(EXTRA_BENCH_DIR)/$$test/$$(basename $$case .sed); \
	    rm -rf $$run; mkdir -p $$run; cp -r rtl $$run/; \
	    if [ $$case != clean ]; then \
	        for file in $$run/rtl/*.sv $$run/rtl/*/*.sv; do sed -i -f $$case $$file; done; \
	        if diff -rq rtl $$run/rtl > /dev/null; then \
	            echo "$$test $$case: FAIL, the sed changed nothing"; failed=$$((failed + 1)); continue; \
	        fi; \
	    fi; \
	    start=$$(date +%s%N); \
	    timeout $(EXTRA_BENCH_TIMEOUT_S) $(call simulate,cetu_extra_tb,$(EXTRA_BENCH_SOURCES) \
	        $(addprefix $$run/,$(RTL_FILES)) $(BENCH_FAULT_MODELS) +test=$$test) > $$run/bench.log 2>&1; \
	    status=$$?; tenths=$$((($$(date +%s%N) - start) / 100000000)); seconds=$$((tenths / 10)).$$((tenths % 10)); \
	    closing=$$(grep -E '^BENCH (PASS|FAIL)' $$run/bench.log 2>/dev/null | tail -1); \
	    if [ $$case = clean ]; then \
	        [ $$status -eq 0 ] && [ "$$closing" = "BENCH PASS" ] && ! grep -q '^BENCH ERROR' $$run/bench.log; \
	    else \
	        [ $$status -eq 0 ] && echo "$$closing" | grep -qE '^BENCH FAIL [0-9]+ errors$$' && \
	            ! grep -q '^BENCH ERROR .* watchdog: ' $$run/bench.log; \
	    fi; \
	    if [ $$? -eq 0 ]; then verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    echo "$$test $$case: $$verdict, exit $$status, $$seconds s, $${closing:-no closing line}"; \
	    grep -m 2 '^BENCH ERROR' $$run/bench.log | cut -c 1-160 | sed 's/^/    /'; \
	done; \
	test $$failed -eq 0

# the block's bench, with the trial top as its design and the trial top's own cases
TRIAL_BENCH ?= tb/cetu_tb.sv
TRIAL_BENCH_DIR := build/trial_bench_faults
TRIAL_BENCH_TIMEOUT_S ?= 120
TRIAL_BENCH_SOURCES = tests/trial_top/trial_top_dut.svh tests/trial_top/trial_top_cases.svh model/cetu_ref.sv $(TRIAL_BENCH)

# run and case of the trial top's own bench, for the cases taken over from the second bench
TRIAL_BENCH_CASES ?= \
	order:clean \
	order:tests/cases/horizon_commit_bit2.sed \
	backpressure:clean \
	backpressure:tests/cases/approach_inverted.sed

.PHONY: trial-bench-faults

# the bench's watchdog also ends in BENCH FAIL, so a planted copy must fail with no watchdog line
trial-bench-faults: $(RTL_FILES) tests/trial_top/trial_top.sv $(TRIAL_BENCH_SOURCES) \
		$(filter %.sed,$(subst :, ,$(TRIAL_BENCH_CASES)))
	@failed=0; \
	for entry in $(TRIAL_BENCH_CASES); do \
	    test=$${entry%%:*}; case=$${entry#*:}; \
	    run=$(TRIAL_BENCH_DIR)/$$test/$$(basename $$case .sed); \
	    rm -rf $$run; mkdir -p $$run; cp -r rtl $$run/; \
	    if [ $$case != clean ]; then \
	        for file in $$run/rtl/*.sv $$run/rtl/*/*.sv; do sed -i -f $$case $$file; done; \
	        if diff -rq rtl $$run/rtl > /dev/null; then \
	            echo "$$test $$case: FAIL, the sed changed nothing"; failed=$$((failed + 1)); continue; \
	        fi; \
	    fi; \
	    start=$$(date +%s%N); \
	    timeout $(TRIAL_BENCH_TIMEOUT_S) $(call simulate,cetu_tb,+incdir+tests/trial_top \
	        $(filter-out %_cases.svh,$(TRIAL_BENCH_SOURCES)) \
	        $(addprefix $$run/,$(RTL_FILES)) tests/trial_top/trial_top.sv $(BENCH_FAULT_MODELS) \
	        +test=$$test +seed=1) > $$run/bench.log 2>&1; \
	    status=$$?; tenths=$$((($$(date +%s%N) - start) / 100000000)); seconds=$$((tenths / 10)).$$((tenths % 10)); \
	    closing=$$(grep -E '^BENCH (PASS|FAIL [0-9]+ errors$$)' $$run/bench.log 2>/dev/null | tail -1); \
	    if [ $$case = clean ]; then \
	        [ $$status -eq 0 ] && [ "$$closing" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$run/bench.log; \
	    else \
	        [ $$status -eq 0 ] && echo "$$closing" | grep -qE '^BENCH FAIL [0-9]+ errors$$' && \
	            ! grep -q '^BENCH FAIL.*watchdog' $$run/bench.log; \
	    fi; \
	    if [ $$? -eq 0 ]; then verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    echo "$$test $$case: $$verdict, exit $$status, $$seconds s, $${closing:-no closing line}"; \
	    grep -v -E '^BENCH FAIL [0-9]+ errors$$' $$run/bench.log | grep -m 2 '^BENCH FAIL' | cut -c 1-160 | sed 's/^/    /'; \
	done; \
	test $$failed -eq 0
