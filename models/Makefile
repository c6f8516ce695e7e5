# verifiers are generated and built outside the checkout
BUILD ?= ../build/models
THREADS ?= 4
TIME_LIMIT ?= 300
CFLAGS = -std=c11 -O2 -mcx16
RUMUR_FLAGS = --value-type int32_t --deadlock-detection stuck --colour off

# link runs: two colliding requests without faults, then one request id under each class of fault,
# and a NAK or its answer corrupted after a first error
LINK_RUNS = link_collide link_crc link_lost link_reset link_session link_nak
link_collide_EDIT = -e 's/^  IDS: 1;/  IDS: 2;/' -e 's/^  FAULTS: 1;/  FAULTS: 0;/'
link_crc_EDIT = -e 's/^  FAULT_CLASS: 0;/  FAULT_CLASS: 0;/'
link_lost_EDIT = -e 's/^  FAULT_CLASS: 0;/  FAULT_CLASS: 1;/'
link_reset_EDIT = -e 's/^  FAULT_CLASS: 0;/  FAULT_CLASS: 2;/'
link_session_EDIT = -e 's/^  FAULT_CLASS: 0;/  FAULT_CLASS: 3;/'
link_nak_EDIT = -e 's/^  FAULTS: 1;/  FAULTS: 2;/' -e 's/^  CHECK_NAK_CREDIT: 1;/  CHECK_NAK_CREDIT: 0;/'

# expected to fail with its message: the release credit rule leaves a NAK repeat without a credit
EXPECTED_FAILS = link_nak_credit
link_nak_credit_EDIT = -e 's/^  FAULTS: 1;/  FAULTS: 2;/'
link_nak_credit_MESSAGE = NAK repeat due without a credit

# each mutant breaks one rule and must be caught
link_mutant_EDIT = -e 's/credits := DEPTH - 1;/credits := DEPTH;/'
link_stall_mutant_EDIT = -e 's/stalled_naks := link\[p\].stalled_naks + 1;/stalled_naks := 0;/'
link_refresh_mutant_EDIT = -e 's/ & !link\[p\].nak_pending;$$/;/'
pipeline_mutant_EDIT = -e 's/buffer_after + in_flight < BUFFER/buffer_after < BUFFER/'
head_check_mutant_EDIT = -e 's/ | syndrome_valid & syndrome_entry = issue)/)/'

RUNS = $(LINK_RUNS) pipeline
MUTANTS = link_mutant link_stall_mutant link_refresh_mutant pipeline_mutant head_check_mutant

.PHONY: all mutants clean
.SECONDARY:
all: $(addprefix $(BUILD)/,$(addsuffix .log,$(RUNS) $(EXPECTED_FAILS)))
	@for r in $(RUNS); do printf '%-16s %s\n' $$r "$$(grep -E 'states, .* rules fired' $(BUILD)/$$r.log | tr -s ' \t' ' ')"; done
	@for r in $(EXPECTED_FAILS); do printf '%-16s fails as expected (%s):%s\n' $$r \
	  "$$(grep -m1 -o 'Assertion failed: .*' $(BUILD)/$$r.log | sed 's/.*: //')" \
	  "$$(grep -E 'states, .* rules fired' $(BUILD)/$$r.log | tr -s ' \t' ' ')"; done

$(BUILD)/pipeline.m: pipeline.m
	@mkdir -p $(BUILD)
	cp $< $@

# an edit that no longer matches must not pass as a run of the default model
$(BUILD)/link_%.m: link.m Makefile
	@mkdir -p $(BUILD)
	sed $(link_$*_EDIT) $< > $@
	[ "$*" = crc ] || ! cmp -s $< $@

$(BUILD)/pipeline_mutant.m $(BUILD)/head_check_mutant.m: $(BUILD)/%.m: pipeline.m Makefile
	@mkdir -p $(BUILD)
	sed $($*_EDIT) $< > $@
	! cmp -s $< $@

$(BUILD)/link_mutant.m: $(BUILD)/link_collide.m Makefile
	sed $(link_mutant_EDIT) $< > $@
	! cmp -s $< $@

$(BUILD)/link_stall_mutant.m: $(BUILD)/link_lost.m Makefile
	sed $(link_stall_mutant_EDIT) $< > $@
	! cmp -s $< $@

$(BUILD)/link_refresh_mutant.m: $(BUILD)/link_nak.m Makefile
	sed $(link_refresh_mutant_EDIT) $< > $@
	! cmp -s $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	rumur $(RUMUR_FLAGS) --threads $(THREADS) --output $@ $<

# one thread gives each mutant and expected failure the same shortest trace on every run
$(BUILD)/%_mutant.c: $(BUILD)/%_mutant.m
	rumur $(RUMUR_FLAGS) --threads 1 --output $@ $<

$(addprefix $(BUILD)/,$(addsuffix .c,$(EXPECTED_FAILS))): $(BUILD)/%.c: $(BUILD)/%.m
	rumur $(RUMUR_FLAGS) --threads 1 --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc $(CFLAGS) -o $@ $< -lpthread

# a run passes only on a clean status, so a crash or time-out fails
$(BUILD)/%.log: $(BUILD)/%
	timeout $(TIME_LIMIT) $< > $@.part 2>&1; echo "exit $$?" >> $@.part
	@grep -q "^exit 0$$" $@.part && grep -q "No error found" $@.part && mv $@.part $@ \
	  || { grep -A3 "error trace for" $@.part; tail -12 $@.part; echo "FAIL $*"; exit 1; }

# a pass, a time-out or another error fails these
$(addprefix $(BUILD)/,$(addsuffix .log,$(EXPECTED_FAILS))): $(BUILD)/%.log: $(BUILD)/%
	timeout $(TIME_LIMIT) $< > $@.part 2>&1; echo "exit $$?" >> $@.part
	@grep -q "^exit 1$$" $@.part && grep -q "Assertion failed: .*: $($*_MESSAGE)$$" $@.part && mv $@.part $@ \
	  || { tail -12 $@.part; echo "FAIL $* did not fail with \"$($*_MESSAGE)\""; exit 1; }

mutants: $(addprefix $(BUILD)/,$(MUTANTS))
	@for m in $(MUTANTS); do \
	  timeout $(TIME_LIMIT) $(BUILD)/$$m > $(BUILD)/$$m.log 2>&1; rc=$$?; \
	  grep -A2 "error trace for" $(BUILD)/$$m.log | tail -1; \
	  if [ $$rc -eq 1 ] && grep -q "error(s) found" $(BUILD)/$$m.log; then echo "caught $$m"; \
	  else echo "FAIL $$m not caught (exit $$rc)"; exit 1; fi; \
	done

clean:
	rm -rf $(BUILD)
