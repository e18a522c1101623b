ACTIVITY_DIR := build/register_activity
ACTIVITY_ARGS ?= +test=workload +seed=1 +period_ns=7.14
# the earlier release's power table and routed netlist, from a build of its own commit (release 1.1 is 4fd51ba, whose
# make signoff leaves them in build/signoff/cetu-eco/power/instances.tsv and build/eco/pnr/views/cetu.v)
RELEASE_POWER ?=
RELEASE_NETLIST ?=
# registers renamed since the release, as netlist group and rtl group
RELEASE_ALIASES ?= u_horizon.horizon=u_horizon.g_peer[*].horizon_q u_regs.tx_total=u_regs.g_link_count[*].tx_count \
	u_regs.rx_total=u_regs.g_link_count[*].rx_count
TYPICAL_LIB ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ACTIVITY_MODELS = tests/models/sg13g2_slgcp_1.v tests/models/sg13g2_tielo.v tests/models/sg13g2_tiehi.v $(IHP_SRAM_MODELS)
ACTIVITY_KNOWN_CASE ?= tests/cases/register_activity_three_of_ten.vcd
ACTIVITY_BROKEN_CASES ?= tests/cases/register_activity_no_clock.vcd tests/cases/register_activity_truncated.vcd

.PHONY: register-activity register-activity-check

# the bench in Verilator, as sign-off runs it, with a dump for the register groups
# Verilator ignores the scope given to dumpvars and dumps the whole bench, of which the script reads only cetu_tb.dut.
# Turning tracing off for the bench file also drops the ports of the design, clk_base among them.
# the bench takes its design through CETU_DUT, which is how CAPTURE_DEPTH reaches it
# the bench's main initial block becomes one coroutine of about 230,000 lines, which the compiler took 42 minutes to
# optimise; unoptimised it builds and runs in under two minutes and dumps the same file byte for byte
$(ACTIVITY_DIR)/workload_bench: $(RTL_FILES) $(BENCH_FILES) $(ACTIVITY_MODELS) flow/power.mk
	@mkdir -p $(ACTIVITY_DIR)
	printf '%s\n' 'module register_dump;' '  initial begin' '    $$dumpfile("$(ACTIVITY_DIR)/workload.vcd");' \
	    '    $$dumpvars(0, cetu_tb.dut);' '  end' 'endmodule' 'bind cetu_tb register_dump u_register_dump ();' \
	    > $(ACTIVITY_DIR)/workload_dump.sv
	verilator --binary --timing --trace --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY --trace-max-width 4096 --trace-max-array 4096 -DFUNCTIONAL -DUNIT_DELAY= \
	    '-DCETU_DUT=cetu#(.CAPTURE_DEPTH($(CAPTURE_DEPTH)))' --x-initial unique --x-assign unique \
	    -MAKEFLAGS OPT_FAST=-O0 --top-module cetu_tb --Mdir $(ACTIVITY_DIR)/workload_obj -o ../workload_bench -j $(THREADS) \
	    $(ACTIVITY_MODELS) $(RTL_FILES) $(BENCH_FILES) $(ACTIVITY_DIR)/workload_dump.sv \
	    > $(ACTIVITY_DIR)/workload_build.log 2>&1 || { grep -m 20 '%Error' $(ACTIVITY_DIR)/workload_build.log; exit 1; }

# the bench must pass, or its dump says nothing about the workload
$(ACTIVITY_DIR)/workload.vcd: $(ACTIVITY_DIR)/workload_bench
	rm -f $@
	$(ACTIVITY_DIR)/workload_bench +verilator+seed+1 $(ACTIVITY_ARGS) > $(ACTIVITY_DIR)/workload_run.log 2>&1 || { tail -20 $(ACTIVITY_DIR)/workload_run.log; exit 1; }
	grep '^run \|^BENCH' $(ACTIVITY_DIR)/workload_run.log
	grep -q '^BENCH PASS' $(ACTIVITY_DIR)/workload_run.log
	! grep -q '^BENCH FAIL' $(ACTIVITY_DIR)/workload_run.log
	test -s $@

register-activity: $(ACTIVITY_DIR)/workload.vcd scripts/register_activity.py $(RTL_FILES)
	@test -n "$(RELEASE_POWER)" -a -n "$(RELEASE_NETLIST)" || { echo "register-activity: give RELEASE_POWER and RELEASE_NETLIST"; exit 1; }
	python3 scripts/register_activity.py $(ACTIVITY_DIR)/workload.vcd --rtl $(RTL_FILES) \
	    --power $(RELEASE_POWER) --netlist $(RELEASE_NETLIST) --liberty $(TYPICAL_LIB) \
	    --tsv $(ACTIVITY_DIR)/register_groups.tsv --rst $(ACTIVITY_DIR)/register_groups.rst \
	    --units $(ACTIVITY_DIR)/unit_power.tsv --unmapped $(ACTIVITY_DIR)/unmapped_instances.txt --min-cycles 4000 \
	    $(addprefix --alias ,$(RELEASE_ALIASES))

# u_horizon.stamp_q loads in 3 of the 10 cycles after reset release, and neither the wire beside it nor the pclk
# register may appear. A dump without a clock and one cut short must be refused.
register-activity-check: scripts/register_activity.py $(ACTIVITY_KNOWN_CASE) $(ACTIVITY_BROKEN_CASES) $(RTL_FILES)
	@mkdir -p $(ACTIVITY_DIR)/check
	python3 scripts/register_activity.py $(ACTIVITY_KNOWN_CASE) --rtl $(RTL_FILES) --tsv $(ACTIVITY_DIR)/check/known.tsv
	test "$$(tail -n +2 $(ACTIVITY_DIR)/check/known.tsv | cut -f 1,2,6,7,8)" = "$$(printf 'u_horizon.stamp_q\t40\t3\t10\t0.300')"
	@for case in $(ACTIVITY_BROKEN_CASES); do \
	    if python3 scripts/register_activity.py $$case --rtl $(RTL_FILES) --tsv $(ACTIVITY_DIR)/check/broken.tsv; then \
	        echo "$$case: accepted"; exit 1; \
	    fi; \
	done
	@echo "register-activity-check: 3 passed, 0 failed"
