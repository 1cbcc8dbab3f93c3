# Four stacked copies: pin abutment and stack timing from the hand-off views, and the
# final netlist timed flat four times

STACK_OUT ?= $(CHECKS_OUT)/stack
STACK_VIEWS ?= $(B)/views
STACK_LEF ?= $(STACK_VIEWS)/$(DESIGN).lef
STACK_CORNERS := ss ff
STACK_LIB_ss ?= $(STACK_VIEWS)/$(DESIGN)_ss.lib
STACK_LIB_ff ?= $(STACK_VIEWS)/$(DESIGN)_ff.lib
STACK_NETLIST ?= $(B)/final/$(DESIGN).v
STACK_SPEF ?= $(B)/final/$(DESIGN).spef
# Bounds on the bottom copy's select need, in ps after the top port's pclk
# edge: release 1.7's figures, which the integration notes give the chip and
# its decoder is built to (run record release-16)
STACK_SELECT_NEED_raa_enc := 19.3 76.2
STACK_SELECT_NEED_raa_enc_fast := -9.5 64.4
STACK_SELECT_NEED_raa_enc_lanes4 := -0.6 51.2
STACK_SELECT_NEED_ss ?= $(word 1,$(STACK_SELECT_NEED_$(LEVEL)))
STACK_SELECT_NEED_ff ?= $(word 2,$(STACK_SELECT_NEED_$(LEVEL)))
# The flat step compares the views with flat timing from figures that the timing step
# writes, so it runs after it.
STACK_STEPS ?= pins timing flat
STACK_LINES := grep -E '^(PASS|FAIL|INFO|abstract|model|flat|stack check|Error|ERROR)'

.PHONY: check-stack check-stack-faults

# $(1) log, $(2) the step's settings; a run without its summary line fails too
stack_run = $(2) STACK_DESIGN=$(DESIGN) $(PNR_RUN) checks/stack.tcl > $(1) 2>&1 || status=1; $(STACK_LINES) $(1); \
  grep -q '^stack check, ' $(1) || { echo "FAIL  no summary in $(1)"; status=1; };

stack_step = $(filter $(1),$(STACK_STEPS))

# every step runs, so that all faults are listed
check-stack:
	$(if $(filter-out pins timing flat,$(STACK_STEPS))$(if $(strip $(STACK_STEPS)),,none),\
	  $(error STACK_STEPS must list pins, timing or flat, not '$(STACK_STEPS)'))
	@mkdir -p $(STACK_OUT)
	@status=0; \
	$(if $(call stack_step,pins),$(call stack_run,$(STACK_OUT)/pins.log,STACK_STEP=pins STACK_WORK=$(STACK_OUT) \
	  STACK_LEF=$(STACK_LEF))) \
	$(if $(call stack_step,timing),$(foreach corner,$(STACK_CORNERS),$(call stack_run,$(STACK_OUT)/timing_$(corner).log,\
	  STACK_STEP=timing STACK_CORNER=$(corner) STACK_WORK=$(STACK_OUT) STACK_LEF=$(STACK_LEF) \
	  STACK_LIB=$(STACK_LIB_$(corner))))) \
	$(if $(call stack_step,flat),$(foreach corner,$(STACK_CORNERS),$(call stack_run,$(STACK_OUT)/flat_$(corner).log,\
	  STACK_STEP=flat STACK_CORNER=$(corner) STACK_WORK=$(STACK_OUT) STACK_LIB=$(STACK_LIB_$(corner)) \
	  STACK_NETLIST=$(STACK_NETLIST) STACK_SPEF=$(STACK_SPEF) STACK_SELECT_NEED=$(STACK_SELECT_NEED_$(corner))))) \
	exit $$status

