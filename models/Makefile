BUILD ?= ../build/models
RUMUR ?= rumur
CC ?= gcc
CFLAGS ?= -O2 -mcx16
THREADS ?= 3
LIMIT ?= 300

# name, model, slots, lowest and highest resume level, count modulus, progress properties
CHECKS := messages:ring_messages:2:1:2:4:1 messages3:ring_messages:3:2:2:4:0 \
          pipeline:ring_pipeline:2:2:2:4:0 pipeline_progress:ring_pipeline:2:2:2:2:1
MESSAGE_FAULTS := 1 2 3 4 5

field = $(word $(2),$(subst :, ,$(1)))
PIPELINE_FAULTS := 1 2 3 4 5

.PHONY: all model check-mutants clean tools

all: model

model: $(foreach check,$(CHECKS),$(BUILD)/$(call field,$(check),1).pass)
	@cat $^

check-mutants: $(foreach f,$(MESSAGE_FAULTS),$(BUILD)/messages_fault$(f).caught) \
               $(foreach f,$(PIPELINE_FAULTS),$(BUILD)/pipeline_fault$(f).caught)
	@cat $^

tools:
	@command -v $(RUMUR) >/dev/null || { echo "rumur not found: apt-get install -y rumur"; exit 1; }

$(BUILD):
	mkdir -p $@

# name, source, slots, resume low, resume high, modulus, progress, fault
define variant
$(BUILD)/$(1).m: $(2).m | $(BUILD) tools
	sed -e 's/^  FAULT: 0;/  FAULT: $(8);/' -e 's/^  SLOTS: [0-9]*;/  SLOTS: $(3);/' \
	    -e 's/^  RESUME_LOW: [0-9]*;/  RESUME_LOW: $(4);/' -e 's/^  RESUME_HIGH: [A-Z0-9_]*;/  RESUME_HIGH: $(5);/' \
	    -e 's/^  MODULUS: [0-9]*;/  MODULUS: $(6);/' -e 's/^  PROGRESS: [0-9]*;/  PROGRESS: $(7);/' $$< > $$@
	grep -q '^  FAULT: $(8);' $$@ && grep -q '^  SLOTS: $(3);' $$@ && grep -q '^  RESUME_HIGH: $(5);' $$@
	grep -q '^  MODULUS: $(6);' $$@ && grep -q '^  PROGRESS: $(7);' $$@

$(BUILD)/$(1): $(BUILD)/$(1).m
	$(RUMUR) --threads $(THREADS) --output $$@.c $$<
	$(CC) $(CFLAGS) -o $$@ $$@.c -lpthread
endef


$(foreach check,$(CHECKS),$(eval $(call variant,$(call field,$(check),1),$(call field,$(check),2),$(call field,$(check),3),$(call field,$(check),4),$(call field,$(check),5),$(call field,$(check),6),$(call field,$(check),7),0)))
$(foreach f,$(MESSAGE_FAULTS),$(eval $(call variant,messages_fault$(f),ring_messages,2,1,2,4,1,$(f))))
$(foreach f,$(PIPELINE_FAULTS),$(eval $(call variant,pipeline_fault$(f),ring_pipeline,2,2,2,2,1,$(f))))

# A clean model must end with "No error found." inside the time limit.
$(BUILD)/%.pass: $(BUILD)/%
	timeout $(LIMIT) $< > $<.log 2>&1 || { tail -40 $<.log; echo "$*: failed or timed out"; exit 1; }
	grep -q 'No error found' $<.log
	./summary $* $<.log > $@

# A planted fault must be reported as an error.
$(BUILD)/%.caught: $(BUILD)/%
	! timeout $(LIMIT) $< > $<.log 2>&1
	grep -q 'error(s) found' $<.log
	./summary $* $<.log > $@

clean:
	rm -rf $(BUILD)
