# Project checks of the targets that sign-off does not measure, and their bad inputs

# Each level's checks read its own build folder and constraints and write to
# its own folder: build/checks for raa_enc, build/checks_fast for raa_enc_fast
# and build/checks_lanes4 for raa_enc_lanes4.
CHECKS_OUT := build/checks$(LEVEL_SUFFIX)
CHECK_LOG_DIR ?= $(CHECKS_OUT)
CHECK_RUN = $(PNR_RUN)
KIT_CELLS := $(CHECKS_OUT)/cells/asap7_cells.v
SRAM_MODELS := $(sort $(wildcard sim/models/fakeram7_*.sv))
# The level's functional clk period (ps) from its functional constraints: the
# speed grade's file sets speed_grade_period, func.sdc its own clk_period.
# Empty when neither is found, which fails the checks that need it.
LEVEL_CLK_PERIOD = $(firstword $(shell sed -n -e 's/^set speed_grade_period \([0-9.]*\) *$$/\1/p' $(VIEW_SDC) 2>/dev/null) \
  $(shell sed -n -e 's/^set clk_period \([0-9.]*\) *$$/\1/p' $(VIEW_SDC) 2>/dev/null))

# inputs: the stage that CI checks, the placed design, and the final layout
FINAL_DIR ?= $(B)/final
FINAL_LAYOUT ?= $(FINAL_DIR)/$(DESIGN).def
FINAL_NETLIST ?= $(FINAL_DIR)/$(DESIGN).v
FLOORPLAN_LAYOUT ?= $(B)/4_1_global_place.def
FLOORPLAN_SETTINGS ?= flow/settings.tcl flow/levels/$(LEVEL).tcl
# Each level's core (um), as the specification fixes it: raa_enc_fast keeps
# release 1.3's core so that it is a drop-in for raa_enc.
FLOORPLAN_CORE_raa_enc := 167.616 233.28
FLOORPLAN_CORE_raa_enc_fast := 167.616 233.28
FLOORPLAN_CORE_raa_enc_lanes4 := 118.8 170.37
FLOORPLAN_CORE ?= $(FLOORPLAN_CORE_$(LEVEL))
FLOORPLAN_LEGALIZED ?= $(if $(findstring 4_1_global_place,$(FLOORPLAN_LAYOUT)),0,1)
FLOORPLAN_ROUTED ?= 0
TIMING_LAYOUT ?= $(B)/4_2_place.def
TIMING_SPEF ?= none
TIMING_SDC ?= $(SDC)
XPROP_FILELIST ?= $(RTL_FILELIST)
XPROP_NETLIST ?=
SCAN_LAYOUT ?= $(B)/4_2_place.def
SCAN_NETLIST ?=
SCAN_CHAINS ?= $(B)/scan_chains.txt
SPARES_LAYOUT ?= $(FINAL_LAYOUT)
SPARES_LEGALIZED ?= $(if $(findstring 4_1_,$(notdir $(SPARES_LAYOUT))),0,1)
# the list of spares that a metal-only fix has taken into use, none if empty
SPARES_USED ?=

# The tool's full output goes to the log; the check's own lines are shown.
CHECK_LINES := grep -E '^(PASS|FAIL|INFO|      |layout|timing|shift timing|floorplan check|spare check|scan shift|xprop|Error|ERROR)'

.PHONY: check-floorplan check-spares check-timing check-xprop check-scan-shift project-checks check-faults

check-floorplan:
	@mkdir -p $(CHECK_LOG_DIR)
	@CHECK_LEVEL=$(LEVEL) CHECK_LAYOUT=$(FLOORPLAN_LAYOUT) CHECK_SETTINGS="$(FLOORPLAN_SETTINGS)" CHECK_LEGALIZED=$(FLOORPLAN_LEGALIZED) \
	  CHECK_CORE="$(FLOORPLAN_CORE)" CHECK_ROUTED=$(FLOORPLAN_ROUTED) CHECK_SYNTH=$(B)/1_synth.v CHECK_CHAINS=$(SCAN_CHAINS) \
	  $(CHECK_RUN) checks/floorplan.tcl > $(CHECK_LOG_DIR)/floorplan.log 2>&1; \
	  status=$$?; $(CHECK_LINES) $(CHECK_LOG_DIR)/floorplan.log; exit $$status

