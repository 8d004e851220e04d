RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 2
TIME_LIMIT ?= 300
BUILD ?= $(abspath ../../build/murphi)

# CONFIGURATIONS
RUNS := messages_recv2 messages_recv1 pipeline_recv1

messages_recv2.model := messages
messages_recv1.model := messages
messages_recv1.edit := s/^  RECV_LINES: 2;/  RECV_LINES: 1;/
pipeline_recv1.model := pipeline

# Each counterexample comes back when its fix is switched off.
COUNTEREXAMPLES := cex_assign_at_capture cex_install_after_notice cex_resend_lost_miss cex_set_interlock

cex_assign_at_capture.model := messages
cex_assign_at_capture.edit := s/^  ASSIGN_AT_CAPTURE: true;/  ASSIGN_AT_CAPTURE: false;/
cex_install_after_notice.model := messages
cex_install_after_notice.edit := s/^  INSTALL_AFTER_NOTICE: true;/  INSTALL_AFTER_NOTICE: false;/
cex_resend_lost_miss.model := messages
cex_resend_lost_miss.edit := s/^  RESEND_LOST_MISS: true;/  RESEND_LOST_MISS: false;/
cex_set_interlock.model := pipeline
cex_set_interlock.edit := s/^  SET_INTERLOCK: true;/  SET_INTERLOCK: false;/

.PHONY: all counterexamples clean

all: $(RUNS:%=$(BUILD)/%.pass)

counterexamples: $(COUNTEREXAMPLES:%=$(BUILD)/%.fails)

# BUILD
define verifier
$(BUILD)/$(1).m: $($(1).model).m Makefile
	mkdir -p $(BUILD)
	sed -e '$(or $($(1).edit),s/^//)' $$< > $$@

$(BUILD)/$(1): $(BUILD)/$(1).m
	$(RUMUR) --deadlock-detection stuck --threads $(THREADS) --output $$@.c $$<
	$(CC) $(CFLAGS) -o $$@ $$@.c -lpthread
endef

$(foreach run,$(RUNS) $(COUNTEREXAMPLES),$(eval $(call verifier,$(run))))

# RUN
# A run passes only when the verifier finishes in time and reports no error.
$(BUILD)/%.pass: $(BUILD)/%
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $<.log 2>&1; status=$$?; \
	echo "$* exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -A2 '^State Space Explored' $<.log | grep states; \
	test $$status -eq 0 && grep -q 'No error found' $<.log
	touch $@

# A counterexample run must end in an error of the model, not in a time-out.
$(BUILD)/%.fails: $(BUILD)/%
	@rm -f $@
	@timeout $(TIME_LIMIT) $< > $<.log 2>&1; status=$$?; \
	echo "$* exit $$status"; \
	grep -m1 'Assertion failed\|invariant .* failed\|violated' $<.log; \
	test $$status -eq 1 && grep -q 'error(s) found' $<.log
	touch $@

clean:
	rm -rf $(BUILD)
