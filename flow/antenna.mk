ANTENNA_DIR := build/antenna
ANTENNA_KIT_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_DECK := $(ANTENNA_DIR)/strict.drc
PYTHON_EXE ?= python3

.PHONY: antenna-block trial-top-antenna

# the kit's antenna deck, with a diode counted only on the layers that reach it
$(ANTENNA_DECK): scripts/strict_antenna_deck.py
	@mkdir -p $(dir $@)
	python3 scripts/strict_antenna_deck.py $(ANTENNA_KIT_DECK) $@

# the stricter deck must find the case that the kit's deck passes: a gate wire charged on Metal1 whose only
# diffusion joins it on Metal2
ANTENNA_CASE := $(ANTENNA_DIR)/case
$(ANTENNA_CASE)/checked: tests/cases/antenna_diode_on_metal2.py $(ANTENNA_DECK) scripts/antenna_markers.py
	rm -rf $(ANTENNA_CASE)
	mkdir -p $(ANTENNA_CASE)
	$(PYTHON_EXE) tests/cases/antenna_diode_on_metal2.py $(ANTENNA_CASE)/case.gds
	klayout -b -r $(ANTENNA_KIT_DECK) -rd input=$(abspath $(ANTENNA_CASE))/case.gds -rd topcell=antenna_case \
	    -rd report=$(abspath $(ANTENNA_CASE))/kit.lyrdb -rd threads=1 > $(ANTENNA_CASE)/kit.log 2>&1
	klayout -b -r $(ANTENNA_DECK) -rd input=$(abspath $(ANTENNA_CASE))/case.gds -rd topcell=antenna_case \
	    -rd report=$(abspath $(ANTENNA_CASE))/strict.lyrdb -rd threads=1 > $(ANTENNA_CASE)/strict.log 2>&1
	python3 scripts/antenna_markers.py $(ANTENNA_CASE)/kit.lyrdb --top antenna_case --show 0
	! python3 scripts/antenna_markers.py $(ANTENNA_CASE)/strict.lyrdb --top antenna_case --show 1 > $(ANTENNA_CASE)/strict.txt
	cat $(ANTENNA_CASE)/strict.txt
	grep -q 'Ant.b_Metal1: 1' $(ANTENNA_CASE)/strict.txt
	touch $@

# one run of the deck on a layout: name, GDS, top cell
define antenna_run
$(ANTENNA_DIR)/$(1).lyrdb: $(2) $(ANTENNA_DECK)
	@mkdir -p $$(dir $$@)
	rm -f $$@.new
	klayout -b -r $(ANTENNA_DECK) -rd input=$(2) -rd topcell=$(3) -rd report=$$(abspath $$@.new) -rd threads=$$(THREADS) \
	    > $(ANTENNA_DIR)/$(1).log 2>&1 || { tail -20 $(ANTENNA_DIR)/$(1).log; exit 1; }
	mv $$@.new $$@
endef
$(eval $(call antenna_run,cetu,$(PNR_DIR)/final.gds,cetu))
$(eval $(call antenna_run,trial_top,$(TRIAL_DIR)/trial_top.gds,trial_top))

antenna-block: $(ANTENNA_DIR)/cetu.lyrdb scripts/antenna_markers.py $(ANTENNA_CASE)/checked
	python3 scripts/antenna_markers.py $< --top cetu --table $(ANTENNA_DIR)/cetu.txt

trial-top-antenna: $(ANTENNA_DIR)/trial_top.lyrdb scripts/antenna_markers.py $(ANTENNA_CASE)/checked
	python3 scripts/antenna_markers.py $< --top trial_top --table $(ANTENNA_DIR)/trial_top.txt
