IHP_CELL_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
IHP_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# four-state simulation: top, then sources and plusargs
simulate = poppy sim --top $(1) -nospecify --threads $(THREADS) $(2)

# delay-free cell models from the slow liberty, which has no function for the clock gate
$(VERIFY_DIR)/ihp_cells.v: $(IHP_CELL_LIB)
	@mkdir -p $(dir $@)
	gatesyn models --lib $(IHP_CELL_LIB) -o $@ > $@.log 2>&1 || { cat $@.log; exit 1; }

# equivalence reference: the rtl as word-level cells, scan outputs removed, macros as boxes
equiv_reference = gatesyn ref --top cetu -G CAPTURE_DEPTH=$(CAPTURE_DEPTH) --lib $(IHP_CELL_LIB) --lib $(IHP_SRAM_LIB) \
	$(foreach port,$(2),--remove-port $(port)) --all-boxes --findings $(3).findings -o $(3) $(1)

equiv_job = sed -e "s|@LIBS@|'$(IHP_CELL_LIB)', '$(IHP_SRAM_LIB)'|" -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(2)|' \
	tools/equiv.yaml.in > $(1)/job.yaml

# only exit 0 passes, since a real fault can also end as 2 (no answer within the budget)
equiv_run = cd $(1) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	grep -h 'Verdict' run.log; \
	python3 -c "import json; r = json.load(open('report.json')); print('wall_s', round(r['resources']['wall_s'], 1), 'points', r['comparison']['compare_points_compared'], 'outputs', r['counted']['outputs_compared'])" 2>/dev/null; \
	exit $$status
