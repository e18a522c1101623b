FILL_LAYOUT ?= $(PNR_DIR)/final.def
FILL_GDS ?= $(basename $(FILL_LAYOUT)).gds
FILL_SDC ?= constraints/func.sdc
FILL_DIR ?= build/fill_timing
FILL_TOP ?= cetu
FILL_RULES ?= flow/fill_rules.json
FILL_LAYERS ?= Metal2 Metal3 Metal4 Metal5
FILL_RC_RULES ?= $(PLATFORM_DIR)/IHP_rcx_patterns.rules
FILL_LEFS ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(IHP_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
FILL_SLOW_LIBS ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(IHP_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
FILL_FAST_LIBS ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(IHP_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
FILL_DRC = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
FILL_DRC_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
FILL_OPENROAD = openroad -no_splash -threads 1 -exit

# the extraction rules are nominal, and sign-off times the slow corner with 12% more and the fast corner with 12%
# less wire capacitance, which the copies of the extracted file get through their capacitance unit
FILL_SLOW_C_UNIT ?= 1.12
FILL_FAST_C_UNIT ?= 0.88

FILL_COPIES := unfilled filled
FILL_CORNERS := slow fast
FILL_SLACKS := $(foreach copy,$(FILL_COPIES),$(foreach corner,$(FILL_CORNERS),$(FILL_DIR)/$(copy)/$(corner)/slack.txt))
FILL_TABLES := $(FILL_LAYERS:%=$(FILL_DIR)/fill/%.tsv)
FILL_DENSITY_LOG := $(FILL_DIR)/density/filled_$(FILL_TOP)_density.log
FILL_SPACING_REPORT := $(FILL_DIR)/spacing/filled_$(FILL_TOP)_metalnfiller.lyrdb
FILL_REPORT_INPUTS = $(FILL_TABLES) $(FILL_DENSITY_LOG) $(FILL_SPACING_REPORT) $(FILL_DIR)/unfilled/nominal.spef \
	$(FILL_DIR)/filled/nominal.spef $(FILL_SLACKS) $(FILL_DIR)/layout.def $(FILL_LEFS) scripts/fill_compare.py
FILL_COMPARE = python3 scripts/fill_compare.py --layers $(FILL_LAYERS) --top $(FILL_TOP) --def $(FILL_DIR)/layout.def \
	--lefs $(FILL_LEFS) --kit-rules $(FILL_DRC_RULES)

.PHONY: fill-timing fill-timing-report fill-timing-cases

# the steps run side by side on THREADS jobs, and the kit's decks, which take THREADS threads themselves, run last
fill-timing:
	+$(MAKE) --no-print-directory -j $(THREADS) fill-timing-report

fill-timing-report: $(FILL_DIR)/summary.rst fill-timing-cases

# a copy of the routed block
$(FILL_DIR)/layout.def: $(FILL_LAYOUT)
	@mkdir -p $(dir $@)
ifeq ($(suffix $(FILL_LAYOUT)),.odb)
	env FILL_LAYOUT=$< FILL_DEF=$@ $(PNR) flow/fill_layout.tcl \
	    > $(FILL_DIR)/layout.log 2>&1 || { tail -20 $(FILL_DIR)/layout.log; exit 1; }
else
	cp $< $@
endif

$(FILL_DIR)/layout.gds: $(FILL_GDS)
	@mkdir -p $(dir $@)
	cp $< $@

# fill, one layer a job
# the macro outlines come from the DEF, and the fill keeps off them on the layers that the rules name
FILL_METAL = klayout -b -r flow/fill_metal.py -rd gds=$(FILL_DIR)/layout.gds -rd "lefs=$(FILL_LEFS)"

$(FILL_DIR)/fill/%.tsv: $(FILL_DIR)/layout.gds $(FILL_DIR)/layout.def $(FILL_RULES) flow/fill_metal.py
	@mkdir -p $(dir $@)
	$(FILL_METAL) -rd layout_def=$(FILL_DIR)/layout.def -rd rules=$(FILL_RULES) -rd layer=$* \
	    -rd out=$(FILL_DIR)/fill/$*.gds -rd rects=$(FILL_DIR)/fill/$*.rects -rd table=$@.new \
	    > $(FILL_DIR)/fill/$*.log 2>&1 || { tail -20 $(FILL_DIR)/fill/$*.log; exit 1; }
	mv $@.new $@

$(FILL_DIR)/filled.gds: $(FILL_DIR)/layout.gds $(FILL_TABLES) flow/fill_merge.py
	klayout -b -r flow/fill_merge.py -rd gds=$< -rd "fills=$(FILL_LAYERS:%=$(FILL_DIR)/fill/%.gds)" -rd out=$@ \
	    > $(FILL_DIR)/filled_gds.log 2>&1 || { tail -20 $(FILL_DIR)/filled_gds.log; exit 1; }

# extraction with the same rules, without and with the fill
FILL_EXTRACT_ENV = env FILL_LEFS="$(FILL_LEFS)" FILL_DEF=$(FILL_DIR)/layout.def FILL_RC_RULES=$(FILL_RC_RULES)

$(FILL_DIR)/unfilled/nominal.spef: $(FILL_DIR)/layout.def flow/fill_extract.tcl
	@mkdir -p $(dir $@)
	$(FILL_EXTRACT_ENV) FILL_SPEF=$@.new $(FILL_OPENROAD) flow/fill_extract.tcl \
	    > $(dir $@)extract.log 2>&1 || { tail -20 $(dir $@)extract.log; exit 1; }
	mv $@.new $@

$(FILL_DIR)/filled/nominal.spef: $(FILL_DIR)/layout.def $(FILL_TABLES) flow/fill_extract.tcl
	@mkdir -p $(dir $@)
	$(FILL_EXTRACT_ENV) FILL_RECTS="$(FILL_LAYERS:%=$(FILL_DIR)/fill/%.rects)" FILL_SPEF=$@.new \
	    $(FILL_OPENROAD) flow/fill_extract.tcl > $(dir $@)extract.log 2>&1 || { tail -20 $(dir $@)extract.log; exit 1; }
	mv $@.new $@

$(FILL_DIR)/%/slow.spef: $(FILL_DIR)/%/nominal.spef
	sed '/^\*C_UNIT 1 PF$$/s/ 1 / $(FILL_SLOW_C_UNIT) /' $< > $@
	grep -q '^\*C_UNIT $(FILL_SLOW_C_UNIT) PF$$' $@

$(FILL_DIR)/%/fast.spef: $(FILL_DIR)/%/nominal.spef
	sed '/^\*C_UNIT 1 PF$$/s/ 1 / $(FILL_FAST_C_UNIT) /' $< > $@
	grep -q '^\*C_UNIT $(FILL_FAST_C_UNIT) PF$$' $@

# timing, one session for each copy and corner, as sign-off times one corner at a time
define fill_timing
$(FILL_DIR)/$(1)/$(2)/slack.txt: $(FILL_DIR)/$(1)/$(2).spef $(FILL_DIR)/layout.def $(FILL_SDC) flow/fill_timing.tcl
	@mkdir -p $$(dir $$@)
	env FILL_LIBS="$(3)" FILL_LEFS="$$(FILL_LEFS)" FILL_DEF=$(FILL_DIR)/layout.def FILL_SPEF=$$< \
	    FILL_SDC="$$(FILL_SDC)" FILL_TIMING_OUT=$$(dir $$@) $$(FILL_OPENROAD) flow/fill_timing.tcl \
	    > $$(dir $$@)timing.log 2>&1 || { tail -20 $$(dir $$@)timing.log; exit 1; }
endef
$(foreach copy,$(FILL_COPIES),$(eval $(call fill_timing,$(copy),slow,$$(FILL_SLOW_LIBS))))
$(foreach copy,$(FILL_COPIES),$(eval $(call fill_timing,$(copy),fast,$$(FILL_FAST_LIBS))))

# the kit's density deck on the filled copy
# --precheck_drc leaves out only the slit rules, which read drawn metal alone and so do not see the fill
# the deck exits 1 on any marker, and TopMetal1 and TopMetal2 are short here, so the comparison judges its reports
$(FILL_DENSITY_LOG): $(FILL_DIR)/filled.gds | $(FILL_SLACKS)
	rm -rf $(FILL_DIR)/density
	mkdir -p $(FILL_DIR)/density
	-python3 $(FILL_DRC) --path=$< --topcell=$(FILL_TOP) --density_only --precheck_drc --density_thr=$(THREADS) \
	    --run_dir=$(FILL_DIR)/density > $(FILL_DIR)/density/run.log 2>&1
	test -s $@ || { tail -20 $(FILL_DIR)/density/run.log; exit 1; }

# the kit's rules for fill against the drawn metal of its layer
$(FILL_SPACING_REPORT): $(FILL_DIR)/filled.gds | $(FILL_DENSITY_LOG)
	rm -rf $(FILL_DIR)/spacing
	mkdir -p $(FILL_DIR)/spacing
	-python3 $(FILL_DRC) --path=$< --topcell=$(FILL_TOP) --table=metalnfiller --density_thr=$(THREADS) \
	    --run_dir=$(FILL_DIR)/spacing > $(FILL_DIR)/spacing/run.log 2>&1
	test -s $@ || { tail -20 $(FILL_DIR)/spacing/run.log; exit 1; }

$(FILL_DIR)/summary.rst: $(FILL_REPORT_INPUTS)
	$(FILL_COMPARE) $(FILL_DIR) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# the comparison must fail where a corner's report is missing or cut short, where the deck finds a layer short,
# where fill comes too near a wire and where fill lies over a macro on a layer that its abstract obstructs
# each case is a copy of the run, in links, with one report taken out or replaced
# the fill itself must stop where a macro in the DEF is not where the GDS draws it
FILL_CASE_DIR := $(FILL_DIR)/cases
FILL_CASES := tests/cases/fill_slack_cut_short.txt tests/cases/fill_density_metal3_low.log \
	tests/cases/fill_spacing_metal2_marker.lyrdb tests/cases/fill_rules_metal4_over_macros.json \
	tests/cases/fill_macro_moved.def

# Metal4 filled by rules that leave it free over the macros
FILL_OVER_MACROS := $(FILL_DIR)/over_macros/Metal4
$(FILL_OVER_MACROS).tsv: $(FILL_DIR)/layout.gds $(FILL_DIR)/layout.def tests/cases/fill_rules_metal4_over_macros.json \
	    flow/fill_metal.py
	@mkdir -p $(dir $@)
	$(FILL_METAL) -rd layout_def=$(FILL_DIR)/layout.def -rd rules=tests/cases/fill_rules_metal4_over_macros.json \
	    -rd layer=Metal4 -rd out=$(FILL_OVER_MACROS).gds -rd rects=$(FILL_OVER_MACROS).rects -rd table=$@.new \
	    > $(FILL_OVER_MACROS).log 2>&1 || { tail -20 $(FILL_OVER_MACROS).log; exit 1; }
	mv $@.new $@

# name, report in the run, its replacement or none, what the comparison must say
define fill_case
	mkdir -p $(FILL_CASE_DIR)/$(1)
	for item in fill density spacing unfilled filled; do cp -rs $(abspath $(FILL_DIR))/$$item $(FILL_CASE_DIR)/$(1)/; done
	rm $(FILL_CASE_DIR)/$(1)/$(2)
	$(if $(3),cp $(3) $(FILL_CASE_DIR)/$(1)/$(2))
	! $(FILL_COMPARE) $(FILL_CASE_DIR)/$(1) > $(FILL_CASE_DIR)/$(1).txt
	grep '$(4)' $(FILL_CASE_DIR)/$(1).txt
endef

fill-timing-cases: $(FILL_DIR)/summary.rst $(FILL_CASES) $(FILL_OVER_MACROS).tsv scripts/fill_compare.py
	rm -rf $(FILL_CASE_DIR)
	$(call fill_case,missing_corner,filled/fast/slack.txt,,missing .*filled/fast/slack.txt)
	$(call fill_case,cut_short,unfilled/slow/slack.txt,tests/cases/fill_slack_cut_short.txt,unfilled/slow/slack.txt: no worst slack min)
	$(call fill_case,metal3_low,density/filled_$(FILL_TOP)_density.log,tests/cases/fill_density_metal3_low.log,Metal3 density .* below)
	$(call fill_case,metal2_marker,spacing/filled_$(FILL_TOP)_metalnfiller.lyrdb,tests/cases/fill_spacing_metal2_marker.lyrdb,Metal2 has 1 markers of M2Fil.c)
	mkdir -p $(FILL_CASE_DIR)/metal4_over_macros
	for item in fill density spacing unfilled filled; do cp -rs $(abspath $(FILL_DIR))/$$item $(FILL_CASE_DIR)/metal4_over_macros/; done
	rm $(FILL_CASE_DIR)/metal4_over_macros/fill/Metal4.rects $(FILL_CASE_DIR)/metal4_over_macros/fill/Metal4.tsv
	cp $(FILL_OVER_MACROS).rects $(FILL_OVER_MACROS).tsv $(FILL_CASE_DIR)/metal4_over_macros/fill/
	! $(FILL_COMPARE) $(FILL_CASE_DIR)/metal4_over_macros > $(FILL_CASE_DIR)/metal4_over_macros.txt
	grep 'Metal4 has .* fill squares over the RM_IHPSG13_2P_256x32_c2_bm_bist macros' $(FILL_CASE_DIR)/metal4_over_macros.txt
	! $(FILL_METAL) -rd layout_def=tests/cases/fill_macro_moved.def -rd rules=$(FILL_RULES) -rd layer=Metal4 \
	    -rd out=$(FILL_CASE_DIR)/macro_moved.gds -rd rects=$(FILL_CASE_DIR)/macro_moved.rects \
	    -rd table=$(FILL_CASE_DIR)/macro_moved.tsv > $(FILL_CASE_DIR)/macro_moved.txt 2>&1
	grep 'RM_IHPSG13_2P_256x32_c2_bm_bist: 8 placed in .* 8 drawn in .* not the same' $(FILL_CASE_DIR)/macro_moved.txt
