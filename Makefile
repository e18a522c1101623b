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

.PHONY: all synth synth-sky130 floorplan place early check-floorplan picture picture-routed clean FORCE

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

# layout stages up to placement, which release 1.3 takes from release 1.2.1's build (flow/patch.mk)
BASE_TREE := build/base/tree
BASE_PNR := $(BASE_TREE)/build/pnr
PLACED_DB := $(BASE_PNR)/8_placed.odb
PLACED_DEF := $(BASE_PNR)/cetu_placed.def
BASE_SYNTH := $(BASE_TREE)/build/synth/cetu.v

floorplan place: $(BASE_PNR)/timing_placed.txt

# checks on the placed design
early: $(BASE_PNR)/timing_placed.txt
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACED_DEF) --out build/signoff_early

# each spare case is a bad copy of the placed DEF, which the check must fail with the finding that the case names
SPARE_CASES := tests/cases/spares_merge_flop_removed.sed tests/cases/spares_regs_nor4_moved.sed \
	tests/cases/spares_capture_clock_open.sed
FLOORPLAN_CASE_DIR = build/base/floorplan_cases

check-floorplan: $(BASE_PNR)/timing_placed.txt $(SPARE_CASES)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --settings flow/settings.tcl \
		    --pin-order flow/pin_order.cfg --netlist $(BASE_SYNTH)
	@mkdir -p $(FLOORPLAN_CASE_DIR); failed=0; \
	for case in $(SPARE_CASES); do \
	    name=$$(basename $$case .sed); def=$(FLOORPLAN_CASE_DIR)/$$name.def; \
	    finding=$$(sed -n 's/^# finding: //p' $$case); \
	    sed -f $$case $(PLACED_DEF) > $$def; \
	    if [ -z "$$finding" ] || cmp -s $$def $(PLACED_DEF); then \
	        echo "$$name: FAIL, the case names no finding or changes nothing"; failed=$$((failed + 1)); continue; \
	    fi; \
	    python3 scripts/check_floorplan.py --def $$def --settings flow/settings.tcl --pin-order flow/pin_order.cfg \
	        --netlist $(BASE_SYNTH) > $$def.log 2>&1; status=$$?; \
	    if [ $$status -eq 1 ] && grep -qF "FAIL $$finding" $$def.log; then \
	        echo "$$name: refused as expected, $$(grep -F "FAIL $$finding" $$def.log | head -1)"; \
	    else \
	        echo "$$name: FAIL, exit $$status without '$$finding'"; tail -3 $$def.log; failed=$$((failed + 1)); \
	    fi; \
	    rm -f $$def; \
	done; \
	test $$failed -eq 0

picture: $(BASE_PNR)/timing_placed.txt
	QT_QPA_PLATFORM=offscreen PNR_DIR=$(BASE_PNR) openroad -no_splash -exit flow/picture.tcl > build/base/picture.log 2>&1

picture-routed: $(PNR_DIR)/final.odb
	klayout -zz -r flow/picture.py -rd def_file=$(PNR_DIR)/final.def \
	    -rd "lefs=$(IHP_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(IHP_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef" \
	    -rd picture=doc/layout_routed.png -rd picture_width=1600 \
	    -rd small_picture=doc/layout_small.png -rd small_width=700

clean:
	rm -rf $(SYNTH_DIR) $(SKY130_DIR) $(PNR_DIR) build/base build/signoff_early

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

# protocol models, outside continuous integration
.PHONY: model ci ci-function ci-place ci-placed ci-early signoff signoff-run
model:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C model

# continuous integration: function checks, the base layout and its patch, and the checks on their results
CI_DIR := build/ci
CI_STEPS := ci-function bench-fault-horizon-valid horizon-status directed-tests peer-loop extra-bench register-activity-check ci-place ci-placed \
	patch-check clock-report-check scan-enable-report-check trial-bench-faults gate-proofs gate-proofs-check equiv ci-early \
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

ci-place: finish

ci-placed: $(BASE_PNR)/timing_placed.txt flow/check_placed.tcl
	env THREADS=$(THREADS) PLACED_DB=$(PLACED_DB) CHECK_SDC="constraints/func.sdc constraints/shift.sdc" \
	    $(PNR) flow/check_placed.tcl > build/base/check_placed.log 2>&1; status=$$?; \
	    grep -v '^read \|generated-by' build/base/check_placed.log | tail -5; exit $$status

ci-early: $(BASE_PNR)/timing_placed.txt
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACED_DEF) --out $(CI_DIR)/early

# sign-off: the block from the sources, the package and the trial chip top from it, then the project's own checks
# every step runs, and the last line counts those that failed. SIGNOFF_FLAGS passes --record or --release
# a step written @NAME starts NAME in the background, on layouts already built, and NAME later waits for it
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := @antenna-block signoff-run clock-report scan-enable-report @fill-timing handoff trial-top @trial-top-antenna \
	trial-top-signoff check-floorplan scan-sim xcheck port-traces port-files check-views trial-top-flat trial-top-flat-check \
	grid-em dynamic-drop em-drop-check fill-timing antenna-block trial-top-antenna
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
