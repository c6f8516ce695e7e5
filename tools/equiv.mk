EQ_NETLIST ?= $(BUILD)/eco/$(TOP).v
EQ_DIR ?= build/equiv
EQ_SYNTH ?= $(BUILD)/synth
EQ_DESIGN ?= design.json
EQ_BUDGET ?= 3600
EQ_REMOVED_PORTS := scan_out
EQ_CONSTANTS := scan_en=0

# the synthesis libraries, in the same order, macros last
EQ_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
EQ_LIBS = $(foreach vt,RVT LVT SLVT, \
  $(EQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(EQ_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQ_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(EQ_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQ_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach macro,$(MACROS),$(EQ_LIB_DIR)/$(macro).lib)

.PHONY: equiv

# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so it runs in the real folder of EQ_DIR with every input in inputs/ below it
equiv: $(EQ_SYNTH)/$(TOP).v $(EQ_NETLIST) tools/eq_job.py
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/inputs

	$(GATESYN) ref --top $(TOP) $(foreach lib,$(EQ_LIBS),--lib $(realpath $(lib))) \
	  $(foreach port,$(EQ_REMOVED_PORTS),--remove-port $(port)) --threads $(THREADS) \
	  --findings $(EQ_DIR)/inputs/ref.findings -o $(EQ_DIR)/inputs/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/eq_job.py netlist $(EQ_NETLIST) $(EQ_DIR)/inputs/$(TOP).v --top $(TOP) \
	  $(foreach port,$(EQ_REMOVED_PORTS),--remove-port $(port))

	python3 tools/eq_job.py job $(EQ_DIR)/job.yaml --design $(EQ_DESIGN) \
	  --reference inputs/ref.v --netlist inputs/$(TOP).v \
	  --liberty $(foreach lib,$(EQ_LIBS),$(realpath $(lib))) \
	  --hints $$(readlink -f $(EQ_SYNTH)/stages) \
	  $(foreach constant,$(EQ_CONSTANTS),--constant $(constant)) \
	  --threads $(THREADS) --budget $(EQ_BUDGET) --report report.json --log eqcheck.log

	cd $$(readlink -f $(EQ_DIR)) && start=$$(date +%s) && \
	  { $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; } ; \
	  verdict=$$(grep -h 'Verdict:' run.log | tail -1 | sed 's/.*Verdict: //'); \
	  echo "$(EQ_NETLIST): exit $$status after $$(( $$(date +%s) - start )) s: $${verdict:-no verdict line}" > verdict.txt; \
	  cat verdict.txt; exit $$status

# Two netlists with the same registers, paired by name: EQ_CANDIDATE against
# EQ_GOLDEN. The points that differ go to differences.txt, and the exit is
# the checker's (0 equal, 1 not equal, 2 no answer).
EQ_GOLDEN ?= $(EQ_NETLIST)
EQ_CANDIDATE ?= $(EQ_NETLIST)
EQ_CLOCKS = $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("$(EQ_DESIGN)"))["clocks"]))')

.PHONY: equiv-netlists
equiv-netlists: tools/eq_job.py
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/inputs
	python3 tools/eq_job.py netlist $(EQ_GOLDEN) $(EQ_DIR)/inputs/golden.v --top $(TOP) \
	  $(foreach port,$(EQ_REMOVED_PORTS),--remove-port $(port))
	python3 tools/eq_job.py netlist $(EQ_CANDIDATE) $(EQ_DIR)/inputs/candidate.v --top $(TOP) \
	  $(foreach port,$(EQ_REMOVED_PORTS),--remove-port $(port))
	cd $$(readlink -f $(EQ_DIR)) && \
	  { $(EQCHECK) inputs/golden.v inputs/candidate.v --top $(TOP) $(foreach lib,$(EQ_LIBS),--lib $(realpath $(lib))) \
	    --paired $(foreach clock,$(EQ_CLOCKS),--clock $(clock)) $(foreach constant,$(EQ_CONSTANTS),--const $(constant)) \
	    --threads $(THREADS) --wall 900 --report report.json --log eqcheck.log > run.log 2>&1; status=$$?; } ; \
	  grep -E 'points that differ|suspect:' run.log > differences.txt; \
	  echo "$(EQ_CANDIDATE) against $(EQ_GOLDEN): exit $$status" > verdict.txt; \
	  cat verdict.txt differences.txt; exit $$status
