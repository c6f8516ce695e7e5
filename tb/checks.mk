PYTHON ?= python3

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
CHECKS_DIR := build/checks
MACRO_MODELS := $(wildcard tb/models/*.v)
CHECKS_RTL = $(if $(RTL_FILES),$(RTL_FILES),$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

.PHONY: reset-x pointer-fault counts-fault gray-step gray-step-broken scan-flush scan-flush-broken late-sync \
  late-sync-phases late-sync-stress late-sync-broken launch-edge-broken free-rows-gate-broken lookup-gate-broken \
  nak-credit-case nak-wait-case nak-wait-mutants

# four-state reset run of the RTL, without the design's own assertions when
# RESET_X_ASSERTIONS=off, and from a two-state start of the design when
# RESET_X_START is 0, 1 or random:N
RESET_X_SEED ?= 1
RESET_X_ASSERTIONS ?= on
RESET_X_START ?=
RESET_X_DIR := $(CHECKS_DIR)/reset_x

reset-x:
	mkdir -p $(RESET_X_DIR)
	printf '%s\n' $(CHECKS_RTL) $(MACRO_MODELS) $(CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	  $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/tb_reset_x.sv > $(RESET_X_DIR)/files.f
	@status=0; $(call simulate,$(RESET_X_DIR)/files.f,tb_reset_x,$(RESET_X_SEED),$(RESET_X_START)) > $(RESET_X_DIR)/log 2>&1 || status=$$?; \
	grep -E 'reset-x:|RESET X' $(RESET_X_DIR)/log; \
	if [ $$status -ne 0 ]; then \
	  echo "reset-x: the simulator exited with $$status; errors by kind:"; \
	  $(call simulator_errors,$(RESET_X_DIR)/log) | sort | uniq -c | sort -rn | head -20; \
	  exit 1; \
	fi; \
	grep -q '^RESET X CHECK PASS' $(RESET_X_DIR)/log

# The bench with one register forced after reset, built with the top $(1) from
# tests/cases, whose messages begin with $(2). It passes only if the check $(3)
# is the first to fail, after the force.
FAULT_FLAGS ?= --binary --timing -j 3 -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1fs

define forced_fault
mkdir -p $(CHECKS_DIR)/$(1)
verilator $(FAULT_FLAGS) -f tb/bench.f $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v tests/cases/$(1).sv --top-module $(1) \
  -Mdir $(CHECKS_DIR)/$(1)/obj > $(CHECKS_DIR)/$(1)/build.log 2>&1 || { tail -20 $(CHECKS_DIR)/$(1)/build.log; exit 1; }
@status=0; $(CHECKS_DIR)/$(1)/obj/V$(1) +test=workload +seed=1 +period_ns=0.66667 \
  > $(CHECKS_DIR)/$(1)/log 2>&1 || status=$$?; \
grep -E '^$(2):|Assertion failed|BENCH (PASS|FAIL)' $(CHECKS_DIR)/$(1)/log | head -5; \
held=$$(grep -n -m1 '^$(2): .* held' $(CHECKS_DIR)/$(1)/log | cut -d: -f1); \
caught=$$(grep -n -m1 'Assertion failed' $(CHECKS_DIR)/$(1)/log | grep '$(subst .,\.,$(3))' | cut -d: -f1); \
if [ $$status -eq 0 ] || [ -z "$$held" ] || [ -z "$$caught" ] || [ "$$caught" -lt "$$held" ]; then \
  echo "$(2): the forced register was not caught first by $(3)"; exit 1; \
fi; \
echo "$(2): $(3) caught the forced register"
endef

# one Gray bit of the transmit write pointer, for the check that waits for a clear
pointer-fault:
	$(call forced_fault,pointer_fault,pointer-fault,u_tx_write_pointer.binary_of_gray)

# the far acknowledgement count of link_tx, for the checks that wait for a whole reset
counts-fault:
	$(call forced_fault,counts_fault,counts-fault,u_link_tx.far_counts_copied)

# Gray steps of a joined pair of lane FIFO pointers at every depth from 2 to
# 40 and at the design's, each with the write side on the core period and on
# the link period. The bench is small and gains nothing beyond four threads.
GRAY_STEP_SEED ?= 1
GRAY_STEP_DIR := $(CHECKS_DIR)/gray_step
GRAY_BROKEN_DIR := $(CHECKS_DIR)/gray_step_broken

gray-step gray-step-broken: SIMULATION_THREADS ?= 4

# file list of a Gray step run: $(1) pointer source, $(2) folder
gray_step_files = printf '%s\n' rtl/mfp_pkg.sv rtl/sync_2ff.sv $(1) tb/gray_step_fifo.sv tb/tb_gray_step.sv > $(2)/files.f

gray-step:
	mkdir -p $(GRAY_STEP_DIR)
	$(call gray_step_files,rtl/lane_fifo_pointer.sv,$(GRAY_STEP_DIR))
	@status=0; $(call simulate,$(GRAY_STEP_DIR)/files.f,tb_gray_step,$(GRAY_STEP_SEED)) > $(GRAY_STEP_DIR)/log 2>&1 || status=$$?; \
	grep -E '^gray-step: (design depth [0-9]+|depth 20), codes|^GRAY STEP' $(GRAY_STEP_DIR)/log; \
	if [ $$status -ne 0 ] || grep -q 'FAIL' $(GRAY_STEP_DIR)/log || ! grep -q '^GRAY STEP CHECK PASS' $(GRAY_STEP_DIR)/log; then \
	  echo "gray-step: the check failed, the simulator exited with $$status; first failures and errors:"; \
	  grep -E ' at [0-9.]+ ns$$' $(GRAY_STEP_DIR)/log | head -20; \
	  $(call simulator_errors,$(GRAY_STEP_DIR)/log) | head -20; \
	  exit 1; \
	fi

# The same bench on a copy of the pointer that counts from code 0. It passes
# only if the check fails with multi-bit steps at every depth that is not a
# power of two and none at the others, where the copy is unchanged.
gray-step-broken:
	mkdir -p $(GRAY_BROKEN_DIR)
	patch -s -o - rtl/lane_fifo_pointer.sv < tests/cases/gray_step_broken.patch > $(GRAY_BROKEN_DIR)/lane_fifo_pointer.sv
	! cmp -s rtl/lane_fifo_pointer.sv $(GRAY_BROKEN_DIR)/lane_fifo_pointer.sv
	$(call gray_step_files,$(GRAY_BROKEN_DIR)/lane_fifo_pointer.sv,$(GRAY_BROKEN_DIR))
	@status=0; $(call simulate,$(GRAY_BROKEN_DIR)/files.f,tb_gray_step,$(GRAY_STEP_SEED)) > $(GRAY_BROKEN_DIR)/log 2>&1 || status=$$?; \
	grep -E '^gray-step: design depth [0-9]+, .*wrap from' $(GRAY_BROKEN_DIR)/log | head -2; \
	grep -E '^gray-step: (design depth [0-9]+|depth (16|20)), codes|^GRAY STEP' $(GRAY_BROKEN_DIR)/log; \
	if [ $$status -eq 0 ] || grep -q '^GRAY STEP CHECK PASS' $(GRAY_BROKEN_DIR)/log || ! grep -q '^GRAY STEP CHECK FAIL' $(GRAY_BROKEN_DIR)/log; then \
	  echo "gray-step-broken: the check did not fail on the pointer that counts from code 0"; exit 1; \
	fi; \
	misses=$$(awk '/^gray-step: (design )?depth [0-9]+, codes/ { \
	  size = $$0; sub(/.*depth /, "", size); size = size + 0; \
	  count = $$0; sub(/ multi-bit steps.*/, "", count); sub(/.* /, "", count); count = count + 0; \
	  rest = size; while (rest > 0 && rest % 2 == 0) rest = rest / 2; \
	  depths++; if ((rest == 1) != (count == 0)) print "depth " size " has " count " multi-bit steps;"; } \
	  END { if (depths == 0) print "no depth is reported;" }' $(GRAY_BROKEN_DIR)/log); \
	if [ -n "$$misses" ]; then echo "gray-step-broken: $$misses"; exit 1; fi; \
	echo "gray-step-broken: the check reports multi-bit steps at every depth that is not a power of two, as expected"

