include tools/trial_top.mk

TRIAL_DIR := build/trial_top
HANDOFF_DIR ?= build/handoff/cetu

# the block's package, taken as it is
BLOCK_LEF ?= $(HANDOFF_DIR)/lef/cetu.lef
BLOCK_GDS ?= $(HANDOFF_DIR)/gds/cetu.gds
BLOCK_NETLIST ?= $(HANDOFF_DIR)/netlist/cetu.v
BLOCK_SPEF_DIR ?= $(HANDOFF_DIR)/spef
BLOCK_PIN_ORDER ?= $(HANDOFF_DIR)/pin_order.cfg
BLOCK_LIB_DIR ?= $(HANDOFF_DIR)/lib
BLOCK_SDC_DIR ?= $(HANDOFF_DIR)/sdc
BLOCK_LIB_SLOW ?= $(BLOCK_LIB_DIR)/cetu_func_slow.lib
BLOCK_SDC ?= $(BLOCK_SDC_DIR)/func.sdc $(BLOCK_SDC_DIR)/shift.sdc

TRIAL_IHP = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
TRIAL_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
TRIAL_ENV = env THREADS=$(THREADS) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) TRIAL_DIR=$(TRIAL_DIR) BLOCK_SDC_DIR=$(BLOCK_SDC_DIR) \
	BLOCK_LEF=$(BLOCK_LEF) BLOCK_LIB_SLOW=$(BLOCK_LIB_SLOW) BLOCK_PIN_ORDER=$(BLOCK_PIN_ORDER) \
	NETLIST=$(TRIAL_DIR)/synth.v TOP_SDC=tests/trial_top/func.sdc SIGNOFF_ROLE=slow TRIAL_CLOCK_PINS=tests/trial_top/clock_pins_layout.tcl

define trial_stage
	$(TRIAL_ENV) $(PNR) tests/trial_top/$(1).tcl > $(TRIAL_DIR)/$(1).log 2>&1 || { tail -20 $(TRIAL_DIR)/$(1).log; exit 1; }
endef

.PHONY: trial-top trial-top-signoff trial-top-flat trial-top-flat-check trial-top-sky130

trial-top: $(TRIAL_DIR)/trial_top.gds $(TRIAL_DIR)/trial_top.def

# the package as its manifest lists it
$(TRIAL_DIR)/manifest.txt: $(HANDOFF_DIR)/MANIFEST
	@mkdir -p $(dir $@)
	cd $(HANDOFF_DIR) && sha256sum --check --strict --quiet MANIFEST
	cp $< $@

# synthesis: the block stays one cell
$(TRIAL_DIR)/synth.sha: tests/trial_top/trial_top.sv $(BLOCK_LIB_SLOW) $(BLOCK_LEF) tools/trial_top.mk $(TRIAL_DIR)/manifest.txt FORCE
	$(call stamp)
$(TRIAL_DIR)/synth.v: $(TRIAL_DIR)/synth.sha
	$(call synth_top,trial_top,$(TRIAL_IHP)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(BLOCK_LIB_SLOW),\
	    $(TRIAL_IHP)/lef/sg13g2_tech.lef $(TRIAL_IHP)/lef/sg13g2_stdcell.lef $(BLOCK_LEF),$@,tests/trial_top/trial_top.sv) \
	    > $(TRIAL_DIR)/synth.log 2>&1 || { tail -20 $(TRIAL_DIR)/synth.log; exit 1; }

# the virtual clocks of the budgets, by mode and corner, as the package gives them
BLOCK_CLOCKS := $(foreach mode,func shift,$(foreach corner,slow typ fast,$(BLOCK_SDC_DIR)/model_$(mode)_$(corner).sdc))

# layout stages, each from the database of the one before
$(TRIAL_DIR)/1_floorplan.sha: $(TRIAL_DIR)/synth.sha tests/trial_top/setup.tcl tests/trial_top/floorplan.tcl $(BLOCK_PIN_ORDER) FORCE
	$(call stamp)
$(TRIAL_DIR)/2_grid.sha: $(TRIAL_DIR)/1_floorplan.sha tests/trial_top/grid.tcl FORCE
	$(call stamp)
