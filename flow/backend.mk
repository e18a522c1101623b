PNR_DIR ?= build/pnr
PLACED_DB ?= $(PNR_DIR)/8_scan_enable.odb
CTS_DB := $(PNR_DIR)/9_cts.odb
ROUTE_DB := $(PNR_DIR)/10_route.odb
FINAL_DB := $(PNR_DIR)/final.odb
VIEWS_DIR := $(PNR_DIR)/views
ECO_DIR := $(PNR_DIR)/eco
BACKEND_REPORTS := $(PNR_DIR)/reports
BACKEND_SDC ?= constraints/func.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SIGNOFF_RUN ?= build/signoff_layout
SIGNOFF_PARASITICS ?= $(PNR_DIR)/eco/parasitics
ECO_SETUP_MARGIN ?= 0.05
ECO_HOLD_MARGIN ?= 0.05
LAYOUT_PICTURE_WIDTH ?= 800

IHP_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
IHP_LEFS = $(IHP_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(IHP_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(IHP_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
IHP_GDS = $(IHP_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(IHP_REF)/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds

BACKEND_ENV = env THREADS=$(THREADS) PDK_ROOT=$(PDK_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) \
	FUNC_SDC=$(BACKEND_SDC) REPORTS=$(BACKEND_REPORTS)

.PHONY: cts route finish views eco eco-parasitics FORCE

# content stamps, so a stage reruns only when its inputs change
ifndef stamp
define stamp
	@mkdir -p $(dir $@)
	@{ echo '$(strip $(1))'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef
endif

define run_stage
	$(BACKEND_ENV) $(2) $(PNR) $(1) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

cts: $(CTS_DB)
route: $(ROUTE_DB)
finish: $(PNR_DIR)/final.gds
# the abstract, netlists and layout, which need no sign-off run; make handoff adds the rest
views: $(PNR_DIR)/final.gds
eco: $(ECO_DIR)/eco.odb

# clock trees and repair after them
$(PNR_DIR)/9_cts.sha: $(PLACED_DB) flow/cts.tcl $(BACKEND_SDC) FORCE
	$(call stamp)
$(CTS_DB): $(PNR_DIR)/9_cts.sha
	$(call run_stage,flow/cts.tcl,DB_IN=$(PLACED_DB) DB_OUT=$@,$(PNR_DIR)/9_cts.log)

# routing
$(PNR_DIR)/10_route.sha: $(CTS_DB) flow/route.tcl flow/revision_blockages.tcl flow/settings.tcl $(BACKEND_SDC) FORCE
	$(call stamp)
$(ROUTE_DB): $(PNR_DIR)/10_route.sha
	$(call run_stage,flow/route.tcl,DB_IN=$(CTS_DB) DB_OUT=$@,$(PNR_DIR)/10_route.log)

# final layout, hand-off views and picture
$(PNR_DIR)/final.sha: $(ECO_DIR)/eco.odb flow/finish.tcl flow/merge_gds.py $(BACKEND_SDC) FORCE
	$(call stamp)
$(FINAL_DB): $(PNR_DIR)/final.sha
	$(call run_stage,flow/finish.tcl,DB_IN=$(ECO_DIR)/eco.odb FINAL_DIR=$(PNR_DIR) VIEWS_DIR=$(VIEWS_DIR),$(PNR_DIR)/final.log)
$(PNR_DIR)/final.gds: $(FINAL_DB)
	klayout -zz -r flow/merge_gds.py -rd def_file=$(PNR_DIR)/final.def -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	    -rd "lefs=$(IHP_LEFS)" -rd "cell_gds=$(IHP_GDS)" -rd gds_out=$@ \
	    -rd layer_props=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	    -rd picture=$(PNR_DIR)/cetu_layout.png -rd picture_width=$(LAYOUT_PICTURE_WIDTH) \
	    > $(PNR_DIR)/final_gds.log 2>&1 || { tail -20 $(PNR_DIR)/final_gds.log; exit 1; }

# last setup and hold repairs on the routed layout, against the parasitics of a sign-off run
# the copy keeps the ECO from following every later sign-off run, whose layout already holds the ECO
eco-parasitics:
	mkdir -p $(SIGNOFF_PARASITICS)
	cp $(SIGNOFF_RUN)/parasitics/*.spef $(SIGNOFF_PARASITICS)/

# last setup and hold repairs on the routed layout, against the parasitics of the last sign-off run
$(ECO_DIR)/eco.sha: $(ROUTE_DB) flow/eco.tcl flow/decap.tcl flow/drop_regions.csv $(BACKEND_SDC) $(wildcard $(SIGNOFF_PARASITICS)/*.spef) FORCE
	$(call stamp, margins=$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN))
$(ECO_DIR)/eco.odb: $(ECO_DIR)/eco.sha
	@mkdir -p $(ECO_DIR)
	$(call run_stage,flow/eco.tcl,DB_IN=$(ROUTE_DB) DB_OUT=$@ ECO_SPEF_DIR=$(SIGNOFF_PARASITICS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN),$(ECO_DIR)/eco.log)

FORCE:
