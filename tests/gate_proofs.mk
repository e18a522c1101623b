GATE_PROOF_DIR := build/gate_proofs
GATE_PROOF_THREADS ?= 3
GATE_PROOF_DEPTH ?= 12
GATE_PROOF_REACH ?= 16
GATE_PROOF_TIMEOUT_S ?= 900
GATE_PROOF_GATES ?= 149
GATE_PROOF_UNITS ?= link_queue rx_deframer tx_framer_0 tx_framer_1 tx_framer_2 tx_framer_3 horizon order regs capture \
	merge
GATE_PROOF_SOURCES := $(sort $(wildcard tests/gate_proofs/*.sv)) tests/gate_proofs/gate_proofs.py

.PHONY: gate-proofs gate-proofs-check

# unit name, parameters and sources of each elaboration; a framer is elaborated for each LINK
gate_proof_unit = $(patsubst tx_framer_%,tx_framer,$(1))
gate_proof_params = $(if $(filter tx_framer_%,$(1)),-G LINK=$(patsubst tx_framer_%,%,$(1))) \
	$(if $(filter order regs capture,$(1)),-G CAPTURE_DEPTH=$(CAPTURE_DEPTH))
gate_proof_files = $(2)/cetu_pkg.sv $(2)/cetu_$(call gate_proof_unit,$(1)).sv \
	$(if $(filter regs,$(1)),$(2)/cetu_sync.sv $(2)/ihp/cetu_revision_bit.sv tests/models/sg13g2_tielo.v tests/models/sg13g2_tiehi.v) \
	$(if $(filter link_queue,$(1)),tests/gate_proofs/sram_2p.sv) \
	tests/gate_proofs/clock_gate.sv tests/gate_proofs/$(call gate_proof_unit,$(1)).sv

# each unit is elaborated with its gates kept as cells, and a model per gate runs in sby of its own, because sby
# jobs that share a status database fail with a disk i/o error when they run in parallel
# arguments: run folder, rtl folder, units, gate pattern, gate instances expected
define gate_proof_run
rm -rf $(1)/units $(1)/tasks $(1)/gates_* $(1)/sby.log $(1)/summary.txt; \
start=$$(date +%s); \
$(foreach unit,$(3),mkdir -p $(1)/units/$(unit); \
yosys -q -l $(1)/units/$(unit)/elaborate.log -p "read_slang --best-effort-hierarchy --ignore-assertions \
    --top cetu_$(call gate_proof_unit,$(unit)) $(call gate_proof_params,$(unit)) $(call gate_proof_files,$(unit),$(2)); \
    hierarchy -top cetu_$(call gate_proof_unit,$(unit)); proc; flatten; write_json $(1)/units/$(unit)/design.json" \
    > /dev/null || { echo "$(unit): elaboration failed, see $(1)/units/$(unit)/elaborate.log"; exit 1; }; \
python3 tests/gate_proofs/gate_proofs.py models --unit $(unit) --design $(1)/units/$(unit)/design.json \
    --out $(1)/units/$(unit) --capture-depth $(CAPTURE_DEPTH) $(if $(4),--only '$(4)') || exit 1; ) \
python3 tests/gate_proofs/gate_proofs.py sby --out $(1)/tasks --depth $(GATE_PROOF_DEPTH) --reach $(GATE_PROOF_REACH) \
    --timeout $(GATE_PROOF_TIMEOUT_S) $(addprefix $(1)/units/,$(3)) || exit 1; \
cat $(addsuffix /tasks.tsv,$(addprefix $(1)/units/,$(3))) | cut -f1 | env -u MAKEFLAGS -u MFLAGS \
    xargs -P $(GATE_PROOF_THREADS) -I TASK sby -f -j 1 -d $(1)/gates_TASK $(1)/tasks/TASK.sby > $(1)/sby.log 2>&1; \
python3 tests/gate_proofs/gate_proofs.py summary --runs $(1) --pending signoff/pending --out $(1)/summary.txt \
    $(if $(5),--expect $(5)) $(addprefix $(1)/units/,$(3)); status=$$?; \
echo "gate proofs: $$(($$(date +%s) - start)) s at $(GATE_PROOF_THREADS) threads, summary in $(1)/summary.txt"; \
test $$status -eq 0
endef

gate-proofs: $(RTL_FILES) $(GATE_PROOF_SOURCES)
	@$(call gate_proof_run,$(GATE_PROOF_DIR),rtl,$(GATE_PROOF_UNITS),,$(GATE_PROOF_GATES))

# planted enables that miss a load: case, rtl file, unit and gate pattern. Each case must end with every proof of
# the selected gates failed with a trace from reset
GATE_PROOF_CASES := \
	gating_head_enable_short:cetu_link_queue:link_queue:u_gate_head \
	gating_horizon_enable_short:cetu_horizon:horizon:g_peer.*

gate-proofs-check: $(RTL_FILES) $(GATE_PROOF_SOURCES) $(foreach case,$(GATE_PROOF_CASES),tests/cases/$(word 1,$(subst :, ,$(case))).sed)
	@failed=0; \
	$(foreach case,$(GATE_PROOF_CASES),$(call gate_proof_case,$(subst :, ,$(case)))) \
	test $$failed -eq 0

# arguments: case, rtl file, unit and gate pattern as one list
gate_proof_case_dir = $(GATE_PROOF_DIR)/check/$(word 1,$(1))

define gate_proof_case
rm -rf $(gate_proof_case_dir); mkdir -p $(gate_proof_case_dir)/copy; \
tar -cf - $(RTL_FILES) | tar -xf - -C $(gate_proof_case_dir)/copy; \
sed -i -f tests/cases/$(word 1,$(1)).sed $(gate_proof_case_dir)/copy/rtl/$(word 2,$(1)).sv; \
if cmp -s rtl/$(word 2,$(1)).sv $(gate_proof_case_dir)/copy/rtl/$(word 2,$(1)).sv; then \
    echo "gate-proofs-check: $(word 1,$(1)) changed nothing"; failed=$$((failed + 1)); \
elif ( $(call gate_proof_run,$(gate_proof_case_dir),$(gate_proof_case_dir)/copy/rtl,$(word 3,$(1)),$(word 4,$(1)),) ) \
    > $(gate_proof_case_dir)/run.log 2>&1; then \
    echo "gate-proofs-check: $(word 1,$(1)) passed the proofs"; failed=$$((failed + 1)); \
elif awk '/^(gates|reach|assertions)/ {next} {n++; if ($$2 != "failed") bad++} END {exit !(n > 0 && bad == 0)}' \
    $(gate_proof_case_dir)/summary.txt; then \
    echo "gate-proofs-check: $(word 1,$(1)) failed the proof of $(word 4,$(1)) as it must"; \
    grep ' failed ' $(gate_proof_case_dir)/summary.txt | head -1; \
else \
    echo "gate-proofs-check: $(word 1,$(1)) did not end in failed proofs"; cat $(gate_proof_case_dir)/summary.txt; \
    failed=$$((failed + 1)); \
fi;
endef
