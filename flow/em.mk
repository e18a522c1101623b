EM_DIR := build/em
BUSIEST_DIR = $(EM_DIR)/busiest
BUSIEST_MODELS = $(sort $(wildcard tests/models/*.v)) $(IHP_SRAM_MODELS)
EM_SIGNOFF ?= build/signoff/cetu
EM_DEF ?= $(PNR_DIR)/final.def
EM_VCD ?= build/register_activity/workload.vcd
EM_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
EM_TECH_LEF ?= $(EM_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
EM_LEFS ?= $(EM_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(EM_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
EM_NETLIST ?= $(EM_KIT)/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl
EM_MACRO_NETLISTS ?= RM_IHPSG13_2P_256x32_c2_bm_bist=$(EM_KIT)/sg13g2_sram/cdl/RM_IHPSG13_2P_256x32_c2_bm_bist.cdl
EM_DECAPS ?= sg13g2_decap_8 sg13g2_decap_4
EM_GATE_CELLS ?= sg13g2_slgcp_1
# gate oxide on PWell and on NWell, "SG13G2 Process Specification" section 2.16 (Layer Thickness Values), target
EM_TOX ?= sg13_lv_nmos=2.65 sg13_lv_pmos=2.45
# the kit's device models give decap_8 35.5 fF at 1.2 V and 25 C where its oxide gives 39.1 fF
EM_INVERSION ?= 0.91
EM_BUDGET_PCT ?= 5
EM_BUSIEST_VCD ?= $(BUSIEST_DIR)/busiest.vcd
EM_SHIFT_REPORT ?= $(EM_SIGNOFF)/timing/shift/slow_1p08V_125C/setup.rpt
EM_LIBERTY ?= $(EM_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
EM_SHIFT_NETLIST ?= $(dir $(EM_DEF))views/cetu.v
EM_CHAIN_REPORT ?= $(dir $(EM_DEF))scan_chains.txt
EM_SHIFT_DIR = $(EM_DIR)/shift
EM_SHIFT_VCD = $(EM_SHIFT_DIR)/shift.vcd
# delay of a buf_1 chain, each stage loaded by two inverters, from the kit's models at mos_ss and 125 C, relative to
# 1.08 V. At 1.35 V it gives 0.645, and the slow libraries give 0.65 to 0.70 for the same cells.
EM_DELAY_CURVE ?= 1.08=1.000 1.02=1.145 0.96=1.337 0.90=1.600 0.85=1.903 0.80=2.324 0.76=2.789 0.72=3.431 \
	0.70=3.847 0.68=4.348
EM_CASES := tests/cases/em_one_strap.def tests/cases/em_narrow_strap.csv tests/cases/em_off_grid.csv \
	tests/cases/em_peak.json tests/cases/drop_no_decap.sed tests/cases/drop_no_gated_clk.sed tests/cases/drop_shift_short.rpt \
	tests/cases/drop_early_peak.py tests/cases/drop_shift_dump.py

EM_LEF_ARGS = $(addprefix --lef ,$(EM_LEFS))
EM_DROP_INPUTS = --power $(EM_SIGNOFF)/power/instances.tsv --activity $(EM_SIGNOFF)/activity/activity.tcl --vcd $(EM_VCD) \
	$(EM_LEF_ARGS) --netlist $(EM_NETLIST) $(addprefix --macro-netlist ,$(EM_MACRO_NETLISTS)) \
	$(addprefix --decap ,$(EM_DECAPS)) $(addprefix --gate-cell ,$(EM_GATE_CELLS)) $(addprefix --tox ,$(EM_TOX)) \
	--inversion $(EM_INVERSION) --ir VDD=$(EM_SIGNOFF)/ir/VDD.log --ir VSS=$(EM_SIGNOFF)/ir/VSS.log \
	--figures $(EM_SIGNOFF)/report.json --budget-pct $(EM_BUDGET_PCT) --liberty $(EM_LIBERTY) \
	--shift-period-ns 40 --shift-supply 1.14 $(addprefix --delay-curve ,$(EM_DELAY_CURVE))
EM_FUNCTIONAL_ARGS = $(EM_DROP_INPUTS) --bench busiest=$(EM_BUSIEST_VCD)
EM_DROP_ARGS = $(EM_FUNCTIONAL_ARGS) --shift-vcd $(EM_SHIFT_VCD)

.PHONY: grid-em dynamic-drop em-drop-check

# scan shift on the layout's own netlist, chains loaded with an alternating pattern, dumped once they are full
$(EM_SHIFT_VCD): tests/shift_activity_tb.sv $(EM_SHIFT_NETLIST) $(IHP_GATE_MODELS) $(EM_CHAIN_REPORT)
	@mkdir -p $(EM_SHIFT_DIR)
	rm -f $@
	$(call simulate,shift_activity_tb,tests/shift_activity_tb.sv $(EM_SHIFT_NETLIST) $(IHP_GATE_MODELS) \
	    +chain_report=$(EM_CHAIN_REPORT) +dump=$@ +cycles=20) > $(EM_SHIFT_DIR)/run.log 2>&1 \
	    || { tail -20 $(EM_SHIFT_DIR)/run.log; rm -f $@; exit 1; }
	grep '^shift window\|^SHIFT' $(EM_SHIFT_DIR)/run.log
	grep -q '^SHIFT PASS' $(EM_SHIFT_DIR)/run.log || { rm -f $@; exit 1; }
	test -s $@

# The peak case comes from the drop estimate, so the grid check reads it after that has run, pass or fail. Without
# a shift dump the estimate falls back to the scaled shift case and fails on that account.
$(EM_DIR)/peak.json: scripts/dynamic_drop.py $(EM_VCD) $(EM_BUSIEST_VCD) $(EM_DEF) $(EM_SIGNOFF)/power/instances.tsv \
	    $(EM_SIGNOFF)/ir/VDD.log $(EM_SHIFT_REPORT) tests/shift_activity_tb.sv $(wildcard $(EM_SHIFT_NETLIST) $(EM_CHAIN_REPORT))
	@mkdir -p $(EM_DIR)
	$(MAKE) --no-print-directory $(EM_SHIFT_VCD) || echo "dynamic-drop: no shift dump, shift falls back to the scaled estimate"
	python3 scripts/dynamic_drop.py $(EM_FUNCTIONAL_ARGS) $$(test -s $(EM_SHIFT_VCD) && echo --shift-vcd $(EM_SHIFT_VCD)) \
	    --shift-report $(EM_SHIFT_REPORT) --def $(EM_DEF) \
	    --report $(EM_DIR)/drop.txt --peak $@ --regions $(EM_DIR)/drop_regions.csv || test -s $@

# A miss that signoff/pending lists with its figure leaves the step open, as sign-off treats its own pending items.
# A shift case without its netlist dump is no figure, so it fails whatever is pending.
dynamic-drop: $(EM_DIR)/peak.json
	@cat $(EM_DIR)/drop.txt
	@if grep -q '^FAIL shift: no netlist dump' $(EM_DIR)/drop.txt; then exit 1; \
	elif tail -n 1 $(EM_DIR)/drop.txt | grep -q '^PASS'; then exit 0; \
	elif grep -q '^dynamic-drop ' signoff/pending; then echo "dynamic-drop: OPEN, the miss stands in signoff/pending"; \
	else exit 1; fi

grid-em: $(EM_DIR)/peak.json scripts/grid_em.py $(EM_DEF)
	python3 scripts/grid_em.py --def $(EM_DEF) --tech-lef $(EM_TECH_LEF) $(EM_LEF_ARGS) \
	    --current VDD=$(EM_SIGNOFF)/ir/VDD.current.csv --current VSS=$(EM_SIGNOFF)/ir/VSS.current.csv \
	    --peak $(EM_DIR)/peak.json --report $(EM_DIR)/grid_em.txt --json $(EM_DIR)/grid_em.json

# A strap of 0.2 um carrying 1 mA and a segment off every shape must each fail the grid check. The drop estimate
# must fail once the decap cells are turned into fill cells, must refuse a dump whose clock gates it cannot follow,
# must fail shift against a path that leaves half a nanosecond, must refuse a shift dump in which half the scan
# registers hold or scan_en is low, and must fail with no shift dump at all. A dump with every clock gate opened in
# its fourth cycle must give that cycle as its worst.
em-drop-check: scripts/grid_em.py scripts/dynamic_drop.py $(EM_CASES) $(EM_DEF) $(EM_VCD) $(EM_BUSIEST_VCD) $(EM_SHIFT_REPORT) \
	    $(EM_SHIFT_VCD)
	@mkdir -p $(EM_DIR)/check
	@for case in narrow_strap:'FAIL VDD Metal5: ratio' off_grid:'lies in no shape'; do \
	    name=$${case%%:*}; expect=$${case#*:}; \
	    if python3 scripts/grid_em.py --def tests/cases/em_one_strap.def --tech-lef $(EM_TECH_LEF) \
	        --current VDD=tests/cases/em_$$name.csv --peak tests/cases/em_peak.json \
	        --report $(EM_DIR)/check/$$name.txt > $(EM_DIR)/check/$$name.log 2>&1; then \
	        echo "em_$$name: accepted"; exit 1; \
	    fi; \
	    grep -q "$$expect" $(EM_DIR)/check/$$name.txt || { echo "em_$$name: refused for another reason"; cat $(EM_DIR)/check/$$name.log; exit 1; }; \
	done
	sed -f tests/cases/drop_no_decap.sed $(EM_DEF) > $(EM_DIR)/check/no_decap.def
	@if python3 scripts/dynamic_drop.py $(EM_DROP_ARGS) --shift-report $(EM_SHIFT_REPORT) --def $(EM_DIR)/check/no_decap.def \
	    --report $(EM_DIR)/check/no_decap.txt --peak $(EM_DIR)/check/no_decap.json --regions $(EM_DIR)/check/no_decap.csv \
	    > $(EM_DIR)/check/no_decap.log 2>&1; then \
	    echo "drop_no_decap: accepted"; exit 1; \
	fi
	@grep -q '^  decap cells: 0 x' $(EM_DIR)/check/no_decap.txt && grep -q '^FAIL busiest' $(EM_DIR)/check/no_decap.txt \
	    || { echo "drop_no_decap: refused for another reason"; tail -5 $(EM_DIR)/check/no_decap.log; exit 1; }
	sed -f tests/cases/drop_no_gated_clk.sed $(EM_BUSIEST_VCD) > $(EM_DIR)/check/no_gated_clk.vcd
	@if python3 scripts/dynamic_drop.py $(EM_DROP_INPUTS) --bench busiest=$(EM_DIR)/check/no_gated_clk.vcd \
	    --shift-report $(EM_SHIFT_REPORT) --def $(EM_DEF) --report $(EM_DIR)/check/no_gated_clk.txt \
	    --peak $(EM_DIR)/check/no_gated_clk.json --regions $(EM_DIR)/check/no_gated_clk.csv \
	    > $(EM_DIR)/check/no_gated_clk.log 2>&1; then \
	    echo "drop_no_gated_clk: accepted"; exit 1; \
	fi
	@grep -q 'clock gates of the DEF have no gated_clk' $(EM_DIR)/check/no_gated_clk.log \
	    || { echo "drop_no_gated_clk: refused for another reason"; tail -5 $(EM_DIR)/check/no_gated_clk.log; exit 1; }
	@if python3 scripts/dynamic_drop.py $(EM_DROP_ARGS) --shift-report tests/cases/drop_shift_short.rpt --def $(EM_DEF) \
	    --report $(EM_DIR)/check/shift_short.txt --peak $(EM_DIR)/check/shift_short.json \
	    --regions $(EM_DIR)/check/shift_short.csv > $(EM_DIR)/check/shift_short.log 2>&1; then \
	    echo "drop_shift_short: accepted"; exit 1; \
	fi
	@grep -q '^FAIL shift: .* mV against' $(EM_DIR)/check/shift_short.txt \
	    || { echo "drop_shift_short: refused for another reason"; tail -5 $(EM_DIR)/check/shift_short.log; exit 1; }
	@for case in half_hold:'scan registers hold in shift cycle' scan_en_low:'scan_en not held at 1'; do \
	    name=$${case%%:*}; expect=$${case#*:}; \
	    python3 tests/cases/drop_shift_dump.py $$name $(EM_SHIFT_VCD) $(EM_DIR)/check/shift_$$name.vcd || exit 1; \
	    if python3 scripts/dynamic_drop.py $(EM_FUNCTIONAL_ARGS) --shift-vcd $(EM_DIR)/check/shift_$$name.vcd \
	        --shift-report $(EM_SHIFT_REPORT) --def $(EM_DEF) --report $(EM_DIR)/check/shift_$$name.txt \
	        --peak $(EM_DIR)/check/shift_$$name.json --regions $(EM_DIR)/check/shift_$$name.csv \
	        > $(EM_DIR)/check/shift_$$name.log 2>&1; then \
	        echo "drop_shift_$$name: accepted"; exit 1; \
	    fi; \
	    grep -q "$$expect" $(EM_DIR)/check/shift_$$name.log \
	        || { echo "drop_shift_$$name: refused for another reason"; tail -5 $(EM_DIR)/check/shift_$$name.log; exit 1; }; \
	    rm -f $(EM_DIR)/check/shift_$$name.vcd; \
	done
	@if python3 scripts/dynamic_drop.py $(EM_FUNCTIONAL_ARGS) --shift-report $(EM_SHIFT_REPORT) --def $(EM_DEF) \
	    --report $(EM_DIR)/check/no_shift.txt --peak $(EM_DIR)/check/no_shift.json \
	    --regions $(EM_DIR)/check/no_shift.csv > $(EM_DIR)/check/no_shift.log 2>&1; then \
	    echo "drop_no_shift_dump: accepted"; exit 1; \
	fi
	@grep -q '^FAIL shift: no netlist dump in shift' $(EM_DIR)/check/no_shift.txt \
	    || { echo "drop_no_shift_dump: refused for another reason"; tail -5 $(EM_DIR)/check/no_shift.log; exit 1; }
	python3 tests/cases/drop_early_peak.py $(EM_BUSIEST_VCD) $(EM_DIR)/check/early_peak.vcd
	@python3 scripts/dynamic_drop.py $(EM_DROP_ARGS) --bench early=$(EM_DIR)/check/early_peak.vcd \
	    --shift-report $(EM_SHIFT_REPORT) --def $(EM_DEF) --report $(EM_DIR)/check/early_peak.txt \
	    --peak $(EM_DIR)/check/early_peak.json --regions $(EM_DIR)/check/early_peak.csv \
	    > $(EM_DIR)/check/early_peak.log 2>&1 || test -s $(EM_DIR)/check/early_peak.txt
	@grep -q '^early  *3 ' $(EM_DIR)/check/early_peak.txt \
	    || { echo "drop_early_peak: the cycle with every gate open was not found"; grep '^early' $(EM_DIR)/check/early_peak.txt; \
	    tail -5 $(EM_DIR)/check/early_peak.log; exit 1; }
	@echo "em-drop-check: 9 passed, 0 failed"

# the busiest functional bench, with a register dump that the drop estimate reads like the workload's

$(BUSIEST_DIR)/bench: $(RTL_FILES) tests/busiest_tb.sv tests/cetu_harness.svh $(BUSIEST_MODELS) flow/em.mk
	@mkdir -p $(BUSIEST_DIR)
	printf '%s\n' 'module busiest_dump;' '  initial begin' '    $$dumpfile("$(BUSIEST_DIR)/busiest.vcd");' \
	    '    $$dumpvars(0, busiest_tb.dut);' '  end' 'endmodule' 'bind busiest_tb busiest_dump u_busiest_dump ();' \
	    > $(BUSIEST_DIR)/dump.sv
	verilator --binary --timing --trace --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY --trace-max-width 4096 --trace-max-array 4096 -DFUNCTIONAL -DUNIT_DELAY= \
	    '-DCETU_DUT=cetu#(.CAPTURE_DEPTH($(CAPTURE_DEPTH)))' --x-initial unique --x-assign unique -Itests \
	    --top-module busiest_tb --Mdir $(BUSIEST_DIR)/obj -o ../bench -j $(THREADS) \
	    $(BUSIEST_MODELS) $(RTL_FILES) tests/busiest_tb.sv $(BUSIEST_DIR)/dump.sv \
	    > $(BUSIEST_DIR)/build.log 2>&1 || { grep -m 20 '%Error' $(BUSIEST_DIR)/build.log; exit 1; }

# a failing bench leaves no dump behind, so the estimate never reads a run that did not load the block as intended
$(BUSIEST_DIR)/busiest.vcd: $(BUSIEST_DIR)/bench
	rm -f $@
	$(BUSIEST_DIR)/bench +verilator+seed+1 > $(BUSIEST_DIR)/run.log 2>&1 || { tail -20 $(BUSIEST_DIR)/run.log; rm -f $@; exit 1; }
	grep '^phase \|^FIGURE\|^OVERFLOW\|^stamp \|^run \|^BUSY' $(BUSIEST_DIR)/run.log
	grep -q '^BUSY PASS' $(BUSIEST_DIR)/run.log || { rm -f $@; exit 1; }
	test -s $@
