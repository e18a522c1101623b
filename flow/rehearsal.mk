# rehearsal of a metal-only change on the routed layout
# the eco patches go onto a copy of the rtl, the metal revision of the patched package is moved onto the other tie
# cell of each pair in a copy of the layout, and the result is checked against the layout and the patched rtl
REHEARSAL_BASE ?= $(PNR_DIR)
REHEARSAL_DIR ?= build/rehearsal
REHEARSAL_PATCHES := $(sort $(wildcard eco/*.patch)) tests/rehearsal/metal_revision_3.patch
REHEARSAL_SOURCE := $(REHEARSAL_DIR)/source
REHEARSAL_LAYERS := Metal1,Metal2
REHEARSAL_GUIDE_MARGIN ?= 12
REHEARSAL_ROUTE_ITERATIONS ?= 30
REHEARSAL_ENV = env THREADS=$(THREADS) PDK_ROOT=$(PDK_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) REHEARSAL_DIR=$(REHEARSAL_DIR)
REHEARSAL_SIGNOFF = signoff run signoff/rehearsal.toml -j $(THREADS) --only frozen \
	-D base=$(REHEARSAL_BASE) -D rehearsal=$(REHEARSAL_DIR)
REHEARSAL_EQUIV := $(shell realpath -m $(REHEARSAL_DIR))/equiv
REHEARSAL_CASES := $(REHEARSAL_DIR)/cases
REHEARSAL_MASK_CASE := tests/cases/rehearsal_revision_net_via2.sed
REHEARSAL_CHECKS := rehearsal-router rehearsal-splice rehearsal-masks rehearsal-equiv rehearsal-revision

.PHONY: revision-rehearsal $(REHEARSAL_CHECKS)

# rtl copy with every eco patch, in the order of their names
$(REHEARSAL_SOURCE)/applied.txt: $(RTL_FILES) $(REHEARSAL_PATCHES)
	@command -v patch > /dev/null || { echo "rehearsal: no patch program"; exit 1; }
	rm -rf $(REHEARSAL_SOURCE)
	mkdir -p $(REHEARSAL_SOURCE)
	tar -cf - $(RTL_FILES) | tar -xf - -C $(REHEARSAL_SOURCE)
	@for file in $(REHEARSAL_PATCHES); do \
	    patch -p1 -s -N --no-backup-if-mismatch -r - -d $(REHEARSAL_SOURCE) < $$file >&2 \
	        || { echo "rehearsal: $$file does not apply" >&2; exit 1; }; \
	    echo $$file; \
	done > $@.new
	mv $@.new $@

# revision nets moved on a copy of the routed database
$(REHEARSAL_DIR)/moved.odb: $(REHEARSAL_BASE)/final.odb $(REHEARSAL_SOURCE)/applied.txt flow/revision_rehearsal_move.tcl \
	flow/settings.tcl
	$(REHEARSAL_ENV) REHEARSAL_BASE_DB=$(REHEARSAL_BASE)/final.odb REHEARSAL_PACKAGE=$(REHEARSAL_SOURCE)/rtl/cetu_pkg.sv \
	    $(PNR) flow/revision_rehearsal_move.tcl > $(REHEARSAL_DIR)/move.log 2>&1 || { tail -20 $(REHEARSAL_DIR)/move.log; exit 1; }
	@grep ': bit ' $(REHEARSAL_DIR)/move.log

# changed nets routed on Metal1 and Metal2 with every other wire held, then spliced in
$(REHEARSAL_DIR)/scratch_routed.def: $(REHEARSAL_DIR)/moved.odb flow/revision_rehearsal_route.tcl
	$(REHEARSAL_ENV) REHEARSAL_GUIDE_MARGIN=$(REHEARSAL_GUIDE_MARGIN) REHEARSAL_ROUTE_ITERATIONS=$(REHEARSAL_ROUTE_ITERATIONS) \
	    $(PNR) flow/revision_rehearsal_route.tcl > $(REHEARSAL_DIR)/route.log 2>&1 || { tail -20 $(REHEARSAL_DIR)/route.log; exit 1; }
	@grep '^revision route' $(REHEARSAL_DIR)/route.log

$(REHEARSAL_DIR)/rehearsed.def: $(REHEARSAL_DIR)/scratch_routed.def scripts/splice_revision_routes.py
	python3 scripts/splice_revision_routes.py --layout $(REHEARSAL_DIR)/moved.def --scratch $< \
	    --changed $(REHEARSAL_DIR)/changed_nets.txt --allowed-layers $(REHEARSAL_LAYERS) --out $@

$(REHEARSAL_DIR)/rehearsed.odb: $(REHEARSAL_DIR)/rehearsed.def flow/revision_rehearsal_load.tcl
	$(REHEARSAL_ENV) $(PNR) flow/revision_rehearsal_load.tcl > $(REHEARSAL_DIR)/load.log 2>&1 || { tail -20 $(REHEARSAL_DIR)/load.log; exit 1; }
	@grep '^revision load' $(REHEARSAL_DIR)/load.log

$(REHEARSAL_DIR)/rehearsed.gds: $(REHEARSAL_DIR)/rehearsed.odb
	klayout -zz -r flow/merge_gds.py -rd def_file=$(REHEARSAL_DIR)/rehearsed.def -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	    -rd "lefs=$(IHP_LEFS)" -rd "cell_gds=$(IHP_GDS)" -rd gds_out=$@ \
	    -rd layer_props=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	    -rd picture=$(REHEARSAL_DIR)/rehearsed.png -rd picture_width=$(LAYOUT_PICTURE_WIDTH) \
	    > $(REHEARSAL_DIR)/gds.log 2>&1 || { tail -20 $(REHEARSAL_DIR)/gds.log; exit 1; }

# every check runs, and the last line gives each one's result
revision-rehearsal: $(REHEARSAL_DIR)/rehearsed.odb $(REHEARSAL_DIR)/rehearsed.gds
	@failed=0; results=""; \
	for check in $(REHEARSAL_CHECKS); do \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check > $(REHEARSAL_DIR)/$$check.log 2>&1; then result=pass; \
	    else result=FAIL; failed=$$((failed + 1)); fi; \
	    tail -1 $(REHEARSAL_DIR)/$$check.log; \
	    results="$$results, $${check#rehearsal-} $$result"; \
	done; \
	echo "revision-rehearsal: $$(sed -n 's/^metal revision /metal revision /p' $(REHEARSAL_DIR)/move.log)$$results"; \
	test $$failed -eq 0

# the router's own check on the changed nets and on the whole spliced layout
rehearsal-router: $(REHEARSAL_DIR)/rehearsed.odb
	@test -f $(REHEARSAL_DIR)/route_drc.rpt -a -f $(REHEARSAL_DIR)/rehearsed_drc.rpt \
	    || { echo "rehearsal-router: a marker report is missing"; exit 1; }
	@cat $(REHEARSAL_DIR)/rehearsed_drc.rpt
	@scratch=$$(grep -c '^violation type' $(REHEARSAL_DIR)/route_drc.rpt); \
	whole=$$(grep -c '^violation type' $(REHEARSAL_DIR)/rehearsed_drc.rpt); \
	echo "rehearsal-router: $$scratch markers on the changed nets, $$whole on the spliced layout"; \
	test $$scratch -eq 0 -a $$whole -eq 0

# a splice that may not use Metal2 must be refused
rehearsal-splice: $(REHEARSAL_DIR)/rehearsed.def
	@mkdir -p $(REHEARSAL_CASES)
	@if python3 scripts/splice_revision_routes.py --layout $(REHEARSAL_DIR)/moved.def --scratch $(REHEARSAL_DIR)/scratch_routed.def \
	    --changed $(REHEARSAL_DIR)/changed_nets.txt --allowed-layers Metal1 --out $(REHEARSAL_CASES)/metal1_only.def \
	    > $(REHEARSAL_CASES)/metal1_only.log 2>&1; then echo "rehearsal-splice: a splice without Metal2 passed"; exit 1; fi
	@grep -q 'is drawn on Metal2' $(REHEARSAL_CASES)/metal1_only.log \
	    || { echo "rehearsal-splice: refused for another reason"; cat $(REHEARSAL_CASES)/metal1_only.log; exit 1; }
	@echo "rehearsal-splice: a splice without Metal2 refused as expected, $$(grep -c 'is drawn on' $(REHEARSAL_CASES)/metal1_only.log) nets"

# masks: the rehearsed layout against the routed one, then a copy with a Via2 on a revision net, which must fail
rehearsal-masks: $(REHEARSAL_DIR)/rehearsed.def $(REHEARSAL_DIR)/rehearsed.gds signoff/rehearsal.toml $(REHEARSAL_MASK_CASE)
	@mkdir -p $(REHEARSAL_CASES)
	$(REHEARSAL_SIGNOFF) -D def=$(REHEARSAL_DIR)/rehearsed.def --out $(REHEARSAL_DIR)/frozen > $(REHEARSAL_DIR)/frozen.log 2>&1; \
	    status=$$?; grep 'frozen\|^SIGNOFF' $(REHEARSAL_DIR)/frozen.log; \
	    [ $$status -eq 0 ] && grep -q '^PASS *frozen' $(REHEARSAL_DIR)/frozen.log
	sed -f $(REHEARSAL_MASK_CASE) $(REHEARSAL_DIR)/rehearsed.def > $(REHEARSAL_CASES)/via2.def
	@! cmp -s $(REHEARSAL_CASES)/via2.def $(REHEARSAL_DIR)/rehearsed.def || { echo "rehearsal-masks: the case changes nothing"; exit 1; }
	-$(REHEARSAL_SIGNOFF) -D def=$(REHEARSAL_CASES)/via2.def --out $(REHEARSAL_CASES)/frozen > $(REHEARSAL_CASES)/frozen.log 2>&1
	@finding=$$(sed -n 's/^# finding: //p' $(REHEARSAL_MASK_CASE)); \
	python3 -c "import json, sys; items = json.load(open(sys.argv[1]))['checks']['frozen']['items']; \
	    sys.exit(not any(item['name'] == 'layer/' + sys.argv[2] and item['status'] == 'fail' for item in items))" \
	    $(REHEARSAL_CASES)/frozen/report.json "$$finding" \
	    || { echo "rehearsal-masks: a $$finding on a revision net passed"; tail -3 $(REHEARSAL_CASES)/frozen.log; exit 1; }
	@python3 -c "import json, sys; figures = json.load(open(sys.argv[1]))['checks']['frozen']['figures']; \
	    print('rehearsal-masks: frozen passed with', ', '.join(f'{name} {value[\"value\"]}' for name, value in figures.items()) \
	    + ', and a Via2 on a revision net failed it as expected')" $(REHEARSAL_DIR)/frozen/report.json

# the rehearsed netlist is equivalent to the patched rtl and differs from the rtl without the patches
rehearsal-equiv: $(REHEARSAL_DIR)/rehearsed.odb $(REHEARSAL_SOURCE)/applied.txt flow/write_netlist.tcl tools/equiv.yaml.in
	rm -rf $(REHEARSAL_EQUIV)
	mkdir -p $(REHEARSAL_EQUIV)/patched/in $(REHEARSAL_EQUIV)/unpatched/in
	$(call write_netlist,$(REHEARSAL_DIR)/rehearsed.odb,$(REHEARSAL_EQUIV)/net.v,scan_out*)
	cp $(REHEARSAL_EQUIV)/net.v $(REHEARSAL_EQUIV)/patched/in/net.v
	cp $(REHEARSAL_EQUIV)/net.v $(REHEARSAL_EQUIV)/unpatched/in/net.v
	$(call equiv_reference,$(addprefix $(REHEARSAL_SOURCE)/,$(RTL_FILES)),scan_out,$(REHEARSAL_EQUIV)/patched/in/ref.v) \
	    > $(REHEARSAL_EQUIV)/patched/reference.log 2>&1 || { tail -20 $(REHEARSAL_EQUIV)/patched/reference.log; exit 1; }
	$(call equiv_reference,$(RTL_FILES),scan_out,$(REHEARSAL_EQUIV)/unpatched/in/ref.v) \
	    > $(REHEARSAL_EQUIV)/unpatched/reference.log 2>&1 || { tail -20 $(REHEARSAL_EQUIV)/unpatched/reference.log; exit 1; }
	$(call equiv_job,$(REHEARSAL_EQUIV)/patched,$(EQUIV_BUDGET_S))
	$(call equiv_job,$(REHEARSAL_EQUIV)/unpatched,$(EQUIV_BUDGET_S))
	($(call equiv_run,$(REHEARSAL_EQUIV)/patched))
	@if ($(call equiv_run,$(REHEARSAL_EQUIV)/unpatched)); then \
	    echo "rehearsal-equiv: the rtl without the patches passed"; exit 1; fi
	@python3 -c "import json, sys; report = json.load(open(sys.argv[1])); sys.exit(report['verdict'] != 'NOT-EQUIVALENT')" \
	    $(REHEARSAL_EQUIV)/unpatched/report.json \
	    || { echo "rehearsal-equiv: the rtl without the patches ended without a difference"; exit 1; }
	@echo "rehearsal-equiv: equivalent to the patched rtl, and not to the rtl without the patches as expected," \
	    "$$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['why'])" $(REHEARSAL_EQUIV)/unpatched/report.json)"

# the revision pairs on the rehearsed layout, each joined as the patched package says, and the moved layout, whose
# changed nets have no wires yet, must fail
rehearsal-revision: $(REHEARSAL_DIR)/rehearsed.def scripts/check_revision.py
	@mkdir -p $(REHEARSAL_CASES)
	python3 scripts/check_revision.py --def $(REHEARSAL_DIR)/rehearsed.def --settings flow/settings.tcl \
	    | tee $(REHEARSAL_CASES)/revision.log
	@sed -n 's/^\([^ ]*\): bit [0-9]* reads \([01]\),.*/\1 \2/p' $(REHEARSAL_DIR)/move.log | while read prefix level; do \
	    role=$$([ $$level -eq 1 ] && echo u_tie_high || echo u_tie_low); \
	    grep -q "^ok   $$prefix: $$role drives" $(REHEARSAL_CASES)/revision.log \
	        || { echo "rehearsal-revision: $$prefix is not on $$role"; exit 1; }; \
	done
	@if python3 scripts/check_revision.py --def $(REHEARSAL_DIR)/moved.def --settings flow/settings.tcl \
	    > $(REHEARSAL_CASES)/unrouted.log 2>&1; then echo "rehearsal-revision: the unrouted layout passed"; exit 1; fi
	@grep -q 'is not routed' $(REHEARSAL_CASES)/unrouted.log \
	    || { echo "rehearsal-revision: refused for another reason"; cat $(REHEARSAL_CASES)/unrouted.log; exit 1; }
	@echo "rehearsal-revision: every pair as the patched package says, and the unrouted layout refused as expected"
