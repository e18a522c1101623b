HANDOFF_LAYOUT ?= $(PNR_DIR)
HANDOFF_PARASITICS ?= build/signoff/cetu/parasitics
HANDOFF_DIR ?= build/handoff/cetu
HANDOFF_WORK ?= build/handoff/work
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

HANDOFF_ENV = env THREADS=$(THREADS) PDK_ROOT=$(PDK_ROOT) PLATFORM_DIR=$(PLATFORM_DIR)
HANDOFF_OPENROAD = openroad -no_splash -threads $(THREADS) -exit
HANDOFF_STA = sta -no_splash -threads $(THREADS) -exit

# slow, typ or fast from a corner's name
corner_role = $(word 1,$(subst _, ,$(1)))

HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARASITICS)/$(corner).spef)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(mode)/constraints.sdc)
HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(mode)/$(corner)/model.lib))
HANDOFF_CLOCKS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(mode)/$(corner)/clocks.sdc))
HANDOFF_TIMING := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(foreach view,project block model,$(HANDOFF_WORK)/$(mode)/$(corner)/$(view).tsv)))
HANDOFF_SKY130 := $(SKY130_SOURCES) constraints/sky130_reference.sdc tools/synth.tcl tools/sky130_reference.mk \
	scripts/cells_by_unit.py $(SKY130_DIR)/cetu.v

.PHONY: handoff check-views

$(HANDOFF_PARASITICS)/%.spef:
	@echo "$@ is missing: the package takes the parasitics of a whole sign-off run"; exit 1

# stand-alone constraints by mode, with the reference registers that the sign-off helper picks on this layout
$(HANDOFF_WORK)/%/constraints.sdc: constraints/%.sdc flow/handoff_sdc.tcl flow/handoff_libraries.tcl $(HANDOFF_LAYOUT)/final.def $(HANDOFF_SPEFS)
	@mkdir -p $(dir $@)
	$(HANDOFF_ENV) CORNERS="$(HANDOFF_CORNERS)" LAYOUT_DEF=$(HANDOFF_LAYOUT)/final.def PARASITICS=$(HANDOFF_PARASITICS) \
	    SDC_IN=$< SDC_OUT=$@ $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl > $(dir $@)constraints.log 2>&1 \
	    || { tail -20 $(dir $@)constraints.log; exit 1; }

# a timing model and the port timing of one mode at one corner
# project: the layout with the project's constraints, as sign-off times it
# block: the routed netlist with the package's constraints, in plain OpenSTA
# model: the model in a wrapper with the package's constraints, as the chip top sees it
define handoff_corner
$(HANDOFF_WORK)/$(1)/$(2)/model.lib: $(HANDOFF_WORK)/$(1)/constraints.sdc $(HANDOFF_PARASITICS)/$(2).spef \
	    $(HANDOFF_LAYOUT)/final.odb flow/timing_model.tcl flow/handoff_libraries.tcl
	@mkdir -p $$(dir $$@)
	$$(HANDOFF_ENV) CORNER=$(2) LAYOUT_DB=$(HANDOFF_LAYOUT)/final.odb SDC=$$< MODEL_SDC=$$(dir $$@)model.sdc \
	    SPEF=$(HANDOFF_PARASITICS)/$(2).spef LIBRARY_NAME=cetu_$(1)_$(call corner_role,$(2)) LIB_OUT=$$@ \
	    $$(PNR) flow/timing_model.tcl > $$(dir $$@)model.log 2>&1 || { tail -20 $$(dir $$@)model.log; exit 1; }

# the virtual clocks of the budgets for a top timed through the models, as the reference registers see the clock
$(HANDOFF_WORK)/$(1)/$(2)/clocks.sdc: $(HANDOFF_WORK)/$(1)/constraints.sdc $(HANDOFF_LAYOUT)/views/cetu.v \
	    $(HANDOFF_PARASITICS)/$(2).spef flow/model_clocks.tcl flow/handoff_libraries.tcl
	@mkdir -p $$(dir $$@)
	$$(HANDOFF_ENV) MODE=$(1) CORNER=$(2) NETLIST=$(HANDOFF_LAYOUT)/views/cetu.v SDC=$$< \
	    SPEF=$(HANDOFF_PARASITICS)/$(2).spef CLOCKS_OUT=$$@.new \
	    $$(PNR) flow/model_clocks.tcl > $$(dir $$@)clocks.log 2>&1 || { tail -20 $$(dir $$@)clocks.log; exit 1; }
	mv $$@.new $$@

$(HANDOFF_WORK)/$(1)/$(2)/project.tsv: constraints/$(1).sdc $(HANDOFF_LAYOUT)/final.def $(HANDOFF_PARASITICS)/$(2).spef \
	    flow/port_timing.tcl flow/handoff_libraries.tcl
	@mkdir -p $$(dir $$@)
	$$(HANDOFF_ENV) PORT_VIEW=project CORNER=$(2) LAYOUT_DEF=$(HANDOFF_LAYOUT)/final.def SDC=$$< \
	    SPEF=$(HANDOFF_PARASITICS)/$(2).spef PORT_TIMING=$$@ \
	    $$(HANDOFF_OPENROAD) flow/port_timing.tcl > $$(@:.tsv=.log) 2>&1 || { tail -20 $$(@:.tsv=.log); exit 1; }

