# verifiers are generated and built outside the checkout
BUILD ?= ../build/models
THREADS ?= 4
TIME_LIMIT ?= 300
CFLAGS = -std=c11 -O2 -mcx16
RUMUR_FLAGS = --value-type int32_t --deadlock-detection stuck --colour off

# Link runs at a far depth of 3: two colliding requests without faults, then
# one request id under each class of fault, and a NAK or a replay start
# corrupted after a first error. The liveness check of link_start does not end
# within the time limit, so link_start checks safety only.
LINK_RUNS = link_collide link_crc link_lost link_reset link_session link_nak link_start
link_collide_EDIT = -e 's/^  IDS: 1;/  IDS: 2;/' -e 's/^  FAULTS: 1;/  FAULTS: 0;/'
link_crc_EDIT = -e 's/^  FAULT_CLASS: 0;/  FAULT_CLASS: 0;/'
link_lost_EDIT = -e 's/^  FAULT_CLASS: 0;/  FAULT_CLASS: 1;/'
link_reset_EDIT = -e 's/^  FAULT_CLASS: 0;/  FAULT_CLASS: 2;/'
link_session_EDIT = -e 's/^  FAULT_CLASS: 0;/  FAULT_CLASS: 3;/'
link_nak_EDIT = -e 's/^  FAULTS: 1;/  FAULTS: 2;/' -e 's/^  CHECK_NAK_CREDIT: 1;/  CHECK_NAK_CREDIT: 0;/' \
  -e 's/^\(      & (faults_left = FAULTS | wire\[p\]\.entry\[i\]\.kind = NAK\) | wire\[p\]\.entry\[i\]\.kind = REPLAY_START)$$/\1)/'
link_start_EDIT = -e 's/^  FAULTS: 1;/  FAULTS: 2;/' -e 's/^  CHECK_NAK_CREDIT: 1;/  CHECK_NAK_CREDIT: 0;/' \
  -e 's/^\(      & (faults_left = FAULTS | \)wire\[p\]\.entry\[i\]\.kind = NAK | \(wire\[p\]\.entry\[i\]\.kind = REPLAY_START)\)$$/\1\2/' \
  -e '/^liveness/,/;$$/d'

# Runs at a far depth of 4, where a port still holds a credit for a request
# after its replay start and the end in UP stays above the credit timeout.
# start_4 and reset_4 carry one request, and reset_4 checks safety only, with
# a transmit link reset of the requester alone. The training runs carry
# control flits only, under one fault of each class.
DEPTH_4_RUNS = start_4 reset_4 training_crc training_lost training_reset training_session
start_4_EDITS = depth_4 no_faults
reset_4_EDITS = depth_4 reset_class requester_transmit_reset no_receive_reset no_liveness
training_crc_EDITS = depth_4 no_requests
training_lost_EDITS = depth_4 no_requests lost_class
training_reset_EDITS = depth_4 no_requests reset_class
training_session_EDITS = depth_4 no_requests session_class

# Expected to fail with its message, a failed assertion, invariant or liveness
# property: the release credit rule leaves a NAK repeat without a credit, the
# release 2.0 training rules let a late new-session flit clear one end alone
# (late_session, start_4 with the release session rules) and leave an end in
# TRAIN for good after its far end's only seen flit failed (lost_seen,
# training_crc with the release answer and pop count rules), and those of
# release 2.1 never return the credits of flits that the far end discards in
# TRAIN (discarded_credits, training_crc with training flits that carry no
# count and P set only by those with the up bit clear). An answer taken in UP
# that leaves P loses them too, where a reset in training lets the far end come
# up as it writes its seen flit (answer_in_up, training_reset).
EXPECTED_FAILS = link_nak_credit $(RELEASE_TRAINING_FAILS) answer_in_up
link_nak_credit_EDIT = -e 's/^  FAULTS: 1;/  FAULTS: 2;/'
link_nak_credit_MESSAGE = NAK repeat due without a credit
RELEASE_TRAINING_FAILS = late_session lost_seen discarded_credits
late_session_EDITS = $(start_4_EDITS) release_ends_up release_session_bit no_session_check
late_session_MESSAGE = acknowledgement past the last flit sent
lost_seen_EDITS = $(training_crc_EDITS) release_answer release_pops release_count
lost_seen_MESSAGE = every request answered on a trained link
discarded_credits_EDITS = $(training_crc_EDITS) release_pop_set release_count
discarded_credits_MESSAGE = credits and unreported pops fill the far FIFO less one at idle
answer_in_up_EDITS = $(training_reset_EDITS) answer_keeps_pops
answer_in_up_MESSAGE = $(discarded_credits_MESSAGE)

