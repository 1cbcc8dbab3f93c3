# The ECO's layout against release 1.1: held nets and cells, feedthrough window
# tables and register slack with sign-off's parasitics

COMPARE_OUT ?= build/eco/checks/compare
COMPARE_RELEASE_DB ?= build/flow/final/$(DESIGN).odb
COMPARE_RELEASE_LAYOUT ?= build/flow/final/$(DESIGN).def
COMPARE_RELEASE_PARASITICS ?= build/signoff/$(DESIGN)/parasitics
COMPARE_RELEASE_WINDOW_ss ?= build/flow/final/$(DESIGN).window_ss.tsv
COMPARE_RELEASE_WINDOW_ff ?= build/flow/final/$(DESIGN).window_ff.tsv
COMPARE_ECO_LAYOUT ?= build/eco/flow/final/$(DESIGN).def
COMPARE_ECO_PARASITICS ?= build/signoff/$(DESIGN)_eco1/parasitics
COMPARE_ECO_WINDOW_ss ?= build/eco/flow/final/$(DESIGN).window_ss.tsv
COMPARE_ECO_WINDOW_ff ?= build/eco/flow/final/$(DESIGN).window_ff.tsv

# inputs of the table comparison alone, by default the sessions' outputs
COMPARE_HELD ?= $(COMPARE_OUT)/held.txt
# endpoints whose paths the change rebuilt are held to zero slack, not to the loss limit
COMPARE_REBUILT ?= build/eco/flow/change.rebuilt
# registers that the change renamed are compared under their new names
COMPARE_RENAMED ?= build/eco/flow/change.renamed
COMPARE_RELEASE_SLACK ?= $(COMPARE_OUT)/release
COMPARE_ECO_SLACK ?= $(COMPARE_OUT)/eco
COMPARE_TABLES_OUT ?= $(COMPARE_OUT)

COMPARE_MODES := func shift
COMPARE_LINES := grep -E '^(PASS|FAIL|INFO|      |Error|ERROR)'

.PHONY: check-eco-compare check-eco-compare-tables check-eco-compare-faults

# $(1) side, $(2) layout, $(3) parasitics folder; the mode is the shell's
compare_session = ( tag=$$(echo $$corner | tr a-z A-Z); \
  VIEW_CORNER=$$corner COMPARE_STEP=slack COMPARE_LAYOUT=$(2) COMPARE_SPEF=$(3)/$$tag.spef COMPARE_SDC=constraints/$$mode.sdc \
  COMPARE_OUT=$(COMPARE_OUT)/$(1)/$${mode}_$$corner.tsv $(PNR_RUN) checks/eco_compare.tcl \
    > $(COMPARE_OUT)/$(1)/$${mode}_$$corner.log 2>&1 \
  || printf 'FAIL  %-30s %s\n' "slack session" "$(1) $$mode $$corner: $$(grep -m1 -E '^(Error|ERROR)' $(COMPARE_OUT)/$(1)/$${mode}_$$corner.log) (log $(COMPARE_OUT)/$(1)/$${mode}_$$corner.log)" ) &

# The held names come from the release's database. The eight timing sessions
# run four at a time, one mode to a wave, with four threads each.
check-eco-compare: THREADS = 4
check-eco-compare:
	$(if $(strip $(COMPARE_OUT)),,$(error COMPARE_OUT is empty))
	@rm -rf $(COMPARE_OUT)/release $(COMPARE_OUT)/eco $(COMPARE_OUT)/held.txt
	@mkdir -p $(COMPARE_OUT)/release $(COMPARE_OUT)/eco
	@COMPARE_STEP=held COMPARE_DB=$(COMPARE_RELEASE_DB) COMPARE_OUT=$(COMPARE_OUT)/held.txt \
	  $(PNR_RUN) checks/eco_compare.tcl > $(COMPARE_OUT)/held.log 2>&1 \
	  || printf 'FAIL  %-30s %s\n' "held names" "$$(grep -m1 -E '^(Error|ERROR)' $(COMPARE_OUT)/held.log) (log $(COMPARE_OUT)/held.log)"
	@for mode in $(COMPARE_MODES); do \
	  for corner in ss ff; do \
	    $(call compare_session,release,$(COMPARE_RELEASE_LAYOUT),$(COMPARE_RELEASE_PARASITICS)) \
	    $(call compare_session,eco,$(COMPARE_ECO_LAYOUT),$(COMPARE_ECO_PARASITICS)) \
	  done; \
	  wait; \
	done
	@$(MAKE) --no-print-directory check-eco-compare-tables

