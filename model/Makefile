# Murphi models of the slice protocol, checked with rumur

RUMUR ?= rumur
CC = gcc
CFLAGS = -std=c11 -O2 -mcx16
BUILD ?= ../build/model
THREADS ?= 2
TIME_LIMIT ?= 300

RUMUR_FLAGS = --pack-state off --deadlock-detection stuttering

# Models as written, and a second pipeline configuration with two lines
CHECKS = hmb_messages hmb_pipeline hmb_pipeline_two_lines
hmb_pipeline_two_lines_SETTINGS = ADDRESSES=2 READS=0 WRITES=3

# The rules as first planned, each of which must fail again
ORIGINALS = hmb_messages_original_bisnp hmb_pipeline_original_retire \
            hmb_pipeline_original_bisnp hmb_pipeline_original_merge_select \
            hmb_pipeline_original_merge_pending
hmb_messages_original_bisnp_SETTINGS = HOLD_ON_POSTED_WRITES=false
hmb_pipeline_original_retire_SETTINGS = RETIRING_TAIL_ABSENT=false
hmb_pipeline_original_bisnp_SETTINGS = HOLD_ON_POSTED_WRITES=false
hmb_pipeline_original_merge_select_SETTINGS = NO_MERGE_INTO_SELECTED=false
hmb_pipeline_original_merge_pending_SETTINGS = NO_MERGE_WHILE_PENDING=false

# Counterexample traces come from one thread, so that they are repeatable
$(ORIGINALS:%=$(BUILD)/%.c): THREADS = 1

.PHONY: all run clean
.SECONDARY:

all: $(addprefix $(BUILD)/,$(CHECKS) $(ORIGINALS))

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --threads $(THREADS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A derived model is a copy with some constants set; a constant that is not
# found stops the build, so that a renamed rule cannot pass unnoticed.
define derive
	test -n "$($(notdir $(basename $@))_SETTINGS)"
	cp $< $@.tmp
	for setting in $($(notdir $(basename $@))_SETTINGS); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $@.tmp; \
	  grep -q "^  $$name: $$value;" $@.tmp || { echo "$@: no constant $$name"; exit 1; }; \
	done
	mv $@.tmp $@
endef

$(BUILD)/hmb_pipeline_%.m: hmb_pipeline.m | $(BUILD)
	$(derive)

$(BUILD)/hmb_messages_%.m: hmb_messages.m | $(BUILD)
	$(derive)

# $(call pass,NAME): the verifier must finish in time with no error
define pass
	@timeout $(TIME_LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "$(1): FAIL, over the time limit of $(TIME_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$(1).log; then \
	  echo "$(1): FAIL, see $(BUILD)/$(1).log"; exit 1; \
	fi; \
	echo "$(1): pass, $$(grep 'states,' $(BUILD)/$(1).log | sed 's/^[[:space:]]*//')"
endef

# $(call fail,NAME,MESSAGE): the verifier must stop in time on MESSAGE
define fail
	@timeout $(TIME_LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "$(1): FAIL, over the time limit of $(TIME_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 1 ] || ! grep -q "$(2)" $(BUILD)/$(1).log; then \
	  echo "$(1): FAIL, the counterexample was not found, see $(BUILD)/$(1).log"; exit 1; \
	fi; \
	echo "$(1): counterexample as expected, trace in $(BUILD)/$(1).log"
endef

run: all
	$(call pass,hmb_messages)
	$(call pass,hmb_pipeline)
	$(call pass,hmb_pipeline_two_lines)
	$(call fail,hmb_messages_original_bisnp,BIRsp reached the device before a completed write)
	$(call fail,hmb_pipeline_original_retire,every blocked entry has a predecessor)
	$(call fail,hmb_pipeline_original_bisnp,BIRsp sent before a write completed on the fabric)
	$(call fail,hmb_pipeline_original_merge_select,write beat arrived after its line was selected for issue)
	$(call fail,hmb_pipeline_original_merge_pending,write beat arrived after its line was selected for issue)

clean:
	rm -rf $(BUILD)