check-spares:
	@mkdir -p $(CHECK_LOG_DIR)
	@CHECK_LEVEL=$(LEVEL) CHECK_LAYOUT=$(SPARES_LAYOUT) CHECK_SETTINGS="$(FLOORPLAN_SETTINGS)" CHECK_LEGALIZED=$(SPARES_LEGALIZED) \
	  CHECK_USED_SPARES=$(SPARES_USED) $(CHECK_RUN) checks/spares.tcl > $(CHECK_LOG_DIR)/spares.log 2>&1; \
	  status=$$?; $(CHECK_LINES) $(CHECK_LOG_DIR)/spares.log; exit $$status

# slow corner against the limits, then typical and fast for the record
check-timing:
	@mkdir -p $(CHECK_LOG_DIR)
	@status=0; for corner in ss tt ff; do \
	  CHECK_LAYOUT=$(TIMING_LAYOUT) CHECK_CORNER=$$corner CHECK_SDC=$(TIMING_SDC) CHECK_SPEF=$(TIMING_SPEF) \
	    CHECK_WORK=$(CHECK_LOG_DIR) $(CHECK_RUN) checks/timing.tcl > $(CHECK_LOG_DIR)/timing_$$corner.log 2>&1 || status=1; \
	  $(CHECK_LINES) $(CHECK_LOG_DIR)/timing_$$corner.log; \
	done; exit $$status

# Shift mode at the slow and fast corners: the lockup latch hops, the clock gates' SE pins
# and the gated clocks
SHIFT_TIMING_LAYOUT ?= $(FINAL_LAYOUT)
SHIFT_TIMING_SDC ?= constraints/shift.sdc
.PHONY: check-shift-timing check-shift-timing-faults

check-shift-timing:
	@mkdir -p $(CHECK_LOG_DIR)
	@status=0; for corner in $(or $(SHIFT_TIMING_CORNERS),ss ff); do \
	  CHECK_LAYOUT=$(SHIFT_TIMING_LAYOUT) CHECK_CORNER=$$corner CHECK_SDC=$(SHIFT_TIMING_SDC) CHECK_WORK=$(CHECK_LOG_DIR) \
	    $(CHECK_RUN) checks/shift_timing.tcl > $(CHECK_LOG_DIR)/shift_timing_$$corner.log 2>&1 || status=1; \
	  $(CHECK_LINES) $(CHECK_LOG_DIR)/shift_timing_$$corner.log; \
	done; exit $$status

# Each bad input is a copy of the shift constraints that sources the same pieces: the hops
# left under the crossing exceptions, the gates' SE pins held at 0, and an offset between
# the clocks past the hops' half period.
define shift_timing_fault
	@mkdir -p $(FAULTS_OUT)/$(1)
	@sed -e 's|^set constraints_dir .*|set constraints_dir $(abspath constraints)|' -e $(2) constraints/shift.sdc > $(FAULTS_OUT)/$(1)/shift.sdc
	@if ! grep -q '^set constraints_dir $(abspath constraints)$$' $(FAULTS_OUT)/$(1)/shift.sdc \
	    || [ $$(diff constraints/shift.sdc $(FAULTS_OUT)/$(1)/shift.sdc | grep -c '^>') -ne 2 ]; then \
	  echo "fault $(1): the line to change is not in constraints/shift.sdc"; exit 1; fi
	$(call fault_case,$(1),check-shift-timing SHIFT_TIMING_CORNERS=ss SHIFT_TIMING_SDC=$(FAULTS_OUT)/$(1)/shift.sdc,$(3))

endef

check-shift-timing-faults:
	$(call shift_timing_fault,shift_hops_excepted,'s/^set crossing_scan_hops_timed 1$$/set crossing_scan_hops_timed 0/',^FAIL  lockup hop (setup|hold) .*not a check between the two clocks|^FAIL  lockup hop hold .*no timed path)
	$(call shift_timing_fault,shift_gate_se_held,'$$a set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICGx*"] -filter "lib_pin_name == SE"]',^FAIL  clock gate SE setup .*no SE pin)
	$(call shift_timing_fault,shift_offset_past_hop,'s/^set pclk_offset_max 2500$$/set pclk_offset_max 5500/',^FAIL  lockup hop setup .*at 5500 ps offset)

$(KIT_CELLS): checks/kit_cells.py
	python3 checks/kit_cells.py $(PLATFORM_DIR)/verilog/stdcell $@