depth_4_EDIT = s/^  DEPTH: 3;/  DEPTH: 4;/
no_faults_EDIT = s/^  FAULTS: 1;/  FAULTS: 0;/
lost_class_EDIT = s/^  FAULT_CLASS: 0;/  FAULT_CLASS: 1;/
reset_class_EDIT = s/^  FAULT_CLASS: 0;/  FAULT_CLASS: 2;/
session_class_EDIT = s/^  FAULT_CLASS: 0;/  FAULT_CLASS: 3;/
no_requests_EDIT = /^  rule "send request"$$/,/==>/s/^    link\[0\]\.state = UP & .*/    false/
requester_transmit_reset_EDIT = /^    rule "transmit link reset"$$/,/==>/s/^      FAULT_CLASS = 2 & .*/& \& p = 0/
no_receive_reset_EDIT = /^    rule "receive lane reset"$$/,/==>/s/^      FAULT_CLASS = 2 & .*/      false/
no_liveness_EDIT = /^liveness/,/;$$/d
no_session_check_EDIT = s/^  CHECK_SESSION_CLEARS: 1;/  CHECK_SESSION_CLEARS: 0;/
release_ends_up_EDIT = /^function ends_up/,/^end;/{/^    | f\.new_session/d;s/^  return f\.round != link\[p\]\.far_round$$/& | f.new_session;/;}
release_session_bit_EDIT = /^      link\[p\]\.new_session := true;$$/d
release_answer_EDIT = /^function answer_due/,/^end;/s/^  return !f\.up;$$/  return f.seen \& f.echo != link[p].round;/
release_pops_EDIT = /^procedure good_training/,/^end;/s/^  if link\[p\]\.state = TRAIN | !f\.up then$$/  if true then/
release_pop_set_EDIT = /^procedure good_training/,/^end;/{s/^  if link\[p\]\.state = TRAIN | !f\.up then$$/  if !f.up then/;s/^  elsif link\[p\]\.pops != f\.credit_full then$$/  elsif false then/;}
answer_keeps_pops_EDIT = /^procedure good_training/,/^end;/s/^  elsif link\[p\]\.pops != f\.credit_full then$$/  elsif false then/
release_count_EDIT = s/^    f\.credit_full := link\[p\]\.spent;$$/    f.credit_full := 0;/

# Each mutant breaks one rule and must be caught. Those of the training rules
# are built from their run by one edit.
link_mutant_EDIT = -e 's/credits := DEPTH - 1;/credits := DEPTH;/'
link_stall_mutant_EDIT = -e 's/stalled_naks := link\[p\].stalled_naks + 1;/stalled_naks := 0;/'
link_refresh_mutant_EDIT = -e 's/ & !link\[p\].nak_pending;$$/;/'
pipeline_mutant_EDIT = -e 's/buffer_after + in_flight < BUFFER/buffer_after < BUFFER/'
head_check_mutant_EDIT = -e 's/ | syndrome_valid & syndrome_entry = issue)/)/'
TRAINING_MUTANTS = session_filter_mutant session_bit_mutant up_bit_mutant answer_mutant pop_clear_mutant \
  count_mutant pop_set_mutant
session_filter_mutant_BASE = start_4
session_filter_mutant_EDIT = /^function ends_up/,/^end;/s/^    | f\.new_session & .*/    | f.new_session;/
session_bit_mutant_BASE = reset_4
session_bit_mutant_EDIT = $(release_session_bit_EDIT)
up_bit_mutant_BASE = link_collide
up_bit_mutant_EDIT = /^function answer_due/,/^end;/s/^  return !f\.up;$$/  return true;/
answer_mutant_BASE = training_crc
answer_mutant_EDIT = /^function answer_due/,/^end;/s/^  return !f\.up;$$/  return false;/
pop_clear_mutant_BASE = link_crc
pop_clear_mutant_EDIT = $(release_pops_EDIT)
count_mutant_BASE = link_crc
count_mutant_EDIT = $(release_count_EDIT)
pop_set_mutant_BASE = link_crc
pop_set_mutant_EDIT = /^procedure good_training/,/^end;/{s/^  if link\[p\]\.state = TRAIN | !f\.up then$$/  if !f.up then/;s/^  elsif link\[p\]\.pops/  elsif link[p].state = UP \& link[p].pops/;}

