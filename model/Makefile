# Murphi models of the ordering protocol, checked with Rumur

BUILD ?= $(abspath $(CURDIR)/../build/model)
THREADS ?= 4
TIME_LIMIT ?= 300
RUMUR ?= rumur
CC = gcc
CFLAGS_MODEL = -std=gnu11 -O2 -mcx16
RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection stuttering --pack-state off --colour off

RUNS = messages messages_strict_no_atomic return_pipeline
FAULTS = messages_no_tag_reserve messages_strict_atomic return_pipeline_sticky return_pipeline_sticky_cross \
  return_pipeline_back_to_back

# source and switches of each run
messages.source = rmu_messages.m
messages.defines =
messages_strict_no_atomic.source = rmu_messages.m
messages_strict_no_atomic.defines = -DSTRICT_MANAGER -DNO_ATOMIC
return_pipeline.source = rmu_return_pipeline.m
return_pipeline.defines =

# broken variants, each of which must fail with the named error
messages_no_tag_reserve.source = rmu_messages.m
messages_no_tag_reserve.defines = -DNO_TAG_RESERVE
messages_no_tag_reserve.expect = deadlock
# not a broken variant but an open limit: a manager that takes no R while any write is
# outstanding, together with an atomic with data, deadlocks with two tags per slice
messages_strict_atomic.source = rmu_messages.m
messages_strict_atomic.defines = -DSTRICT_MANAGER
messages_strict_atomic.expect = deadlock
return_pipeline_sticky.source = rmu_return_pipeline.m
return_pipeline_sticky.defines = -DSTICKY_CANDIDATE
return_pipeline_sticky.expect = deadlock
return_pipeline_sticky_cross.source = rmu_return_pipeline.m
return_pipeline_sticky_cross.defines = -DSTICKY_CANDIDATE -DCROSS_CASE
return_pipeline_sticky_cross.expect = deadlock
return_pipeline_back_to_back.source = rmu_return_pipeline.m
return_pipeline_back_to_back.defines = -DBACK_TO_BACK_R
return_pipeline_back_to_back.expect = granted twice

.PHONY: model model-faults clean
.SECONDARY:
.SECONDEXPANSION:

model: $(RUNS:%=$(BUILD)/%.pass)

model-faults: $(FAULTS:%=$(BUILD)/%.fail)

# Murphi has no preprocessor, so the C preprocessor applies the switches.
$(BUILD)/%.m: $(CURDIR)/$$($$*.source) $(CURDIR)/Makefile
	mkdir -p $(BUILD)
	cpp -x c -P -undef -nostdinc $($*.defines) $(CURDIR)/$($*.source) > $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS_MODEL) -o $@ $< -lpthread

# A time-out, a crash or any error found fails the run.
$(BUILD)/%.pass: $(BUILD)/%.bin
	rm -f $@
	start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	echo "$* exit $$status after $$(( $$(date +%s) - start )) s" | tee $(BUILD)/$*.time; \
	grep -A3 "^State Space Explored" $(BUILD)/$*.log | grep states; \
	test $$status -eq 0 && grep -q "No error found" $(BUILD)/$*.log
	touch $@

# A broken variant passes only if the checker finishes inside the limit and reports the expected error.
$(BUILD)/%.fail: $(BUILD)/%.bin
	rm -f $@
	start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	echo "$* exit $$status after $$(( $$(date +%s) - start )) s" | tee $(BUILD)/$*.time; \
	test $$status -eq 1 && grep -q "$($*.expect)" $(BUILD)/$*.log
	touch $@

clean:
	rm -rf $(BUILD)
