# release 1.3 changes the routed layout of release 1.2.1 on its metal layers alone
# that layout, the base, is built by the Makefile of release 1.2.1's own commit in a tree of its files, and its routed
# DEF must be the one that release signed off
BASE_COMMIT := 6f4ebfb90c21acd5b7a40642b94aaf8725823113
BASE_DEF_SHA256 := 564413ed832497f71ca9d6d1c10fdd74ffd2de541c9681b022738a597a1188d0
BASE_TREE := build/base/tree
BASE_PNR := $(BASE_TREE)/build/pnr
PATCH_DIR := $(PNR_DIR)/patch
PATCH_LAYERS := Metal1,Metal2,Metal3
PATCH_ENV = env THREADS=$(THREADS) PDK_ROOT=$(PDK_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) PATCH_DIR=$(PATCH_DIR)

.PHONY: base patch patch-check

base: $(BASE_PNR)/final.gds
patch: $(PATCH_DIR)/spliced.odb

# the base tree, extracted again only when the commit changes
$(BASE_TREE)/commit.txt: FORCE
	@mkdir -p $(BASE_TREE)
	@if [ "$$(cat $@ 2>/dev/null)" != "$(BASE_COMMIT)" ]; then \
	    git cat-file -e $(BASE_COMMIT)^{commit} || { echo "commit $(BASE_COMMIT) is not in this clone"; exit 1; }; \
	    find $(BASE_TREE) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +; \
	    git archive $(BASE_COMMIT) | tar -xf - -C $(BASE_TREE); \
	    echo $(BASE_COMMIT) > $@; \
	fi

# the base's own content stamps decide which of its stages run
BASE_BUILT := build/base/built.txt

$(BASE_BUILT): $(BASE_TREE)/commit.txt
	env -u MAKEFLAGS -u MAKELEVEL -u PNR_DIR $(MAKE) --no-print-directory -C $(BASE_TREE) synth finish place \
	    THREADS=$(THREADS) > build/base/build.log 2>&1 || { tail -20 build/base/build.log; exit 1; }
	@echo "$(BASE_DEF_SHA256)  $(BASE_PNR)/final.def" | sha256sum -c --quiet \
	    || { echo "the base's routed DEF is not release 1.2.1's"; exit 1; }
	echo "$(BASE_COMMIT) $(BASE_DEF_SHA256)" > $@

$(BASE_PNR)/final.gds $(BASE_PNR)/final.odb $(BASE_PNR)/views/cetu.v $(BASE_PNR)/timing_placed.txt \
	$(BASE_PNR)/scan_chains.txt $(BASE_PNR)/spares.txt: $(BASE_BUILT)

# nets of the base that carry the patch's signals
$(PATCH_DIR)/nets.sha: $(BASE_PNR)/final.odb scripts/patch_nets.py FORCE
	$(call stamp)