$(TRIAL_DIR)/3_place.sha: $(TRIAL_DIR)/2_grid.sha tests/trial_top/place.tcl tests/trial_top/func.sdc tests/trial_top/clock_pins_layout.tcl \
	    $(BLOCK_CLOCKS) FORCE
	$(call stamp)
$(TRIAL_DIR)/4_route.sha: $(TRIAL_DIR)/3_place.sha tests/trial_top/route.tcl FORCE
	$(call stamp)
$(TRIAL_DIR)/final.sha: $(TRIAL_DIR)/4_route.sha tests/trial_top/finish.tcl FORCE
	$(call stamp)

$(TRIAL_DIR)/1_floorplan.odb: $(TRIAL_DIR)/1_floorplan.sha | $(TRIAL_DIR)/synth.v
	$(call trial_stage,floorplan)
$(TRIAL_DIR)/2_grid.odb: $(TRIAL_DIR)/2_grid.sha | $(TRIAL_DIR)/1_floorplan.odb
	$(call trial_stage,grid)
$(TRIAL_DIR)/3_place.odb: $(TRIAL_DIR)/3_place.sha | $(TRIAL_DIR)/2_grid.odb
	$(call trial_stage,place)
$(TRIAL_DIR)/4_route.odb: $(TRIAL_DIR)/4_route.sha | $(TRIAL_DIR)/3_place.odb
	$(call trial_stage,route)
$(TRIAL_DIR)/trial_top.def: $(TRIAL_DIR)/final.sha | $(TRIAL_DIR)/4_route.odb
	$(call trial_stage,finish)

# layout merged with the cells' and the block's own
$(TRIAL_DIR)/trial_top.gds: $(TRIAL_DIR)/trial_top.def tests/trial_top/merge_gds.py $(BLOCK_GDS)
	klayout -zz -r tests/trial_top/merge_gds.py -rd def_file=$< -rd layer_map=$(TRIAL_PLATFORM)/sg13g2.map \
	    -rd "lefs=$(TRIAL_PLATFORM)/lef/sg13g2_tech.lef $(TRIAL_PLATFORM)/lef/sg13g2_stdcell.lef $(abspath $(BLOCK_LEF))" \
	    -rd cell_gds=$(TRIAL_IHP)/gds/sg13g2_stdcell.gds -rd block_gds=$(BLOCK_GDS) -rd block_name=cetu -rd gds_out=$@ \
	    > $(TRIAL_DIR)/gds.log 2>&1 || { tail -20 $(TRIAL_DIR)/gds.log; exit 1; }
	@tail -2 $(TRIAL_DIR)/gds.log

# arrivals of the top's clocks at the block's clock pins, from the routed layout extracted as sign-off extracts it
# the router's own extraction reads a few percent more capacitance than sign-off's, so sign-off's extractor is run
TRIAL_CLOCK_PINS ?= $(TRIAL_DIR)/clock_pins.tcl
TRIAL_RC_DIR = $(TRIAL_DIR)/parasitics
TRIAL_RC = $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(TRIAL_RC_DIR)/$(corner).spef)
TRIAL_OPENROAD = openroad -no_splash -threads $(THREADS) -exit

$(TRIAL_RC) &: $(TRIAL_DIR)/trial_top.def tests/trial_top/extract.tcl $(BLOCK_LEF)
	@mkdir -p $(TRIAL_RC_DIR)
	env PDK_ROOT=$(PDK_ROOT) TRIAL_DEF=$(TRIAL_DIR)/trial_top.def PARASITICS_DIR=$(TRIAL_RC_DIR) \
	    TRIAL_LEFS="$(TRIAL_PLATFORM)/lef/sg13g2_tech.lef $(TRIAL_PLATFORM)/lef/sg13g2_stdcell.lef $(abspath $(BLOCK_LEF))" \
	    $(TRIAL_OPENROAD) tests/trial_top/extract.tcl > $(TRIAL_RC_DIR)/extract.log 2>&1 \
	    || { tail -20 $(TRIAL_RC_DIR)/extract.log; exit 1; }