# Other credit rules, each a copy of link_nak_credit. The far depth grows with
# the credits held back, so that both ends can still send after link up.
CREDIT_RULES_FAILING = credit_pending_start credit_pending_nak credit_held_1
CREDIT_RULES_DEADLOCKED = credit_held_1_refresh
CREDIT_RULES_SAFE = credit_held_2
CREDIT_RULES = $(CREDIT_RULES_FAILING) $(CREDIT_RULES_DEADLOCKED) $(CREDIT_RULES_SAFE)
CREDIT_RULES_MESSAGE = NAK repeat due without a credit
# the liveness proof of two credits held back ends only after about 500 s on one thread
CREDIT_SAFE_TIME_LIMIT ?= 1200

credit_pending_start_EDITS = start_keeps_last
credit_pending_nak_EDITS = start_keeps_last nak_takes_last
credit_held_1_EDITS = depth_4 held_back_1
credit_held_1_refresh_EDITS = depth_4 held_back_1 refresh_spare
credit_held_2_EDITS = depth_5 held_back_2 pop_mod_8

start_keeps_last_EDIT = /^function start_credit/,/^end;/s/ & link\[p\]\.pops != link\[p\]\.sent_pop;$$/ \& link[p].pops != link[p].sent_pop \& !link[p].nak_pending;/
nak_takes_last_EDIT = /^function nak_credit/,/^end;/s/return control_credit(p);/return link[p].credits >= 1;/
refresh_spare_EDIT = /^function refresh_credit/,/^end;/{/HELD_BACK + 2$$/{N;s/\n    | .*;$$/;/}}
depth_5_EDIT = s/^  DEPTH: 3;/  DEPTH: 5;/
held_back_1_EDIT = s/^  HELD_BACK: 0;/  HELD_BACK: 1;/
held_back_2_EDIT = s/^  HELD_BACK: 0;/  HELD_BACK: 2;/
pop_mod_8_EDIT = s/^  POP_MOD: 4;/  POP_MOD: 8;/

# Release 1.2 retrain, added to each link run. The credit timer reads C and the
# NAK state and the link leaves UP two cycles later, so flits can still arrive
# and leave in between. The model therefore arms the retrain on the NAK state
# and C alone, with any flit in flight, and takes it at any later step in UP.
RULE_1_2_RUNS = $(addsuffix _1_2,$(LINK_RUNS))
RULE_1_2_FAILS = link_nak_credit_1_2
link_nak_credit_1_2_MESSAGE = $(link_nak_credit_MESSAGE)
RULE_1_2_EDITS = retrain_field retrain_clear retrain_rules
# Only a failed flit sets the NAK state, so the covers go in the runs with a
# corrupted flit or a lost lane word. In the others the new rules never fire.
RULE_1_2_COVERS = retrain_cover_wait retrain_cover_retrain
RULE_1_2_COVERED = link_crc link_lost link_nak link_start

define newline


endef

define retrain_rules
  -- release 1.2 retrain after a NAK credit wait
  rule "NAK credit wait ends"
    link[p].state = UP & link[p].nak_pending & link[p].credits < 2 & !link[p].retrain_due
  ==>
  begin
    link[p].retrain_due := true;
  end;

  rule "retrain after the NAK credit wait"
    link[p].state = UP & link[p].retrain_due
  ==>
  begin
    enter_train(p);
  end;
endef

retrain_field_EDIT = s/^    nak_pending: boolean;$$/&\n    retrain_due: boolean;/
retrain_clear_EDIT = s/^  link\[p\]\.nak_pending := false;$$/&\n  link[p].retrain_due := false;/
retrain_rules_EDIT = s/^  -- a lost credit report is recovered by training$$/$(subst &,\&,$(subst $(newline),\n,$(retrain_rules)))\n\n&/
retrain_cover_wait_EDIT = s/^    link\[p\]\.retrain_due := true;$$/    cover "NAK credit wait ends" true;\n&/
retrain_cover_retrain_EDIT = /^  rule "retrain after the NAK credit wait"$$/,/^  end;$$/s/^    enter_train(p);$$/    cover "retrain after the NAK credit wait" true;\n&/