# The RTL of XPROP_FILELIST, or the netlist XPROP_NETLIST with the kit's
# cells, under the level's top module. Of the RTL tops only raa_enc takes the
# lane count as a parameter, and the four-lane wrapper sets its own.
XPROP_RTL_PARAMETER = $(if $(filter raa_enc,$(DESIGN)),$(SIM_DEFINE)XPROP_LANES_PARAMETER)

check-xprop: $(KIT_CELLS)
	@mkdir -p $(CHECK_LOG_DIR)
	@if [ -n "$(XPROP_NETLIST)" ]; then \
	  test -s $(XPROP_NETLIST) || { echo "xprop: no netlist $(XPROP_NETLIST)"; exit 1; }; \
	  design="$(SIM_NETLIST_OPTIONS) $(SIM_DEFINE)XPROP_NETLIST $(XPROP_NETLIST)"; log=$(CHECK_LOG_DIR)/xprop_netlist.log; \
	else \
	  design="$(SIM_FILELIST) $(XPROP_FILELIST) $(XPROP_RTL_PARAMETER)"; log=$(CHECK_LOG_DIR)/xprop.log; \
	fi; \
	$(SIM) $(SIM_OPTIONS) $$design $(SIM_DEFINE)XPROP_DESIGN=$(DESIGN) $(SIM_DEFINE)XPROP_LANES=$(LANES) $(SRAM_MODELS) $(SIM_LIBRARY) $(KIT_CELLS) \
	  checks/xprop_tb.sv $(SIM_TOP) xprop_tb > $$log 2>&1; \
	  status=$$?; grep -E '^xprop:' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q '^xprop: PASS' $$log; then \
	    echo "four-state check failed (log $$log)"; exit 1; fi

# the netlist of SCAN_NETLIST, or else one written from SCAN_LAYOUT, with pclk early and late
# by the shift mode's largest offset from clk
SCAN_PCLK_OFFSET_PS = $(shell sed -n 's/^set pclk_offset_max \([0-9.]*\) *$$/\1/p' constraints/shift.sdc)
SCAN_PCLK_OFFSETS = $(if $(SCAN_PCLK_OFFSET_PS),$(shell awk 'BEGIN { printf "%g %g", -$(SCAN_PCLK_OFFSET_PS) / 1000, $(SCAN_PCLK_OFFSET_PS) / 1000 }'))

check-scan-shift: $(KIT_CELLS)
	@test -n "$(SCAN_PCLK_OFFSETS)" || { echo "scan shift: no pclk_offset_max in constraints/shift.sdc"; exit 1; }
	@mkdir -p $(CHECK_LOG_DIR)/scan
	@netlist=$(SCAN_NETLIST); \
	if [ -z "$$netlist" ]; then \
	  netlist=$(CHECK_LOG_DIR)/scan/netlist.v; \
	  CHECK_LAYOUT=$(SCAN_LAYOUT) CHECK_NETLIST=$$netlist $(CHECK_RUN) checks/write_netlist.tcl \
	    > $(CHECK_LOG_DIR)/scan/netlist.log 2>&1 || { echo "no netlist from $(SCAN_LAYOUT)"; exit 1; }; \
	fi; \
	python3 checks/scan_shift.py --netlist $$netlist --design $(DESIGN) --chains $(SCAN_CHAINS) --cells $(KIT_CELLS) \
	  --models $(SRAM_MODELS) --out $(CHECK_LOG_DIR)/scan \
	  --simulator "$(SIM) $(SIM_OPTIONS) $(SIM_NETLIST_OPTIONS)" --library-option=$(SIM_LIBRARY) --top-option=$(SIM_TOP) \
	  --pclk-offsets $(SCAN_PCLK_OFFSETS)

# every check on the final layout; each runs even when an earlier one fails
project-checks:
	@failed=""; \
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_LAYOUT=$(FINAL_LAYOUT) FLOORPLAN_ROUTED=1 || failed="$$failed check-floorplan"; \
	$(MAKE) --no-print-directory check-spares || failed="$$failed check-spares"; \
	$(MAKE) --no-print-directory check-timing TIMING_LAYOUT=$(FINAL_LAYOUT) || failed="$$failed check-timing"; \
	$(MAKE) --no-print-directory check-shift-timing || failed="$$failed check-shift-timing"; \
	$(MAKE) --no-print-directory check-xprop || failed="$$failed check-xprop"; \
	$(MAKE) --no-print-directory check-xprop XPROP_NETLIST=$(FINAL_NETLIST) || failed="$$failed check-xprop-netlist"; \
	$(MAKE) --no-print-directory check-scan-shift SCAN_NETLIST=$(FINAL_NETLIST) || failed="$$failed check-scan-shift"; \
	$(MAKE) --no-print-directory check-models || failed="$$failed check-models"; \
	$(MAKE) --no-print-directory check-stack || failed="$$failed check-stack"; \
	$(MAKE) --no-print-directory check-hold-cells || failed="$$failed check-hold-cells"; \
	$(MAKE) --no-print-directory check-pins || failed="$$failed check-pins"; \
	if [ -n "$$failed" ]; then echo "project checks failed:$$failed"; exit 1; fi; \
	echo "project checks: all passed"

