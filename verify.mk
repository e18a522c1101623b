VERIFY_DIR := build/verify
CHAIN_REPORT ?= $(PNR_DIR)/scan_chains.txt
ROUTED_NETLIST := $(PNR_DIR)/views/cetu.v

# the routed netlist once the layout reaches it, else the placed one
SIM_NETLIST ?= $(if $(wildcard $(ROUTED_NETLIST)),$(ROUTED_NETLIST),$(VERIFY_DIR)/placed.v)

IHP_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
IHP_GATE_MODELS = $(VERIFY_DIR)/ihp_cells.v tests/models/sg13g2_slgcp_1.v $(IHP_SRAM_MODELS)

SKY130_CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SKY130_SRAM_MODEL = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v

.PHONY: scan-enable-report scan-enable-report-check verify equiv equiv-gating equiv-gating-check gating-traces gating-traces-check scan-sim xcheck port-traces port-files

verify: equiv scan-sim xcheck port-traces port-files

# netlists written from the layout database
write_netlist = env THREADS=$(THREADS) NETLIST_DB=$(1) NETLIST_OUT=$(2) NETLIST_DROP_PORTS='$(3)' \
	$(PNR) flow/write_netlist.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

$(VERIFY_DIR)/placed.v: $(PLACED_DB) flow/write_netlist.tcl
	@mkdir -p $(dir $@)
	$(call write_netlist,$(PLACED_DB),$@)

# equivalence of the placed netlist with the rtl, in functional mode
# the checker refuses a path through a link and inputs in its own folder, so it runs in the real folder with
# its inputs one level below
EQUIV_DB ?= $(PNR_DIR)/final.odb
EQUIV_DIR := $(shell realpath -m build)/verify/equiv
EQUIV_BUDGET_S ?= 1800
EQUIV_EDIT ?=

equiv: $(EQUIV_DB) $(RTL_FILES) flow/write_netlist.tcl tools/equiv.yaml.in
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(call write_netlist,$(EQUIV_DB),$(EQUIV_DIR)/in/net.v,scan_out*)
	$(if $(EQUIV_EDIT),sed -i -f $(EQUIV_EDIT) $(EQUIV_DIR)/in/net.v)
	$(call equiv_reference,$(RTL_FILES),scan_out,$(EQUIV_DIR)/in/ref.v) > $(EQUIV_DIR)/reference.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	$(call equiv_job,$(EQUIV_DIR),$(EQUIV_BUDGET_S))
	$(call equiv_run,$(EQUIV_DIR))

# the clock gates keep every register's values: the rtl before the gates, as reference, against the synthesized
# netlist of the rtl now. GATING_CASE plants a change in a copy of the rtl now, which is synthesized on its own,
# and the proof must then fail
GATING_BASE ?= f947f7c
GATING_DIR := $(shell realpath -m build)/verify/gating
GATING_CASE ?=
GATING_CASE_FILE ?= rtl/cetu_link_queue.sv
GATING_NETLIST = $(if $(GATING_CASE),$(GATING_DIR)/synth/cetu.v,$(SYNTH_DIR)/cetu.v)

equiv-gating: $(RTL_FILES) tools/equiv.yaml.in $(if $(GATING_CASE),,$(SYNTH_DIR)/cetu.v)
	rm -rf $(GATING_DIR)
	mkdir -p $(GATING_DIR)/in $(GATING_DIR)/base $(GATING_DIR)/now $(GATING_DIR)/synth
	git archive $(GATING_BASE) rtl | tar -xf - -C $(GATING_DIR)/base
	$(if $(GATING_CASE),tar -cf - $(RTL_FILES) | tar -xf - -C $(GATING_DIR)/now)
	$(if $(GATING_CASE),sed -i -f $(GATING_CASE) $(GATING_DIR)/now/$(GATING_CASE_FILE))
	$(if $(GATING_CASE),! cmp -s $(GATING_CASE_FILE) $(GATING_DIR)/now/$(GATING_CASE_FILE))
	$(if $(GATING_CASE),env SYNTH_PLATFORM=ihp SYNTH_OUT=$(GATING_DIR)/synth SYNTH_SDC=constraints/func.sdc \
	    SYNTH_FILES="$(addprefix $(GATING_DIR)/now/,$(RTL_FILES))" CAPTURE_DEPTH=$(CAPTURE_DEPTH) \
	    $(SYNTH) > $(GATING_DIR)/synth/synth.log 2>&1 || { tail -20 $(GATING_DIR)/synth/synth.log; exit 1; })
	cp $(GATING_NETLIST) $(GATING_DIR)/in/net.v
	$(call equiv_reference,$(addprefix $(GATING_DIR)/base/,$(RTL_FILES)),,$(GATING_DIR)/in/ref.v) \
	    > $(GATING_DIR)/reference.log 2>&1 || { tail -20 $(GATING_DIR)/reference.log; exit 1; }
	$(call equiv_job,$(GATING_DIR),$(EQUIV_BUDGET_S))
	$(call equiv_run,$(GATING_DIR))

