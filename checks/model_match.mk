# The block's Liberty models against flat timing of the routed block

MODEL_OUT := $(CHECKS_OUT)/models
MODEL_WORK ?= $(MODEL_OUT)/run
MODEL_VIEWS ?= $(B)/views
MODEL_FINAL ?= $(B)/final
MODEL_CORNERS := ss tt ff
# slew (ps) at every input and load (fF) on every output: the block's own
# output load, then a heavier point further into the tables
MODEL_CONDITIONS := 20:10 80:40
MODEL_LATENCY := 100
MODEL_LIB_ss ?= $(MODEL_VIEWS)/$(DESIGN)_ss.lib
MODEL_LIB_tt ?= $(MODEL_VIEWS)/$(DESIGN)_tt.lib
MODEL_LIB_ff ?= $(MODEL_VIEWS)/$(DESIGN)_ff.lib
MODEL_LEF ?= $(MODEL_VIEWS)/$(DESIGN).lef
MODEL_NETLIST ?= $(MODEL_FINAL)/$(DESIGN).v
MODEL_SPEF ?= $(MODEL_FINAL)/$(DESIGN).spef
# the level's clk period, which the views' functional constraints must give too
MODEL_CLK_PERIOD ?= $(LEVEL_CLK_PERIOD)
MODEL_SDC ?= $(MODEL_VIEWS)/$(DESIGN).sdc

# bad input: one arc of the typical model made 20% slower
MODEL_FAULT_LIB := $(MODEL_OUT)/faults/model_arc_scaled/$(DESIGN)_tt.lib

.PHONY: check-models

# The inputs are copied first, with their dates, as the flow may rewrite
# them during the run. Every step runs, so that all faults are listed.
check-models:
	@rm -rf $(MODEL_WORK) && mkdir -p $(MODEL_WORK)/inputs
	@status=0; inputs=$(MODEL_WORK)/inputs; \
	for pair in $(foreach corner,$(MODEL_CORNERS),$(MODEL_LIB_$(corner)):$(DESIGN)_$(corner).lib) \
	    $(MODEL_LEF):$(DESIGN).lef $(MODEL_NETLIST):$(DESIGN).v $(MODEL_SPEF):$(DESIGN).spef $(MODEL_SDC):$(DESIGN).sdc; do \
	  file=$${pair%%:*}; \
	  if cp -p $$file $$inputs/$${pair##*:}; then \
	    echo "INFO  input $$file, written $$(date -u -r $$file '+%F %T') UTC"; \
	  else echo "FAIL  input $$file missing"; status=1; fi; \
	done; \
	period=$$(awk '$$1 == "create_clock" && $$3 == "clk" && $$4 == "-period" {print $$5 + 0}' $$inputs/$(DESIGN).sdc 2>/dev/null); \
	if [ -z "$(MODEL_CLK_PERIOD)" ]; then echo "FAIL  clk period: none for $(LEVEL) in $(VIEW_SDC)"; status=1; \
	elif ! awk -v views="$$period" -v level="$(MODEL_CLK_PERIOD)" 'BEGIN { exit !(views != "" && views + 0 == level + 0) }'; then \
	  echo "FAIL  clk period: $(LEVEL) $(MODEL_CLK_PERIOD) ps ($(VIEW_SDC)), views' constraints $${period:-none} ps ($(MODEL_SDC))"; status=1; \
	else echo "PASS  clk period: $(MODEL_CLK_PERIOD) ps for $(LEVEL) ($(VIEW_SDC)) and in the views' constraints"; fi; \
	python3 checks/model_match.py wrapper --netlist $$inputs/$(DESIGN).v --design $(DESIGN) --output $(MODEL_WORK)/wrapper.v \
	  || { echo "FAIL  no wrapper from $$inputs/$(DESIGN).v"; status=1; }; \
	for corner in $(MODEL_CORNERS); do \
	  for condition in $(MODEL_CONDITIONS); do \
	    slew=$${condition%%:*}; load=$${condition##*:}; \
	    for view in model flat; do \
	      run=$(MODEL_WORK)/$${view}_$${corner}_$${slew}_$${load}; \
	      MODEL_VIEW=$$view MODEL_DESIGN=$(DESIGN) MODEL_CORNER=$$corner MODEL_SLEW=$$slew MODEL_LOAD=$$load MODEL_LATENCY=$(MODEL_LATENCY) \
	        MODEL_CLK_PERIOD=$(MODEL_CLK_PERIOD) \
	        MODEL_OUTPUT=$$run.tsv MODEL_LIB=$$inputs/$(DESIGN)_$$corner.lib MODEL_LEF=$$inputs/$(DESIGN).lef \
	        MODEL_WRAPPER=$(MODEL_WORK)/wrapper.v MODEL_NETLIST=$$inputs/$(DESIGN).v MODEL_SPEF=$$inputs/$(DESIGN).spef \
	        $(PNR_RUN) checks/model_match.tcl > $$run.log 2>&1 \
	        || { echo "FAIL  $$view timing at $$corner, $$slew ps, $$load fF did not finish (log $$run.log)"; \
	             rm -f $$run.tsv; status=1; }; \
	    done; \
	  done; \
	done; \
	python3 checks/model_match.py compare --work $(MODEL_WORK) --design $(DESIGN) --corners $(MODEL_CORNERS) \
	  --conditions $(MODEL_CONDITIONS) --layout $$inputs/$(DESIGN).v $$inputs/$(DESIGN).spef \
	  --report $(MODEL_WORK)/model_match.rpt || status=1; \
	exit $$status

$(MODEL_FAULT_LIB): tests/faults/model_arc_scaled.py
	@mkdir -p $(dir $@)
	python3 tests/faults/model_arc_scaled.py $(MODEL_VIEWS)/$(DESIGN)_tt.lib $@
