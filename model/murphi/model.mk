MURPHI_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MURPHI_BUILD = build/model
MURPHI_THREADS ?= 2
MURPHI_MODELS = replay_messages replay_pipeline

.PHONY: model

model: $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.log) $(MURPHI_BUILD)/stale_read.log \
  $(MURPHI_BUILD)/early_command_messages.log $(MURPHI_BUILD)/early_command_pipeline.log

$(MURPHI_BUILD)/%.c: $(MURPHI_DIR)/%.m
	mkdir -p $(MURPHI_BUILD)
	rumur --threads $(MURPHI_THREADS) --deadlock-detection stuck --colour off --output $@ $<

$(MURPHI_BUILD)/%.bin: $(MURPHI_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on a failed property and on a cover that is never hit.
$(MURPHI_BUILD)/%.log: $(MURPHI_BUILD)/%.bin
	./$< > $@.run || { tail -60 $@.run; exit 1; }
	mv $@.run $@
	@grep -E "cover|states, .* rules fired" $@

# STALE READ
# With the controller's read rule switched off the message model must fail on
# the read invariant, so this target passes only on that failure.
STALE_READ_MESSAGE = invariant "a read returns the newest line written to its address" failed

$(MURPHI_BUILD)/stale_read.m: $(MURPHI_DIR)/replay_messages.m
	mkdir -p $(MURPHI_BUILD)
	sed 's/IGNORE_READ_RULE : false;/IGNORE_READ_RULE : true;/' $< > $@
	grep -q 'IGNORE_READ_RULE : true;' $@

$(MURPHI_BUILD)/stale_read.c: $(MURPHI_BUILD)/stale_read.m
	rumur --threads $(MURPHI_THREADS) --deadlock-detection stuck --colour off --output $@ $<

$(MURPHI_BUILD)/stale_read.log: $(MURPHI_BUILD)/stale_read.bin
	! ./$< > $@.run
	grep -F '$(STALE_READ_MESSAGE)' $@.run
	mv $@.run $@

# EARLY COMMAND
# With the controller's command rule switched off, a new line meets a low
# ctl_wr_ready in each model, so these targets pass only on that failure.
EARLY_COMMAND_MESSAGE_messages = write data while ready is low
EARLY_COMMAND_MESSAGE_pipeline = line refused while its command is at the DRAM

$(MURPHI_BUILD)/early_command_%.m: $(MURPHI_DIR)/replay_%.m
	mkdir -p $(MURPHI_BUILD)
	sed 's/IGNORE_COMMAND_RULE : false;/IGNORE_COMMAND_RULE : true;/' $< > $@
	grep -q 'IGNORE_COMMAND_RULE : true;' $@

$(MURPHI_BUILD)/early_command_%.c: $(MURPHI_BUILD)/early_command_%.m
	rumur --threads $(MURPHI_THREADS) --deadlock-detection stuck --colour off --output $@ $<

$(MURPHI_BUILD)/early_command_%.log: $(MURPHI_BUILD)/early_command_%.bin
	! ./$< > $@.run
	grep -E 'Assertion failed: [^ ]+: $(EARLY_COMMAND_MESSAGE_$*)$$' $@.run
	mv $@.run $@