# scan shift through every chain of the stitched netlist
SCAN_NETLIST ?= build/mfp/route/mfp.v
SCAN_SEED ?= 1
SCAN_CUT_CHAIN ?= 5
SCAN_SPARES ?=
SCAN_DIR := $(CHECKS_DIR)/scan
BROKEN_DIR := $(CHECKS_DIR)/scan_broken

# the platform's models are RVT only, so the LVT and SLVT cells get renamed
# copies without the shared primitives
$(SCAN_DIR)/cells_%.v: $(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v)
	mkdir -p $(@D)
	cat $^ | awk '/^primitive/,/^endprimitive/ {next} {print}' \
	  | sed -E 's/^(module [A-Za-z0-9_]+_ASAP7_75t_)R\b/\1$*/' > $@

SCAN_CELLS := $(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v) $(CELL_MODELS)/empty.v $(SCAN_DIR)/cells_L.v $(SCAN_DIR)/cells_SL.v

# file list of a scan run: $(1) netlist, $(2) folder with chains.svh
scan_files = printf '%s\n' $(SCAN_CELLS) $(MACRO_MODELS) $(1) +incdir+$(2) tb/tb_scan_flush.sv > $(2)/files.f

scan-flush: $(SCAN_DIR)/cells_L.v $(SCAN_DIR)/cells_SL.v
	$(PYTHON) tb/scan_chains.py $(SCAN_NETLIST) $(SCAN_DIR)/chains.svh $(if $(SCAN_SPARES),--spares $(SCAN_SPARES))
	$(call scan_files,$(SCAN_NETLIST),$(SCAN_DIR))
	@status=0; $(call simulate_gates,$(SCAN_DIR)/files.f,tb_scan_flush,$(SCAN_SEED)) +pattern_seed=$(SCAN_SEED) \
	  > $(SCAN_DIR)/log 2>&1 || status=$$?; \
	grep -E 'scan:|SCAN FLUSH' $(SCAN_DIR)/log; \
	[ $$status -eq 0 ] && grep -q '^SCAN FLUSH PASS' $(SCAN_DIR)/log