$(TRIAL_CLOCK_PINS): $(TRIAL_RC) tests/trial_top/clock_pins.tcl $(foreach corner,slow typ fast,$(BLOCK_LIB_DIR)/cetu_func_$(corner).lib)
	@mkdir -p $(dir $@)
	env THREADS=$(THREADS) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) TRIAL_DIR=$(TRIAL_DIR) BLOCK_LIB_DIR=$(BLOCK_LIB_DIR) \
	    PARASITICS_DIR=$(TRIAL_RC_DIR) CLOCK_PINS_OUT=$@.new \
	    $(PNR) tests/trial_top/clock_pins.tcl > $(TRIAL_DIR)/clock_pins.log 2>&1 || { tail -20 $(TRIAL_DIR)/clock_pins.log; exit 1; }
	mv $@.new $@
	@grep ' ns$$' $(TRIAL_DIR)/clock_pins.log

# sign-off of the top, with the block as its package gives it
TRIAL_SIGNOFF_ARGS ?=

trial-top-signoff: trial-top $(TRIAL_CLOCK_PINS)
	env TRIAL_CLOCK_PINS=$(TRIAL_CLOCK_PINS) BLOCK_SDC_DIR=$(BLOCK_SDC_DIR) \
	    signoff run signoff/trial_top.toml -j $(THREADS) -D handoff=$(HANDOFF_DIR) $(TRIAL_SIGNOFF_ARGS)

# flat timing across both levels against the top's timing by the block's model, each mode at the slow and fast corner
# each level's parasitics are its sign-off run's at the corner timed, the top's from the trial top's own run
TRIAL_FLAT_DIR := $(TRIAL_DIR)/flat
TRIAL_PARASITICS ?= build/signoff/trial_top/parasitics
TRIAL_FLAT := $(foreach mode,func shift,$(foreach corner,slow fast,$(foreach way,model flat,$(TRIAL_FLAT_DIR)/$(mode)_$(corner)_$(way).txt)))
trial_spef = $(TRIAL_PARASITICS)/$(if $(filter shift,$(1)),shift_)$(if $(filter slow,$(2)),slow_1p08V_125C,fast_1p32V_m40C).spef

$(TRIAL_PARASITICS)/%.spef:
	@echo "$@ is missing: flat timing takes the parasitics of the trial top's whole sign-off run"; exit 1

define trial_flat
$(TRIAL_FLAT_DIR)/$(1)_$(2)_$(3).txt: tests/trial_top/flat_timing.tcl $(TRIAL_DIR)/trial_top.def $(BLOCK_CLOCKS) $(TRIAL_CLOCK_PINS) \
	    $(BLOCK_NETLIST) $(BLOCK_SPEF_DIR)/cetu_$(2).spef $(BLOCK_SDC) tests/trial_top/$(1).sdc $(call trial_spef,$(1),$(2))
	@mkdir -p $$(dir $$@)
	env THREADS=$$(THREADS) PDK_ROOT=$$(PDK_ROOT) FLOW_HOME=$$(FLOW_HOME) BLOCK_SDC_DIR=$$(BLOCK_SDC_DIR) \
	    TRIAL_CLOCK_PINS=$$(TRIAL_CLOCK_PINS) FLAT_MODE=$(1) SIGNOFF_ROLE=$(2) FLAT_WAY=$(3) \
	    BLOCK_LIB=$$(BLOCK_LIB_DIR)/cetu_$(1)_$(2).lib BLOCK_NETLIST=$$(BLOCK_NETLIST) BLOCK_SPEF=$$(BLOCK_SPEF_DIR)/cetu_$(2).spef \
	    BLOCK_SDC=$$(BLOCK_SDC_DIR)/$(1).sdc TOP_SDC=tests/trial_top/$(1).sdc TOP_NETLIST=$$(TRIAL_DIR)/trial_top.v \
	    TOP_SPEF=$(call trial_spef,$(1),$(2)) FLAT_OUT=$$@.new \
	    $$(PNR) tests/trial_top/flat_timing.tcl > $$(TRIAL_FLAT_DIR)/$(1)_$(2)_$(3).log 2>&1 \
	    || { tail -20 $$(TRIAL_FLAT_DIR)/$(1)_$(2)_$(3).log; exit 1; }
	mv $$@.new $$@
endef
$(foreach mode,func shift,$(foreach corner,slow fast,$(foreach way,model flat,$(eval $(call trial_flat,$(mode),$(corner),$(way))))))