# the comparison of the layouts and tables; fails without its summary line
check-eco-compare-tables:
	@mkdir -p $(COMPARE_TABLES_OUT)
	@python3 checks/eco_compare.py --held $(COMPARE_HELD) --layouts $(COMPARE_RELEASE_LAYOUT) $(COMPARE_ECO_LAYOUT) \
	  --window ss $(COMPARE_RELEASE_WINDOW_ss) $(COMPARE_ECO_WINDOW_ss) --window ff $(COMPARE_RELEASE_WINDOW_ff) $(COMPARE_ECO_WINDOW_ff) \
	  --endpoints $(COMPARE_RELEASE_SLACK) $(COMPARE_ECO_SLACK) --new-endpoints $(COMPARE_TABLES_OUT)/new_endpoints.tsv \
	  $(if $(strip $(COMPARE_REBUILT)),--rebuilt $(COMPARE_REBUILT)) \
	  $(if $(strip $(COMPARE_RENAMED)),--renamed $(COMPARE_RENAMED)) \
	  > $(COMPARE_TABLES_OUT)/compare.log 2>&1; \
	  status=$$?; $(COMPARE_LINES) $(COMPARE_TABLES_OUT)/compare.log; \
	  grep -q '^PASS  eco comparison ' $(COMPARE_TABLES_OUT)/compare.log || status=1; \
	  if [ $$status -ne 0 ] && ! grep -q '^FAIL  eco comparison ' $(COMPARE_TABLES_OUT)/compare.log; then \
	    printf 'FAIL  %-30s %s\n' "eco comparison" "no summary (log $(COMPARE_TABLES_OUT)/compare.log)"; fi; \
	  exit $$status

# Bad inputs: the release against itself must pass, and then each fault, one
# change to a copy of one of its inputs, must fail with the line that names it.
# The faults reuse the base's held names and endpoint tables, so only the
# comparison runs again.
COMPARE_FAULTS_OUT = $(COMPARE_OUT)/faults
COMPARE_FAULT_BASE = $(COMPARE_FAULTS_OUT)/base
COMPARE_SELF = COMPARE_REBUILT= COMPARE_RENAMED= COMPARE_ECO_LAYOUT=$(COMPARE_RELEASE_LAYOUT) COMPARE_ECO_PARASITICS=$(COMPARE_RELEASE_PARASITICS) \
  COMPARE_ECO_WINDOW_ss=$(COMPARE_RELEASE_WINDOW_ss) COMPARE_ECO_WINDOW_ff=$(COMPARE_RELEASE_WINDOW_ff)
COMPARE_FAULT_TABLES = check-eco-compare-tables $(COMPARE_SELF) COMPARE_HELD=$(COMPARE_FAULT_BASE)/held.txt \
  COMPARE_RELEASE_SLACK=$(COMPARE_FAULT_BASE)/release COMPARE_ECO_SLACK=$(COMPARE_FAULT_BASE)/eco
COMPARE_FAULT_GENERATOR = python3 tests/faults/eco_compare.py

# $(1) fault, $(2) make arguments, $(3) line the check must print
define compare_fault_case
	@if $(MAKE) --no-print-directory $(COMPARE_FAULT_TABLES) COMPARE_TABLES_OUT=$(COMPARE_FAULTS_OUT)/$(1) $(2) \
	  > $(COMPARE_FAULTS_OUT)/$(1)/make.log 2>&1; then \
	  echo "fault $(1): the comparison passed, which is wrong"; exit 1; fi; \
	line=$$(grep -h -m1 -E '$(3)' $(COMPARE_FAULTS_OUT)/$(1)/make.log); \
	if [ -z "$$line" ]; then echo "fault $(1): the comparison failed without naming the fault"; exit 1; fi; \
	echo "fault $(1): failed as it must: $$line"

