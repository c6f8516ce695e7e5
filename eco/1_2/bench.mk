NAK_WAIT_COPY := build/mfp_1_2
NAK_WAIT_DIR := $(NAK_WAIT_COPY)/bench
NAK_WAIT_RTL ?= $(NAK_WAIT_COPY)/rtl
NAK_WAIT_TB ?= $(NAK_WAIT_COPY)/tb
RELEASE_RTL ?= rtl
NAK_WAIT_SEEDS ?= 1 2 3 4
NAK_WAIT_CASES = $(LATE_SYNC_CASES)
NAK_WAIT_COUNT := tests/cases/nak_wait_count.patch

# the first failure of the wait case on the release 1.1 RTL
NAK_WAIT_MISS := did not retrain within 272 core cycles of its NAK at its last credit

.PHONY: nak-wait-case nak-wait-firings nak-wait-checks nak-wait-mutants nak-credit-case-1-2

nak-wait-case nak-wait-firings nak-wait-mutants nak-credit-case-1-2: SIMULATION_THREADS ?= 2
nak-wait-case nak-wait-firings nak-wait-mutants nak-credit-case-1-2: LATE_SYNC_JOBS := 3

# file list of the bench: $(1) RTL folder, $(2) bench folder, $(3) list to write
define nak_wait_files
mkdir -p $(dir $(3))
{ sed -e 's#^rtl/#$(1)/#' -e 's#^tb/#$(2)/#' tb/bench.f; \
  echo $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v | tr ' ' '\n'; } > $(3)
test "$$(grep -c '^$(1)/' $(3))" -eq 26
test "$$(grep -c '^$(2)/' $(3))" -eq 8
endef

# a copy of the bench folder $(2) as $(1)/tb, with the patch $(3) at strip level $(4)
define nak_wait_bench
rm -rf $(1)
mkdir -p $(1)
cp -r $(2) $(1)/tb
patch -s -p$(4) -d $(1) < $(3)
endef

# lines of a log that the bench prints, without the simulator's own
nak_wait_lines = grep -E '^(\[|BENCH|FIGURE|FIRINGS|LATE SYNC|late-sync)' $(1)

define nak_wait_newline


endef

# The wait case alone, on the 1.2 copy, where it must pass, and on the
# release 1.1 RTL with the same bench, where it must fail on the bound.
nak-wait-case: $(NAK_WAIT_COPY)/sources
	rm -rf $(NAK_WAIT_DIR)/case
	$(call nak_wait_files,$(NAK_WAIT_RTL),$(NAK_WAIT_TB),$(NAK_WAIT_DIR)/case/rtl_1_2/files.f)
	$(call nak_wait_files,$(RELEASE_RTL),$(NAK_WAIT_TB),$(NAK_WAIT_DIR)/case/rtl_1_1/files.f)
	$(call late_sync_runs,$(NAK_WAIT_DIR)/case/rtl_1_2,$(NAK_WAIT_SEEDS),nak_wait)
	$(call late_sync_runs,$(NAK_WAIT_DIR)/case/rtl_1_1,$(NAK_WAIT_SEEDS),nak_wait)
	@status=0; for seed in $(NAK_WAIT_SEEDS); do \
	  for release in 1_2 1_1; do \
	    log=$(NAK_WAIT_DIR)/case/rtl_$$release/nak_wait.$$seed.log; \
	    exit_code=$$(cat $(NAK_WAIT_DIR)/case/rtl_$$release/nak_wait.$$seed.status); \
	    first=$$(grep -m1 -E '^BENCH (FAIL at|PASS)' $$log); \
	    wait=$$(sed -n 's/^\[[0-9.]* ns\] NAK at the last credit.*: the port \(retrained .*\)/\1/p' $$log); \
	    echo "nak_wait seed $$seed, $$(echo $$release | tr _ .) RTL: $${first:-no verdict} (exit $$exit_code)$${wait:+; $$wait}"; \
	    if [ $$release = 1_2 ] && { [ "$$exit_code" != 0 ] || [ "$$first" != "BENCH PASS" ]; }; then status=1; fi; \
	    if [ $$release = 1_1 ] && { [ "$$exit_code" = 0 ] || ! echo "$$first" | grep -qF '$(NAK_WAIT_MISS)'; }; then status=1; fi; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "nak-wait-case: the case did not pass on the 1.2 RTL and fail on the bound on the 1.1 RTL at every seed"; fi; \
	exit $$status