# The release run's own checks: every project check on the final layout
# and views, and the final netlist's equivalence with the RTL. Each runs
# even when the other fails.
FINAL_EQUIV_LIBS = $(SYNTH_LIBS) $(foreach group,AO INVBUF OA SIMPLE SEQ,$(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_SLVT_SS_nldm_*))))

.PHONY: release-checks final-equivalence

FINAL_EQUIV_DIR := build/equiv_final$(LEVEL_SUFFIX)

# The database is named by its full path, which no rule makes, so that the
# check reads the final layout as it is and never rebuilds it; its netlist is
# written anew each time, as the folder serves any build folder of the level.
final-equivalence:
	rm -f $(FINAL_EQUIV_DIR)/in/$(DESIGN).v
	$(MAKE) --no-print-directory equivalence EQUIV_DIR=$(FINAL_EQUIV_DIR) EQUIV_DB=$(abspath $(FINAL_DIR)/$(DESIGN).odb) EQUIV_LIBS="$(FINAL_EQUIV_LIBS)"

release-checks:
	@failed=""; \
	$(MAKE) --no-print-directory project-checks || failed="$$failed project-checks"; \
	$(MAKE) --no-print-directory final-equivalence || failed="$$failed final-equivalence"; \
	$(MAKE) --no-print-directory check-power-window || failed="$$failed check-power-window"; \
	$(MAKE) --no-print-directory power-report POWER_BASE=$(POWER_RELEASE_BASE) || failed="$$failed power-report"; \
	if [ -n "$$failed" ]; then echo "release checks failed:$$failed"; exit 1; fi; \
	echo "release checks: all passed"

# Bad inputs: each is built from the placed design, and the check given it
# must fail with the line that names the fault.
FAULT_BASE ?= $(B)/4_2_place.def
FAULTS_OUT := $(CHECKS_OUT)/faults
# The generators and the expected lines name the encoder's cells with the
# level's instance prefix (u_raa_enc. for the four-lane wrapper), read from
# its settings. The spare cell faults break one spare group, of a tile that
# holds logic at every level.
INSTANCE_PREFIX := $(lastword $(shell sed -n 's/^set instance_prefix *"*\([^" ]*\)"* *$$/\1/p' $(FLOORPLAN_SETTINGS)))
FAULT_SPARE_GROUP ?= x02y08

# $(1) fault, $(2) check target and its inputs, $(3) line the check must print
define fault_case
	@mkdir -p $(FAULTS_OUT)/$(1)
	@if $(MAKE) --no-print-directory $(2) CHECK_LOG_DIR=$(FAULTS_OUT)/$(1) > $(FAULTS_OUT)/$(1)/make.log 2>&1; then \
	  echo "fault $(1): the check passed, which is wrong"; exit 1; fi; \
	line=$$(grep -h -m1 -E '$(3)' $(FAULTS_OUT)/$(1)/make.log); \
	if [ -z "$$line" ]; then echo "fault $(1): the check failed without naming the fault"; exit 1; fi; \
	echo "fault $(1): failed as it must: $$line"

endef

# $(1) fault: a layout from the generator tests/faults/$(1).tcl, made
# from $(2) if given, else from FAULT_BASE
define fault_layout
	@mkdir -p $(FAULTS_OUT)/$(1)
	@FAULT_LAYOUT=$(or $(2),$(FAULT_BASE)) FAULT_CHAINS=$(SCAN_CHAINS) FAULT_OUTPUT=$(FAULTS_OUT)/$(1)/layout.def \
	  FAULT_PREFIX=$(INSTANCE_PREFIX) FAULT_SPARE_GROUP=$(FAULT_SPARE_GROUP) $(CHECK_RUN) tests/faults/$(1).tcl > $(FAULTS_OUT)/$(1)/generate.log 2>&1 \
	  || { echo "fault $(1): not built (log $(FAULTS_OUT)/$(1)/generate.log)"; exit 1; }