# the new retrain leaves UP without advancing the training round
RULE_1_2_MUTANTS = retrain_round_mutant
retrain_round_mutant_EDIT = /^  rule "retrain after the NAK credit wait"$$/,/^  end;$$/s/^    enter_train(p);$$/&\n    link[p].round := (link[p].round + ROUNDS - 1) % ROUNDS;/
retrain_round_mutant_MESSAGE = credits above the far FIFO depth less one

RUNS = $(LINK_RUNS) $(DEPTH_4_RUNS) pipeline
MUTANTS = link_mutant link_stall_mutant link_refresh_mutant pipeline_mutant head_check_mutant $(TRAINING_MUTANTS)

.PHONY: all mutants credit-rules rule-1-2 rule-1-2-mutants clean
.SECONDARY:
all: $(addprefix $(BUILD)/,$(addsuffix .log,$(RUNS) $(EXPECTED_FAILS)))
	@for r in $(RUNS); do printf '%-18s %s\n' $$r "$$(grep -E 'states, .* rules fired' $(BUILD)/$$r.log | tr -s ' \t' ' ')"; done
	@for r in $(EXPECTED_FAILS); do printf '%-18s fails as expected (%s):%s\n' $$r \
	  "$$(grep -m1 -o -E 'Assertion failed: .*|invariant ".*" failed|liveness property ".*" violated' $(BUILD)/$$r.log | sed 's/^Assertion failed: .*: //')" \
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

$(BUILD)/link_refresh_mutant.m: $(BUILD)/link_start.m Makefile
	sed $(link_refresh_mutant_EDIT) $< > $@
	! cmp -s $< $@

# each edit is applied and compared on its own, so one that matches nothing fails
$(addprefix $(BUILD)/,$(addsuffix .m,$(DEPTH_4_RUNS) $(RELEASE_TRAINING_FAILS) answer_in_up)): $(BUILD)/%.m: link.m Makefile
	@mkdir -p $(BUILD)
	cp $< $@.part
	$(foreach edit,$($*_EDITS),sed '$($(edit)_EDIT)' $@.part > $@.edit && ! cmp -s $@.part $@.edit && mv $@.edit $@.part \
	  || { echo "FAIL $* edit $(edit) does not apply"; exit 1; };)
	mv $@.part $@

define training_mutant
$(BUILD)/$(1).m: $(BUILD)/$($(1)_BASE).m Makefile
	sed '$$($(1)_EDIT)' $$< > $$@
	! cmp -s $$< $$@
endef
$(foreach mutant,$(TRAINING_MUTANTS),$(eval $(call training_mutant,$(mutant))))

# each edit is applied and compared on its own, so one that matches nothing fails
$(addprefix $(BUILD)/,$(addsuffix .m,$(CREDIT_RULES))): $(BUILD)/%.m: $(BUILD)/link_nak_credit.m Makefile
	cp $< $@.part
	$(foreach edit,$($*_EDITS),sed '$($(edit)_EDIT)' $@.part > $@.edit && ! cmp -s $@.part $@.edit && mv $@.edit $@.part \
	  || { echo "FAIL $* edit $(edit) does not apply"; exit 1; };)
	mv $@.part $@

# each edit is applied and compared on its own, so one that matches nothing fails
$(addprefix $(BUILD)/,$(addsuffix .m,$(RULE_1_2_RUNS) $(RULE_1_2_FAILS))): $(BUILD)/%_1_2.m: $(BUILD)/%.m Makefile
	cp $< $@.part
	$(foreach edit,$(RULE_1_2_EDITS) $(if $(filter $(RULE_1_2_COVERED),$*),$(RULE_1_2_COVERS)),\
	  sed '$($(edit)_EDIT)' $@.part > $@.edit && ! cmp -s $@.part $@.edit && mv $@.edit $@.part \
	  || { echo "FAIL $* edit $(edit) does not apply"; exit 1; };)
	mv $@.part $@

$(BUILD)/retrain_round_mutant.m: $(BUILD)/link_crc_1_2.m Makefile
	sed '$(retrain_round_mutant_EDIT)' $< > $@
	! cmp -s $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	rumur $(RUMUR_FLAGS) --threads $(THREADS) --output $@ $<