$(HANDOFF_WORK)/$(1)/$(2)/block.tsv: $(HANDOFF_WORK)/$(1)/constraints.sdc $(HANDOFF_LAYOUT)/views/cetu.v \
	    $(HANDOFF_PARASITICS)/$(2).spef flow/port_timing.tcl flow/handoff_libraries.tcl
	$$(HANDOFF_ENV) PORT_VIEW=block CORNER=$(2) NETLIST=$(HANDOFF_LAYOUT)/views/cetu.v SDC=$$< \
	    SPEF=$(HANDOFF_PARASITICS)/$(2).spef PORT_TIMING=$$@ \
	    $$(HANDOFF_STA) flow/port_timing.tcl > $$(@:.tsv=.log) 2>&1 || { tail -20 $$(@:.tsv=.log); exit 1; }

$(HANDOFF_WORK)/$(1)/$(2)/model.tsv: $(HANDOFF_WORK)/$(1)/$(2)/model.lib $(HANDOFF_WORK)/$(1)/$(2)/block.tsv \
	    $(HANDOFF_WORK)/$(1)/constraints.sdc flow/port_timing.tcl flow/handoff_libraries.tcl
	$$(HANDOFF_ENV) PORT_VIEW=model CORNER=$(2) MODEL=$$< WRAPPER=$$(dir $$@)wrapper.v \
	    BLOCK_TIMING=$$(dir $$@)block.tsv SDC=$(HANDOFF_WORK)/$(1)/constraints.sdc PORT_TIMING=$$@ \
	    $$(HANDOFF_STA) flow/port_timing.tcl > $$(@:.tsv=.log) 2>&1 || { tail -20 $$(@:.tsv=.log); exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(mode),$(corner)))))

# models against the routed block, and the package's constraints against the project's
# a miss that signoff/pending lists with its figure leaves the step open, as for the drop estimate
check-views: $(HANDOFF_TIMING)
	@if python3 scripts/compare_ports.py --work $(HANDOFF_WORK) --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
	    --table $(HANDOFF_WORK)/check_views.txt; then exit 0; \
	elif grep -q '^check-views ' signoff/pending; then echo "check-views: OPEN, the miss stands in signoff/pending"; \
	else exit 1; fi

# the package the chip top receives, built afresh each time
handoff: $(HANDOFF_LAYOUT)/final.gds $(HANDOFF_SDCS) $(HANDOFF_CLOCKS) $(HANDOFF_MODELS) $(HANDOFF_SPEFS) $(HANDOFF_SKY130) flow/pin_order.cfg
	python3 scripts/check_abstract.py $(HANDOFF_LAYOUT)/views/cetu.lef --pin-order flow/pin_order.cfg --settings flow/settings.tcl
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(addprefix $(HANDOFF_DIR)/,gds lef lib netlist spef sdc sky130)
	cp $(HANDOFF_LAYOUT)/final.gds $(HANDOFF_DIR)/gds/cetu.gds
	cp $(HANDOFF_LAYOUT)/views/cetu.lef $(HANDOFF_DIR)/lef/cetu.lef
	cp $(HANDOFF_LAYOUT)/views/cetu.v $(HANDOFF_LAYOUT)/views/cetu_pg.v $(HANDOFF_DIR)/netlist/
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_PARASITICS)/$(corner).spef $(HANDOFF_DIR)/spef/cetu_$(call corner_role,$(corner)).spef;)
	$(foreach mode,$(HANDOFF_MODES),cp $(HANDOFF_WORK)/$(mode)/constraints.sdc $(HANDOFF_DIR)/sdc/$(mode).sdc;)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    cp $(HANDOFF_WORK)/$(mode)/$(corner)/clocks.sdc $(HANDOFF_DIR)/sdc/model_$(mode)_$(call corner_role,$(corner)).sdc;))
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    cp $(HANDOFF_WORK)/$(mode)/$(corner)/model.lib $(HANDOFF_DIR)/lib/cetu_$(mode)_$(call corner_role,$(corner)).lib;))
	cp flow/pin_order.cfg $(HANDOFF_DIR)/pin_order.cfg
	tar -C $(SOURCE_DIR) -cf - $(RTL_FILES_SKY130) | tar -xf - -C $(HANDOFF_DIR)/sky130
	tar -cf - constraints/sky130_reference.sdc | tar -xf - -C $(HANDOFF_DIR)/sky130
	cp tools/sky130_reference.mk $(HANDOFF_DIR)/sky130/Makefile
	cp tools/synth.tcl $(HANDOFF_DIR)/sky130/synth.tcl
	cp scripts/cells_by_unit.py $(HANDOFF_DIR)/sky130/cells_by_unit.py
	cp $(SKY130_DIR)/cells_by_unit.txt $(HANDOFF_DIR)/sky130/cells_by_unit.reference
	printf 'RTL_FILES := %s\nCAPTURE_DEPTH := %s\n' "$(RTL_FILES_SKY130)" "$(CAPTURE_DEPTH)" > $(HANDOFF_DIR)/sky130/config.mk
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR)