# the same run on a copy with one chain cut, which must fail on that chain alone
scan-flush-broken: $(SCAN_DIR)/cells_L.v $(SCAN_DIR)/cells_SL.v
	mkdir -p $(BROKEN_DIR)
	$(PYTHON) tb/scan_chains.py $(SCAN_NETLIST) $(BROKEN_DIR)/chains.svh --cut $(SCAN_CUT_CHAIN) --copy $(BROKEN_DIR)/mfp.v \
	  $(if $(SCAN_SPARES),--spares $(SCAN_SPARES))
	$(call scan_files,$(BROKEN_DIR)/mfp.v,$(BROKEN_DIR))
	@status=0; $(call simulate_gates,$(BROKEN_DIR)/files.f,tb_scan_flush,$(SCAN_SEED)) +pattern_seed=$(SCAN_SEED) \
	  > $(BROKEN_DIR)/log 2>&1 || status=$$?; \
	rm -f $(BROKEN_DIR)/mfp.v; \
	grep -E 'scan: chain [0-9]+:|FAILED|SCAN FLUSH' $(BROKEN_DIR)/log; \
	if [ $$status -eq 0 ] || grep -q '^SCAN FLUSH PASS' $(BROKEN_DIR)/log; then \
	  echo "scan-flush-broken: the flush passed with chain $(SCAN_CUT_CHAIN) cut"; exit 1; \
	fi; \
	if [ "$$(grep -c 'FAILED' $(BROKEN_DIR)/log)" -ne 1 ] || ! grep -q '^scan: chain $(SCAN_CUT_CHAIN) FAILED' $(BROKEN_DIR)/log; then \
	  echo "scan-flush-broken: the flush did not fail on chain $(SCAN_CUT_CHAIN) alone"; exit 1; \
	fi; \
	echo "scan-flush-broken: the flush failed on chain $(SCAN_CUT_CHAIN) as expected"

# The bench with tb/models/sync_2ff_late.sv in place of rtl/sync_2ff.sv. A
# changing bit can be taken one edge late if it changed within the setup
# window before the edge, or one edge early if it changed within the hold
# window after it. LATE_SYNC_APERTURE=any makes every change a candidate for
# lateness, which is the stress setting of late-sync-stress.
LATE_SYNC_SEEDS ?= 1 2 3 4 5 6 7 8
LATE_SYNC_SCAN_SEEDS ?= $(shell seq 9 40)
LATE_SYNC_SCAN_CASES ?= workload even_odd
LATE_SYNC_STRESS_SEEDS ?= 1 2
LATE_SYNC_BROKEN_SEEDS ?= 1 2 3 4
LATE_SYNC_RTL ?= rtl
LATE_SYNC_PERCENT ?= 50
LATE_SYNC_APERTURE ?= window
LATE_SYNC_JOBS ?= 2

# setup and hold of SDFHx1_ASAP7_75t_R at SS, rounded up (doc/checks.rst)
LATE_SYNC_SETUP_PS ?= 60
LATE_SYNC_HOLD_PS ?= 30

