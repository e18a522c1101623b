BENCH_FAULT_DIR := build/bench_faults
BENCH_FAULT_ARGS ?= +test=members +seed=1
BENCH_FAULT_TIMEOUT_S ?= 300
BENCH_FAULT_MODELS = tests/models/sg13g2_slgcp_1.v tests/models/sg13g2_tielo.v tests/models/sg13g2_tiehi.v $(IHP_SRAM_MODELS)
HORIZON_VALID_CASES ?= tests/cases/status_horizon_valid_low.sed tests/cases/status_horizon_valid_high.sed

.PHONY: bench-fault-horizon-valid horizon-status

# horizon_valid of LINK_STATUS planted low and high in copies of the rtl, where the members test is the only one
# that calls check_status
# the simulator exits 0 on a failing bench, so a run is judged by its closing BENCH line. A faulted run must
# also print a check_status line whose two words differ in bit 8, and an unfaulted copy must pass.
bench-fault-horizon-valid: $(RTL_FILES) model/cetu_ref.sv tb/cetu_tb.sv $(HORIZON_VALID_CASES)
	@failed=0; \
	for source in main; do \
	    root=.; \
	    for case in clean $(HORIZON_VALID_CASES); do \
	        run=$(BENCH_FAULT_DIR)/horizon_valid/$$source/$$(basename $$case .sed); \
	        rm -rf $$run; mkdir -p $$run; cp -r $$root/rtl $$run/; \
	        if [ $$case != clean ]; then \
	            sed -i -f $$case $$run/rtl/cetu_regs.sv; \
	            if cmp -s $$root/rtl/cetu_regs.sv $$run/rtl/cetu_regs.sv; then \
	                echo "$$source $$case: FAIL, the sed changed nothing"; failed=$$((failed + 1)); continue; \
	            fi; \
	        fi; \
	        start=$$(date +%s); \
	        timeout $(BENCH_FAULT_TIMEOUT_S) $(call simulate,cetu_tb,$$root/model/cetu_ref.sv $$root/tb/cetu_tb.sv \
	            $(addprefix $$run/,$(RTL_FILES)) $(BENCH_FAULT_MODELS) $(BENCH_FAULT_ARGS)) > $$run/bench.log 2>&1; \
	        status=$$?; seconds=$$(($$(date +%s) - start)); \
	        closing=$$(grep '^BENCH' $$run/bench.log 2>/dev/null | tail -1); \
	        hits=$$(sed -nE 's/^BENCH FAIL [0-9]+ (.*: link [0-3] LINK_STATUS ([0-9a-f]{8}), expected ([0-9a-f]{8}))$$/\2 \3 \1/p' \
	            $$run/bench.log 2>/dev/null | while read value expected line; do \
	                [ $$(((0x$$value ^ 0x$$expected) & 0x100)) -eq 0 ] || echo "$$line"; done); \
	        if [ $$case = clean ]; then \
	            [ $$status -eq 0 ] && [ "$$closing" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$run/bench.log; \
	        else \
	            [ $$status -eq 0 ] && echo "$$closing" | grep -qE '^BENCH FAIL [0-9]+ errors$$' && [ -n "$$hits" ]; \
	        fi; \
	        if [ $$? -eq 0 ]; then verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	        echo "$$source $$case: $$verdict, exit $$status, $$seconds s, $${closing:-no closing line}"; \
	        [ -z "$$hits" ] || echo "$$hits" | head -3 | sed 's/^/    /'; \
	    done; \
	done; \
	test $$failed -eq 0

HORIZON_STATUS_TB ?= tests/horizon_status_tb.sv
HORIZON_STATUS_TIMEOUT_S ?= 120
HORIZON_STATUS_CASES ?= tests/cases/status_horizon_valid_all_links.sed $(HORIZON_VALID_CASES)

# the directed status test with links 0 and 1 in RUN and links 2 and 3 disabled, on copies of the rtl, clean and
# with horizon_valid planted low, high and as the AND over all links
# a faulted run must end in HSTAT FAIL with an error on bit 8, and one ended by the watchdog counts as a failure
horizon-status: $(RTL_FILES) $(HORIZON_STATUS_TB) tests/cetu_harness.svh $(HORIZON_STATUS_CASES)
	@failed=0; \
	for source in main; do \
	    root=.; \
	    for case in clean $(HORIZON_STATUS_CASES); do \
	        run=$(BENCH_FAULT_DIR)/horizon_status/$$source/$$(basename $$case .sed); \
	        rm -rf $$run; mkdir -p $$run; cp -r $$root/rtl $$run/; \
	        if [ $$case != clean ]; then \
	            sed -i -f $$case $$run/rtl/cetu_regs.sv; \
	            if cmp -s $$root/rtl/cetu_regs.sv $$run/rtl/cetu_regs.sv; then \
	                echo "$$source $$case: FAIL, the sed changed nothing"; failed=$$((failed + 1)); continue; \
	            fi; \
	        fi; \
	        start=$$(date +%s); \
	        timeout $(HORIZON_STATUS_TIMEOUT_S) $(call simulate,horizon_status_tb,$(HORIZON_STATUS_TB) \
	            $(addprefix $$run/,$(RTL_FILES)) $(BENCH_FAULT_MODELS)) > $$run/test.log 2>&1; \
	        status=$$?; seconds=$$(($$(date +%s) - start)); \
	        closing=$$(grep -E '^HSTAT (PASS|FAIL)' $$run/test.log 2>/dev/null | tail -1); \
	        hits=$$(grep -E '^HSTAT ERROR .*bit 8 horizon_valid' $$run/test.log 2>/dev/null); \
	        if [ $$case = clean ]; then \
	            [ $$status -eq 0 ] && [ "$$closing" = "HSTAT PASS" ] && ! grep -q '^HSTAT ERROR' $$run/test.log; \
	        else \
	            [ $$status -eq 0 ] && echo "$$closing" | grep -qE '^HSTAT FAIL [0-9]+ errors$$' && [ -n "$$hits" ] && \
	                ! grep -q '^HSTAT ERROR .*watchdog' $$run/test.log; \
	        fi; \
	        if [ $$? -eq 0 ]; then verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	        echo "$$source $$case: $$verdict, exit $$status, $$seconds s, $${closing:-no closing line}"; \
	        [ -z "$$hits" ] || echo "$$hits" | head -3 | sed 's/^/    /'; \
	    done; \
	done; \
	test $$failed -eq 0

UNSENT_FAULT_ARGS ?= +test=unsent +seed=1
UNSENT_CASES ?= tests/cases/regs_unsent_never_set.sed:unsent tests/cases/regs_unsent_clear_ignored.sed:unsent \
	tests/cases/regs_unsent_clear_wins.sed:unsent tests/cases/regs_unsent_set_late.sed:unsent \
	tests/cases/regs_queued_zero.sed:queued tests/cases/order_links_late.sed:DOMAIN_LINKS

.PHONY: bench-fault-unsent

# OVERFLOW.unsent and DOMAIN_EN.queued planted wrong in copies of the rtl, each with the word that its errors
# must name. A faulted run must end in BENCH FAIL with such an error, and an unfaulted copy must pass.
bench-fault-unsent: $(RTL_FILES) model/cetu_ref.sv tb/cetu_tb.sv $(foreach entry,$(UNSENT_CASES),$(firstword $(subst :, ,$(entry))))
	@failed=0; \
	for entry in clean: $(UNSENT_CASES); do \
	    case=$${entry%%:*}; word=$${entry#*:}; \
	    run=$(BENCH_FAULT_DIR)/unsent/$$(basename $$case .sed); \
	    rm -rf $$run; mkdir -p $$run; cp -r rtl $$run/; \
	    if [ $$case != clean ]; then \
	        for file in $$run/rtl/*.sv $$run/rtl/*/*.sv; do sed -i -f $$case $$file; done; \
	        if diff -rq rtl $$run/rtl > /dev/null; then \
	            echo "$$case: FAIL, the sed changed nothing"; failed=$$((failed + 1)); continue; \
	        fi; \
	    fi; \
	    start=$$(date +%s); \
	    timeout $(BENCH_FAULT_TIMEOUT_S) $(call simulate,cetu_tb,model/cetu_ref.sv tb/cetu_tb.sv \
	        $(addprefix $$run/,$(RTL_FILES)) $(BENCH_FAULT_MODELS) $(UNSENT_FAULT_ARGS)) > $$run/bench.log 2>&1; \
	    status=$$?; seconds=$$(($$(date +%s) - start)); \
	    closing=$$(grep '^BENCH' $$run/bench.log 2>/dev/null | tail -1); \
	    hits=$$(grep -E "^BENCH FAIL [0-9]+ .*$$word" $$run/bench.log 2>/dev/null | head -3); \
	    if [ $$case = clean ]; then \
	        [ $$status -eq 0 ] && [ "$$closing" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$run/bench.log; \
	    else \
	        [ $$status -eq 0 ] && echo "$$closing" | grep -qE '^BENCH FAIL [0-9]+ errors$$' && [ -n "$$hits" ]; \
	    fi; \
	    if [ $$? -eq 0 ]; then verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    echo "$$case: $$verdict, exit $$status, $$seconds s, $${closing:-no closing line}"; \
	    [ -z "$$hits" ] || echo "$$hits" | cut -c 1-160 | sed 's/^/    /'; \
	done; \
	test $$failed -eq 0

FRAMER_CASES ?= tests/cases/framer_clean_start_never.sed:clean_start:clean.start \
	tests/cases/framer_cut_tail_kept.sed:cut_dropped:dropped.expected \
	tests/cases/framer_edge_word_uncounted.sed:cut_counted:LINK_TX_RECORDS \
	tests/cases/framer_code_seen_lost.sed:kept_code:INIT2.due.*kept.in.INIT1

.PHONY: bench-fault-framer

# the framer's clean-start flag, its dropped term for a cut frame, its edge word count and the code it keeps
# on entering INIT1, each planted wrong in a copy of the rtl, with the run that must catch it and a pattern its
# errors must match. a faulted run must end in BENCH FAIL with such an error, and the unfaulted copy must pass
# every one of the runs.
bench-fault-framer: $(RTL_FILES) model/cetu_ref.sv tb/cetu_tb.sv $(foreach entry,$(FRAMER_CASES),$(firstword $(subst :, ,$(entry))))
	@failed=0; \
	for entry in clean:clean_start: clean:cut_dropped: clean:cut_counted: clean:kept_code: $(FRAMER_CASES); do \
	    case=$${entry%%:*}; rest=$${entry#*:}; test=$${rest%%:*}; pattern=$${rest#*:}; \
	    run=$(BENCH_FAULT_DIR)/framer/$$(basename $$case .sed)/$$test; \
	    rm -rf $$run; mkdir -p $$run; cp -r rtl $$run/; \
	    if [ $$case != clean ]; then \
	        sed -i -f $$case $$run/rtl/cetu_tx_framer.sv; \
	        if cmp -s rtl/cetu_tx_framer.sv $$run/rtl/cetu_tx_framer.sv; then \
	            echo "$$case: FAIL, the sed changed nothing"; failed=$$((failed + 1)); continue; \
	        fi; \
	    fi; \
	    start=$$(date +%s); \
	    timeout $(BENCH_FAULT_TIMEOUT_S) $(call simulate,cetu_tb,model/cetu_ref.sv tb/cetu_tb.sv \
	        $(addprefix $$run/,$(RTL_FILES)) $(BENCH_FAULT_MODELS) +test=$$test +seed=1) > $$run/bench.log 2>&1; \
	    status=$$?; seconds=$$(($$(date +%s) - start)); \
	    closing=$$(grep '^BENCH' $$run/bench.log 2>/dev/null | tail -1); \
	    hits=$$(grep -E "^BENCH FAIL [0-9]+ .*$$pattern" $$run/bench.log 2>/dev/null | head -3); \
	    if [ $$case = clean ]; then \
	        [ $$status -eq 0 ] && [ "$$closing" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$run/bench.log; \
	    else \
	        [ $$status -eq 0 ] && echo "$$closing" | grep -qE '^BENCH FAIL [0-9]+ errors$$' && [ -n "$$hits" ]; \
	    fi; \
	    if [ $$? -eq 0 ]; then verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    echo "$$case $$test: $$verdict, exit $$status, $$seconds s, $${closing:-no closing line}"; \
	    [ -z "$$hits" ] || echo "$$hits" | cut -c 1-160 | sed 's/^/    /'; \
	done; \
	test $$failed -eq 0

GRANT_CASES ?= tests/cases/queue_grant_free_entries.sed:held_grant:granted.credit.at \
	tests/cases/queue_grant_never.sed:held_grant:no.credit.by \
	tests/cases/queue_grant_wait_stuck.sed:held_grant:exceed.the.queue

.PHONY: bench-fault-grant

# the link queue's grant at RUN entry planted wrong in a copy of the rtl: release 1.4's grant of the free
# entries, a wait that ends with no grant, and a wait that never ends. a faulted run must end in BENCH FAIL
# with an error that matches the case's pattern, and the unfaulted copy must pass.
bench-fault-grant: $(RTL_FILES) model/cetu_ref.sv tb/cetu_tb.sv $(foreach entry,$(GRANT_CASES),$(firstword $(subst :, ,$(entry))))
	@failed=0; \
	for entry in clean:held_grant: $(GRANT_CASES); do \
	    case=$${entry%%:*}; rest=$${entry#*:}; test=$${rest%%:*}; pattern=$${rest#*:}; \
	    run=$(BENCH_FAULT_DIR)/grant/$$(basename $$case .sed)/$$test; \
	    rm -rf $$run; mkdir -p $$run; cp -r rtl $$run/; \
	    if [ $$case != clean ]; then \
	        sed -i -f $$case $$run/rtl/cetu_link_queue.sv; \
	        if cmp -s rtl/cetu_link_queue.sv $$run/rtl/cetu_link_queue.sv; then \
	            echo "$$case: FAIL, the sed changed nothing"; failed=$$((failed + 1)); continue; \
	        fi; \
	    fi; \
	    start=$$(date +%s); \
	    timeout $(BENCH_FAULT_TIMEOUT_S) $(call simulate,cetu_tb,model/cetu_ref.sv tb/cetu_tb.sv \
	        $(addprefix $$run/,$(RTL_FILES)) $(BENCH_FAULT_MODELS) +test=$$test +seed=1) > $$run/bench.log 2>&1; \
	    status=$$?; seconds=$$(($$(date +%s) - start)); \
	    closing=$$(grep '^BENCH' $$run/bench.log 2>/dev/null | tail -1); \
	    hits=$$(grep -E "^BENCH FAIL [0-9]+ .*$$pattern" $$run/bench.log 2>/dev/null | head -3); \
	    if [ $$case = clean ]; then \
	        [ $$status -eq 0 ] && [ "$$closing" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$run/bench.log; \
	    else \
	        [ $$status -eq 0 ] && echo "$$closing" | grep -qE '^BENCH FAIL [0-9]+ errors$$' && [ -n "$$hits" ]; \
	    fi; \
	    if [ $$? -eq 0 ]; then verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    echo "$$case $$test: $$verdict, exit $$status, $$seconds s, $${closing:-no closing line}"; \
	    [ -z "$$hits" ] || echo "$$hits" | cut -c 1-160 | sed 's/^/    /'; \
	done; \
	test $$failed -eq 0

DEFRAMER_CASES ?= tests/cases/deframer_idle_ignored.sed:abandoned_frame:abandoned_frame.*LINK_STATUS

.PHONY: bench-fault-deframer

# the deframer's rule that an idle cycle outside RUN ends the frame it follows, taken out of a copy of the rtl.
# a faulted run must end in BENCH FAIL with an error that matches the case's pattern, and the unfaulted copy
# must pass.
bench-fault-deframer: $(RTL_FILES) model/cetu_ref.sv tb/cetu_tb.sv $(foreach entry,$(DEFRAMER_CASES),$(firstword $(subst :, ,$(entry))))
	@failed=0; \
	for entry in clean:abandoned_frame: $(DEFRAMER_CASES); do \
	    case=$${entry%%:*}; rest=$${entry#*:}; test=$${rest%%:*}; pattern=$${rest#*:}; \
	    run=$(BENCH_FAULT_DIR)/deframer/$$(basename $$case .sed)/$$test; \
	    rm -rf $$run; mkdir -p $$run; cp -r rtl $$run/; \
	    if [ $$case != clean ]; then \
	        sed -i -f $$case $$run/rtl/cetu_rx_deframer.sv; \
	        if cmp -s rtl/cetu_rx_deframer.sv $$run/rtl/cetu_rx_deframer.sv; then \
	            echo "$$case: FAIL, the sed changed nothing"; failed=$$((failed + 1)); continue; \
	        fi; \
	    fi; \
	    start=$$(date +%s); \
	    timeout $(BENCH_FAULT_TIMEOUT_S) $(call simulate,cetu_tb,model/cetu_ref.sv tb/cetu_tb.sv \
	        $(addprefix $$run/,$(RTL_FILES)) $(BENCH_FAULT_MODELS) +test=$$test +seed=1) > $$run/bench.log 2>&1; \
	    status=$$?; seconds=$$(($$(date +%s) - start)); \
	    closing=$$(grep '^BENCH' $$run/bench.log 2>/dev/null | tail -1); \
	    hits=$$(grep -E "^BENCH FAIL [0-9]+ .*$$pattern" $$run/bench.log 2>/dev/null | head -3); \
	    if [ $$case = clean ]; then \
	        [ $$status -eq 0 ] && [ "$$closing" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$run/bench.log; \
	    else \
	        [ $$status -eq 0 ] && echo "$$closing" | grep -qE '^BENCH FAIL [0-9]+ errors$$' && [ -n "$$hits" ]; \
	    fi; \
	    if [ $$? -eq 0 ]; then verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    echo "$$case $$test: $$verdict, exit $$status, $$seconds s, $${closing:-no closing line}"; \
	    [ -z "$$hits" ] || echo "$$hits" | cut -c 1-160 | sed 's/^/    /'; \
	done; \
	test $$failed -eq 0
