DIRECTED_DIR := build/directed
DIRECTED_TIMEOUT_S ?= 60
DIRECTED_SOURCES = tests/cetu_harness.svh tests/link_peer.sv tests/replay_order_tb.sv tests/reinit_disable_tb.sv \
	tests/stamp_break_tb.sv

# test, case and the error tags that the case must raise, where a case is clean, a sed script planted in a copy of
# the rtl or a plusarg that breaks the run
DIRECTED_CASES ?= \
	replay_order:clean: \
	replay_order:tests/cases/merge_older_held.sed:missing,back \
	replay_order:tests/cases/merge_older_dropped.sed:sequence,back \
	replay_order:tests/cases/merge_unbounded_link_passes.sed:stop,sequence \
	replay_order:tests/cases/merge_replay_ignored.sed:hold \
	replay_order:tests/cases/deframer_tail_crc.sed:irq \
	replay_order:+watchdog_ns=3000:watchdog \
	reinit_disable:clean: \
	reinit_disable:tests/cases/ctrl_reinit_wins.sed:pins,status,credits,ctrl,disabled \
	reinit_disable:tests/cases/ctrl_reinit_masked.sed:records \
	reinit_disable:+max_trials=1:coverage \
	reinit_disable:+watchdog_ns=3000:watchdog \
	stamp_break:clean: \
	stamp_break:tests/cases/framer_last_high_on_pop.sed:stamp \
	stamp_break:tests/cases/framer_clean_start_never.sed:clean \
	stamp_break:tests/cases/framer_clean_start_gap_only.sed:first \
	stamp_break:tests/cases/queue_grant_free_entries.sed:grant \
	stamp_break:tests/cases/queue_grant_wait_stuck.sed:grant \
	stamp_break:tests/cases/queue_grant_never.sed:grant \
	stamp_break:+watchdog_ns=3000:watchdog

DIRECTED_SEDS = $(filter %.sed,$(subst :, ,$(DIRECTED_CASES)))

.PHONY: directed-tests

# the simulator exits 0 on a failing test, so a run is judged by its closing line. A clean copy must pass, and
# every other case must end in FAIL with an error of each of its tags. Only the watchdog case may end by the
# watchdog, and a run cut by the time limit fails.
directed-tests: $(RTL_FILES) $(DIRECTED_SOURCES) $(DIRECTED_SEDS)
	@failed=0; \
	for entry in $(DIRECTED_CASES); do \
	    test=$${entry%%:*}; rest=$${entry#*:}; case=$${rest%%:*}; tags=$${rest#*:}; \
	    case $$test in replay_order) prefix=ORDER;; reinit_disable) prefix=REINIT;; stamp_break) prefix=BREAK;; *) prefix=UNKNOWN;; esac; \
	    name=$$(basename $$case .sed | tr -d '+' | tr '=' '_'); \
	    run=$(DIRECTED_DIR)/$$test/$$name; \
	    rm -rf $$run; mkdir -p $$run; cp -r rtl $$run/; \
	    plusargs=; \
	    case $$case in \
	        *.sed) \
	            for file in $$run/rtl/*.sv $$run/rtl/*/*.sv; do sed -i -f $$case $$file; done; \
	            if diff -rq rtl $$run/rtl > /dev/null; then \
	                echo "$$test $$case: FAIL, the sed changed nothing"; failed=$$((failed + 1)); continue; \
	            fi;; \
	        +*) plusargs=$$case;; \
	    esac; \
	    start=$$(date +%s%N); \
	    timeout $(DIRECTED_TIMEOUT_S) $(call simulate,$${test}_tb,tests/link_peer.sv tests/$${test}_tb.sv \
	        $(addprefix $$run/,$(RTL_FILES)) $(BENCH_FAULT_MODELS) $$plusargs) > $$run/test.log 2>&1; \
	    status=$$?; tenths=$$((($$(date +%s%N) - start) / 100000000)); seconds=$$((tenths / 10)).$$((tenths % 10)); \
	    closing=$$(grep -E "^$$prefix (PASS|FAIL)" $$run/test.log 2>/dev/null | tail -1); \
	    missing=; \
	    for tag in $$(echo $$tags | tr ',' ' '); do \
	        grep -q -E "^$$prefix ERROR .* $$tag: " $$run/test.log 2>/dev/null || missing="$$missing $$tag"; \
	    done; \
	    if [ $$case = clean ]; then \
	        [ $$status -eq 0 ] && [ "$$closing" = "$$prefix PASS" ] && ! grep -q "^$$prefix ERROR" $$run/test.log; \
	    else \
	        [ $$status -eq 0 ] && echo "$$closing" | grep -qE "^$$prefix FAIL [0-9]+ errors$$" && [ -z "$$missing" ] && \
	            { [ $$tags = watchdog ] || ! grep -q "^$$prefix ERROR .* watchdog: " $$run/test.log; }; \
	    fi; \
	    if [ $$? -eq 0 ]; then verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    summary="$$verdict, exit $$status, $$seconds s, $${closing:-no closing line}"; \
	    echo "$$test $$case: $$summary$${missing:+, no error for$$missing}"; \
	    for tag in $$(echo $$tags | tr ',' ' '); do \
	        grep -m 1 -E "^$$prefix ERROR .* $$tag: " $$run/test.log 2>/dev/null | cut -c 1-160 | sed 's/^/    /'; \
	    done; \
	done; \
	test $$failed -eq 0