$(PATCH_DIR)/nets.tcl: $(PATCH_DIR)/nets.sha
	python3 scripts/patch_nets.py --netlist $(BASE_PNR)/views/cetu.v \
	    --liberty $(IHP_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib --out $@ --report $(PATCH_DIR)/nets.txt \
	    > $(PATCH_DIR)/nets.log 2>&1 || { cat $(PATCH_DIR)/nets.log; exit 1; }

# the spare and tie cells joined to the new logic, with no cell added, moved or resized
$(PATCH_DIR)/connect.sha: $(PATCH_DIR)/nets.tcl flow/patch_connect.tcl FORCE
	$(call stamp)
$(PATCH_DIR)/patched.odb: $(PATCH_DIR)/connect.sha
	$(PATCH_ENV) BASE_DB=$(BASE_PNR)/final.odb $(PNR) flow/patch_connect.tcl > $(PATCH_DIR)/connect.log 2>&1 \
	    || { tail -20 $(PATCH_DIR)/connect.log; exit 1; }
	@tail -1 $(PATCH_DIR)/connect.log

# the changed nets routed on the patch's layers, every other wire held
$(PATCH_DIR)/route.sha: $(PATCH_DIR)/patched.odb flow/patch_route.tcl FORCE
	$(call stamp)
$(PATCH_DIR)/scratch_routed.def: $(PATCH_DIR)/route.sha
	$(PATCH_ENV) $(PNR) flow/patch_route.tcl > $(PATCH_DIR)/route.log 2>&1 || { tail -20 $(PATCH_DIR)/route.log; exit 1; }
	@grep 'patch route' $(PATCH_DIR)/route.log

# the new wiring spliced into the patched layout
$(PATCH_DIR)/splice.sha: $(PATCH_DIR)/scratch_routed.def scripts/splice_routes.py flow/patch_load.tcl FORCE
	$(call stamp, layers=$(PATCH_LAYERS))
$(PATCH_DIR)/spliced.odb: $(PATCH_DIR)/splice.sha
	python3 scripts/splice_routes.py --patched $(PATCH_DIR)/patched.def --scratch $(PATCH_DIR)/scratch_routed.def \
	    --changed $(PATCH_DIR)/changed_nets.txt --branches $(PATCH_DIR)/branch_nets.txt --allowed-layers $(PATCH_LAYERS) \
	    --out $(PATCH_DIR)/spliced.def
	$(PATCH_ENV) $(PNR) flow/patch_load.tcl > $(PATCH_DIR)/load.log 2>&1 || { tail -20 $(PATCH_DIR)/load.log; exit 1; }

# the flops of the patch, for the clock report
$(PATCH_DIR)/added_flops.txt: $(PATCH_DIR)/patched.odb
	awk '$$2 == "sg13g2_dfrbpq_1" { print $$1 }' $(PATCH_DIR)/patch_cells.txt > $@
	test -s $@

# reports of the base that the later checks read: the scan chains, spares and placed layout are unchanged
$(PNR_DIR)/scan_chains.txt $(PNR_DIR)/spares.txt: $(PNR_DIR)/%: $(BASE_PNR)/final.odb
	@mkdir -p $(dir $@)
	cp $(BASE_PNR)/$* $@

# the patch's own checks on planted bad inputs: the net query on a base netlist whose only copy of a signal is
# changed, and the splice with a layer taken from the patch
PATCH_CASE_DIR := build/patch_cases

patch-check: $(PATCH_DIR)/spliced.odb tests/cases/patch_base_disabled_1_nand.sed
	@mkdir -p $(PATCH_CASE_DIR); failed=0; \
	sed -f tests/cases/patch_base_disabled_1_nand.sed $(BASE_PNR)/views/cetu.v > $(PATCH_CASE_DIR)/base.v; \
	if cmp -s $(PATCH_CASE_DIR)/base.v $(BASE_PNR)/views/cetu.v; then echo "patch-check: the netlist case changes nothing"; failed=1; fi; \
	python3 scripts/patch_nets.py --netlist $(PATCH_CASE_DIR)/base.v \
	    --liberty $(IHP_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib --out $(PATCH_CASE_DIR)/nets.tcl \
	    --report $(PATCH_CASE_DIR)/nets.txt > $(PATCH_CASE_DIR)/nets.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'FAIL no net carries disabled_1' $(PATCH_CASE_DIR)/nets.log; then \
	    echo "patch-check: changed base netlist refused as expected, $$(grep FAIL $(PATCH_CASE_DIR)/nets.log)"; \
	else echo "patch-check: changed base netlist gave exit $$status"; failed=1; fi; \
	python3 scripts/splice_routes.py --patched $(PATCH_DIR)/patched.def --scratch $(PATCH_DIR)/scratch_routed.def \
	    --changed $(PATCH_DIR)/changed_nets.txt --branches $(PATCH_DIR)/branch_nets.txt --allowed-layers Metal1,Metal2 \
	    --out $(PATCH_CASE_DIR)/spliced.def > $(PATCH_CASE_DIR)/splice.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'is drawn on' $(PATCH_CASE_DIR)/splice.log; then \
	    echo "patch-check: splice without Metal3 refused as expected, $$(grep -c 'is drawn on' $(PATCH_CASE_DIR)/splice.log) nets"; \
	else echo "patch-check: splice without Metal3 gave exit $$status"; failed=1; fi; \
	test $$failed -eq 0
