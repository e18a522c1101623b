ECO_BUILD := build/eco
ECO_SRC ?= $(ECO_BUILD)/src
ECO_SYNTH ?= $(ECO_BUILD)/synth
ECO_PNR ?= $(ECO_BUILD)/pnr
ECO_PATCH := eco/link_enable.patch
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-sources eco-synth eco-layout eco-signoff

eco-sources: $(ECO_SRC)/patched
eco-synth: $(ECO_SYNTH)/cetu.v
eco-layout: $(ECO_PNR)/final.gds

# the frozen sources with the change applied, in a copy
$(ECO_SRC)/patched: $(ECO_PATCH) $(RTL_FILES) $(RTL_FILES_SKY130) tb/cetu_tb.sv tb/cetu_peer_loop_tb.sv model/cetu_ref.sv \
	    design.json tests/trial_top/design.json scripts/eco_design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar -cf - rtl tb model/cetu_ref.sv design.json | tar -xf - -C $(ECO_SRC)
	patch -p1 --forward --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	python3 scripts/eco_design.py $(ECO_SRC) $(ECO_SRC)/design.json $(ECO_BUILD)/design.json
	python3 scripts/eco_design.py $(ECO_SRC) tests/trial_top/design.json $(ECO_BUILD)/trial_top_design.json \
	    --runs-from $(ECO_SRC)/design.json
	cd $(ECO_SRC) && find rtl tb model design.json -type f | sort | xargs sha256sum > patched

# every file of the copy comes with it
$(ECO_SRC)/rtl/%.sv $(ECO_SRC)/tb/%.sv $(ECO_SRC)/model/%.sv: $(ECO_SRC)/patched ;
$(ECO_BUILD)/design.json $(ECO_BUILD)/trial_top_design.json: $(ECO_SRC)/patched ;

# synthesis of the patched sources, as for the frozen block
$(ECO_SYNTH)/inputs.sha: $(ECO_SRC)/patched tools/synth.tcl constraints/func.sdc tools/tools.mk FORCE
	$(call stamp, depth=$(CAPTURE_DEPTH) $(ECO_RTL_FILES))
$(ECO_SYNTH)/cetu.v: $(ECO_SYNTH)/inputs.sha
	env SYNTH_PLATFORM=ihp SYNTH_OUT=$(ECO_SYNTH) SYNTH_SDC=constraints/func.sdc \
	    SYNTH_FILES="$(ECO_RTL_FILES)" CAPTURE_DEPTH=$(CAPTURE_DEPTH) \
	    $(SYNTH) > $(ECO_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }
	python3 scripts/cells_by_unit.py $@ > $(ECO_SYNTH)/cells_by_unit.txt

# the change on the routed block, then its database, views and layout
$(ECO_PNR)/eco.sha: $(FINAL_DB) eco/link_enable.tcl $(BACKEND_SDC) FORCE
	$(call stamp)
$(ECO_PNR)/eco.odb: $(ECO_PNR)/eco.sha
	$(call run_stage,eco/link_enable.tcl,DB_IN=$(FINAL_DB) DB_OUT=$@ REPORTS=$(ECO_PNR)/reports,$(ECO_PNR)/eco.log)

$(ECO_PNR)/final.sha: $(ECO_PNR)/eco.odb flow/finish.tcl flow/merge_gds.py $(BACKEND_SDC) FORCE
	$(call stamp)
$(ECO_PNR)/final.odb: $(ECO_PNR)/final.sha
	$(call run_stage,flow/finish.tcl,DB_IN=$(ECO_PNR)/eco.odb FINAL_DIR=$(ECO_PNR) VIEWS_DIR=$(ECO_PNR)/views \
	    REPORTS=$(ECO_PNR)/reports,$(ECO_PNR)/final.log)
$(ECO_PNR)/final.gds: $(ECO_PNR)/final.odb
	klayout -zz -r flow/merge_gds.py -rd def_file=$(ECO_PNR)/final.def -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	    -rd "lefs=$(IHP_LEFS)" -rd "cell_gds=$(IHP_GDS)" -rd gds_out=$@ \
	    -rd layer_props=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	    -rd picture=$(ECO_PNR)/cetu_layout.png -rd picture_width=$(LAYOUT_PICTURE_WIDTH) \
	    > $(ECO_PNR)/final_gds.log 2>&1 || { tail -20 $(ECO_PNR)/final_gds.log; exit 1; }

# sign-off of the changed block against the frozen one
eco-signoff: $(ECO_PNR)/final.gds $(ECO_SYNTH)/cetu.v
	signoff run signoff/cetu_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)