# one thread gives each mutant and expected failure the same shortest trace on every run
$(BUILD)/%_mutant.c: $(BUILD)/%_mutant.m
	rumur $(RUMUR_FLAGS) --threads 1 --output $@ $<

$(addprefix $(BUILD)/,$(addsuffix .c,$(EXPECTED_FAILS) $(CREDIT_RULES) $(RULE_1_2_FAILS))): $(BUILD)/%.c: $(BUILD)/%.m
	rumur $(RUMUR_FLAGS) --threads 1 --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc $(CFLAGS) -o $@ $< -lpthread

# a run passes only on a clean status, so a crash or time-out fails
$(BUILD)/%.log: $(BUILD)/%
	timeout $(TIME_LIMIT) $< > $@.part 2>&1; echo "exit $$?" >> $@.part
	@grep -q "^exit 0$$" $@.part && grep -q "No error found" $@.part && mv $@.part $@ \
	  || { grep -A3 "error trace for" $@.part; tail -12 $@.part; echo "FAIL $*"; exit 1; }

# a pass, a time-out or another error fails these
$(addprefix $(BUILD)/,$(addsuffix .log,$(EXPECTED_FAILS) $(RULE_1_2_FAILS))): $(BUILD)/%.log: $(BUILD)/%
	timeout $(TIME_LIMIT) $< > $@.part 2>&1; echo "exit $$?" >> $@.part
	@grep -q "^exit 1$$" $@.part && grep -q -e "Assertion failed: .*: $($*_MESSAGE)$$" -e "invariant \"$($*_MESSAGE)\" failed" \
	  -e "liveness property \"$($*_MESSAGE)\" violated" $@.part && mv $@.part $@ \
	  || { tail -12 $@.part; echo "FAIL $* did not fail with \"$($*_MESSAGE)\""; exit 1; }

mutants: $(addprefix $(BUILD)/,$(MUTANTS))
	@for m in $(MUTANTS); do \
	  timeout $(TIME_LIMIT) $(BUILD)/$$m > $(BUILD)/$$m.log 2>&1; rc=$$?; \
	  if [ $$rc -eq 1 ] && grep -q "error(s) found" $(BUILD)/$$m.log; then \
	    printf 'caught %-22s %s:%s\n' $$m \
	      "$$(grep -A2 'error trace for' $(BUILD)/$$m.log | tail -1 | sed -e 's/^[[:space:]]*//' -e 's/^Assertion failed: .*: //'; grep -m1 -o 'liveness property ".*" violated' $(BUILD)/$$m.log)" \
	      "$$(grep -E 'states, .* rules fired' $(BUILD)/$$m.log | tr -s ' \t' ' ')"; \
	  else echo "FAIL $$m not caught (exit $$rc)"; exit 1; fi; \
	done

