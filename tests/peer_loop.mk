PEER_LOOP_DIR ?= build/peer_loop
PEER_LOOP_TIMEOUT_S ?= 60
PEER_LOOP_SEED ?= 2
PEER_LOOP_BENCH = tb/cetu_peer_loop_tb.sv
PEER_LOOP_MODELS = tests/models/sg13g2_slgcp_1.v tests/models/sg13g2_tielo.v tests/models/sg13g2_tiehi.v $(IHP_SRAM_MODELS)

# case and the error tags that it must raise, where a case is clean, a sed script planted in a copy of the rtl or
# a plusarg that breaks the run
PEER_LOOP_CASES ?= \
	clean: \
	tests/cases/regs_rx_lost_never_set.sed:lost,edge \
	tests/cases/regs_rx_lost_clear_ignored.sed:clear \
	tests/cases/regs_rx_lost_clear_wins.sed:edge \
	tests/cases/deframer_rx_lost_in_run.sed:lost,edge \
	tests/cases/regs_unsent_never_set.sed:unsent \
	tests/cases/regs_unsent_clear_ignored.sed:unsent \
	tests/cases/order_links_late.sed:unsent,received \
	tests/cases/framer_clean_start_never.sed:gap,clean,release \
	tests/cases/queue_grant_free_entries.sed:gap,grant,release \
	tests/cases/queue_grant_never.sed:credits,records,release \
	+watchdog_ns=3000:watchdog

PEER_LOOP_SEDS = $(filter %.sed,$(subst :, ,$(PEER_LOOP_CASES)))

.PHONY: peer-loop

# two chips back to back on one link, judged by the closing line as the directed tests are. A clean copy must
# pass, every other case must end in FAIL with an error of each of its tags, only the watchdog case may end by
# the watchdog, and a run cut by the time limit fails.
peer-loop: $(RTL_FILES) $(PEER_LOOP_BENCH) $(PEER_LOOP_SEDS)
	@failed=0; \
	for entry in $(PEER_LOOP_CASES); do \
	    case=$${entry%%:*}; tags=$${entry#*:}; \
	    name=$$(basename $$case .sed | tr -d '+' | tr '=' '_'); \
	    run=$(PEER_LOOP_DIR)/$$name; \
	    rm -rf $$run; mkdir -p $$run; cp -r rtl $$run/; \
	    plusargs=; \
	    case $$case in \
	        *.sed) \
	            for file in $$run/rtl/*.sv $$run/rtl/*/*.sv; do sed -i -f $$case $$file; done; \
	            if diff -rq rtl $$run/rtl > /dev/null; then \
	                echo "peer_loop $$case: FAIL, the sed changed nothing"; failed=$$((failed + 1)); continue; \
	            fi;; \
	        +*) plusargs=$$case;; \
	    esac; \
	    start=$$(date +%s%N); \
	    timeout $(PEER_LOOP_TIMEOUT_S) $(call simulate,cetu_peer_loop_tb,$(PEER_LOOP_BENCH) \
	        $(addprefix $$run/,$(RTL_FILES)) $(PEER_LOOP_MODELS) +seed=$(PEER_LOOP_SEED) $$plusargs) \
	        > $$run/test.log 2>&1; \
	    status=$$?; tenths=$$((($$(date +%s%N) - start) / 100000000)); seconds=$$((tenths / 10)).$$((tenths % 10)); \
	    closing=$$(grep -E "^LOOP (PASS|FAIL)" $$run/test.log 2>/dev/null | tail -1); \
	    missing=; \
	    for tag in $$(echo $$tags | tr ',' ' '); do \
	        grep -q -E "^LOOP ERROR .* $$tag: " $$run/test.log 2>/dev/null || missing="$$missing $$tag"; \
	    done; \
	    if [ $$case = clean ]; then \
	        [ $$status -eq 0 ] && [ "$$closing" = "LOOP PASS" ] && ! grep -q "^LOOP ERROR" $$run/test.log; \
	    else \
	        [ $$status -eq 0 ] && echo "$$closing" | grep -qE "^LOOP FAIL [0-9]+ errors$$" && [ -z "$$missing" ] && \
	            { [ $$tags = watchdog ] || ! grep -q "^LOOP ERROR .* watchdog: " $$run/test.log; }; \
	    fi; \
	    if [ $$? -eq 0 ]; then verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    echo "peer_loop $$case: $$verdict, exit $$status, $$seconds s, $${closing:-no closing line}$${missing:+, no error for$$missing}"; \
	    for tag in $$(echo $$tags | tr ',' ' '); do \
	        grep -m 1 -E "^LOOP ERROR .* $$tag: " $$run/test.log 2>/dev/null | cut -c 1-160 | sed 's/^/    /'; \
	    done; \
	done; \
	test $$failed -eq 0