endef

check-eco-compare-faults:
	$(if $(strip $(COMPARE_OUT)),,$(error COMPARE_OUT is empty))
	@rm -rf $(COMPARE_FAULTS_OUT) && mkdir -p $(COMPARE_FAULTS_OUT)
	@$(MAKE) --no-print-directory check-eco-compare COMPARE_OUT=$(COMPARE_FAULT_BASE) $(COMPARE_SELF) \
	  > $(COMPARE_FAULTS_OUT)/base.log 2>&1 \
	  || { echo "the release against itself fails the comparison, so its faults prove nothing (log $(COMPARE_FAULTS_OUT)/base.log)"; exit 1; }
	@echo "base: the release against itself passes"
	@mkdir -p $(foreach fault,window_moved slack_worse held_cell_moved held_net_rerouted,$(COMPARE_FAULTS_OUT)/$(fault))
	@$(COMPARE_FAULT_GENERATOR) window --port apb_pwrite_o --column "data early" --delta 1.0 \
	  $(COMPARE_RELEASE_WINDOW_ss) $(COMPARE_FAULTS_OUT)/window_moved/window_ss.tsv
	@mkdir -p $(COMPARE_FAULTS_OUT)/slack_worse/eco && cp $(COMPARE_FAULT_BASE)/eco/*.tsv $(COMPARE_FAULTS_OUT)/slack_worse/eco/
	@$(COMPARE_FAULT_GENERATOR) endpoints --delta -6.0 $(COMPARE_FAULT_BASE)/eco/func_ss.tsv $(COMPARE_FAULTS_OUT)/slack_worse/eco/func_ss.tsv
	@$(COMPARE_FAULT_GENERATOR) cell --name clkbuf_macro_3 --dx 54 --held $(COMPARE_FAULT_BASE)/held.txt $(COMPARE_RELEASE_LAYOUT) $(COMPARE_FAULTS_OUT)/held_cell_moved/layout.def
	@net=$$(awk -F '\t' '$$1 == "held_net" && $$2 ~ /^pclk_middle/ { print $$2; exit }' $(COMPARE_FAULT_BASE)/held.txt); \
	  [ -n "$$net" ] || { echo "fault held_net_rerouted: no pclk_middle net among the held names"; exit 1; }; \
	  $(COMPARE_FAULT_GENERATOR) net --name $$net --dy 48 --held $(COMPARE_FAULT_BASE)/held.txt $(COMPARE_RELEASE_LAYOUT) $(COMPARE_FAULTS_OUT)/held_net_rerouted/layout.def
	$(call compare_fault_case,window_moved,COMPARE_ECO_WINDOW_ss=$(COMPARE_FAULTS_OUT)/window_moved/window_ss.tsv,^FAIL  window ss .*bit apb_pwrite_o data early)
	$(call compare_fault_case,slack_worse,COMPARE_ECO_SLACK=$(COMPARE_FAULTS_OUT)/slack_worse/eco,^FAIL  slack func ss setup .*worst loss 6\.0 ps at )
	$(call compare_fault_case,held_cell_moved,COMPARE_ECO_LAYOUT=$(COMPARE_FAULTS_OUT)/held_cell_moved/layout.def,^FAIL  held nets and cells .*cell clkbuf_macro_3: placement)
	$(call compare_fault_case,held_net_rerouted,COMPARE_ECO_LAYOUT=$(COMPARE_FAULTS_OUT)/held_net_rerouted/layout.def,^FAIL  held nets and cells .*net pclk_middle[0-9]*: routing changed)
	@echo "check-eco-compare-faults: the comparison failed on every bad input"