trial-top-flat: $(TRIAL_FLAT) tests/trial_top/flat_compare.py
	python3 tests/trial_top/flat_compare.py $(TRIAL_FLAT) > $(TRIAL_FLAT_DIR)/summary.txt; \
	    status=$$?; cat $(TRIAL_FLAT_DIR)/summary.txt; \
	    if [ $$status -ne 0 ] && grep -q '^trial-top-flat ' signoff/pending; then \
	        echo "trial-top-flat: OPEN, the miss stands in signoff/pending"; status=0; fi; exit $$status

# the package's sky130 reference synthesis, run from a copy so that the package stays as it came
trial-top-sky130: $(TRIAL_DIR)/manifest.txt
	rm -rf $(TRIAL_DIR)/sky130
	mkdir -p $(TRIAL_DIR)
	cp -r $(HANDOFF_DIR)/sky130 $(TRIAL_DIR)/sky130
	$(MAKE) -C $(TRIAL_DIR)/sky130 THREADS=$(THREADS) PDK_ROOT=$(PDK_ROOT)

# the comparison and the top's constraints refuse bad inputs: a model that reads one port 15 ps above flat timing
# (another sits at exactly 10 ps and passes), no file of arrivals at the block's clock pins, and a file without pclk
TRIAL_FLAT_CHECK_DIR = $(TRIAL_DIR)/flat_check
TRIAL_FLAT_CASES := tests/cases/flat_one_port_optimistic_model.txt tests/cases/flat_one_port_optimistic_flat.txt \
	tests/cases/flat_clock_pins_no_pclk.tcl

define trial_flat_bad_pins
	@if env THREADS=$(THREADS) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) BLOCK_SDC_DIR=$(BLOCK_SDC_DIR) TRIAL_CLOCK_PINS=$(1) \
	    FLAT_MODE=func SIGNOFF_ROLE=slow FLAT_WAY=model BLOCK_LIB=$(BLOCK_LIB_DIR)/cetu_func_slow.lib \
	    TOP_NETLIST=$(TRIAL_DIR)/trial_top.v TOP_SDC=tests/trial_top/func.sdc TOP_SPEF=$(call trial_spef,func,slow) \
	    FLAT_OUT=$(TRIAL_FLAT_CHECK_DIR)/$(2).txt $(PNR) tests/trial_top/flat_timing.tcl > $(TRIAL_FLAT_CHECK_DIR)/$(2).log 2>&1; then \
	    echo "trial-top-flat-check: $(2) passed a bad input"; exit 1; fi
	@grep -q "$(3)" $(TRIAL_FLAT_CHECK_DIR)/$(2).log \
	    || { echo "trial-top-flat-check: $(2) failed without '$(3)'"; tail -3 $(TRIAL_FLAT_CHECK_DIR)/$(2).log; exit 1; }
	@echo "trial-top-flat-check: $(2) refused as expected"
endef

trial-top-flat-check: tests/trial_top/flat_compare.py tests/trial_top/flat_timing.tcl $(TRIAL_FLAT_CASES) $(TRIAL_DIR)/trial_top.def $(BLOCK_CLOCKS)
	@mkdir -p $(TRIAL_FLAT_CHECK_DIR)
	@if python3 tests/trial_top/flat_compare.py tests/cases/flat_one_port_optimistic_model.txt tests/cases/flat_one_port_optimistic_flat.txt \
	    > $(TRIAL_FLAT_CHECK_DIR)/one_port_optimistic.log 2>&1; then \
	    echo "trial-top-flat-check: one_port_optimistic passed a model 15 ps optimistic"; exit 1; fi
	@grep -q "FLAT FAIL: model slack more than 10 ps above flat timing (1): apb_pwdata\[0\] func slow setup +15.0 ps$$" \
	    $(TRIAL_FLAT_CHECK_DIR)/one_port_optimistic.log \
	    || { echo "trial-top-flat-check: one_port_optimistic failed otherwise"; cat $(TRIAL_FLAT_CHECK_DIR)/one_port_optimistic.log; exit 1; }
	@echo "trial-top-flat-check: one_port_optimistic refused as expected"
	$(call trial_flat_bad_pins,$(TRIAL_FLAT_CHECK_DIR)/clock_pins_missing.tcl,clock_pins_missing,clock_pins_missing.tcl is missing)
	$(call trial_flat_bad_pins,tests/cases/flat_clock_pins_no_pclk.tcl,clock_pins_no_pclk,set cetu_clock_pin(pclk) to the)