# Every bench run on both RTLs, with the released bench and with the 1.2
# bench, each with the credit timeout count. On one bench the two RTLs must
# print the same lines, and the wait rule must not fire, except in crc_errors
# of the 1.2 bench: there it fires once with the NAK repeat due and the 1.1
# RTL fails on the bound. The two benches must agree on every other run.
NAK_WAIT_FIRINGS := $(NAK_WAIT_DIR)/firings
NAK_WAIT_CONFIGS := rtl_1_1.bench_1_1 rtl_1_2.bench_1_1 rtl_1_1.bench_1_2 rtl_1_2.bench_1_2

nak-wait-firings: $(NAK_WAIT_COPY)/sources
	rm -rf $(NAK_WAIT_FIRINGS)
	$(call nak_wait_bench,$(NAK_WAIT_FIRINGS)/bench_1_1,tb,$(NAK_WAIT_COUNT),0)
	$(call nak_wait_bench,$(NAK_WAIT_FIRINGS)/bench_1_2,$(NAK_WAIT_TB),$(NAK_WAIT_COUNT),0)
	$(call nak_wait_files,$(RELEASE_RTL),$(NAK_WAIT_FIRINGS)/bench_1_1/tb,$(NAK_WAIT_FIRINGS)/rtl_1_1.bench_1_1/files.f)
	$(call nak_wait_files,$(NAK_WAIT_RTL),$(NAK_WAIT_FIRINGS)/bench_1_1/tb,$(NAK_WAIT_FIRINGS)/rtl_1_2.bench_1_1/files.f)
	$(call nak_wait_files,$(RELEASE_RTL),$(NAK_WAIT_FIRINGS)/bench_1_2/tb,$(NAK_WAIT_FIRINGS)/rtl_1_1.bench_1_2/files.f)
	$(call nak_wait_files,$(NAK_WAIT_RTL),$(NAK_WAIT_FIRINGS)/bench_1_2/tb,$(NAK_WAIT_FIRINGS)/rtl_1_2.bench_1_2/files.f)
	$(foreach config,$(NAK_WAIT_CONFIGS),$(call late_sync_runs,$(NAK_WAIT_FIRINGS)/$(config),$(NAK_WAIT_SEEDS),$(NAK_WAIT_CASES))$(nak_wait_newline))
	@status=0; cd $(NAK_WAIT_FIRINGS); \
	printf '%-16s %-4s %-5s %-8s %-8s %-9s %-9s %-9s %-6s %s\n' case seed bench "1.1 RTL" "1.2 RTL" "rule 1.1" "rule 1.2" timeouts reads "same lines" | tee table.txt; \
	for bench in 1_1 1_2; do for case in $(NAK_WAIT_CASES); do for seed in $(NAK_WAIT_SEEDS); do \
	  old=rtl_1_1.bench_$$bench/$$case.$$seed; new=rtl_1_2.bench_$$bench/$$case.$$seed; \
	  for run in $$old $$new; do \
	    if ! grep -q '^FIRINGS ' $$run.log; then echo "$$run: no FIRINGS line, the run did not finish"; status=1; fi; \
	  done; \
	  verdict_old=$$(grep -q '^BENCH PASS' $$old.log && [ "$$(cat $$old.status)" = 0 ] && echo pass || echo FAIL); \
	  verdict_new=$$(grep -q '^BENCH PASS' $$new.log && [ "$$(cat $$new.status)" = 0 ] && echo pass || echo FAIL); \
	  rule_old=$$(sed -n 's/^FIRINGS wait_rule=\([0-9]*\) wait_rule_due=\([0-9]*\).*/\1 (\2)/p' $$old.log); \
	  rule_new=$$(sed -n 's/^FIRINGS wait_rule=\([0-9]*\) wait_rule_due=\([0-9]*\).*/\1 (\2)/p' $$new.log); \
	  timeouts=$$(sed -n 's/^FIRINGS .* timeout=\([0-9]*\).*/\1/p' $$old.log)/$$(sed -n 's/^FIRINGS .* timeout=\([0-9]*\).*/\1/p' $$new.log); \
	  reads=$$(sed -n 's/^FIGURE \(even_odd_\)\{0,1\}reads_per_kcycle //p' $$new.log | head -1); \
	  $(call nak_wait_lines,$$old.log) > $$old.lines; $(call nak_wait_lines,$$new.log) > $$new.lines; \
	  same=$$(cmp -s $$old.lines $$new.lines && echo yes || echo no); \
	  printf '%-16s %-4s %-5s %-8s %-8s %-9s %-9s %-9s %-6s %s\n' $$case $$seed $$(echo $$bench | tr _ .) $$verdict_old $$verdict_new \
	    "$${rule_old:--}" "$${rule_new:--}" $$timeouts "$${reads:--}" $$same | tee -a table.txt; \
	  if [ "$${rule_old%% *}" != 0 ]; then echo "$$old: the count reports a wait rule firing on the 1.1 RTL"; status=1; fi; \
	  if [ $$bench = 1_2 ] && [ $$case = crc_errors ]; then \
	    if [ $$verdict_new != pass ] || [ "$$rule_new" != "1 (1)" ]; then \
	      echo "$$new: expected BENCH PASS with one firing of the wait rule with the NAK repeat due"; status=1; fi; \
	    if [ $$verdict_old != FAIL ] || ! grep -m1 '^BENCH FAIL at' $$old.log | grep -qF '$(NAK_WAIT_MISS)'; then \
	      echo "$$old: expected the first failure on the wait bound"; status=1; fi; \
	  else \
	    if [ $$same != yes ]; then echo "$$new: the lines differ from the 1.1 RTL's:"; diff $$old.lines $$new.lines | head -6; status=1; fi; \
	    if [ "$$rule_new" != "0 (0)" ]; then echo "$$new: the wait rule fired"; grep 'wait rule fired' $$new.log | head -3; status=1; fi; \
	    if [ $$bench = 1_2 ] && ! cmp -s $$new.lines rtl_1_2.bench_1_1/$$case.$$seed.lines; then \
	      echo "$$new: the 1.2 bench differs from the released bench outside crc_errors"; status=1; fi; \
	  fi; \
	done; done; done; \
	grep -H 'wait rule fired' rtl_1_2.bench_*/*.log; \
	if [ $$status -ne 0 ]; then echo "nak-wait-firings: the 1.2 RTL departs from release 1.1 outside the wait case"; fi; \
	exit $$status

# The reset run in four states and the late synchronizer checks of
# tb/checks.mk, once on each RTL with the released bench. Each must end with
# its expected exit code, and the printed results and every run's lines must
# be the same. late-sync-stress fails on the read rate (design review row 25).
NAK_WAIT_CHECK_TARGETS := reset-x late-sync late-sync-stress
nak_wait_exit.reset-x := 0
nak_wait_exit.late-sync := 0
nak_wait_exit.late-sync-stress := 2
NAK_WAIT_RTL_FILES = $(addprefix $(NAK_WAIT_RTL)/,$(notdir $(RTL_FILES)))
NAK_WAIT_LATE_JOBS ?= 3

# $(1) release, $(2) RTL folder, $(3) RTL files
define nak_wait_checks
mkdir -p $(NAK_WAIT_DIR)/checks_$(1)
@for target in $(NAK_WAIT_CHECK_TARGETS); do \
  start=$$(date +%s); \
  $(MAKE) -s --no-print-directory -f Makefile $$target CHECKS_DIR=$(NAK_WAIT_DIR)/checks_$(1) LATE_SYNC_RTL=$(2) \
    RTL_FILES="$(3)" SIMULATION_THREADS=2 LATE_SYNC_JOBS=$(NAK_WAIT_LATE_JOBS) \
    > $(NAK_WAIT_DIR)/checks_$(1)/$$target.out 2>&1; \
  echo $$? > $(NAK_WAIT_DIR)/checks_$(1)/$$target.status; \
  sed -E -e 's#$(NAK_WAIT_DIR)/checks_$(1)#CHECKS#g' -e 's#$(2)/#RTL/#g' -e 's#runs in [0-9]+ s$$#runs#' \
    $(NAK_WAIT_DIR)/checks_$(1)/$$target.out > $(NAK_WAIT_DIR)/checks_$(1)/$$target.same; \
  echo "$(1) RTL: make $$target exit $$(cat $(NAK_WAIT_DIR)/checks_$(1)/$$target.status), $$(( $$(date +%s) - start )) s"; \
done
endef

nak-wait-checks: $(NAK_WAIT_COPY)/sources
	rm -rf $(NAK_WAIT_DIR)/checks_1_1 $(NAK_WAIT_DIR)/checks_1_2
	$(call nak_wait_checks,1_1,$(RELEASE_RTL),$(RTL_FILES))
	$(call nak_wait_checks,1_2,$(NAK_WAIT_RTL),$(NAK_WAIT_RTL_FILES))
	@status=0; cd $(NAK_WAIT_DIR); \
	$(foreach target,$(NAK_WAIT_CHECK_TARGETS),for release in 1_1 1_2; do \
	  if [ "$$(cat checks_$$release/$(target).status)" != $(nak_wait_exit.$(target)) ]; then \
	    echo "make $(target): exit $$(cat checks_$$release/$(target).status) on the $$(echo $$release | tr _ .) RTL, expected $(nak_wait_exit.$(target))"; status=1; fi; \
	done; ) \
	for target in $(NAK_WAIT_CHECK_TARGETS); do \
	  if ! cmp -s checks_1_1/$$target.same checks_1_2/$$target.same; then \
	    echo "make $$target: the output differs:"; diff checks_1_1/$$target.same checks_1_2/$$target.same | head -10; status=1; fi; \
	done; \
	runs=0; for log in $$(cd checks_1_1 && find . -name '*.log' | sort); do \
	  runs=$$((runs + 1)); \
	  if [ ! -f checks_1_2/$$log ]; then echo "$$log: no run on the 1.2 RTL"; status=1; continue; fi; \
	  $(call nak_wait_lines,checks_1_1/$$log) > checks_1_1/lines; \
	  $(call nak_wait_lines,checks_1_2/$$log) > checks_1_2/lines; \
	  if ! cmp -s checks_1_1/lines checks_1_2/lines; then \
	    echo "$$log: the lines differ"; diff checks_1_1/lines checks_1_2/lines | head -4; status=1; fi; \
	done; \
	echo "nak-wait-checks: $$runs runs compared line by line"; \
	if [ $$runs -eq 0 ]; then status=1; fi; \
	exit $$status

# The wait case of design review row 23 on the 1.2 RTL with the released
# bench. The repeat still waits, now until the wait rule retrains, so the
# case stays a listed miss and the target fails as nak-credit-case does.
nak-credit-case-1-2: $(NAK_WAIT_COPY)/sources
	$(call nak_wait_bench,$(NAK_WAIT_DIR)/nak_credit,tb,$(NAK_CREDIT_PATCH),1)
	$(call nak_wait_files,$(NAK_WAIT_RTL),$(NAK_WAIT_DIR)/nak_credit/tb,$(NAK_WAIT_DIR)/nak_credit/files.f)
	$(call late_sync_runs,$(NAK_WAIT_DIR)/nak_credit,$(NAK_WAIT_SEEDS),nak_credit)
	@status=0; for seed in $(NAK_WAIT_SEEDS); do \
	  log=$(NAK_WAIT_DIR)/nak_credit/nak_credit.$$seed.log; \
	  echo "nak_credit seed $$seed (exit $$(cat $(NAK_WAIT_DIR)/nak_credit/nak_credit.$$seed.status)):"; \
	  grep -E '^BENCH (FAIL at|PASS)' $$log | sed 's/^/  /'; \
	  [ "$$(cat $(NAK_WAIT_DIR)/nak_credit/nak_credit.$$seed.status)" = 0 ] || status=1; \
	done; exit $$status

# Mutants of the wait rule, each a patch on a copy of the 1.2 RTL. The 1.2
# bench must fail at every seed, in one of the mutant's runs, with its
# message as the first failure.
NAK_WAIT_MUTANTS := threshold_512 threshold_128 compare_below without_nak_pending

nak_wait_runs.threshold_512 := crc_errors
nak_wait_kill.threshold_512 := did not retrain within 272 core cycles of its NAK at its last credit
nak_wait_runs.threshold_128 := crc_errors
nak_wait_kill.threshold_128 := after its NAK at its last credit, before the repeat fell due
nak_wait_runs.compare_below := crc_errors
nak_wait_kill.compare_below := 0 NAK repeats after a NAK left unanswered
nak_wait_runs.without_nak_pending = $(NAK_WAIT_CASES)
nak_wait_kill.without_nak_pending := receive FIFO 0 overflows

define nak_wait_mutant
rm -rf $(NAK_WAIT_DIR)/mutants/$(1)
mkdir -p $(NAK_WAIT_DIR)/mutants/$(1)
head -1 tests/cases/nak_wait_$(1).patch | grep -q 'deliberate test bug'
cp -r $(NAK_WAIT_RTL) $(NAK_WAIT_DIR)/mutants/$(1)/rtl
patch -s -p0 -d $(NAK_WAIT_DIR)/mutants/$(1) < tests/cases/nak_wait_$(1).patch
! cmp -s $(NAK_WAIT_RTL)/link_tx.sv $(NAK_WAIT_DIR)/mutants/$(1)/rtl/link_tx.sv
$(call nak_wait_files,$(NAK_WAIT_DIR)/mutants/$(1)/rtl,$(NAK_WAIT_TB),$(NAK_WAIT_DIR)/mutants/$(1)/files.f)
$(call late_sync_runs,$(NAK_WAIT_DIR)/mutants/$(1),$(NAK_WAIT_SEEDS),$(nak_wait_runs.$(1)))
endef

nak-wait-mutants: $(NAK_WAIT_COPY)/sources
	$(foreach mutant,$(NAK_WAIT_MUTANTS),$(call nak_wait_mutant,$(mutant))$(nak_wait_newline))
	@rm -f $(NAK_WAIT_DIR)/mutants/kills
	@$(foreach mutant,$(NAK_WAIT_MUTANTS),echo '$(mutant)|$(nak_wait_runs.$(mutant))|$(nak_wait_kill.$(mutant))' >> $(NAK_WAIT_DIR)/mutants/kills;)
	@status=0; while IFS='|' read -r mutant cases message; do \
	  for seed in $(NAK_WAIT_SEEDS); do \
	    killed=; for case in $$cases; do \
	      run=$(NAK_WAIT_DIR)/mutants/$$mutant/$$case.$$seed; \
	      first=$$(grep -m1 '^BENCH FAIL at' $$run.log); \
	      if [ "$$(cat $$run.status)" != 0 ] && echo "$$first" | grep -qF "$$message"; then killed="$$case: $$first"; break; fi; \
	    done; \
	    if [ -n "$$killed" ]; then echo "$$mutant seed $$seed: killed in $$killed"; \
	    else echo "$$mutant seed $$seed: survived, no run failed first with '$$message'"; status=1; fi; \
	  done; \
	done < $(NAK_WAIT_DIR)/mutants/kills; \
	exit $$status