LATE_SYNC_CASES := $(shell $(PYTHON) -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
LATE_SYNC_DIR := $(CHECKS_DIR)/late_sync
LATE_SYNC_FAULT := tests/cases/tx_sync_per_lane.patch

# report against the bench goals, counting the transmit pointer synchronizers
LATE_SYNC_REPORT = $(PYTHON) tb/late_sync_report.py --limits signoff/mfp.limits.toml \
  --watch u_tx_write_pointer.u_gray_sync --watch u_lane_tx_control.u_read_pointer.u_gray_sync

late-sync late-sync-phases late-sync-stress late-sync-broken: SIMULATION_THREADS ?= 2

late_sync_plusargs = +late_sync_seed=$$seed +late_sync_percent=$(LATE_SYNC_PERCENT) +late_sync_aperture=$(1) \
  +late_sync_setup_ps=$(LATE_SYNC_SETUP_PS) +late_sync_hold_ps=$(LATE_SYNC_HOLD_PS) +late_sync_each

# file list of the bench: $(1) folder of the RTL, $(2) list to write and
# $(3) set for the late synchronizer model
define late_sync_files
mkdir -p $(dir $(2))
{ $(if $(3),echo +define+LATE_SYNC;) sed -e 's#^rtl/#$(1)/#' $(if $(3),-e 's#^$(1)/sync_2ff.sv$$#tb/models/sync_2ff_late.sv#') tb/bench.f; \
  echo $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v | tr ' ' '\n'; } > $(2)
test "$$(grep -c '^$(1)/' $(2))" -eq $(if $(3),25,26)
$(if $(3),grep -qx tb/models/sync_2ff_late.sv $(2))
endef

# cases $(3) at seeds $(2) on the list $(1)/files.f with the plusargs $(4)
# and the top $(5) (tb_mfp when empty), LATE_SYNC_JOBS at a time, one log and
# exit status each
define late_sync_runs
rm -f $(1)/*.log $(1)/*.status $(1)/results
@for seed in $(2); do for case in $(3); do \
  echo "$(call simulate,$(1)/files.f,$(or $(5),tb_mfp),$$seed) +test=$$case +seed=$$seed $(4) > $(1)/$$case.$$seed.log 2>&1; echo \$$? > $(1)/$$case.$$seed.status"; \
done; done > $(1)/jobs
@start=$$(date +%s); tr '\n' '\0' < $(1)/jobs | xargs -0 -P $(LATE_SYNC_JOBS) -n 1 sh -c; \
echo "$(1): $$(wc -l < $(1)/jobs) runs in $$(( $$(date +%s) - start )) s"
endef

# the twelve cases with the model, every case with lateness at some seed
define late_sync_cases
$(call late_sync_files,$(LATE_SYNC_RTL),$(LATE_SYNC_DIR)/cases/files.f,late)
$(call late_sync_runs,$(LATE_SYNC_DIR)/cases,$(LATE_SYNC_SEEDS),$(LATE_SYNC_CASES),$(call late_sync_plusargs,$(LATE_SYNC_APERTURE)))
endef

# the rate cases at many clock phases, with the model and without it
define late_sync_scan
$(call late_sync_files,$(LATE_SYNC_RTL),$(LATE_SYNC_DIR)/scan_late/files.f,late)
$(call late_sync_files,$(LATE_SYNC_RTL),$(LATE_SYNC_DIR)/scan_plain/files.f)
$(call late_sync_runs,$(LATE_SYNC_DIR)/scan_late,$(LATE_SYNC_SCAN_SEEDS),$(LATE_SYNC_SCAN_CASES),$(call late_sync_plusargs,$(LATE_SYNC_APERTURE)))
$(call late_sync_runs,$(LATE_SYNC_DIR)/scan_plain,$(LATE_SYNC_SCAN_SEEDS),$(LATE_SYNC_SCAN_CASES))
endef

late_sync_report_cases = $(LATE_SYNC_REPORT) $(LATE_SYNC_DIR)/cases --label late-sync --model --require-late \
  --cases "$(LATE_SYNC_CASES)" --seeds "$(LATE_SYNC_SEEDS)"
late_sync_report_scan = $(LATE_SYNC_REPORT) $(LATE_SYNC_DIR)/scan_late --label "late-sync phases, late" --model --require-late --need-figure \
  --cases "$(LATE_SYNC_SCAN_CASES)" --seeds "$(LATE_SYNC_SCAN_SEEDS)" || status=1; \
  $(LATE_SYNC_REPORT) $(LATE_SYNC_DIR)/scan_plain --label "late-sync phases, on time" --need-figure \
  --cases "$(LATE_SYNC_SCAN_CASES)" --seeds "$(LATE_SYNC_SCAN_SEEDS)" || status=1

late-sync:
	$(late_sync_cases)
	$(late_sync_scan)
	@status=0; $(late_sync_report_cases) || status=1; $(late_sync_report_scan); exit $$status

late-sync-phases:
	$(late_sync_scan)
	@status=0; $(late_sync_report_scan); exit $$status

# Every change is a candidate for lateness. The read rate misses its goals in
# this setting (design review row 25), and the target must keep failing on it.
late-sync-stress:
	$(call late_sync_files,$(LATE_SYNC_RTL),$(LATE_SYNC_DIR)/stress/files.f,late)
	$(call late_sync_runs,$(LATE_SYNC_DIR)/stress,$(LATE_SYNC_STRESS_SEEDS),$(LATE_SYNC_CASES),$(call late_sync_plusargs,any))
	@$(LATE_SYNC_REPORT) $(LATE_SYNC_DIR)/stress --label late-sync-stress --model --require-late \
	  --cases "$(LATE_SYNC_CASES)" --seeds "$(LATE_SYNC_STRESS_SEEDS)"

# The cases on a copy of the RTL with $(LATE_SYNC_FAULT), one read control and
# one write pointer synchronizer for each transmit lane. With the model the
# copy must fail phases, the case of design review row 1, at every seed, and
# without it every run must pass.
late-sync-broken:
	head -1 $(LATE_SYNC_FAULT) | grep -q 'deliberate test bug'
	rm -rf $(LATE_SYNC_DIR)/broken
	mkdir -p $(LATE_SYNC_DIR)/broken
	cp -r rtl $(LATE_SYNC_DIR)/broken/rtl
	patch -p1 -s -d $(LATE_SYNC_DIR)/broken < $(LATE_SYNC_FAULT)
	$(call late_sync_files,$(LATE_SYNC_DIR)/broken/rtl,$(LATE_SYNC_DIR)/broken/late/files.f,late)
	$(call late_sync_files,$(LATE_SYNC_DIR)/broken/rtl,$(LATE_SYNC_DIR)/broken/plain/files.f)
	$(call late_sync_runs,$(LATE_SYNC_DIR)/broken/late,$(LATE_SYNC_BROKEN_SEEDS),$(LATE_SYNC_CASES),$(call late_sync_plusargs,$(LATE_SYNC_APERTURE)))
	$(call late_sync_runs,$(LATE_SYNC_DIR)/broken/plain,$(LATE_SYNC_BROKEN_SEEDS),$(LATE_SYNC_CASES))
	@status=0; \
	$(LATE_SYNC_REPORT) $(LATE_SYNC_DIR)/broken/plain --label "late-sync-broken, on time" \
	  --cases "$(LATE_SYNC_CASES)" --seeds "$(LATE_SYNC_BROKEN_SEEDS)" || status=1; \
	$(LATE_SYNC_REPORT) $(LATE_SYNC_DIR)/broken/late --label "late-sync-broken, late" --model \
	  --cases "$(LATE_SYNC_CASES)" --seeds "$(LATE_SYNC_BROKEN_SEEDS)" --expect-fail phases || status=1; \
	exit $$status

# The bench on a copy of the RTL whose forwarded clock is not inverted. The
# launch check of the bench, which stands for the multicycle paths of the
# transmit lanes, must be the first to fail.
LAUNCH_BROKEN_DIR := $(CHECKS_DIR)/launch_edge_broken
LAUNCH_FAULT := tests/cases/forwarded_clock_not_inverted.patch

launch-edge-broken: SIMULATION_THREADS ?= 4

launch-edge-broken:
	head -1 $(LAUNCH_FAULT) | grep -q 'deliberate test bug'
	rm -rf $(LAUNCH_BROKEN_DIR)
	mkdir -p $(LAUNCH_BROKEN_DIR)
	cp -r rtl $(LAUNCH_BROKEN_DIR)/rtl
	patch -p1 -s -d $(LAUNCH_BROKEN_DIR) < $(LAUNCH_FAULT)
	! cmp -s rtl/clock_forward.sv $(LAUNCH_BROKEN_DIR)/rtl/clock_forward.sv
	$(call late_sync_files,$(LAUNCH_BROKEN_DIR)/rtl,$(LAUNCH_BROKEN_DIR)/files.f)
	@status=0; $(call simulate,$(LAUNCH_BROKEN_DIR)/files.f,tb_mfp,1) +test=workload +seed=1 \
	  > $(LAUNCH_BROKEN_DIR)/log 2>&1 || status=$$?; \
	first=$$(grep -m1 '^BENCH FAIL at' $(LAUNCH_BROKEN_DIR)/log); echo "$$first"; \
	if [ $$status -eq 0 ] || ! echo "$$first" | grep -q 'not with the falling edge of tx[0-3]_clk'; then \
	  echo "launch-edge-broken: the launch check was not the first to fail on the uninverted forwarded clock"; exit 1; \
	fi; \
	echo "launch-edge-broken: the launch check failed first, as expected"

# The workload on a copy of the RTL whose clock gate $(1) misses a case, with
# the patch $(2) on $(3). The assertion $(4) must be the first failure.
GATE_BROKEN_DIR := $(CHECKS_DIR)/gate_broken

free-rows-gate-broken lookup-gate-broken: SIMULATION_THREADS ?= 4

define gate_broken
head -1 tests/cases/$(2).patch | grep -q 'deliberate test bug'
rm -rf $(GATE_BROKEN_DIR)/$(1)
mkdir -p $(GATE_BROKEN_DIR)/$(1)
cp -r rtl $(GATE_BROKEN_DIR)/$(1)/rtl
patch -p1 -s -d $(GATE_BROKEN_DIR)/$(1) < tests/cases/$(2).patch
! cmp -s rtl/$(3) $(GATE_BROKEN_DIR)/$(1)/rtl/$(3)
$(call late_sync_files,$(GATE_BROKEN_DIR)/$(1)/rtl,$(GATE_BROKEN_DIR)/$(1)/files.f)
@log=$(GATE_BROKEN_DIR)/$(1)/log; status=0; \
$(call simulate,$(GATE_BROKEN_DIR)/$(1)/files.f,tb_mfp,1) +test=workload +seed=1 > $$log 2>&1 || status=$$?; \
first=$$( { grep -n -m1 '^BENCH FAIL at' $$log; $(call simulator_failed_assertions,$$log) | head -1; } | sort -t: -k1,1n | head -1 | cut -d: -f2-); \
echo "$(1)-gate-broken: first failure: $${first:-none}"; \
if [ $$status -eq 0 ] || ! echo "$$first" | grep -q '\.$(4)$$'; then \
  echo "$(1)-gate-broken: $(4) was not the first to fail"; exit 1; \
fi; \
echo "$(1)-gate-broken: $(4) failed first, as expected"
endef

free-rows-gate-broken:
	$(call gate_broken,free-rows,free_rows_gate_without_read,rob_data.sv,free_rows_gate_exact)

lookup-gate-broken:
	$(call gate_broken,lookup,lookup_gate_without_below,tracker.sv,lookup_gate_exact)

# Design review row 23: the bench case nak_credit, a patch of the bench on a
# copy, in which a NAK repeat must find a credit. No credit rule closes the
# case within the read rate and the lane FIFO depth (specification, Credits),
# so it fails on the RTL at every seed: a listed miss, outside CI.
NAK_CREDIT_DIR := $(CHECKS_DIR)/nak_credit
NAK_CREDIT_PATCH := tests/cases/nak_credit_case.patch
NAK_CREDIT_SEEDS ?= 1 2 3 4

nak-credit-case: SIMULATION_THREADS ?= 2
nak-credit-case: LATE_SYNC_JOBS := 4

nak-credit-case:
	rm -rf $(NAK_CREDIT_DIR)
	mkdir -p $(NAK_CREDIT_DIR)
	cp -r tb $(NAK_CREDIT_DIR)/tb
	patch -p1 -s -d $(NAK_CREDIT_DIR) < $(NAK_CREDIT_PATCH)
	{ sed -e 's#^tb/#$(NAK_CREDIT_DIR)/tb/#' tb/bench.f; \
	  echo $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v | tr ' ' '\n'; } \
	  > $(NAK_CREDIT_DIR)/files.f
	test "$$(grep -c '^$(NAK_CREDIT_DIR)/tb/' $(NAK_CREDIT_DIR)/files.f)" -eq 8
	$(call late_sync_runs,$(NAK_CREDIT_DIR),$(NAK_CREDIT_SEEDS),nak_credit)
	@status=0; for seed in $(NAK_CREDIT_SEEDS); do \
	  log=$(NAK_CREDIT_DIR)/nak_credit.$$seed.log; \
	  first=$$(grep -m1 -E '^BENCH (FAIL at|PASS)' $$log); \
	  echo "nak_credit seed $$seed: $${first:-no verdict} (exit $$(cat $(NAK_CREDIT_DIR)/nak_credit.$$seed.status))"; \
	  [ "$$(cat $(NAK_CREDIT_DIR)/nak_credit.$$seed.status)" = 0 ] || status=1; \
	done; exit $$status

# The NAK credit wait (specification, Credits, NAK credit wait): the case
# alone at four seeds, in which the port must retrain within the bench's
# bound after its NAK at the last credit.
NAK_WAIT_DIR := $(CHECKS_DIR)/nak_wait
NAK_WAIT_SEEDS ?= 1 2 3 4

nak-wait-case nak-wait-mutants: SIMULATION_THREADS ?= 2
nak-wait-case nak-wait-mutants: LATE_SYNC_JOBS := 4

nak-wait-case:
	rm -rf $(NAK_WAIT_DIR)/case
	$(call late_sync_files,rtl,$(NAK_WAIT_DIR)/case/files.f)
	$(call late_sync_runs,$(NAK_WAIT_DIR)/case,$(NAK_WAIT_SEEDS),nak_wait)
	@status=0; for seed in $(NAK_WAIT_SEEDS); do \
	  log=$(NAK_WAIT_DIR)/case/nak_wait.$$seed.log; \
	  exit_code=$$(cat $(NAK_WAIT_DIR)/case/nak_wait.$$seed.status); \
	  first=$$(grep -m1 -E '^BENCH (FAIL at|PASS)' $$log); \
	  wait=$$(sed -n 's/^\[[0-9.]* ns\] NAK at the last credit.*: the port \(retrained .*\)/\1/p' $$log); \
	  echo "nak_wait seed $$seed: $${first:-no verdict} (exit $$exit_code)$${wait:+; $$wait}"; \
	  if [ "$$exit_code" != 0 ] || [ "$$first" != "BENCH PASS" ] || [ -z "$$wait" ]; then status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "nak-wait-case: the port did not retrain within the bound at every seed"; fi; \
	exit $$status

# Sessions and training answers: the neighbor's core reset under writes,
# its late new-session flit after the port came up, a lost seen flit on
# either side, the credits of the flits that the far end discards while it
# trains, those carried by an answer that the port takes in UP, and training
# words that one lane lacks. The bench runs under tb/tb_link_watch.sv, which
# watches the port's receive FIFO writes, credits and answers. Every case at
# every seed must pass and print its result line.
LINK_SESSION_DIR := $(CHECKS_DIR)/link_session
LINK_SESSION_CASES := far_core_resets late_session lost_seen discarded_credits answer_in_up stale_training_words
LINK_SESSION_SEEDS ?= 1 2 3 4
LINK_SESSION_RTL ?= rtl

.PHONY: link-session-cases

link-session-cases: SIMULATION_THREADS ?= 2
link-session-cases: LATE_SYNC_JOBS := 3

link-session-cases:
	rm -rf $(LINK_SESSION_DIR)
	$(call late_sync_files,$(LINK_SESSION_RTL),$(LINK_SESSION_DIR)/files.f)
	echo tb/tb_link_watch.sv >> $(LINK_SESSION_DIR)/files.f
	$(call late_sync_runs,$(LINK_SESSION_DIR),$(LINK_SESSION_SEEDS),$(LINK_SESSION_CASES),,tb_link_watch)
	@status=0; for case in $(LINK_SESSION_CASES); do for seed in $(LINK_SESSION_SEEDS); do \
	  log=$(LINK_SESSION_DIR)/$$case.$$seed.log; \
	  exit_code=$$(cat $(LINK_SESSION_DIR)/$$case.$$seed.status); \
	  verdict=$$(grep -m1 -E '^BENCH (FAIL at|PASS)' $$log | cut -c1-160); \
	  result=$$(grep -E "^$$case: " $$log | tail -1 | cut -c1-200); \
	  echo "$$case seed $$seed: $${verdict:-no verdict} (exit $$exit_code)"; \
	  echo "  $${result:-no result line}"; \
	  if [ "$$exit_code" != 0 ] || [ "$$verdict" != "BENCH PASS" ] || [ -z "$$result" ] || echo "$$result" | grep -q ': FAIL'; then status=1; fi; \
	done; done; \
	if [ $$status -ne 0 ]; then echo "link-session-cases: not every run passed"; fi; \
	exit $$status

# Mutants of the wait rule, each a patch on a copy of the RTL. The bench
# must fail at every seed, in one of the mutant's runs, with its message as
# the first failure.
NAK_WAIT_CASES = $(LATE_SYNC_CASES)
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
cp -r rtl $(NAK_WAIT_DIR)/mutants/$(1)/rtl
patch -s -p0 -d $(NAK_WAIT_DIR)/mutants/$(1) < tests/cases/nak_wait_$(1).patch
! cmp -s rtl/link_tx.sv $(NAK_WAIT_DIR)/mutants/$(1)/rtl/link_tx.sv
$(call late_sync_files,$(NAK_WAIT_DIR)/mutants/$(1)/rtl,$(NAK_WAIT_DIR)/mutants/$(1)/files.f)
$(call late_sync_runs,$(NAK_WAIT_DIR)/mutants/$(1),$(NAK_WAIT_SEEDS),$(nak_wait_runs.$(1)))
endef

define nak_wait_newline


endef

nak-wait-mutants:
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

# Read rates of copies of the RTL with credits held back from every flit but
# a NAK (specification, Credits), beside the release RTL. The copy with two
# held back at the design's depth misses the even_odd goal of the bench, so
# the runs need not pass: the target fails only where a run gives no figure.
# The patches are made for the link RTL of release 2.0 and apply at its
# commit 769f2ab, where this target made the specification's table; they no
# longer apply to rtl/link_tx.sv, and nothing in CI or make signoff runs them.
CREDIT_RESERVE_DIR := $(CHECKS_DIR)/credit_reserve
CREDIT_RESERVE_PATCHES := credit_reserve_1 credit_reserve_2 credit_reserve_2_depth_23
CREDIT_RESERVE_CASES := workload even_odd
CREDIT_RESERVE_SEEDS ?= 1 2 3 4
CREDIT_RESERVE_RELEASE_SEEDS ?= 1 2

.PHONY: credit-reserve-rates

credit-reserve-rates: SIMULATION_THREADS ?= 2
credit-reserve-rates: LATE_SYNC_JOBS := 4

# one patched copy $(1) and its runs
define credit_reserve_copy
mkdir -p $(CREDIT_RESERVE_DIR)/$(1)
cp -r rtl $(CREDIT_RESERVE_DIR)/$(1)/rtl
patch -p1 -s -d $(CREDIT_RESERVE_DIR)/$(1) < tests/cases/$(1).patch
! cmp -s rtl/link_tx.sv $(CREDIT_RESERVE_DIR)/$(1)/rtl/link_tx.sv
$(call late_sync_files,$(CREDIT_RESERVE_DIR)/$(1)/rtl,$(CREDIT_RESERVE_DIR)/$(1)/files.f)
$(call late_sync_runs,$(CREDIT_RESERVE_DIR)/$(1),$(CREDIT_RESERVE_SEEDS),$(CREDIT_RESERVE_CASES))
endef

credit_reserve_logs = $(foreach case,$(CREDIT_RESERVE_CASES),$(foreach seed,$(CREDIT_RESERVE_RELEASE_SEEDS),release/$(case).$(seed))) \
  $(foreach copy,$(CREDIT_RESERVE_PATCHES),$(foreach case,$(CREDIT_RESERVE_CASES),$(foreach seed,$(CREDIT_RESERVE_SEEDS),$(copy)/$(case).$(seed))))

credit-reserve-rates:
	rm -rf $(CREDIT_RESERVE_DIR)
	mkdir -p $(CREDIT_RESERVE_DIR)/release
	$(call late_sync_files,rtl,$(CREDIT_RESERVE_DIR)/release/files.f)
	$(call late_sync_runs,$(CREDIT_RESERVE_DIR)/release,$(CREDIT_RESERVE_RELEASE_SEEDS),$(CREDIT_RESERVE_CASES))
	$(call credit_reserve_copy,credit_reserve_1)
	$(call credit_reserve_copy,credit_reserve_2)
	$(call credit_reserve_copy,credit_reserve_2_depth_23)
	@status=0; for run in $(credit_reserve_logs); do \
	  log=$(CREDIT_RESERVE_DIR)/$$run.log; \
	  rate=$$(sed -n 's/^FIGURE \(even_odd_\)\{0,1\}reads_per_kcycle //p' $$log | head -1); \
	  verdict=$$(grep -m1 -E '^BENCH (PASS|FAIL)' $$log | cut -c1-100); \
	  if [ -z "$$rate" ]; then rate="no figure"; status=1; fi; \
	  printf '%-26s %-10s seed %s  %-9s %s\n' $${run%%/*} $$(echo $${run#*/} | tr . ' ') "$$rate" "$${verdict:-no verdict}"; \
	done; exit $$status