# Each rule must end as expected: a NAK repeat without a credit, a deadlock,
# or no safety error. The liveness outcome of the last is printed as it ends,
# and a proof cut off at the limit is reported as unfinished, never as a pass.
credit-rules: $(addprefix $(BUILD)/,$(CREDIT_RULES))
	@status=0; \
	for r in $(CREDIT_RULES_FAILING); do \
	  timeout $(TIME_LIMIT) $(BUILD)/$$r > $(BUILD)/$$r.log 2>&1; rc=$$?; \
	  summary="$$(grep -E 'states, .* rules fired' $(BUILD)/$$r.log | tr -s ' \t' ' ')"; \
	  if [ $$rc -eq 1 ] && grep -q "Assertion failed: .*: $(CREDIT_RULES_MESSAGE)$$" $(BUILD)/$$r.log; then \
	    printf '%-22s fails as expected (%s):%s\n' $$r "$(CREDIT_RULES_MESSAGE)" "$$summary"; \
	  else grep -A2 'error trace for' $(BUILD)/$$r.log | tail -1; tail -3 $(BUILD)/$$r.log; echo "FAIL $$r did not fail with \"$(CREDIT_RULES_MESSAGE)\" (exit $$rc)"; status=1; fi; \
	done; \
	for r in $(CREDIT_RULES_DEADLOCKED); do \
	  timeout $(TIME_LIMIT) $(BUILD)/$$r > $(BUILD)/$$r.log 2>&1; rc=$$?; \
	  summary="$$(grep -E 'states, .* rules fired' $(BUILD)/$$r.log | tr -s ' \t' ' ')"; \
	  if [ $$rc -eq 1 ] && grep -A2 'error trace for' $(BUILD)/$$r.log | grep -qx '[[:space:]]*deadlock'; then \
	    printf '%-22s deadlocks as expected:%s\n' $$r "$$summary"; \
	  else grep -A2 'error trace for' $(BUILD)/$$r.log | tail -1; tail -3 $(BUILD)/$$r.log; echo "FAIL $$r did not deadlock (exit $$rc)"; status=1; fi; \
	done; \
	for r in $(CREDIT_RULES_SAFE); do \
	  timeout $(CREDIT_SAFE_TIME_LIMIT) $(BUILD)/$$r > $(BUILD)/$$r.log 2>&1; rc=$$?; \
	  summary="$$(grep -E 'states, .* rules fired' $(BUILD)/$$r.log | tr -s ' \t' ' ')"; \
	  explored="$$(grep -E 'states explored in [0-9]+s' $(BUILD)/$$r.log | tail -1 | sed -E 's/.* ([0-9]+) states explored in ([0-9]+)s.*/\1 states (\2 s)/')"; \
	  violated="$$(grep -m1 -o 'liveness property ".*" violated' $(BUILD)/$$r.log)"; \
	  if ! grep -q '^trying to prove remaining liveness constraints' $(BUILD)/$$r.log; then \
	    grep -A2 'error trace for' $(BUILD)/$$r.log | tail -1; tail -3 $(BUILD)/$$r.log; \
	    echo "FAIL $$r has a safety error or did not finish its safety checks (exit $$rc)"; status=1; \
	  elif [ $$rc -eq 0 ] && grep -q 'No error found' $(BUILD)/$$r.log; then \
	    printf '%-22s no error, liveness included:%s\n' $$r "$$summary"; \
	  elif [ $$rc -eq 1 ] && [ -n "$$violated" ]; then \
	    printf '%-22s no safety error, %s:%s\n' $$r "$$violated" "$$summary"; \
	  else \
	    printf '%-22s no safety error in about %s, liveness UNFINISHED (exit %s at the %s s limit)\n' \
	      $$r "$$explored" $$rc $(CREDIT_SAFE_TIME_LIMIT); \
	  fi; \
	done; \
	exit $$status

rule-1-2: $(addprefix $(BUILD)/,$(addsuffix .log,$(RULE_1_2_RUNS) $(RULE_1_2_FAILS)))
	@for r in $(RULE_1_2_RUNS); do printf '%-20s %s\n' $$r "$$(grep -E 'states, .* rules fired' $(BUILD)/$$r.log | tr -s ' \t' ' ')"; \
	  grep -E '^[[:space:]]*cover ' $(BUILD)/$$r.log | sed 's/^[[:space:]]*/                     /'; done
	@for r in $(RULE_1_2_FAILS); do printf '%-20s fails as expected (%s):%s\n' $$r \
	  "$$(grep -m1 -o 'Assertion failed: .*' $(BUILD)/$$r.log | sed 's/.*: //')" \
	  "$$(grep -E 'states, .* rules fired' $(BUILD)/$$r.log | tr -s ' \t' ' ')"; done

# a cover left unhit also fails a run, so each mutant must stop on its own check
rule-1-2-mutants: $(addprefix $(BUILD)/,$(RULE_1_2_MUTANTS))
	@$(foreach m,$(RULE_1_2_MUTANTS),\
	  timeout $(TIME_LIMIT) $(BUILD)/$(m) > $(BUILD)/$(m).log 2>&1; rc=$$?; \
	  if [ $$rc -eq 1 ] && grep -q "Assertion failed: .*: $($(m)_MESSAGE)$$" $(BUILD)/$(m).log; then \
	    echo "caught $(m) ($($(m)_MESSAGE)):$$(grep -E 'states, .* rules fired' $(BUILD)/$(m).log | tr -s ' \t' ' ')"; \
	  else grep -A2 "error trace for" $(BUILD)/$(m).log | tail -1; echo "FAIL $(m) not caught by \"$($(m)_MESSAGE)\" (exit $$rc)"; exit 1; fi;)

clean:
	rm -rf $(BUILD)
