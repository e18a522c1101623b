THREADS ?= 4
CAPTURE_DEPTH ?= 1
SIGNOFF_CONFIG ?= signoff/cetu.toml

include tools/tools.mk

export THREADS
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

SYNTH_DIR := build/synth
SKY130_DIR := build/synth_sky130
PNR_DIR := build/pnr
export PNR_DIR

UNITS := $(filter-out rtl/cetu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_FILES ?= rtl/cetu_pkg.sv $(UNITS) $(sort $(wildcard rtl/ihp/*.sv))
RTL_FILES_SKY130 ?= rtl/cetu_pkg.sv $(UNITS) $(sort $(wildcard rtl/sky130/*.sv))

SOURCE_DIR := .
RELEASE_SYNTH := $(SYNTH_DIR)/cetu.v
SKY130_SOURCES = $(RTL_FILES_SKY130)

FLOW_COMMON := flow/settings.tcl flow/setup.tcl constraints/func.sdc tools/tools.mk

.PHONY: all synth synth-sky130 floorplan place early check-floorplan check-revision picture picture-routed clean FORCE

all: synth synth-sky130 place check-floorplan

# a stage runs again only when the sha of its inputs changes
# a step that runs in the background can take the same stamp at once, so each writes a temporary file of its own
define stamp
	@mkdir -p $(dir $@)
	@{ echo '$(strip $(1))'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# synthesis
synth: $(SYNTH_DIR)/cetu.v

$(SYNTH_DIR)/inputs.sha: $(RTL_FILES) tools/synth.tcl constraints/func.sdc tools/tools.mk FORCE
	$(call stamp, depth=$(CAPTURE_DEPTH) $(RTL_FILES))

$(SYNTH_DIR)/cetu.v: $(SYNTH_DIR)/inputs.sha
	env SYNTH_PLATFORM=ihp SYNTH_OUT=$(SYNTH_DIR) SYNTH_SDC=constraints/func.sdc \
	    SYNTH_FILES="$(RTL_FILES)" CAPTURE_DEPTH=$(CAPTURE_DEPTH) \
	    $(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	python3 scripts/cells_by_unit.py $@ > $(SYNTH_DIR)/cells_by_unit.txt
	@cat $(SYNTH_DIR)/cells_by_unit.txt

synth-sky130: $(SKY130_DIR)/cetu.v

$(SKY130_DIR)/inputs.sha: $(SKY130_SOURCES) tools/synth.tcl constraints/sky130_reference.sdc tools/tools.mk FORCE
	$(call stamp, depth=$(CAPTURE_DEPTH) $(SKY130_SOURCES))

$(SKY130_DIR)/cetu.v: $(SKY130_DIR)/inputs.sha
	env SYNTH_PLATFORM=sky130 SYNTH_OUT=$(SKY130_DIR) SYNTH_SDC=constraints/sky130_reference.sdc \
	    SYNTH_FILES="$(SKY130_SOURCES)" CAPTURE_DEPTH=$(CAPTURE_DEPTH) \
	    $(SYNTH) > $(SKY130_DIR)/synth.log 2>&1 || { tail -20 $(SKY130_DIR)/synth.log; exit 1; }
	python3 scripts/cells_by_unit.py $@ > $(SKY130_DIR)/cells_by_unit.txt

# layout stages, each from the database of the one before
floorplan: $(PNR_DIR)/3_pins.odb
place: $(PNR_DIR)/timing_placed.txt

$(PNR_DIR)/1_floorplan.sha: $(SYNTH_DIR)/inputs.sha flow/floorplan.tcl $(FLOW_COMMON) FORCE
	$(call stamp)
$(PNR_DIR)/2_macros.sha: $(PNR_DIR)/1_floorplan.sha flow/macros.tcl FORCE
	$(call stamp)
$(PNR_DIR)/3_pins.sha: $(PNR_DIR)/2_macros.sha flow/pins.tcl flow/pin_order.cfg FORCE
	$(call stamp)
$(PNR_DIR)/4_scan.sha: $(PNR_DIR)/3_pins.sha flow/scan_swap.tcl FORCE
	$(call stamp)
$(PNR_DIR)/5_pdn.sha: $(PNR_DIR)/4_scan.sha flow/pdn.tcl FORCE
	$(call stamp)
$(PNR_DIR)/6_global.sha: $(PNR_DIR)/5_pdn.sha flow/global_place.tcl FORCE
	$(call stamp)
$(PNR_DIR)/6_spares.sha: $(PNR_DIR)/6_global.sha flow/spares.tcl FORCE
	$(call stamp)
$(PNR_DIR)/7_stitch.sha: $(PNR_DIR)/6_spares.sha flow/scan_stitch.tcl FORCE
	$(call stamp)
$(PNR_DIR)/8_placed.sha: $(PNR_DIR)/7_stitch.sha flow/detail_place.tcl FORCE
	$(call stamp)
$(PNR_DIR)/8_scan_enable.sha: $(PNR_DIR)/8_placed.sha flow/scan_enable_tree.tcl constraints/shift.sdc FORCE
	$(call stamp)
$(PNR_DIR)/report.sha: $(PNR_DIR)/8_scan_enable.sha flow/report_placed.tcl FORCE
	$(call stamp)

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.sha | $(SYNTH_DIR)/cetu.v
	NETLIST=$(SYNTH_DIR)/cetu.v $(PNR) flow/floorplan.tcl > $(PNR_DIR)/1_floorplan.log 2>&1 || { tail -20 $(PNR_DIR)/1_floorplan.log; exit 1; }
$(PNR_DIR)/2_macros.odb: $(PNR_DIR)/2_macros.sha | $(PNR_DIR)/1_floorplan.odb
	$(PNR) flow/macros.tcl > $(PNR_DIR)/2_macros.log 2>&1 || { tail -20 $(PNR_DIR)/2_macros.log; exit 1; }
$(PNR_DIR)/3_pins.odb: $(PNR_DIR)/3_pins.sha | $(PNR_DIR)/2_macros.odb
	$(PNR) flow/pins.tcl > $(PNR_DIR)/3_pins.log 2>&1 || { tail -20 $(PNR_DIR)/3_pins.log; exit 1; }
$(PNR_DIR)/4_scan.odb: $(PNR_DIR)/4_scan.sha | $(PNR_DIR)/3_pins.odb
	$(PNR) flow/scan_swap.tcl > $(PNR_DIR)/4_scan.log 2>&1 || { tail -20 $(PNR_DIR)/4_scan.log; exit 1; }
$(PNR_DIR)/5_pdn.odb: $(PNR_DIR)/5_pdn.sha | $(PNR_DIR)/4_scan.odb
	$(PNR) flow/pdn.tcl > $(PNR_DIR)/5_pdn.log 2>&1 || { tail -20 $(PNR_DIR)/5_pdn.log; exit 1; }
$(PNR_DIR)/6_global.odb: $(PNR_DIR)/6_global.sha | $(PNR_DIR)/5_pdn.odb
	$(PNR) flow/global_place.tcl > $(PNR_DIR)/6_global.log 2>&1 || { tail -20 $(PNR_DIR)/6_global.log; exit 1; }
$(PNR_DIR)/6_spares.odb: $(PNR_DIR)/6_spares.sha | $(PNR_DIR)/6_global.odb
	$(PNR) flow/spares.tcl > $(PNR_DIR)/6_spares.log 2>&1 || { tail -20 $(PNR_DIR)/6_spares.log; exit 1; }
$(PNR_DIR)/7_stitch.odb: $(PNR_DIR)/7_stitch.sha | $(PNR_DIR)/6_spares.odb
	$(PNR) flow/scan_stitch.tcl > $(PNR_DIR)/7_stitch.log 2>&1 || { tail -20 $(PNR_DIR)/7_stitch.log; exit 1; }
$(PNR_DIR)/8_placed.odb: $(PNR_DIR)/8_placed.sha | $(PNR_DIR)/7_stitch.odb
	$(PNR) flow/detail_place.tcl > $(PNR_DIR)/8_placed.log 2>&1 || { tail -20 $(PNR_DIR)/8_placed.log; exit 1; }
$(PNR_DIR)/8_scan_enable.odb: $(PNR_DIR)/8_scan_enable.sha | $(PNR_DIR)/8_placed.odb
	env DB_IN=$(PNR_DIR)/8_placed.odb DB_OUT=$@ SHIFT_SDC=constraints/shift.sdc REPORTS=$(PNR_DIR)/reports \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    $(PNR) flow/scan_enable_tree.tcl > $(PNR_DIR)/8_scan_enable.log 2>&1 || { tail -20 $(PNR_DIR)/8_scan_enable.log; exit 1; }
$(PNR_DIR)/timing_placed.txt: $(PNR_DIR)/report.sha | $(PNR_DIR)/8_scan_enable.odb
	$(PNR) flow/report_placed.tcl > $(PNR_DIR)/report.log 2>&1 || { tail -20 $(PNR_DIR)/report.log; exit 1; }
	@head -3 $@

# checks on the placed design
early: $(PNR_DIR)/timing_placed.txt
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PNR_DIR)/cetu_placed.def --out build/signoff_early

# each spare case is a bad copy of the placed DEF, which the check must fail with the finding that the case names
SPARE_CASES := tests/cases/spares_merge_flop_removed.sed tests/cases/spares_regs_nor4_moved.sed tests/cases/spares_read_register_far.sed \
	tests/cases/spares_capture_clock_open.sed
FLOORPLAN_CASE_DIR = $(PNR_DIR)/floorplan_cases

check-floorplan: $(PNR_DIR)/timing_placed.txt $(SPARE_CASES)
	python3 scripts/check_floorplan.py --def $(PNR_DIR)/cetu_placed.def --settings flow/settings.tcl \
		    --pin-order flow/pin_order.cfg --netlist $(SYNTH_DIR)/cetu.v
	@mkdir -p $(FLOORPLAN_CASE_DIR); failed=0; \
	for case in $(SPARE_CASES); do \
	    name=$$(basename $$case .sed); def=$(FLOORPLAN_CASE_DIR)/$$name.def; \
	    finding=$$(sed -n 's/^# finding: //p' $$case); \
	    sed -f $$case $(PNR_DIR)/cetu_placed.def > $$def; \
	    if [ -z "$$finding" ] || cmp -s $$def $(PNR_DIR)/cetu_placed.def; then \
	        echo "$$name: FAIL, the case names no finding or changes nothing"; failed=$$((failed + 1)); continue; \
	    fi; \
	    python3 scripts/check_floorplan.py --def $$def --settings flow/settings.tcl --pin-order flow/pin_order.cfg \
	        --netlist $(SYNTH_DIR)/cetu.v > $$def.log 2>&1; status=$$?; \
	    if [ $$status -eq 1 ] && grep -qF "FAIL $$finding" $$def.log; then \
	        echo "$$name: refused as expected, $$(grep -F "FAIL $$finding" $$def.log | head -1)"; \
	    else \
	        echo "$$name: FAIL, exit $$status without '$$finding'"; tail -3 $$def.log; failed=$$((failed + 1)); \
	    fi; \
	    rm -f $$def; \
	done; \
	test $$failed -eq 0

# the metal revision pairs on the routed layout, and a copy whose revision net climbs to Metal3, which must fail
REVISION_CASE := tests/cases/revision_net_on_metal3.sed

check-revision: $(PNR_DIR)/final.gds scripts/check_revision.py $(REVISION_CASE)
	python3 scripts/check_revision.py --def $(PNR_DIR)/final.def --settings flow/settings.tcl
	@mkdir -p build/revision_check; sed -f $(REVISION_CASE) $(PNR_DIR)/final.def > build/revision_check/bad.def; \
	finding=$$(sed -n 's/^# finding: //p' $(REVISION_CASE)); \
	if cmp -s build/revision_check/bad.def $(PNR_DIR)/final.def; then echo "check-revision: the case changes nothing"; exit 1; fi; \
	if python3 scripts/check_revision.py --def build/revision_check/bad.def --settings flow/settings.tcl \
	    > build/revision_check/bad.log 2>&1; then echo "check-revision: the bad copy passed"; exit 1; fi; \
	grep -q "$$finding" build/revision_check/bad.log || { echo "check-revision: refused for another reason"; cat build/revision_check/bad.log; exit 1; }; \
	echo "check-revision: a revision net on Metal3 refused as expected"; rm -f build/revision_check/bad.def

picture: $(PNR_DIR)/timing_placed.txt
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1

picture-routed: $(PNR_DIR)/final.odb
	klayout -zz -r flow/picture.py -rd def_file=$(PNR_DIR)/final.def \
	    -rd "lefs=$(IHP_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(IHP_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef" \
	    -rd picture=doc/layout_routed.png -rd picture_width=1600 \
	    -rd small_picture=doc/layout_small.png -rd small_width=700

clean:
	rm -rf $(SYNTH_DIR) $(SKY130_DIR) $(PNR_DIR) build/signoff_early

include flow/backend.mk
include verify.mk
include tools/verify.mk
-include flow/handoff.mk
-include tests/trial_top/trial_top.mk
-include flow/power.mk
-include flow/em.mk
include flow/clock.mk
-include tests/directed.mk
-include tests/peer_loop.mk
include tests/gate_proofs.mk
-include tests/trial_top/extra_bench.mk
-include flow/fill.mk
include flow/antenna.mk
include tests/bench_faults.mk
include flow/rehearsal.mk
include tests/gate_miter.mk

# protocol models, outside continuous integration
.PHONY: model ci ci-function ci-place ci-placed ci-early signoff signoff-run
model:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C model

# continuous integration: function checks, the flow through placement and the checks on its result
CI_DIR := build/ci
CI_STEPS := ci-function bench-fault-horizon-valid bench-fault-unsent bench-fault-framer bench-fault-grant bench-fault-deframer horizon-status directed-tests peer-loop extra-bench register-activity-check ci-place ci-placed \
	clock-report-check scan-enable-report-check trial-bench-faults gate-proofs gate-proofs-check equiv-gating-check equiv ci-early \
	check-floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "ci: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

ci-place: $(PNR_DIR)/timing_placed.txt

ci-placed: $(PNR_DIR)/timing_placed.txt flow/check_placed.tcl
	env THREADS=$(THREADS) PLACED_DB=$(PLACED_DB) CHECK_SDC="constraints/func.sdc constraints/shift.sdc" \
	    $(PNR) flow/check_placed.tcl > $(PNR_DIR)/check_placed.log 2>&1; status=$$?; \
	    grep -v '^read \|generated-by' $(PNR_DIR)/check_placed.log | tail -5; exit $$status

ci-early: $(PNR_DIR)/timing_placed.txt
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PNR_DIR)/cetu_placed.def --out $(CI_DIR)/early

# sign-off: the block from the sources, the package and the trial chip top from it, then the project's own checks
# every step runs, and the last line counts those that failed. SIGNOFF_FLAGS passes --record or --release
# a step written @NAME starts NAME in the background, on layouts already built, and NAME later waits for it
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := @antenna-block @equiv-gating signoff-run clock-report scan-enable-report @fill-timing handoff trial-top @trial-top-antenna \
	trial-top-signoff check-floorplan check-revision revision-rehearsal scan-sim xcheck port-traces port-files check-views trial-top-flat trial-top-flat-check \
	grid-em dynamic-drop em-drop-check fill-timing antenna-block trial-top-antenna equiv-gating
STEP_DIR := build/steps
BACKGROUND_MAKE = $(MAKE) --no-print-directory -o $(PNR_DIR)/final.gds -o $(TRIAL_DIR)/trial_top.gds

signoff: finish views synth
	@rm -rf $(STEP_DIR); mkdir -p $(STEP_DIR); passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    case $$step in @*) \
	        step=$${step#@}; echo "signoff: $$step started"; \
	        $(BACKGROUND_MAKE) $$step > $(STEP_DIR)/$$step.log 2>&1 & echo $$! > $(STEP_DIR)/$$step.pid; continue;; \
	    esac; \
	    echo "signoff: $$step"; \
	    if [ -f $(STEP_DIR)/$$step.pid ]; then \
	        wait $$(cat $(STEP_DIR)/$$step.pid); status=$$?; cat $(STEP_DIR)/$$step.log; \
	    else \
	        $(MAKE) --no-print-directory $$step; status=$$?; \
	    fi; \
	    if [ $$status -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "signoff: $$step failed"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)
