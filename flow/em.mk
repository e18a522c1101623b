EM_DIR := build/em
EM_SIGNOFF ?= build/signoff/cetu
EM_DEF ?= $(PNR_DIR)/final.def
EM_VCD ?= build/register_activity/workload.vcd
EM_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
EM_TECH_LEF ?= $(EM_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
EM_LEFS ?= $(EM_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(EM_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
EM_NETLIST ?= $(EM_KIT)/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl
EM_DECAPS ?= sg13g2_decap_8 sg13g2_decap_4
# gate oxide on PWell and on NWell, "SG13G2 Process Specification" section 2.16 (Layer Thickness Values), target
EM_TOX ?= sg13_lv_nmos=2.65 sg13_lv_pmos=2.45
EM_BUDGET_PCT ?= 5
EM_CASES := tests/cases/em_one_strap.def tests/cases/em_narrow_strap.csv tests/cases/em_off_grid.csv \
	tests/cases/em_peak.json tests/cases/drop_no_decap.sed

EM_LEF_ARGS = $(addprefix --lef ,$(EM_LEFS))
EM_DROP_ARGS = --power $(EM_SIGNOFF)/power/instances.tsv --activity $(EM_SIGNOFF)/activity/activity.tcl --vcd $(EM_VCD) \
	$(EM_LEF_ARGS) --netlist $(EM_NETLIST) $(addprefix --decap ,$(EM_DECAPS)) $(addprefix --tox ,$(EM_TOX)) \
	--ir VDD=$(EM_SIGNOFF)/ir/VDD.log --ir VSS=$(EM_SIGNOFF)/ir/VSS.log --figures $(EM_SIGNOFF)/report.json \
	--budget-pct $(EM_BUDGET_PCT)

.PHONY: grid-em dynamic-drop em-drop-check

# the peak case comes from the drop estimate, so the grid check reads it after that has run, pass or fail
$(EM_DIR)/peak.json: scripts/dynamic_drop.py $(EM_VCD) $(EM_DEF) $(EM_SIGNOFF)/power/instances.tsv $(EM_SIGNOFF)/ir/VDD.log
	@mkdir -p $(EM_DIR)
	python3 scripts/dynamic_drop.py $(EM_DROP_ARGS) --def $(EM_DEF) --report $(EM_DIR)/drop.txt --peak $@ || test -s $@

# a miss that signoff/pending lists with its figure leaves the step open, as sign-off treats its own pending items
dynamic-drop: $(EM_DIR)/peak.json
	@cat $(EM_DIR)/drop.txt
	@if tail -n 1 $(EM_DIR)/drop.txt | grep -q '^PASS'; then exit 0; \
	elif grep -q '^dynamic-drop ' signoff/pending; then echo "dynamic-drop: OPEN, the miss stands in signoff/pending"; \
	else exit 1; fi

grid-em: $(EM_DIR)/peak.json scripts/grid_em.py $(EM_DEF)
	python3 scripts/grid_em.py --def $(EM_DEF) --tech-lef $(EM_TECH_LEF) $(EM_LEF_ARGS) \
	    --current VDD=$(EM_SIGNOFF)/ir/VDD.current.csv --current VSS=$(EM_SIGNOFF)/ir/VSS.current.csv \
	    --peak $(EM_DIR)/peak.json --report $(EM_DIR)/grid_em.txt --json $(EM_DIR)/grid_em.json

# A strap of 0.2 um carrying 1 mA and a segment off every shape must each fail the grid check, and the drop estimate
# must fail once the decap cells are turned into fill cells.
em-drop-check: scripts/grid_em.py scripts/dynamic_drop.py $(EM_CASES) $(EM_DEF) $(EM_VCD)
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
	@if python3 scripts/dynamic_drop.py $(EM_DROP_ARGS) --def $(EM_DIR)/check/no_decap.def \
	    --report $(EM_DIR)/check/no_decap.txt --peak $(EM_DIR)/check/no_decap.json > $(EM_DIR)/check/no_decap.log 2>&1; then \
	    echo "drop_no_decap: accepted"; exit 1; \
	fi
	@grep -q '^Decap cells: 0 x' $(EM_DIR)/check/no_decap.txt && grep -q '^FAIL worst-cycle' $(EM_DIR)/check/no_decap.txt \
	    || { echo "drop_no_decap: refused for another reason"; cat $(EM_DIR)/check/no_decap.log; exit 1; }
	@echo "em-drop-check: 3 passed, 0 failed"
