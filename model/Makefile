OUT := ../build/model
THREADS := 2
CFLAGS := -O2 -mcx16 -pthread
RUMUR := rumur --threads $(THREADS) --deadlock-detection off
MODELS := link_protocol merge_pipeline

# planted faults, each must give a counterexample
LINK_FAULTS := 1 2 3 4 5 6 7 8 9
MERGE_FAULTS := 1 2 3 4 5

.PHONY: all check faults clean
.SECONDARY:
all: check faults

check: $(MODELS:%=$(OUT)/%.pass)

faults: $(LINK_FAULTS:%=$(OUT)/link_protocol_v%.fail) $(MERGE_FAULTS:%=$(OUT)/merge_pipeline_v%.fail)

$(OUT):
	mkdir -p $@

$(OUT)/%.m: %.m | $(OUT)
	cp $< $@

$(OUT)/link_protocol_v%.m: link_protocol.m | $(OUT)
	sed 's/^  VARIANT: 0;/  VARIANT: $*;/' $< > $@
	grep -q '^  VARIANT: $*;' $@

$(OUT)/merge_pipeline_v%.m: merge_pipeline.m | $(OUT)
	sed 's/^  VARIANT: 0;/  VARIANT: $*;/' $< > $@
	grep -q '^  VARIANT: $*;' $@

$(OUT)/%.c: $(OUT)/%.m
	$(RUMUR) --output $@ $<

$(OUT)/%.bin: $(OUT)/%.c
	cc $(CFLAGS) -o $@ $<

# a clean run must end with no error inside the time limit
$(OUT)/%.pass: $(OUT)/%.bin
	timeout 300 $< > $(OUT)/$*.log 2>&1 || { tail -20 $(OUT)/$*.log; exit 1; }
	@grep -q 'No error found' $(OUT)/$*.log
	@grep -E 'states, .* rules fired' $(OUT)/$*.log | sed 's/^[[:space:]]*/$*: /'
	touch $@

# a faulty variant must stop on a property, not on a time-out or a model error
$(OUT)/%.fail: $(OUT)/%.bin
	timeout 300 $< > $(OUT)/$*.log 2>&1; test $$? -eq 1
	@! grep -q 'read of undefined\|out of range' $(OUT)/$*.log
	@awk '/liveness property/ { print; exit } /error trace for the error/ { found = 1; next } found && NF { print; exit }' $(OUT)/$*.log | sed 's/^[[:space:]]*/$*: /'
	touch $@

clean:
	rm -rf $(OUT)