# port traces of every bench run on the rtl before the gates and on the rtl now, compared cycle by cycle, which is
# the ungated design against the gated one on the same stimulus. GATING_TRACE_CASE plants a change in the rtl now
GATING_TRACE_DIR := $(VERIFY_DIR)/gating_traces
GATING_TRACE_TESTS ?= workload capture order backpressure crc reset_base reset_apb wrap stale realign regs members,reenable
GATING_TRACE_CASE ?=
GATING_TRACE_MODELS = tests/models/sg13g2_slgcp_1.v $(IHP_SRAM_MODELS)

gating-traces: $(RTL_FILES) $(BENCH_FILES) tests/port_monitor.sv scripts/compare_traces.py $(GATING_TRACE_CASE)
	rm -rf $(GATING_TRACE_DIR)
	mkdir -p $(GATING_TRACE_DIR)/base $(GATING_TRACE_DIR)/now
	git archive $(GATING_BASE) rtl | tar -xf - -C $(GATING_TRACE_DIR)/base
	tar -cf - $(RTL_FILES) | tar -xf - -C $(GATING_TRACE_DIR)/now
	$(if $(GATING_TRACE_CASE),sed -i -f $(GATING_TRACE_CASE) $(GATING_TRACE_DIR)/now/$(GATING_CASE_FILE))
	$(if $(GATING_TRACE_CASE),! cmp -s $(GATING_CASE_FILE) $(GATING_TRACE_DIR)/now/$(GATING_CASE_FILE))
	@failed=0; \
	for test in $(GATING_TRACE_TESTS); do \
	    for side in base now; do \
	        run=$(GATING_TRACE_DIR)/$$side/$$test; \
	        $(call simulate,cetu_tb,$(BENCH_FILES) tests/port_monitor.sv \
	            $(addprefix $(GATING_TRACE_DIR)/$$side/,$(RTL_FILES)) $(GATING_TRACE_MODELS) \
	            +test=$$test +seed=1 +period_ns=7.14 +port_trace=$$run.trace) > $$run.log 2>&1; \
	        test -s $$run.trace || { echo "$$side $$test: no trace"; failed=$$((failed + 1)); }; \
	    done; \
	    if python3 scripts/compare_traces.py $(GATING_TRACE_DIR)/base/$$test.trace $(GATING_TRACE_DIR)/now/$$test.trace \
	        > $(GATING_TRACE_DIR)/$$test.compare 2>&1; then verdict=same; else verdict=DIFFERENT; failed=$$((failed + 1)); fi; \
	    echo "$$test: $$verdict, $$(tail -1 $(GATING_TRACE_DIR)/$$test.compare), base $$(grep -h '^BENCH' $(GATING_TRACE_DIR)/base/$$test.log | tail -1), now $$(grep -h '^BENCH' $(GATING_TRACE_DIR)/now/$$test.log | tail -1)"; \
	done; \
	test $$failed -eq 0

# a head entry clocked only on may_pop must change the traces
gating-traces-check: tests/cases/gating_head_enable_short.sed
	if $(MAKE) --no-print-directory gating-traces GATING_TRACE_CASE=tests/cases/gating_head_enable_short.sed \
	    GATING_TRACE_TESTS=workload; then echo "gating-traces-check: a short head enable passed"; exit 1; fi
	@echo "gating-traces-check: a short head enable changed the traces as it must"

# a head entry clocked only on may_pop must fail the proof
equiv-gating-check: tests/cases/gating_head_enable_short.sed
	if $(MAKE) --no-print-directory equiv-gating GATING_CASE=tests/cases/gating_head_enable_short.sed; then \
	    echo "equiv-gating-check: a short head enable passed"; exit 1; fi
	@echo "equiv-gating-check: a short head enable failed the proof as it must"

