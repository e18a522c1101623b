GATE_MITER_DIR ?= build/gate_miter
GATE_MITER_TIMEOUT_S ?= 900
GATE_MITER_SOURCES := $(sort $(wildcard tests/gate_miter/*))

.PHONY: equiv-gating equiv-gating-check

gate_miter_env = env THREADS=$(THREADS) CAPTURE_DEPTH=$(CAPTURE_DEPTH) GATE_MITER_TIMEOUT_S=$(GATE_MITER_TIMEOUT_S) \
	GATE_MITER_CELL_LIB=$(IHP_CELL_LIB)

equiv-gating: $(RTL_FILES) $(GATE_MITER_SOURCES)
	@$(gate_miter_env) tests/gate_miter/prove.sh $(GATE_MITER_DIR) '' $(RTL_FILES)

# planted enables that miss a load: case, rtl file and unit pattern. Each must end failed with a trace
GATE_MITER_CASES := gating_head_enable_short:cetu_link_queue:link_queue

gate_miter_case_dir = $(GATE_MITER_DIR)/check/$(word 1,$(1))

define gate_miter_case
rm -rf $(gate_miter_case_dir); mkdir -p $(gate_miter_case_dir)/copy; \
tar -cf - $(RTL_FILES) | tar -xf - -C $(gate_miter_case_dir)/copy; \
sed -i -f tests/cases/$(word 1,$(1)).sed $(gate_miter_case_dir)/copy/rtl/$(word 2,$(1)).sv; \
if cmp -s rtl/$(word 2,$(1)).sv $(gate_miter_case_dir)/copy/rtl/$(word 2,$(1)).sv; then \
    echo "equiv-gating-check: $(word 1,$(1)) changed nothing"; failed=$$((failed + 1)); \
elif $(gate_miter_env) tests/gate_miter/prove.sh $(gate_miter_case_dir)/run '$(word 3,$(1))' \
    $(addprefix $(gate_miter_case_dir)/copy/,$(RTL_FILES)) > $(gate_miter_case_dir)/run.log 2>&1; then \
    echo "equiv-gating-check: $(word 1,$(1)) passed the proof"; failed=$$((failed + 1)); \
elif grep -q '^$(word 3,$(1))@.*gates, failed: .*trace .*\.vcd' $(gate_miter_case_dir)/run/summary.txt; then \
    echo "equiv-gating-check: $(word 1,$(1)) failed the proof as it must"; \
    grep -m1 'gates, failed: ' $(gate_miter_case_dir)/run/summary.txt; \
else \
    echo "equiv-gating-check: $(word 1,$(1)) did not end failed with a trace"; cat $(gate_miter_case_dir)/run.log; \
    failed=$$((failed + 1)); \
fi;
endef

equiv-gating-check: $(RTL_FILES) $(GATE_MITER_SOURCES) $(foreach case,$(GATE_MITER_CASES),tests/cases/$(word 1,$(subst :, ,$(case))).sed)
	@failed=0; \
	$(foreach case,$(GATE_MITER_CASES),$(call gate_miter_case,$(subst :, ,$(case)))) \
	test $$failed -eq 0