# Cases of the deskew and the flit class (specification, Training and Control
# flits), each at four seeds. Every run must pass and print its case line.
DESKEW_CLASS_DIR := $(CHECKS_DIR)/deskew_class
DESKEW_CLASS_RTL ?= rtl
DESKEW_CLASS_CASES := deskew_index_error deskew_marked_reads deskew_lost_words long_lane_reset marked_data \
  far_end_up_first
DESKEW_CLASS_SEEDS ?= 1 2 3 4

.PHONY: deskew-class-cases

deskew-class-cases: SIMULATION_THREADS ?= 2
deskew-class-cases: LATE_SYNC_JOBS := 3

deskew-class-cases:
	rm -rf $(DESKEW_CLASS_DIR)
	$(call late_sync_files,$(DESKEW_CLASS_RTL),$(DESKEW_CLASS_DIR)/files.f)
	$(call late_sync_runs,$(DESKEW_CLASS_DIR),$(DESKEW_CLASS_SEEDS),$(DESKEW_CLASS_CASES))
	@status=0; for case in $(DESKEW_CLASS_CASES); do for seed in $(DESKEW_CLASS_SEEDS); do \
	  log=$(DESKEW_CLASS_DIR)/$$case.$$seed.log; \
	  exit_code=$$(cat $(DESKEW_CLASS_DIR)/$$case.$$seed.status); \
	  first=$$(grep -m1 -E '^BENCH (FAIL at|PASS)' $$log); \
	  result=$$(sed -n "s/^CASE $$case: //p" $$log); \
	  echo "$$case seed $$seed: $${first:-no verdict} (exit $$exit_code)$${result:+; $$result}"; \
	  if [ "$$exit_code" != 0 ] || [ "$$first" != "BENCH PASS" ] || [ -z "$$result" ]; then status=1; fi; \
	done; done; \
	if [ $$status -ne 0 ]; then echo "deskew-class-cases: not every run passed"; fi; \
	exit $$status

