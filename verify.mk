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

.PHONY: scan-enable-report scan-enable-report-check verify equiv scan-sim xcheck port-traces port-files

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
EQUIV_DB ?= $(PLACED_DB)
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
SCAN_ENABLE_BAD_DB ?= $(PNR_DIR)/7_stitch.odb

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
# the reference model takes the metal revision from the package, which a netlist run must read on its own
NETLIST_BENCH_FILES := $(SOURCE_DIR)/rtl/cetu_pkg.sv $(BENCH_FILES)
BENCH_ARGS ?= +test=workload +period_ns=7.14
TRACE_DIR := $(VERIFY_DIR)/traces

# the sram model prints every access unless told otherwise
$(VERIFY_DIR)/sky130_sram_quiet.v: $(SKY130_SRAM_MODEL)
	@mkdir -p $(dir $@)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@
	grep -q 'parameter VERBOSE = 0' $@

$(TRACE_DIR)/ihp.trace: $(SIM_NETLIST) $(IHP_GATE_MODELS) $(NETLIST_BENCH_FILES) tests/port_monitor.sv
	@mkdir -p $(dir $@)
	rm -f $@
	$(call simulate,cetu_tb,$(NETLIST_BENCH_FILES) tests/port_monitor.sv $(SIM_NETLIST) $(IHP_GATE_MODELS) \
	    $(BENCH_ARGS) +port_trace=$@) > $(TRACE_DIR)/ihp.log 2>&1; echo $$? > $(TRACE_DIR)/ihp.status
	test -s $@

$(TRACE_DIR)/sky130.trace: $(SKY130_DIR)/cetu.v $(VERIFY_DIR)/sky130_sram_quiet.v $(NETLIST_BENCH_FILES) tests/port_monitor.sv
	@mkdir -p $(dir $@)
	rm -f $@
	$(call simulate,cetu_tb,+define+FUNCTIONAL +define+UNIT_DELAY= $(NETLIST_BENCH_FILES) tests/port_monitor.sv \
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
