PNR_DIR ?= build/pnr
FINAL_DB := $(PNR_DIR)/final.odb
VIEWS_DIR := $(PNR_DIR)/views
BACKEND_REPORTS := $(PNR_DIR)/reports
BACKEND_SDC ?= constraints/func.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
LAYOUT_PICTURE_WIDTH ?= 800

IHP_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
IHP_LEFS = $(IHP_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(IHP_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(IHP_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
IHP_GDS = $(IHP_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(IHP_REF)/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds

BACKEND_ENV = env THREADS=$(THREADS) PDK_ROOT=$(PDK_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) \
	FUNC_SDC=$(BACKEND_SDC) REPORTS=$(BACKEND_REPORTS)

.PHONY: finish views FORCE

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

# the routed layout is release 1.2.1's with the patch of flow/patch.mk; the stages before it are that release's
finish: $(PNR_DIR)/final.gds $(PNR_DIR)/scan_chains.txt $(PNR_DIR)/spares.txt $(PNR_DIR)/patch/added_flops.txt
# the abstract, netlists and layout, which need no sign-off run; make handoff adds the rest
views: finish

# final layout, hand-off views and picture
$(PNR_DIR)/final.sha: $(PNR_DIR)/patch/spliced.odb flow/finish.tcl flow/merge_gds.py $(BACKEND_SDC) FORCE
	$(call stamp)
$(FINAL_DB): $(PNR_DIR)/final.sha
	$(call run_stage,flow/finish.tcl,DB_IN=$(PNR_DIR)/patch/spliced.odb FINAL_DIR=$(PNR_DIR) VIEWS_DIR=$(VIEWS_DIR),$(PNR_DIR)/final.log)
$(PNR_DIR)/final.gds: $(FINAL_DB)
	klayout -zz -r flow/merge_gds.py -rd def_file=$(PNR_DIR)/final.def -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	    -rd "lefs=$(IHP_LEFS)" -rd "cell_gds=$(IHP_GDS)" -rd gds_out=$@ \
	    -rd layer_props=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	    -rd picture=$(PNR_DIR)/cetu_layout.png -rd picture_width=$(LAYOUT_PICTURE_WIDTH) \
	    > $(PNR_DIR)/final_gds.log 2>&1 || { tail -20 $(PNR_DIR)/final_gds.log; exit 1; }

FORCE:

include flow/patch.mk