# scan shift through all nine chains in shift conditions
scan-sim: $(SIM_NETLIST) $(IHP_GATE_MODELS) $(CHAIN_REPORT) tests/scan_shift_tb.sv
	@mkdir -p $(VERIFY_DIR)
	$(call simulate,scan_shift_tb,tests/scan_shift_tb.sv $(SIM_NETLIST) $(IHP_GATE_MODELS) \
	    +chain_report=$(CHAIN_REPORT)) > $(VERIFY_DIR)/scan_shift.log 2>&1; \
	    status=$$?; grep '^chain\|^SCAN\|rror' $(VERIFY_DIR)/scan_shift.log | head -30; \
	    [ $$status -eq 0 ] && tail -1 $(VERIFY_DIR)/scan_shift.log | grep -q '^SCAN PASS'

# the scan enable tree on the routed layout: levels, slew and arrival at every scan pin, and its budget, at both
# corners, each in a session of its own
SCAN_ENABLE_DIR := build/scan_enable
SCAN_ENABLE_DB ?= $(PNR_DIR)/final.odb
SCAN_ENABLE_PARASITICS ?= build/signoff/cetu/parasitics
SCAN_ENABLE_CORNERS := slow_1p08V_125C fast_1p32V_m40C
# a scan enable pin with no buffer tree behind it
SCAN_ENABLE_BAD_DB ?= $(BASE_PNR)/7_stitch.odb

scan_enable_report = env THREADS=$(THREADS) PDK_ROOT=$(PDK_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) SCAN_ENABLE_DB=$(1) \
	SCAN_ENABLE_CORNER=$(2) SCAN_ENABLE_SPEF=$(3) SCAN_ENABLE_OUT=$(4) $(PNR) flow/scan_enable_report.tcl