# Bad inputs: a copy of the abstract with one south pin moved by one M5 track
# (48 nm), copies of the SS model that each lack the arcs of one pin pair
# (a feedthrough, one copy's own ready, a scan output), and two copies of the final
# netlist: one whose last pclk forwarding buffer is the kit's weakest hold buffer,
# and one whose first buffer on apb_psel is its SLVT twin, timed against the select
# need bounds. Both swaps keep the pins, so the SPEF still fits. Each case runs only
# where its step is among STACK_STEPS, and the unchanged inputs must pass those
# steps first.
STACK_FAULTS_OUT := $(STACK_OUT)/faults
STACK_TRACK := 0.048
STACK_WEAK_CELL := HB1xp67_ASAP7_75t_L

# $(1) fault, $(2) make arguments, $(3) line the check must print
define stack_fault_case
	@if $(MAKE) --no-print-directory check-stack $(2) STACK_OUT=$(STACK_FAULTS_OUT)/$(1) > $(STACK_FAULTS_OUT)/$(1).log 2>&1; then \
	  echo "fault $(1): the stack check passed, which is wrong"; exit 1; fi; \
	line=$$(grep -h -m1 -E '$(3)' $(STACK_FAULTS_OUT)/$(1).log); \
	if [ -z "$$line" ]; then echo "fault $(1): the stack check failed without naming the fault"; exit 1; fi; \
	echo "fault $(1): failed as it must: $$line"

endef

# $(1) fault, $(2) pin, $(3) related pin whose timing groups are dropped
define stack_fault_model
	@awk -v pin='$(2)' -v related='related_pin : "$(3)";' ' \
	  /^    pin\("/ { inside = index($$0, "pin(\"" pin "\")") > 0 } \
	  inside && /^      timing\(\) \{/ { group = $$0; open = 1; next } \
	  open { group = group "\n" $$0; if ($$0 ~ /^      \}/) { open = 0; if (index(group, related) == 0) print group; else dropped++ } next } \
	  { print } \
	  END { exit dropped == 0 }' $(STACK_LIB_ss) > $(STACK_FAULTS_OUT)/$(1).lib \
	  || { echo "fault $(1): no arc from $(3) to $(2) in $(STACK_LIB_ss)"; exit 1; }

endef

# $(1) corner: the bound for the faster select, the smaller of the set bound and the
# unchanged netlist's own figure from the base run. A layout well under its bound would
# otherwise pass with the faster select whenever the fault gains less than the margin.
define stack_select_bound
	@own=$$(sed -n 's/^[A-Z]*  flat select\( need\)\{0,1\}, copy 3, [A-Z]* *\(hold until \)\{0,1\}\(-\{0,1\}[0-9.]*\) ps .*/\3/p' $(STACK_FAULTS_OUT)/base/flat_$(1).log | head -1); \
	[ "$$(echo "$$own" | grep -cxE -- '-?[0-9]+(\.[0-9]+)?')" = 1 ] \
	  || { echo "fault fast_select: no select need of copy 3 at $(1) to bound it by"; exit 1; }; \
	set='$(STACK_SELECT_NEED_$(1))'; need=$$own; \
	if [ -n "$$set" ]; then need=$$(echo "$$set $$own" | awk '{ print ($$1 < $$2) ? $$1 : $$2 }'); fi; \
	echo "fault fast_select: bound at $(1) $$need ps (set '$$set', own $$own)"; \
	echo "$$need" > $(STACK_FAULTS_OUT)/select_need_$(1).txt

endef