endef

# $(1) fault: a copy of the files that tests/faults/$(1).patch changes
define fault_patch
	@rm -rf $(FAULTS_OUT)/$(1)/tree && mkdir -p $(FAULTS_OUT)/$(1)/tree
	@cp -r rtl flow $(FAULTS_OUT)/$(1)/tree/
	@patch -s -p1 -d $(FAULTS_OUT)/$(1)/tree < tests/faults/$(1).patch \
	  || { echo "fault $(1): the patch does not apply"; exit 1; }
	@sed 's:^rtl/:$(FAULTS_OUT)/$(1)/tree/rtl/:' $(RTL_FILELIST) > $(FAULTS_OUT)/$(1)/files.f

endef

LAYOUT_FAULTS := pin_side pin_layer lane_order macro_rotated keepout chain_broken sync_split \
  slow_feedthrough late_clock_sink slvt_share scan_chain_short
PATCH_FAULTS := xprop_out_valid
SPARE_FAULTS := spare_group_missing spare_input_floating spare_output_loaded spare_flop_chained spare_flop_unclocked \
  spare_use_unlisted

check-faults:
	@echo "base layout $(FAULT_BASE): the floorplan check must pass on it"
	@$(MAKE) --no-print-directory check-floorplan FLOORPLAN_LAYOUT=$(FAULT_BASE) CHECK_LOG_DIR=$(FAULTS_OUT)/base > /dev/null \
	  || { echo "the floorplan check fails on the base layout, so its faults prove nothing"; exit 1; }
	$(foreach fault,$(LAYOUT_FAULTS),$(call fault_layout,$(fault)))
	$(foreach fault,$(PATCH_FAULTS),$(call fault_patch,$(fault)))
	@mkdir -p $(FAULTS_OUT)/core_outline
	@awk '$$1 == "set" && $$2 == "core_width" { width = $$3 } END { if (width == "") exit 1; printf "set core_width %.3f\n", width + 5.184 }' \
	  $(FLOORPLAN_SETTINGS) > $(FAULTS_OUT)/core_outline/settings.tcl \
	  || { echo "fault core_outline: no core_width in $(FLOORPLAN_SETTINGS)"; exit 1; }
	$(call fault_case,pin_side,check-floorplan FLOORPLAN_LAYOUT=$(FAULTS_OUT)/pin_side/layout.def,^FAIL  pin sides .*apb_pready_o on north)
	$(call fault_case,pin_layer,check-floorplan FLOORPLAN_LAYOUT=$(FAULTS_OUT)/pin_layer/layout.def,^FAIL  signal pin layers .*scan_in\[3\] on M8)
	$(call fault_case,lane_order,check-floorplan FLOORPLAN_LAYOUT=$(FAULTS_OUT)/lane_order/layout.def,^FAIL  stream lane bands)
	$(call fault_case,macro_rotated,check-floorplan FLOORPLAN_LAYOUT=$(FAULTS_OUT)/macro_rotated/layout.def,^FAIL  macro pin facing .* $(INSTANCE_PREFIX)u_msg_bank.g_bank.*faces west)
	$(call fault_case,keepout,check-floorplan FLOORPLAN_LAYOUT=$(FAULTS_OUT)/keepout/layout.def,^FAIL  macro keep-outs. cells .* near $(INSTANCE_PREFIX)u_idx_table.u_sram.u_macro)
	$(call fault_case,chain_broken,check-floorplan FLOORPLAN_LAYOUT=$(FAULTS_OUT)/chain_broken/layout.def,^FAIL  scan chains .*chain 3 does not reach)
	$(call fault_case,sync_split,check-floorplan FLOORPLAN_LAYOUT=$(FAULTS_OUT)/sync_split/layout.def,^FAIL  scan chains .*follows the synchroniser stage $(INSTANCE_PREFIX)u_apb_regs.u_en_sync.stage1_q)
	$(call fault_case,core_outline,check-floorplan FLOORPLAN_LAYOUT=$(FAULT_BASE) FLOORPLAN_SETTINGS="$(FLOORPLAN_SETTINGS) $(FAULTS_OUT)/core_outline/settings.tcl",^FAIL  core outline setting)
	$(call fault_case,slow_feedthrough,check-timing TIMING_LAYOUT=$(FAULTS_OUT)/slow_feedthrough/layout.def,^FAIL  feedthroughs. SS .*apb_pwrite_i)
	$(call fault_case,late_clock_sink,check-timing TIMING_LAYOUT=$(FAULTS_OUT)/late_clock_sink/layout.def,^FAIL  clk insertion. SS .* at $(INSTANCE_PREFIX)u_idx_table.u_sram.u_macro/clk)
	$(call fault_case,slvt_share,check-timing TIMING_LAYOUT=$(FAULTS_OUT)/slvt_share/layout.def,^FAIL  SLVT share)
	$(call fault_case,xprop_out_valid,check-xprop XPROP_FILELIST=$(FAULTS_OUT)/xprop_out_valid/files.f,^xprop: out_valid bit 0 unknown)
	@mkdir -p $(FAULTS_OUT)/xprop_netlist_undriven
	@grep -q '\.Y(out_valid))' $(FINAL_NETLIST) \
	  || { echo "fault xprop_netlist_undriven: no cell drives out_valid in $(FINAL_NETLIST)"; exit 1; }
	@sed 's/\.Y(out_valid))/.Y(out_valid_cut))/' $(FINAL_NETLIST) > $(FAULTS_OUT)/xprop_netlist_undriven/netlist.v
	$(call fault_case,xprop_netlist_undriven,check-xprop XPROP_NETLIST=$(FAULTS_OUT)/xprop_netlist_undriven/netlist.v,^xprop: out_valid bit 0 unknown)
	$(call fault_case,scan_chain_short,check-scan-shift SCAN_LAYOUT=$(FAULTS_OUT)/scan_chain_short/layout.def,^FAIL  chain  5)
	@rm -f $(MODEL_FAULT_LIB) && $(MAKE) --no-print-directory $(MODEL_FAULT_LIB)
	$(call fault_case,model_arc_scaled,check-models MODEL_LIB_tt=$(MODEL_FAULT_LIB) MODEL_WORK=$(FAULTS_OUT)/model_arc_scaled/run,FAIL +clk to out_valid rise late)
	@mkdir -p $(FAULTS_OUT)/model_clk_period
	@awk '$$1 == "create_clock" && $$3 == "clk" && $$4 == "-period" { $$5 = sprintf("%.4f", 1.2 * $$5); changed++ } { print } \
	  END { exit changed != 1 }' $(MODEL_SDC) > $(FAULTS_OUT)/model_clk_period/$(DESIGN).sdc \
	  || { echo "fault model_clk_period: no one clk period in $(MODEL_SDC)"; exit 1; }
	$(call fault_case,model_clk_period,check-models MODEL_SDC=$(FAULTS_OUT)/model_clk_period/$(DESIGN).sdc MODEL_WORK=$(FAULTS_OUT)/model_clk_period/run,^FAIL  clk period)
	@$(MAKE) --no-print-directory check-stack-faults
	@echo "final layout $(FINAL_LAYOUT): the per-pin hold cell target must hold on it"
	@$(MAKE) --no-print-directory check-hold-cells HOLD_REFERENCE=none CHECK_LOG_DIR=$(FAULTS_OUT)/hold_base > /dev/null \
	  || { echo "the hold cell check fails on the final layout, so its faults prove nothing"; exit 1; }
	@mkdir -p $(FAULTS_OUT)/macro_pin_second_cell
	@FAULT_LAYOUT=$(FINAL_LAYOUT) FAULT_OUTPUT=$(FAULTS_OUT)/macro_pin_second_cell/layout.def FAULT_PREFIX=$(INSTANCE_PREFIX) \
	  $(CHECK_RUN) tests/faults/macro_pin_second_cell.tcl > $(FAULTS_OUT)/macro_pin_second_cell/generate.log 2>&1 \
	  || { echo "fault macro_pin_second_cell: not built (log $(FAULTS_OUT)/macro_pin_second_cell/generate.log)"; exit 1; }
	$(call fault_case,macro_pin_second_cell,check-hold-cells HOLD_LAYOUT=$(FAULTS_OUT)/macro_pin_second_cell/layout.def HOLD_REFERENCE=none,^FAIL  macro pin hold cells .*worst .*hold_fault_1 hold_fault_0)
	@awk -F'\t' -v OFS='\t' '$$1 == "other register" {$$2--} {print}' $(FAULTS_OUT)/hold_base/hold_cells.tsv > $(FAULTS_OUT)/hold_base/lowered.tsv
	$(call fault_case,hold_class_lowered,check-hold-cells HOLD_REFERENCE=$(FAULTS_OUT)/hold_base/lowered.tsv HOLD_REFERENCE_ROLE=limit HOLD_MAX_PER_PIN=none,^FAIL  hold cells. other register)
	@$(MAKE) --no-print-directory check-pins CHECK_LOG_DIR=$(FAULTS_OUT)/pins_base > /dev/null \
	  || { echo "the pin table check fails on $(PINS_LEF), so its fault proves nothing"; exit 1; }
	@mkdir -p $(FAULTS_OUT)/pin_table_moved
	@python3 tests/faults/pin_table_moved.py $(PINS_LEF) $(FAULTS_OUT)/pin_table_moved/$(DESIGN).lef > $(FAULTS_OUT)/pin_table_moved/generate.log 2>&1 \
	  || { echo "fault pin_table_moved: not built (log $(FAULTS_OUT)/pin_table_moved/generate.log)"; exit 1; }
	$(call fault_case,pin_table_moved,check-pins PINS_LEF=$(FAULTS_OUT)/pin_table_moved/$(DESIGN).lef,^FAIL  pin shapes .*apb_pwrite_i)
	@echo "final layout $(FINAL_LAYOUT): the spare cell check must pass on it"
	@$(MAKE) --no-print-directory check-spares CHECK_LOG_DIR=$(FAULTS_OUT)/spares_base > /dev/null \
	  || { echo "the spare cell check fails on the final layout, so its faults prove nothing"; exit 1; }
	$(foreach fault,$(SPARE_FAULTS),$(call fault_layout,$(fault),$(FINAL_LAYOUT)))
	$(call fault_case,spare_group_missing,check-spares SPARES_LAYOUT=$(FAULTS_OUT)/spare_group_missing/layout.def,^FAIL  spare tiles .*without a group .*$(FAULT_SPARE_GROUP))
	$(call fault_case,spare_input_floating,check-spares SPARES_LAYOUT=$(FAULTS_OUT)/spare_input_floating/layout.def,^FAIL  spare inputs tied .*spare_$(FAULT_SPARE_GROUP)_nand2_0/B is open)
	$(call fault_case,spare_output_loaded,check-spares SPARES_LAYOUT=$(FAULTS_OUT)/spare_output_loaded/layout.def,^FAIL  spare outputs open .*spare_$(FAULT_SPARE_GROUP)_inv_0/Y drives fault_spare_load)
	$(call fault_case,spare_flop_chained,check-spares SPARES_LAYOUT=$(FAULTS_OUT)/spare_flop_chained/layout.def,^FAIL  spare flops off the chains .*spare_\w+_flop on chain 3)
	$(call fault_case,spare_flop_unclocked,check-spares SPARES_LAYOUT=$(FAULTS_OUT)/spare_flop_unclocked/layout.def,^FAIL  spare flop clocks .*spare_$(FAULT_SPARE_GROUP)_flop clocked from no net)
	@$(MAKE) --no-print-directory check-spares SPARES_LAYOUT=$(FAULTS_OUT)/spare_use_unlisted/layout.def \
	  SPARES_USED=$(FAULTS_OUT)/spare_use_unlisted/spares_used_all.txt CHECK_LOG_DIR=$(FAULTS_OUT)/spare_use_listed > /dev/null \
	  || { echo "the spare cell check fails on spare_use_unlisted's layout with both spares listed, so that fault proves nothing"; exit 1; }
	$(call fault_case,spare_use_unlisted,check-spares SPARES_LAYOUT=$(FAULTS_OUT)/spare_use_unlisted/layout.def SPARES_USED=$(FAULTS_OUT)/spare_use_unlisted/spares_used.txt,^FAIL  spare cells in use .*spare_$(FAULT_SPARE_GROUP)_nand2_0 in use but not listed)
	@$(MAKE) --no-print-directory check-power-window-fault
	@$(MAKE) --no-print-directory check-shift-timing-faults
	@echo "check-faults: every check failed on its bad input"

# Liberty views against flat timing of the routed block
include checks/model_match.mk

# four stacked copies from the hand-off views
include checks/stack.mk

# hold cells by endpoint class and on each macro input pin
include checks/hold_cells.mk

# the abstract's pins against release 1.2's
include checks/pins.mk
