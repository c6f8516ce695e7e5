EQ_NETLIST ?= $(BUILD)/eco/$(TOP).v
EQ_DIR ?= build/equiv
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
equiv: $(BUILD)/synth/$(TOP).v $(EQ_NETLIST) tools/eq_job.py
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/inputs

	$(GATESYN) ref --top $(TOP) $(foreach lib,$(EQ_LIBS),--lib $(realpath $(lib))) \
	  $(foreach port,$(EQ_REMOVED_PORTS),--remove-port $(port)) --threads $(THREADS) \
	  --findings $(EQ_DIR)/inputs/ref.findings -o $(EQ_DIR)/inputs/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/eq_job.py netlist $(EQ_NETLIST) $(EQ_DIR)/inputs/$(TOP).v --top $(TOP) \
	  $(foreach port,$(EQ_REMOVED_PORTS),--remove-port $(port))

	python3 tools/eq_job.py job $(EQ_DIR)/job.yaml --design design.json \
	  --reference inputs/ref.v --netlist inputs/$(TOP).v \
	  --liberty $(foreach lib,$(EQ_LIBS),$(realpath $(lib))) \
	  --hints $$(readlink -f $(BUILD)/synth/stages) \
	  $(foreach constant,$(EQ_CONSTANTS),--constant $(constant)) \
	  --threads $(THREADS) --budget $(EQ_BUDGET) --report report.json --log eqcheck.log

	cd $$(readlink -f $(EQ_DIR)) && start=$$(date +%s) && \
	  { $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; } ; \
	  verdict=$$(grep -h 'Verdict:' run.log | tail -1 | sed 's/.*Verdict: //'); \
	  echo "$(EQ_NETLIST): exit $$status after $$(( $$(date +%s) - start )) s: $${verdict:-no verdict line}" > verdict.txt; \
	  cat verdict.txt; exit $$status