check-stack-faults:
	@rm -rf $(STACK_FAULTS_OUT) && mkdir -p $(STACK_FAULTS_OUT)
	@$(MAKE) --no-print-directory check-stack STACK_OUT=$(STACK_FAULTS_OUT)/base > $(STACK_FAULTS_OUT)/base.log 2>&1 \
	  || { echo "the stack check fails on the unchanged inputs, so its faults prove nothing"; exit 1; }
	@awk -v pin=apb_pwrite_o -v shift=$(STACK_TRACK) ' \
	  $$1 == "PIN" { inside = ($$2 == pin) } \
	  $$1 == "END" && $$2 == pin { inside = 0 } \
	  inside && $$1 == "RECT" { $$2 = sprintf("%.3f", $$2 + shift); $$4 = sprintf("%.3f", $$4 + shift); moved++ } \
	  { print } \
	  END { exit moved == 0 }' $(STACK_LEF) > $(STACK_FAULTS_OUT)/pin_moved.lef \
	  || { echo "fault pin_moved: apb_pwrite_o has no shape in $(STACK_LEF)"; exit 1; }
	$(call stack_fault_model,feedthrough_arc,apb_pwdata_o[7],apb_pwdata_i[7])
	$(call stack_fault_model,read_data_arc,apb_pready_o,apb_pclk_i)
	$(call stack_fault_model,scan_arc,scan_out[0],clk)
	@awk -v weak=$(STACK_WEAK_CELL) ' \
	  { line[NR] = $$0 } \
	  /^ *[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ / { start = NR } \
	  /\.Y\(apb_pclk_o\)/ { driver = start } \
	  END { \
	    if (!driver || line[driver] !~ /^ *BUF/) exit 1; \
	    sub(/[A-Za-z0-9_]+/, weak, line[driver]); \
	    for (i = 1; i <= NR; i++) print line[i] }' $(STACK_NETLIST) > $(STACK_FAULTS_OUT)/slow_pclk_forward.v \
	  || { echo "fault slow_pclk_forward: no buffer drives apb_pclk_o in $(STACK_NETLIST)"; exit 1; }
	@awk ' \
	  { line[NR] = $$0 } \
	  /^ *[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ / { start = NR } \
	  /\.A\(apb_psel\)/ { buffer = start; taken++ } \
	  END { \
	    if (taken != 1 || line[buffer] !~ /^ *(BUF|HB)[A-Za-z0-9]*_ASAP7_75t_[LR] /) exit 1; \
	    sub(/_ASAP7_75t_[LR] /, "_ASAP7_75t_SL ", line[buffer]); \
	    for (i = 1; i <= NR; i++) print line[i] }' $(STACK_NETLIST) > $(STACK_FAULTS_OUT)/fast_select.v \
	  || { echo "fault fast_select: no single LVT or RVT buffer takes apb_psel in $(STACK_NETLIST)"; exit 1; }
	$(if $(call stack_step,flat),$(foreach corner,$(STACK_CORNERS),$(call stack_select_bound,$(corner))))
	$(if $(call stack_step,pins),$(call stack_fault_case,pin_moved,STACK_LEF=$(STACK_FAULTS_OUT)/pin_moved.lef,^FAIL  stack pin apb_pwrite_o +apb_pwrite_o at M5 x ))
	$(if $(call stack_step,timing),$(call stack_fault_case,feedthrough_arc,STACK_LIB_ss=$(STACK_FAULTS_OUT)/feedthrough_arc.lib,^FAIL  single copy feedthroughs. SS .*apb_pwdata_i\[7\]))
	$(if $(call stack_step,timing),$(call stack_fault_case,read_data_arc,STACK_LIB_ss=$(STACK_FAULTS_OUT)/read_data_arc.lib,^FAIL  own read data. SS +copy 0: no max path .*apb_pready_o))
	$(if $(call stack_step,timing),$(call stack_fault_case,scan_arc,STACK_LIB_ss=$(STACK_FAULTS_OUT)/scan_arc.lib,^FAIL  scan link. SS +chain 0. copy 0 to 1: no max path))
	$(if $(call stack_step,flat),$(call stack_fault_case,slow_pclk_forward,STACK_NETLIST=$(STACK_FAULTS_OUT)/slow_pclk_forward.v,^FAIL  flat pin hold. copy 0. SS ))
	$(if $(call stack_step,flat),$(call stack_fault_case,fast_select,STACK_NETLIST=$(STACK_FAULTS_OUT)/fast_select.v \
	  STACK_SELECT_NEED_ss=$$(cat $(STACK_FAULTS_OUT)/select_need_ss.txt) STACK_SELECT_NEED_ff=$$(cat $(STACK_FAULTS_OUT)/select_need_ff.txt),^FAIL  flat select need. copy 3. SS ))
	@echo "check-stack-faults: the stack check failed on every bad input of its steps ($(STACK_STEPS))"