scan-enable-report: $(SCAN_ENABLE_DB) flow/scan_enable_report.tcl constraints/shift.sdc
	@mkdir -p $(SCAN_ENABLE_DIR); rm -f $(SCAN_ENABLE_DIR)/*.tsv; failed=0; \
	for corner in $(SCAN_ENABLE_CORNERS); do \
	    $(call scan_enable_report,$(SCAN_ENABLE_DB),$$corner,$(SCAN_ENABLE_PARASITICS)/$$corner.spef,$(SCAN_ENABLE_DIR)/$$corner.tsv) \
	        > $(SCAN_ENABLE_DIR)/$$corner.log 2>&1 || { tail -1 $(SCAN_ENABLE_DIR)/$$corner.log; failed=1; }; \
	done; \
	for corner in $(SCAN_ENABLE_CORNERS); do \
	    test -f $(SCAN_ENABLE_DIR)/$$corner.tsv || { echo "scan-enable-report: no table for $$corner"; failed=1; continue; }; \
	    sed -n '2p' $(SCAN_ENABLE_DIR)/$$corner.tsv; \
	done > $(SCAN_ENABLE_DIR)/rows.tsv; \
	{ head -1 $(SCAN_ENABLE_DIR)/$(firstword $(SCAN_ENABLE_CORNERS)).tsv 2>/dev/null; cat $(SCAN_ENABLE_DIR)/rows.tsv; } \
	    | column -t -s "$$(printf '\t')" | tee $(SCAN_ENABLE_DIR)/scan_enable.txt; \
	test $$failed -eq 0

scan-enable-report-check: $(SCAN_ENABLE_BAD_DB) flow/scan_enable_report.tcl constraints/shift.sdc
	@mkdir -p $(SCAN_ENABLE_DIR)/check
	@if $(call scan_enable_report,$(SCAN_ENABLE_BAD_DB),fast_1p32V_m40C,,$(SCAN_ENABLE_DIR)/check/unbuffered.tsv) \
	    > $(SCAN_ENABLE_DIR)/check/unbuffered.log 2>&1; then \
	    echo "scan-enable-report-check: a scan enable with no tree passed"; exit 1; fi
	@grep -q "^scan enable report: .*misses\|^scan enable report: .*exceeds" $(SCAN_ENABLE_DIR)/check/unbuffered.log \
	    || { echo "scan-enable-report-check: refused without a timing finding"; tail -2 $(SCAN_ENABLE_DIR)/check/unbuffered.log; exit 1; }
	@echo "scan-enable-report-check: refused as expected, $$(tail -1 $(SCAN_ENABLE_DIR)/check/unbuffered.log)"

# no control output unknown after reset, from an unknown start
XCHECK_ARGS ?=

xcheck: $(SIM_NETLIST) $(IHP_GATE_MODELS) tests/xcheck_tb.sv
	@mkdir -p $(VERIFY_DIR)
	$(call simulate,xcheck_tb,tests/xcheck_tb.sv $(SIM_NETLIST) $(IHP_GATE_MODELS) $(XCHECK_ARGS)) \
	    > $(VERIFY_DIR)/xcheck.log 2>&1; \
	    status=$$?; grep '^XCHECK\|unknown\|rror' $(VERIFY_DIR)/xcheck.log | head -30; \
	    [ $$status -eq 0 ] && tail -1 $(VERIFY_DIR)/xcheck.log | grep -q '^XCHECK PASS'

# port traces of the workload on both netlists, compared cycle by cycle
BENCH_FILES := $(addprefix $(SOURCE_DIR)/,model/cetu_ref.sv tb/cetu_tb.sv)
BENCH_ARGS ?= +test=workload +period_ns=7.14
TRACE_DIR := $(VERIFY_DIR)/traces

# the sram model prints every access unless told otherwise
$(VERIFY_DIR)/sky130_sram_quiet.v: $(SKY130_SRAM_MODEL)
	@mkdir -p $(dir $@)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@
	grep -q 'parameter VERBOSE = 0' $@

$(TRACE_DIR)/ihp.trace: $(SIM_NETLIST) $(IHP_GATE_MODELS) $(BENCH_FILES) tests/port_monitor.sv
	@mkdir -p $(dir $@)
	rm -f $@
	$(call simulate,cetu_tb,$(BENCH_FILES) tests/port_monitor.sv $(SIM_NETLIST) $(IHP_GATE_MODELS) \
	    $(BENCH_ARGS) +port_trace=$@) > $(TRACE_DIR)/ihp.log 2>&1; echo $$? > $(TRACE_DIR)/ihp.status
	test -s $@

$(TRACE_DIR)/sky130.trace: $(SKY130_DIR)/cetu.v $(VERIFY_DIR)/sky130_sram_quiet.v $(BENCH_FILES) tests/port_monitor.sv
	@mkdir -p $(dir $@)
	rm -f $@
	$(call simulate,cetu_tb,+define+FUNCTIONAL +define+UNIT_DELAY= $(BENCH_FILES) tests/port_monitor.sv \
	    $(SKY130_DIR)/cetu.v $(SKY130_CELL_MODELS) $(VERIFY_DIR)/sky130_sram_quiet.v \
	    $(BENCH_ARGS) +port_trace=$@) > $(TRACE_DIR)/sky130.log 2>&1; echo $$? > $(TRACE_DIR)/sky130.status
	test -s $@

# the traces are compared even where the bench fails, but the target passes only with both runs passing
port-traces: $(TRACE_DIR)/sky130.trace $(TRACE_DIR)/ihp.trace scripts/compare_traces.py
	python3 scripts/compare_traces.py $(TRACE_DIR)/sky130.trace $(TRACE_DIR)/ihp.trace
	@for run in sky130 ihp; do \
	    echo "$$run: $$(grep -h 'BENCH' $(TRACE_DIR)/$$run.log | tail -1)"; \
	    grep -qx 0 $(TRACE_DIR)/$$run.status || exit 1; \
	    grep -q '^BENCH PASS' $(TRACE_DIR)/$$run.log || exit 1; \
	    ! grep -q 'BENCH FAIL' $(TRACE_DIR)/$$run.log || exit 1; \
	done

# only the wrappers and the cells beneath them differ between the builds
$(VERIFY_DIR)/files_ihp.txt $(VERIFY_DIR)/files_sky130.txt: FORCE
	@mkdir -p $(VERIFY_DIR)
	@printf '%s\n' $(RTL_FILES) > $(VERIFY_DIR)/files_ihp.txt
	@printf '%s\n' $(RTL_FILES_SKY130) > $(VERIFY_DIR)/files_sky130.txt

PORT_FILES_SKY130 ?= $(VERIFY_DIR)/files_sky130.txt

port-files: $(VERIFY_DIR)/files_ihp.txt $(VERIFY_DIR)/files_sky130.txt $(RELEASE_SYNTH) $(SKY130_DIR)/cetu.v
	python3 scripts/compare_builds.py --files $(VERIFY_DIR)/files_ihp.txt $(PORT_FILES_SKY130) \
	    --netlists $(RELEASE_SYNTH) $(SKY130_DIR)/cetu.v