# The read rate against the neighbor's share of the credit round trip: the
# case read_rate at four seeds on READ_RATE_RTL, with answers in order and in
# even/odd groups, at the shares of READ_RATE_SHARES (a comma list, the case's
# own list when empty). The case holds both orders to their goals at the
# bench's default share, so the target fails unless every run passes.
READ_RATE_DIR := $(CHECKS_DIR)/read_rate
READ_RATE_RTL ?= rtl
READ_RATE_SEEDS ?= 1 2 3 4
READ_RATE_SHARES ?=

.PHONY: read-rate

read-rate: SIMULATION_THREADS ?= 2
read-rate: LATE_SYNC_JOBS := 2

read-rate:
	rm -rf $(READ_RATE_DIR)
	$(call late_sync_files,$(READ_RATE_RTL),$(READ_RATE_DIR)/files.f)
	$(call late_sync_runs,$(READ_RATE_DIR),$(READ_RATE_SEEDS),read_rate,$(if $(READ_RATE_SHARES),+rate_shares=$(READ_RATE_SHARES)))
	@echo "read-rate: reads per 1000 core cycles on $(READ_RATE_RTL), by answer order, neighbor share in link cycles and seed"
	@for seed in $(READ_RATE_SEEDS); do \
	  sed -n "s/^READ RATE \([a-z_]*\) share \([0-9.]*\) reads_per_kcycle \([0-9.]*\) .*/\1 \2 $$seed \3/p" \
	    $(READ_RATE_DIR)/read_rate.$$seed.log; \
	done | awk -v seeds="$(READ_RATE_SEEDS)" ' \
	  BEGIN { columns = split(seeds, seed, " ") } \
	  { row = $$1 " " $$2; if (!(row in listed)) { listed[row] = 1; rows[++count] = row }; rate[row, $$3] = $$4 } \
	  END { \
	    printf "%-9s %6s", "order", "share"; for (i = 1; i <= columns; i++) printf "  seed %-3s", seed[i]; printf "\n"; \
	    for (r = 1; r <= count; r++) { \
	      split(rows[r], part, " "); printf "%-9s %6s", part[1], part[2]; \
	      for (i = 1; i <= columns; i++) printf "  %8s", ((rows[r], seed[i]) in rate) ? rate[rows[r], seed[i]] : "none"; \
	      printf "\n"; \
	    } \
	  }'
	@status=0; for seed in $(READ_RATE_SEEDS); do \
	  log=$(READ_RATE_DIR)/read_rate.$$seed.log; \
	  exit_code=$$(cat $(READ_RATE_DIR)/read_rate.$$seed.status); \
	  first=$$(grep -m1 -E '^BENCH (FAIL at|PASS)' $$log); \
	  goals=$$(sed -n 's/^READ RATE AT SHARE //p' $$log); \
	  echo "read_rate seed $$seed: $${first:-no verdict} (exit $$exit_code)$${goals:+; at share $$goals}"; \
	  if [ "$$exit_code" != 0 ] || [ "$$first" != "BENCH PASS" ] || [ -z "$$goals" ]; then status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "read-rate: a run failed or missed a goal at the default share"; fi; \
	exit $$status
