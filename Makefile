TOP := mfp
BUILD := build/$(TOP)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_DIR ?= /opt/signoff
MACROS := fakeram_256x128 fakeram7_256x32 fakeram7_256x34 fakeregfile_128x64 fakeram_256x64
FUNC_SDC := constraints/func.sdc

include tools/tools.mk
include tools/equiv.mk

export TOP PLATFORM_DIR SIGNOFF_DIR MACROS THREADS FUNC_SDC
export BUILD_DIR := $(BUILD)

# RTL as design.json lists it, else the packages first and every other module
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/mfp_pkg.sv rtl/link_pkg.sv $(filter-out rtl/mfp_pkg.sv rtl/link_pkg.sv,$(wildcard rtl/*.sv))
endif

FLOW_COMMON := flow/settings.tcl
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/macros.tcl flow/regions.tcl flow/pins.tcl flow/pin_order.txt flow/pdn.tcl flow/scan_swap.tcl
PLACE_SCRIPTS := tools/layout_hooks.tcl flow/place.tcl flow/join_regions.tcl flow/scan_stitch.tcl flow/report.tcl flow/clock_leaves.tcl \
  flow/forward_balance.tcl
CTS_SCRIPTS := flow/cts.tcl flow/clock_leaves.tcl flow/hold_chains.tcl flow/forward_balance.tcl flow/join_regions.tcl flow/report.tcl flow/report_clocks.tcl flow/fast_corner.tcl
MEASURE = /usr/bin/time -v -o $(1)/time.txt

.PHONY: all synth floorplan place spares cts route eco gds spare-wrong-cell spare-untied-input spare-driving-output recovery-clock-buffer handoff handoff-refusals handoff-scaled-arc handoff-moved-pin \
  handoff-missing-instance signoff port-search-time $(OWN_CHECKS) check picture model pin-table ci clean FORCE
all: place

# A stage is redone when the content of its inputs changes: each stamp holds
# a hash of the inputs and the commands, and is rewritten only when it differs.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS) $(2)'; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth/stamp: FORCE
	$(call stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl,$(RTL_FILES))

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/stamp
	printf '%s\n' $(RTL_FILES) > $(@D)/files.f
	$(call MEASURE,$(@D)) $(call synthesize,$(@D)/files.f,$(FUNC_SDC),$(@D)) > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }
	grep -E 'FLOW-040|^cells|^registers|^area' $(@D)/log

$(BUILD)/floorplan/stamp: $(BUILD)/synth/$(TOP).v FORCE
	$(call stamp,$(BUILD)/synth/$(TOP).v $(FUNC_SDC) $(FLOW_COMMON) $(FLOORPLAN_SCRIPTS))

$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan/stamp
	$(call MEASURE,$(@D)) $(call layout,$(@D),flow/floorplan.tcl) > /dev/null 2>&1 || { tail -20 $(@D)/log; exit 1; }
	grep -E '^(floorplan|macros|pins|scan):' $(@D)/log

$(BUILD)/place/stamp: $(BUILD)/floorplan/$(TOP).odb FORCE
	$(call stamp,$(BUILD)/floorplan/$(TOP).def $(FUNC_SDC) $(FLOW_COMMON) $(PLACE_SCRIPTS))

$(BUILD)/place/$(TOP).odb: $(BUILD)/place/stamp
	$(call MEASURE,$(@D)) $(call layout,$(@D),flow/place.tcl) > /dev/null 2>&1 || { tail -20 $(@D)/log; exit 1; }
	cat $(@D)/reports/summary.txt

# spare clusters on free sites of the placed layout (the specification's
# spare plan): the plan finds their places, the stage puts them in and ties
# their inputs
SPARES := $(BUILD)/spares
SPARE_SCRIPTS := flow/spare_plan.py flow/spares.tcl flow/join_regions.tcl

$(SPARES)/stamp: $(BUILD)/place/$(TOP).odb FORCE
	$(call stamp,$(BUILD)/place/$(TOP).def $(FLOW_COMMON) $(SPARE_SCRIPTS))

$(SPARES)/$(TOP).odb: $(SPARES)/stamp
	python3 flow/spare_plan.py $(BUILD)/place/$(TOP).def $(@D) --placed
	$(call MEASURE,$(@D)) $(call layout,$(@D),flow/spares.tcl) > /dev/null 2>&1 || { tail -20 $(@D)/log; exit 1; }
	grep '^spares:' $(@D)/log

$(BUILD)/cts/stamp: $(SPARES)/$(TOP).odb FORCE
	$(call stamp,$(SPARES)/$(TOP).def $(FUNC_SDC) $(FLOW_COMMON) $(CTS_SCRIPTS))

$(BUILD)/cts/$(TOP).odb: $(BUILD)/cts/stamp
	$(call MEASURE,$(@D)) $(call layout,$(@D),flow/cts.tcl) > /dev/null 2>&1 || { tail -20 $(@D)/log; exit 1; }
	$(call layout,$(@D)/reports,flow/fast_corner.tcl) > /dev/null 2>&1 || { tail -20 $(@D)/reports/log; exit 1; }
	cat $(@D)/reports/summary.txt $(@D)/reports/clocks_slow.txt $(@D)/reports/summary_fast.txt $(@D)/reports/clocks_fast.txt

ROUTE_SCRIPTS := flow/route.tcl flow/join_regions.tcl flow/slow_corner.tcl flow/fast_corner.tcl flow/report.tcl flow/report_clocks.tcl
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

$(BUILD)/route/stamp: $(BUILD)/cts/$(TOP).odb FORCE
	$(call stamp,$(BUILD)/cts/$(TOP).def $(FUNC_SDC) $(FLOW_COMMON) $(ROUTE_SCRIPTS))

$(BUILD)/route/$(TOP).odb: $(BUILD)/route/stamp
	$(call MEASURE,$(@D)) $(call layout,$(@D),flow/route.tcl) > /dev/null 2>&1 || { tail -20 $(@D)/log; exit 1; }
	mkdir -p $(@D)/reports/slow $(@D)/reports/fast
	REPORT_STAGE=route $(call layout,$(@D)/reports/slow,flow/slow_corner.tcl) > /dev/null 2>&1 || { tail -20 $(@D)/reports/slow/log; exit 1; }
	REPORT_STAGE=route $(call layout,$(@D)/reports/fast,flow/fast_corner.tcl) > /dev/null 2>&1 || { tail -20 $(@D)/reports/fast/log; exit 1; }
	cat $(@D)/reports/summary.txt $(@D)/reports/clocks_slow.txt $(@D)/reports/summary_fast.txt $(@D)/reports/clocks_fast.txt

# ECO on the routed layout, in the functional mode and then in shift, and the
# threshold-voltage recovery
ECO_SCRIPTS := tools/layout_hooks.tcl flow/eco.tcl flow/power_recovery.tcl flow/slow_corner.tcl flow/fast_corner.tcl flow/report.tcl \
  flow/report_clocks.tcl

$(BUILD)/eco/stamp: $(BUILD)/route/$(TOP).odb FORCE
	$(call stamp,$(BUILD)/route/$(TOP).def $(FUNC_SDC) constraints/shift.sdc $(FLOW_COMMON) $(ECO_SCRIPTS))

$(BUILD)/eco/$(TOP).odb: $(BUILD)/eco/stamp
	mkdir -p $(@D)/shift $(@D)/reports/slow $(@D)/reports/fast
	ECO_MODE=func $(call MEASURE,$(@D)) $(call layout,$(@D),flow/eco.tcl) > /dev/null 2>&1 || { tail -20 $(@D)/log; exit 1; }
	ECO_MODE=shift $(call layout,$(@D)/shift,flow/eco.tcl) > /dev/null 2>&1 || { tail -20 $(@D)/shift/log; exit 1; }
	mkdir -p $(@D)/recovery
	$(call layout,$(@D)/recovery,flow/power_recovery.tcl) > /dev/null 2>&1 || { tail -20 $(@D)/recovery/log; exit 1; }
	grep '^recovery:' $(@D)/recovery/log
	REPORT_STAGE=eco $(call layout,$(@D)/reports/slow,flow/slow_corner.tcl) > /dev/null 2>&1 || { tail -20 $(@D)/reports/slow/log; exit 1; }
	REPORT_STAGE=eco $(call layout,$(@D)/reports/fast,flow/fast_corner.tcl) > /dev/null 2>&1 || { tail -20 $(@D)/reports/fast/log; exit 1; }
	cat $(@D)/reports/summary.txt $(@D)/reports/clocks_slow.txt $(@D)/reports/summary_fast.txt $(@D)/reports/clocks_fast.txt

$(BUILD)/final/$(TOP).gds: $(BUILD)/eco/$(TOP).odb flow/gds.py
	mkdir -p $(@D)
	$(PYTHON_EXE) flow/gds.py $(BUILD)/eco/$(TOP).def $@ $(PLATFORM_DIR) $(MACRO_LEFS)

# hand-off views of the final layout, each corner's timing in a session of its own
HANDOFF_STAGE := eco
HANDOFF_LAYOUT := $(BUILD)/$(HANDOFF_STAGE)
HANDOFF_GDS := $(BUILD)/final/$(TOP).gds
export HANDOFF_STAGE
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_SCRIPTS := flow/handoff_view.tcl flow/handoff_abstract.tcl flow/check_handoff.py flow/pin_order.txt
HANDOFF_SDC := $(HANDOFF)/sessions/model.sdc
CHECK_HANDOFF = python3 flow/check_handoff.py $(1) $(TOP) flow/pin_order.txt $(HANDOFF_CORNERS)

$(HANDOFF)/stamp: $(HANDOFF_LAYOUT)/$(TOP).odb FORCE
	$(call stamp,$(HANDOFF_LAYOUT)/$(TOP).def $(FUNC_SDC) constraints/shift.sdc $(FLOW_COMMON) $(HANDOFF_SCRIPTS),$(HANDOFF_CORNERS))

$(HANDOFF)/check.txt: $(HANDOFF)/stamp $(HANDOFF_GDS)
	rm -rf $(HANDOFF)/sessions $(HANDOFF)/$(TOP).* $(HANDOFF)/$(TOP)_*
	mkdir -p $(HANDOFF)/sessions/abstract
	sed '/^set_driving_cell /d' $(FUNC_SDC) > $(HANDOFF_SDC)
	! grep -n set_driving_cell $(HANDOFF_SDC)
	for corner in $(HANDOFF_CORNERS); do \
	  mkdir -p $(HANDOFF)/sessions/$$corner; \
	  HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF_SDC) $(call MEASURE,$(HANDOFF)/sessions/$$corner) \
	    $(call layout,$(HANDOFF)/sessions/$$corner,flow/handoff_view.tcl) > /dev/null 2>&1 || \
	    { tail -20 $(HANDOFF)/sessions/$$corner/log; exit 1; }; \
	done
	$(call MEASURE,$(HANDOFF)/sessions/abstract) $(call layout,$(HANDOFF)/sessions/abstract,flow/handoff_abstract.tcl) \
	  > /dev/null 2>&1 || { tail -20 $(HANDOFF)/sessions/abstract/log; exit 1; }
	cp $(HANDOFF_GDS) $(HANDOFF_LAYOUT)/$(TOP).v $(HANDOFF_LAYOUT)/$(TOP).def $(HANDOFF_LAYOUT)/$(TOP).odb $(HANDOFF)/
	cp $(FUNC_SDC) $(HANDOFF)/$(TOP)_func.sdc
	cp constraints/shift.sdc $(HANDOFF)/$(TOP)_shift.sdc
	$(call CHECK_HANDOFF,$(HANDOFF)) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@
	@for session in $(HANDOFF_CORNERS) abstract; do \
	  echo "session $$session $$(sed -n 's/.*Elapsed (wall clock).*: //p' $(HANDOFF)/sessions/$$session/time.txt)"; \
	done

# refusals of the hand-off check, each on links to the views with one view
# replaced by a faulty copy: an arc scaled by 5%, a pin moved by 1 um and an
# instance taken out
REFUSED_VIEWS := $(HANDOFF)/refused

define refused_views
	rm -rf $(REFUSED_VIEWS)/$(1)
	mkdir -p $(REFUSED_VIEWS)/$(1)
	ln -s $(abspath $(HANDOFF))/$(TOP).* $(abspath $(HANDOFF))/$(TOP)_* $(abspath $(HANDOFF))/sessions $(REFUSED_VIEWS)/$(1)/
	rm $(REFUSED_VIEWS)/$(1)/$(2)
endef

handoff-refusals: handoff-scaled-arc handoff-moved-pin handoff-missing-instance

handoff-scaled-arc: $(HANDOFF)/check.txt
	$(call refused_views,scaled_arc,$(TOP)_slow.lib)
	awk '/pin\("req_ready"\)/ {pin = 1} \
	  table {line = $$0; $$0 = ""; while (match(line, /-?[0-9.]+/)) { \
	    $$0 = $$0 substr(line, 1, RSTART - 1) sprintf("%.2f", substr(line, RSTART, RLENGTH) * 1.05); line = substr(line, RSTART + RLENGTH)}; \
	    $$0 = $$0 line} \
	  table && /\);/ {table = 0; pin = 0} \
	  pin && /cell_rise/ {table = 1} {print}' $(HANDOFF)/$(TOP)_slow.lib > $(REFUSED_VIEWS)/scaled_arc/$(TOP)_slow.lib
	! cmp -s $(HANDOFF)/$(TOP)_slow.lib $(REFUSED_VIEWS)/scaled_arc/$(TOP)_slow.lib
	! $(call CHECK_HANDOFF,$(REFUSED_VIEWS)/scaled_arc) > $(REFUSED_VIEWS)/scaled_arc/check.txt
	grep '^FAILED ' $(REFUSED_VIEWS)/scaled_arc/check.txt
	test $$(grep -c '^FAILED ' $(REFUSED_VIEWS)/scaled_arc/check.txt) -eq 1
	grep -q '^FAILED $(TOP)_slow.lib core_clk to req_ready rise early: ' $(REFUSED_VIEWS)/scaled_arc/check.txt

handoff-moved-pin: $(HANDOFF)/check.txt
	$(call refused_views,moved_pin,$(TOP).lef)
	awk '$$1 == "PIN" && $$2 == "core_clk" {pin = 1} pin && $$1 == "RECT" {$$2 += 1; $$4 += 1; pin = 0} {print}' \
	  $(HANDOFF)/$(TOP).lef > $(REFUSED_VIEWS)/moved_pin/$(TOP).lef
	! cmp -s $(HANDOFF)/$(TOP).lef $(REFUSED_VIEWS)/moved_pin/$(TOP).lef
	! $(call CHECK_HANDOFF,$(REFUSED_VIEWS)/moved_pin) > $(REFUSED_VIEWS)/moved_pin/check.txt
	grep '^FAILED ' $(REFUSED_VIEWS)/moved_pin/check.txt
	test $$(grep -c '^FAILED ' $(REFUSED_VIEWS)/moved_pin/check.txt) -eq 1
	grep -q '^FAILED $(TOP).lef has 1 pin that differs from the DEF, such as core_clk ' $(REFUSED_VIEWS)/moved_pin/check.txt

handoff-missing-instance: $(HANDOFF)/check.txt
	$(call refused_views,missing_instance,$(TOP).v)
	awk 'index($$0, "u_req_ingress.req_ready$$_DFF_P_ ") {skip = 1} !skip {print} skip && /\);/ {skip = 0}' \
	  $(HANDOFF)/$(TOP).v > $(REFUSED_VIEWS)/missing_instance/$(TOP).v
	! cmp -s $(HANDOFF)/$(TOP).v $(REFUSED_VIEWS)/missing_instance/$(TOP).v
	! $(call CHECK_HANDOFF,$(REFUSED_VIEWS)/missing_instance) > $(REFUSED_VIEWS)/missing_instance/check.txt
	grep '^FAILED ' $(REFUSED_VIEWS)/missing_instance/check.txt
	test $$(grep -c '^FAILED ' $(REFUSED_VIEWS)/missing_instance/check.txt) -eq 1
	grep -q '^FAILED $(TOP).v lacks 1 instance of the DEF, such as u_req_ingress.req_ready$$_DFF_P_$$' \
	  $(REFUSED_VIEWS)/missing_instance/check.txt

synth: $(BUILD)/synth/$(TOP).v
floorplan: $(BUILD)/floorplan/$(TOP).odb
place: $(BUILD)/place/$(TOP).odb
spares: $(SPARES)/$(TOP).odb
cts: $(BUILD)/cts/$(TOP).odb
route: $(BUILD)/route/$(TOP).odb
eco: $(BUILD)/eco/$(TOP).odb
gds: $(BUILD)/final/$(TOP).gds
handoff: $(HANDOFF)/check.txt

# the Murphi protocol models, outside CI (about 19 minutes)
model:
	$(MAKE) -C models

flow/pin_order.txt: flow/pin_order.py
	python3 flow/pin_order.py $@

# the pin table of the integration notes, at the core width of the last layout
pin-table: $(BUILD)/eco/$(TOP).odb flow/pin_order.txt
	python3 flow/pin_table.py flow/pin_order.txt $(BUILD)/eco/reports/summary.txt doc/pin_order.rst "the layout after the ECO stage"

check: $(BUILD)/place/$(TOP).odb
	python3 flow/check_floorplan.py --start $(BUILD)/floorplan/$(TOP).def
	python3 flow/check_floorplan.py $(BUILD)/place/$(TOP).def

# cells by unit, for each stage that has a layout
PYTHON_EXE ?= python3
picture: $(BUILD)/place/$(TOP).odb
	for stage in place spares cts eco; do \
	  if [ -f $(BUILD)/$$stage/$(TOP).def ]; then \
	    $(PYTHON_EXE) flow/picture.py $(BUILD)/$$stage/$(TOP).def $(BUILD)/$$stage/layout.png || exit 1; \
	  fi; \
	done

# the flow to GDS, the project's own checks beside the sign-off, and the
# whole sign-off run; each own check's result is listed and a miss fails
# What each group of the functional exceptions costs a path search from or to
# a port of the routed layout, timed in OpenROAD's own timer, which the
# sign-off runs (runs/audit_time_out.rst). Every eighth port is searched.
SEARCH_TIMER ?= openroad -threads 1 -no_init -no_splash -exit
port-search-time: $(BUILD)/eco/$(TOP).odb flow/port_search_time.py flow/port_search_time.tcl
	python3 flow/port_search_time.py $(BUILD)/port_search_time 8 -- $(SEARCH_TIMER) > $(BUILD)/port_search_time.txt
	cat $(BUILD)/port_search_time.txt

OWN_CHECKS := own-floorplan own-lanes own-clocks reset-x own-scan equiv own-spares own-recovery link-session-cases \
  deskew-class-cases read-rate

own-floorplan: $(BUILD)/eco/$(TOP).odb
	python3 flow/check_floorplan.py $(BUILD)/eco/$(TOP).def --routed --spares spare_

own-lanes: $(BUILD)/eco/$(TOP).odb
	python3 flow/lane_table.py $(BUILD)/eco/reports doc/lane_timing.rst "the layout after the ECO stage"

own-clocks: $(BUILD)/eco/$(TOP).odb
	python3 flow/clock_check.py $(BUILD)/eco/reports

own-scan: $(BUILD)/eco/$(TOP).odb
	$(MAKE) --no-print-directory scan-flush scan-flush-broken SCAN_NETLIST=$(BUILD)/eco/$(TOP).v SCAN_SPARES=spare_

# The recovery check compares the netlists before and after the
# threshold-voltage recovery, and must refuse a copy in which one clock tree
# buffer went up a flavour.
REFUSED_RECOVERY := $(BUILD)/eco/refused_recovery

own-recovery: $(BUILD)/eco/$(TOP).odb
	python3 flow/check_recovery.py $(BUILD)/eco/recovery/before.v $(BUILD)/eco/$(TOP).v
	$(MAKE) --no-print-directory recovery-clock-buffer

recovery-clock-buffer: $(BUILD)/eco/$(TOP).odb
	mkdir -p $(REFUSED_RECOVERY)
	sed '0,/^ *BUFx\([0-9]*\)_ASAP7_75t_L clkbuf_/s//BUFx\1_ASAP7_75t_R clkbuf_/' $(BUILD)/eco/$(TOP).v > $(REFUSED_RECOVERY)/clock_buffer.v
	! cmp -s $(BUILD)/eco/$(TOP).v $(REFUSED_RECOVERY)/clock_buffer.v
	! python3 flow/check_recovery.py $(BUILD)/eco/recovery/before.v $(REFUSED_RECOVERY)/clock_buffer.v > $(REFUSED_RECOVERY)/check.txt
	grep '^FAILED' $(REFUSED_RECOVERY)/check.txt
	grep -q '^FAILED clkbuf_\S* (BUFx[0-9]*_ASAP7_75t_L) is held, but went from ' $(REFUSED_RECOVERY)/check.txt
	rm $(REFUSED_RECOVERY)/clock_buffer.v

# The spare check holds the final layout to the plan of the spare stage, and
# must also refuse a cluster with a wrong cell, a spare input that no tie
# cell holds and a spare output that drives a net.
CHECK_SPARES = python3 flow/check_spares.py $(SPARES)/plan.txt $(1)
REFUSED_SPARES := $(BUILD)/eco/refused_spares
ECO_DEF := $(BUILD)/eco/$(TOP).def

own-spares: $(BUILD)/eco/$(TOP).odb
	$(call CHECK_SPARES,$(ECO_DEF))
	$(MAKE) --no-print-directory spare-wrong-cell spare-untied-input spare-driving-output

spare-wrong-cell: $(BUILD)/eco/$(TOP).odb
	mkdir -p $(REFUSED_SPARES)
	sed 's/^\( *- spare_03_nor2_1 \)NOR2x1_/\1NAND2x1_/' $(ECO_DEF) > $(REFUSED_SPARES)/wrong_cell.def
	! $(call CHECK_SPARES,$(REFUSED_SPARES)/wrong_cell.def) > $(REFUSED_SPARES)/wrong_cell.txt
	grep '^FAILED' $(REFUSED_SPARES)/wrong_cell.txt
	test $$(grep -c '^FAILED' $(REFUSED_SPARES)/wrong_cell.txt) -eq 1
	grep -q "^FAILED cluster spare_03 lacks {'NOR2x1_ASAP7_75t_SL': 1} and has {'NAND2x1_ASAP7_75t_SL': 1} more" \
	  $(REFUSED_SPARES)/wrong_cell.txt
	rm $(REFUSED_SPARES)/wrong_cell.def

spare-untied-input: $(BUILD)/eco/$(TOP).odb
	mkdir -p $(REFUSED_SPARES)
	sed 's/ ( spare_05_xor_0 B )//' $(ECO_DEF) > $(REFUSED_SPARES)/untied_input.def
	! cmp -s $(ECO_DEF) $(REFUSED_SPARES)/untied_input.def
	! $(call CHECK_SPARES,$(REFUSED_SPARES)/untied_input.def) > $(REFUSED_SPARES)/untied_input.txt
	grep '^FAILED' $(REFUSED_SPARES)/untied_input.txt
	test $$(grep -c '^FAILED' $(REFUSED_SPARES)/untied_input.txt) -eq 1
	grep -q '^FAILED input B of spare_05_xor_0 is not held by a tie cell of spare_05$$' $(REFUSED_SPARES)/untied_input.txt
	rm $(REFUSED_SPARES)/untied_input.def

spare-driving-output: $(BUILD)/eco/$(TOP).odb
	mkdir -p $(REFUSED_SPARES)
	sed 's/^\( *- spare_07_low_0 \)/\1( spare_07_inv_0 Y ) /' $(ECO_DEF) > $(REFUSED_SPARES)/driving_output.def
	! cmp -s $(ECO_DEF) $(REFUSED_SPARES)/driving_output.def
	! $(call CHECK_SPARES,$(REFUSED_SPARES)/driving_output.def) > $(REFUSED_SPARES)/driving_output.txt
	grep '^FAILED' $(REFUSED_SPARES)/driving_output.txt
	grep -q '^FAILED output Y of spare_07_inv_0 drives ' $(REFUSED_SPARES)/driving_output.txt
	rm $(REFUSED_SPARES)/driving_output.def

# the supply feed points on the routed layout's M9 straps
signoff/power_sources.toml: $(BUILD)/eco/$(TOP).odb flow/power_sources.py
	python3 flow/power_sources.py $(BUILD)/eco/$(TOP).def $@

# SIGNOFF_FLAGS=--record adds the block's run to runs/signoff.csv. The two
# power configurations (T1 at TT, T2 at SS) run the checks that give their
# goals' figures: bench, placement, power and goals.
POWER_CHECKS := bench,placement,power,goals
signoff: $(BUILD)/final/$(TOP).gds signoff/power_sources.toml
	@rm -f $(BUILD)/own_checks.txt
	@for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then echo "$$check passed" >> $(BUILD)/own_checks.txt; \
	  else echo "$$check FAILED" >> $(BUILD)/own_checks.txt; fi; \
	done
	@status=0; \
	signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS) --out build/signoff || status=1; \
	signoff run signoff/$(TOP)_power_typical.toml --only $(POWER_CHECKS) --out build/signoff_power_typical || status=1; \
	signoff run signoff/$(TOP)_power_slow.toml --only $(POWER_CHECKS) --out build/signoff_power_slow || status=1; \
	cat $(BUILD)/own_checks.txt; \
	! grep -q ' FAILED$$' $(BUILD)/own_checks.txt && [ $$status -eq 0 ]

# every landing: sign-off's source checks, the reset check, two forced
# faults that the assertions must catch, the Gray steps of the lane FIFO
# pointers, the bench with late synchronizers, the launch check's refusal, the
# flow through placement, the
# early sign-off of the placed layout and the floorplan check, which must also
# refuse a wrong outline, a turned macro, a pin out of order and a tracker
# cell out of its home,
# then the flow through the ECO stage and the checks of its layout, which must
# refuse a misspelt port, a broken layout and slack that is not pending, scan
# and equivalence of its netlist, the spare check, the recovery check, and
# the NAK credit wait with the mutants of its rule
CI_STEPS := ci-model-tests ci-sources ci-mutants ci-coverage ci-reset-x ci-assertion-faults ci-gray-step ci-late-sync ci-launch-edge ci-place ci-early ci-floorplan ci-wrong-outline \
  ci-turned-macro ci-moved-pin ci-tracker-out ci-route ci-route-checks ci-misspelt-port ci-broken-layout ci-unlisted-slack \
  ci-scan ci-equiv ci-spares ci-recovery ci-nak-wait ci-nak-wait-mutants ci-link-cases
PLACED := $(BUILD)/place/$(TOP).def

ci:
	@rm -f $(BUILD)/ci.txt; mkdir -p $(BUILD)
	@for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then echo "$$step passed" >> $(BUILD)/ci.txt; \
	  else echo "$$step FAILED" >> $(BUILD)/ci.txt; fi; \
	done
	@cat $(BUILD)/ci.txt
	@echo "$$(grep -c ' passed$$' $(BUILD)/ci.txt) passed, $$(grep -c ' FAILED$$' $(BUILD)/ci.txt) failed"
	@! grep -q ' FAILED$$' $(BUILD)/ci.txt

# the reference model's tests; CI names the interpreter that its pytest serves
PYTEST ?= python3 -m pytest
ci-model-tests:
	$(PYTEST) -q tests

ci-sources:
	signoff run signoff/$(TOP).toml --only lock,design,bench --out build/signoff_ci

ci-mutants:
	signoff run signoff/$(TOP).toml --only mutants --out build/signoff_mutants

# from RTL freeze on
ci-coverage:
	signoff run signoff/$(TOP).toml --only coverage --out build/signoff_coverage

ci-place: place

ci-reset-x: reset-x

# the design's assertions must still catch a register forced after reset and
# a clock gate that misses a case
ci-assertion-faults: pointer-fault counts-fault free-rows-gate-broken lookup-gate-broken

# every Gray step of the lane FIFO pointers, and a copy that counts from code 0
ci-gray-step: gray-step gray-step-broken

# the bench with synchronizers that resolve inside their aperture, and a copy
# with a write pointer synchronizer in each transmit lane that it must refuse
ci-late-sync: late-sync late-sync-broken

# the bench's launch check on a copy whose forwarded clock is not inverted
ci-launch-edge: launch-edge-broken

# detailed routing must leave no router violation
ci-route: $(BUILD)/route/$(TOP).odb
	test -f $(BUILD)/route/reports/drc.rpt
	! grep -q 'violation type' $(BUILD)/route/reports/drc.rpt

# the layout after the ECO stage in one session, and each mode's constraints
# and slack in one session for each corner
CHECK_MODES := func shift
CHECK_CORNERS := slow fast
CHECKS := $(BUILD)/eco/checks
TIMING_REPORTS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECKS)/$(mode)_$(corner)/report.txt))
VERDICT = python3 flow/ci_verdict.py $(1) --design $(TOP) --pending $(2) --modes $(CHECK_MODES) --corners $(CHECK_CORNERS)

$(CHECKS)/layout/report.txt: $(BUILD)/eco/$(TOP).odb flow/route_checks.tcl tools/layout_hooks.tcl $(FLOW_COMMON)
	mkdir -p $(@D)
	CHECK_REPORT=$@ $(call layout,$(@D),flow/route_checks.tcl) > /dev/null 2>&1 || { tail -20 $(@D)/log; exit 1; }

$(CHECKS)/%/report.txt: $(BUILD)/eco/$(TOP).odb flow/route_timing.tcl $(FLOW_COMMON) $(FUNC_SDC) constraints/shift.sdc
	mkdir -p $(@D)
	CHECK_MODE=$(firstword $(subst _, ,$*)) CHECK_CORNER=$(lastword $(subst _, ,$*)) CHECK_REPORT=$@ \
	  $(call layout,$(@D),flow/route_timing.tcl) > /dev/null 2>&1 || { tail -20 $(@D)/log; exit 1; }

ci-route-checks: $(CHECKS)/layout/report.txt $(TIMING_REPORTS)
	$(call VERDICT,$^,signoff/pending)

# refusals of the route checks, each on a copy with its faults put in
REFUSED := $(BUILD)/eco/refused

ci-misspelt-port: $(CHECKS)/layout/report.txt $(TIMING_REPORTS)
	mkdir -p $(REFUSED)/misspelt_port
	sed 's/{req_valid /{req_vaild /' $(FUNC_SDC) > $(REFUSED)/misspelt_port/func.sdc
	grep -q req_vaild $(REFUSED)/misspelt_port/func.sdc
	CHECK_MODE=func CHECK_CORNER=slow CHECK_SDC=$(REFUSED)/misspelt_port/func.sdc CHECK_REPORT=$(REFUSED)/misspelt_port/report.txt \
	  $(call layout,$(REFUSED)/misspelt_port,flow/route_timing.tcl) > /dev/null 2>&1 || { tail -20 $(REFUSED)/misspelt_port/log; exit 1; }
	grep -qx 'unmatched get_ports req_vaild' $(REFUSED)/misspelt_port/report.txt
	! $(call VERDICT,$(CHECKS)/layout/report.txt $(REFUSED)/misspelt_port/report.txt \
	  $(filter-out $(CHECKS)/func_slow/report.txt,$(TIMING_REPORTS)),signoff/pending) > $(REFUSED)/misspelt_port/verdict.txt
	grep 'req_vaild' $(REFUSED)/misspelt_port/verdict.txt

ci-broken-layout: $(BUILD)/eco/$(TOP).odb $(TIMING_REPORTS)
	mkdir -p $(REFUSED)/broken_layout/check
	BROKEN_DB=$(REFUSED)/broken_layout/$(TOP).odb $(call layout,$(REFUSED)/broken_layout,tests/cases/broken_layout.tcl) \
	  > /dev/null 2>&1 || { tail -20 $(REFUSED)/broken_layout/log; exit 1; }
	CHECK_DB=$(REFUSED)/broken_layout/$(TOP).odb CHECK_REPORT=$(REFUSED)/broken_layout/report.txt \
	  $(call layout,$(REFUSED)/broken_layout/check,flow/route_checks.tcl) > /dev/null 2>&1 || { tail -20 $(REFUSED)/broken_layout/check/log; exit 1; }
	rm -f $(REFUSED)/broken_layout/$(TOP).odb
	grep -qx 'unrouted_nets 1' $(REFUSED)/broken_layout/report.txt
	grep -qx 'unconnected_supply_pins 1' $(REFUSED)/broken_layout/report.txt
	grep -q '^grid VDD [1-9]' $(REFUSED)/broken_layout/report.txt
	grep -q '^macro .* is turned (R180)$$' $(REFUSED)/broken_layout/report.txt
	! $(call VERDICT,$(REFUSED)/broken_layout/report.txt $(TIMING_REPORTS),signoff/pending) > $(REFUSED)/broken_layout/verdict.txt
	grep -E 'unrouted nets|unconnected supply pins|grid faults|macro faults|wiring faults' $(REFUSED)/broken_layout/verdict.txt

# a copy of the slow functional report with its first setup slack made
# negative, against the pending list without its slack rows
ci-unlisted-slack: $(CHECKS)/layout/report.txt $(TIMING_REPORTS)
	mkdir -p $(REFUSED)/unlisted_slack
	grep -v '^$(TOP):slack:' signoff/pending > $(REFUSED)/unlisted_slack/pending || true
	awk '!done && $$1 == "slack" && $$2 == "setup" {$$4 = "-5.0"; $$5 = "1"; done = 1} {print}' \
	  $(CHECKS)/func_slow/report.txt > $(REFUSED)/unlisted_slack/func_slow.txt
	grep -q '^slack setup .* -5.0 1 ' $(REFUSED)/unlisted_slack/func_slow.txt
	! $(call VERDICT,$(CHECKS)/layout/report.txt $(REFUSED)/unlisted_slack/func_slow.txt \
	  $(filter-out $(CHECKS)/func_slow/report.txt,$(TIMING_REPORTS)),$(REFUSED)/unlisted_slack/pending) \
	  > $(REFUSED)/unlisted_slack/verdict.txt
	grep ':slack:.* not in ' $(REFUSED)/unlisted_slack/verdict.txt
	grep -q '^FAIL $(TOP):slack:setup/func/SS: ' $(REFUSED)/unlisted_slack/verdict.txt

ci-equiv: $(BUILD)/eco/$(TOP).odb
	$(MAKE) --no-print-directory equiv EQ_NETLIST=$(BUILD)/eco/$(TOP).v

ci-scan: own-scan

# the spare clusters that the flow placed, their check and its refusals
ci-spares: own-floorplan own-spares

# what the threshold-voltage recovery changed, and the check's refusal
ci-recovery: own-recovery

ci-nak-wait: nak-wait-case

ci-nak-wait-mutants: nak-wait-mutants

# the link repair cases and the read rate at seed 1; make signoff runs seeds 1 to 4
ci-link-cases:
	$(MAKE) --no-print-directory link-session-cases deskew-class-cases read-rate LINK_SESSION_SEEDS=1 DESKEW_CLASS_SEEDS=1 \
	  READ_RATE_SEEDS=1

ci-early: $(PLACED)
	signoff run signoff/$(TOP).toml --early $(PLACED) --out build/signoff_early

ci-floorplan: check

# the same floorplan on a core 14.04 um narrower
ci-wrong-outline: $(PLACED)
	awk '/^DIEAREA/ {$$7 = $$7 - 14040} {print}' $(BUILD)/floorplan/$(TOP).def > $(BUILD)/place/wrong_outline.def
	! python3 flow/check_floorplan.py --start $(BUILD)/place/wrong_outline.def > $(BUILD)/place/wrong_outline.txt
	grep -q 'starting utilization .* is not within half a point' $(BUILD)/place/wrong_outline.txt

ci-turned-macro: $(PLACED)
	sed -E '0,/(fakeram_256x64 \+ FIXED \( [0-9]+ [0-9]+ \)) (N|FN)/s//\1 E/' $(PLACED) > $(BUILD)/place/turned_macro.def
	! python3 flow/check_floorplan.py $(BUILD)/place/turned_macro.def > $(BUILD)/place/turned_macro.txt
	grep -q 'is turned' $(BUILD)/place/turned_macro.txt

ci-moved-pin: $(PLACED)
	awk '/^PINS/ {p = 1} /^END PINS/ {p = 0} p && /scan_in\[1\] / {moved = 1} \
	  moved && /FIXED/ {sub(/FIXED \( [0-9]+/, "FIXED ( 200000"); moved = 0} {print}' $(PLACED) > $(BUILD)/place/moved_pin.def
	! python3 flow/check_floorplan.py $(BUILD)/place/moved_pin.def > $(BUILD)/place/moved_pin.txt
	grep -q 'pin scan_in\[2\] .* is not east of scan_in\[1\]' $(BUILD)/place/moved_pin.txt

ci-tracker-out: $(PLACED)
	sed -E '0,/(- u_tracker\.head\\\[0\\\]\S* \S+ \+ PLACED \( )[0-9]+ [0-9]+/s//\12000 2000/' $(PLACED) > $(BUILD)/place/tracker_out.def
	! python3 flow/check_floorplan.py $(BUILD)/place/tracker_out.def > $(BUILD)/place/tracker_out.txt
	grep -q 'such as u_tracker.head\[0\].* lie outside tracker' $(BUILD)/place/tracker_out.txt

$(PLACED): $(BUILD)/place/$(TOP).odb

clean:
	rm -rf $(BUILD)

include tb/checks.mk

FORCE:
