CLOCK_DB ?= $(PNR_DIR)/final.odb
CLOCK_SPEF_DIR ?= build/signoff/cetu/parasitics
CLOCK_POWER ?= build/signoff/cetu/power/instances.tsv
CLOCK_SDC ?= constraints/func.sdc
CLOCK_OUT ?= build/clock_report
CLOCK_TITLE ?= Clock trees
CLOCK_NAMES ?= clk_base pclk
CLOCK_ADDED ?=

# inputs left at their defaults are used where they exist, so that a layout without extraction or power gets a report
# on estimated parasitics. one given on the command line must exist
clock_given = $(filter command line environment,$(origin $(1)))
CLOCK_SPEF_SLOW = $(if $(call clock_given,CLOCK_SPEF_DIR),$(CLOCK_SPEF_DIR)/slow_1p08V_125C.spef,$(wildcard $(CLOCK_SPEF_DIR)/slow_1p08V_125C.spef))
CLOCK_SPEF_FAST = $(if $(call clock_given,CLOCK_SPEF_DIR),$(CLOCK_SPEF_DIR)/fast_1p32V_m40C.spef,$(wildcard $(CLOCK_SPEF_DIR)/fast_1p32V_m40C.spef))
CLOCK_POWER_TABLE = $(if $(call clock_given,CLOCK_POWER),$(CLOCK_POWER),$(wildcard $(CLOCK_POWER)))

CLOCK_ENV = env THREADS=$(THREADS) PDK_ROOT=$(PDK_ROOT) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2

.PHONY: clock-report clock-report-check

clock-report:
	@mkdir -p $(CLOCK_OUT)
	$(CLOCK_ENV) CLOCK_DB=$(CLOCK_DB) CLOCK_SDC=$(CLOCK_SDC) CLOCK_OUT=$(CLOCK_OUT) CLOCK_NAMES="$(CLOCK_NAMES)" \
	    CLOCK_SPEF_SLOW=$(CLOCK_SPEF_SLOW) CLOCK_SPEF_FAST=$(CLOCK_SPEF_FAST) CLOCK_POWER=$(CLOCK_POWER_TABLE) \
	    CLOCK_ADDED=$(CLOCK_ADDED) \
	    $(PNR) flow/clock_report.tcl > $(CLOCK_OUT)/clock_report.log 2>&1 || { tail -5 $(CLOCK_OUT)/clock_report.log; exit 1; }
	python3 scripts/clock_summary.py $(CLOCK_OUT)/clock_report.tsv --title "$(CLOCK_TITLE)" --clocks $(CLOCK_NAMES) \
	    > $(CLOCK_OUT)/clock_report.rst
	@cat $(CLOCK_OUT)/clock_report.rst

# each bad input must stop the report with its own message
CLOCK_CHECK_DIR := build/clock_report/check
# the bad power tables need some database to reach the table, and the placed one is there in continuous integration
CLOCK_CHECK_DB ?= $(PLACED_DB)
CLOCK_CASES := tests/cases

define clock_bad_case
	@mkdir -p $(CLOCK_CHECK_DIR)
	@if $(CLOCK_ENV) CLOCK_DB=$(1) CLOCK_POWER=$(2) CLOCK_OUT=$(CLOCK_CHECK_DIR) $(5) \
	    $(PNR) flow/clock_report.tcl > $(CLOCK_CHECK_DIR)/$(3).log 2>&1; then \
	    echo "clock-report-check: $(3) passed a bad input"; exit 1; fi
	@grep -q "$(4)" $(CLOCK_CHECK_DIR)/$(3).log || { echo "clock-report-check: $(3) failed without '$(4)'"; tail -3 $(CLOCK_CHECK_DIR)/$(3).log; exit 1; }
	@echo "clock-report-check: $(3) refused as expected"
endef

clock-report-check:
	$(call clock_bad_case,$(CLOCK_CASES)/clock_report_missing.odb,,missing_database,no database at)
	$(call clock_bad_case,$(CLOCK_CASES)/clock_report_not_a_database.odb,,not_a_database,cannot read .* as a database)
	$(call clock_bad_case,$(CLOCK_CHECK_DB),$(CLOCK_CASES)/clock_report_power_no_total.tsv,power_no_total,has no column total_w)
	$(call clock_bad_case,$(CLOCK_CHECK_DB),$(CLOCK_CASES)/clock_report_power_short_row.tsv,power_short_row,line 3 has 5 fields)
	$(call clock_bad_case,$(CLOCK_CHECK_DB),,no_pclk_clock,creates no clock pclk,CLOCK_SDC=$(CLOCK_CASES)/clock_report_no_pclk.sdc)
	$(call clock_bad_case,$(CLOCK_CHECK_DB),,added_unknown,no instance spare_regs_dfrbpq_1_9,CLOCK_ADDED=$(CLOCK_CASES)/clock_report_added_unknown.txt)
	@if python3 scripts/clock_summary.py $(CLOCK_CASES)/clock_report_no_levels.tsv > $(CLOCK_CHECK_DIR)/no_levels.log 2>&1; then \
	    echo "clock-report-check: no_levels passed a bad report"; exit 1; fi
	@grep -q "has no levels rows" $(CLOCK_CHECK_DIR)/no_levels.log || { echo "clock-report-check: no_levels failed otherwise"; cat $(CLOCK_CHECK_DIR)/no_levels.log; exit 1; }
	@echo "clock-report-check: no_levels refused as expected"
	@if python3 scripts/clock_summary.py $(CLOCK_CASES)/clock_report_no_pclk.tsv --clocks $(CLOCK_NAMES) > $(CLOCK_CHECK_DIR)/no_pclk_section.log 2>&1; then \
	    echo "clock-report-check: no_pclk_section passed a bad report"; exit 1; fi
	@grep -q "has no section for clock pclk" $(CLOCK_CHECK_DIR)/no_pclk_section.log || { echo "clock-report-check: no_pclk_section failed otherwise"; cat $(CLOCK_CHECK_DIR)/no_pclk_section.log; exit 1; }
	@echo "clock-report-check: no_pclk_section refused as expected"
