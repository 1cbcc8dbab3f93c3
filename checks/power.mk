# Power of the final layout at TT in three activity windows, and sign-off's full-load window

# inputs: any level's final folder, such as an earlier release's
POWER_FINAL ?= $(FINAL_DIR)
POWER_OUT ?= $(CHECKS_OUT)/power
POWER_CONFIG ?= signoff/$(LEVEL).toml
POWER_SETTINGS ?= checks/power_windows.tsv
POWER_SDC ?= $(VIEW_SDC)
# a base run's folder with its power.tsv; without it the report only reports
POWER_BASE ?=
POWER_LAYOUT = $(POWER_FINAL)/$(DESIGN).def
POWER_NETLIST = $(POWER_FINAL)/$(DESIGN).v

# targets against the base: full-load logic power at least 3% lower, and
# quiet-idle logic power at most this share of the base's
POWER_FULL_LOAD_CUT := 0.03
POWER_QUIET_IDLE_SHARE_raa_enc := 0.50
POWER_QUIET_IDLE_SHARE_raa_enc_fast := 0.50
POWER_QUIET_IDLE_SHARE_raa_enc_lanes4 := 0.60

POWER_BENCH_raa_enc := raa_enc_tb
POWER_BENCH_raa_enc_fast := raa_enc_tb
POWER_BENCH_raa_enc_lanes4 := raa_enc_lanes4_tb
POWER_BENCH := $(POWER_BENCH_$(LEVEL))
POWER_IDLE_BENCH := tb/power_idle_tb.sv
POWER_PERIOD_NS = $(if $(LEVEL_CLK_PERIOD),$(shell awk 'BEGIN { print $(LEVEL_CLK_PERIOD) / 1000 }'))
POWER_WINDOW = python3 checks/power_window.py windows --level $(LEVEL) --config $(POWER_CONFIG) --settings $(POWER_SETTINGS)

POWER_ACTIVITY = python3 checks/power_activity.py --netlist $(POWER_NETLIST) --design $(DESIGN) \
  --cells $(KIT_CELLS) --models $(SRAM_MODELS) --build "$(SIM_VERILATE) $(SIM_VERILATE_OPTIONS)" \
  --top-option=$(SIM_VERILATE_TOP) --dir-option=$(SIM_VERILATE_DIR) --output-option=$(SIM_VERILATE_OUTPUT) \
  --library-option=$(SIM_VERILATE_LIBRARY) --define-option=$(SIM_VERILATE_DEFINE) \
  --run-options "$(SIM_VERILATE_RUN_OPTIONS)"

.PHONY: power-report check-power-window check-power-window-fault

# The stamp changes with any input, so a layout from another folder, a
# new window or a changed script runs everything again.
POWER_STAMP := $(POWER_OUT)/inputs.stamp
$(POWER_STAMP): FORCE
	@mkdir -p $(POWER_OUT)
	@test -n "$(POWER_PERIOD_NS)" || { echo "power: no clk period in $(VIEW_SDC)"; exit 1; }
	@test -n "$(POWER_BENCH)" || { echo "power: no bench for level $(LEVEL)"; exit 1; }
	@{ echo "$(LEVEL) $(DESIGN) $(abspath $(POWER_FINAL)) $(POWER_PERIOD_NS) $(SIM_VERILATE) $(SIM_VERILATE_OPTIONS) $(SIM_VERILATE_RUN_OPTIONS)"; \
	  $(POWER_WINDOW) list && $(POWER_WINDOW) workload && \
	  sha256sum $(POWER_LAYOUT) $(POWER_NETLIST) tb/$(POWER_BENCH).sv $(POWER_IDLE_BENCH) $(SRAM_MODELS) \
	    $(POWER_SDC) $(wildcard constraints/*.tcl) flow/extract.tcl checks/power_activity.py checks/power_analysis.tcl; } > $@.new \
	  || { rm -f $@.new; echo "power: inputs missing (above)"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# parasitics of the layout at the typical corner, as sign-off extracts them
$(POWER_OUT)/tt.spef: $(POWER_STAMP)
	PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT_DEF=$(POWER_LAYOUT) EXTRACT_SPEF=$@ $(RCX_RUN) flow/extract.tcl \
	  > $(POWER_OUT)/extract.log 2>&1 || { tail -5 $(POWER_OUT)/extract.log; exit 1; }

# the workload run, with the full-load and busy idle windows and the port trace
$(POWER_OUT)/workload/ports.txt: $(POWER_STAMP) $(KIT_CELLS)
	$(POWER_ACTIVITY) --bench $(POWER_BENCH) --bench-file tb/$(POWER_BENCH).sv \
	  --plusargs "$$($(POWER_WINDOW) workload) +period_ns=$(POWER_PERIOD_NS)" \
	  --window full_load:$$($(POWER_WINDOW) full_load | tr ' ' :) --window busy_idle:$$($(POWER_WINDOW) busy_idle | tr ' ' :) \
	  --port-trace --pass-line "BENCH PASS" --out $(POWER_OUT)/workload

# quiet idle, from the project's own bench
$(POWER_OUT)/idle/quiet_idle.saif: $(POWER_STAMP) $(KIT_CELLS)
	@set -- $$($(POWER_WINDOW) quiet_idle) && [ $$# -eq 2 ] || { echo "power: no quiet idle window"; exit 1; }; \
	$(POWER_ACTIVITY) --bench power_idle_tb --bench-file $(POWER_IDLE_BENCH) \
	  --defines POWER_IDLE_DUT=$(DESIGN) --bench-parameters LANES=$(LANES) \
	  --plusargs "+period_ns=$(POWER_PERIOD_NS) +window_from_ns=$$1 +window_to_ns=$$2" \
	  --window quiet_idle:$$1:$$2 --pass-line "POWER IDLE PASS" --out $(POWER_OUT)/idle

# the timer's power in each window, written last of the analysis
POWER_SAIFS = full_load=$(POWER_OUT)/workload/full_load.saif busy_idle=$(POWER_OUT)/workload/busy_idle.saif \
  quiet_idle=$(POWER_OUT)/idle/quiet_idle.saif
$(POWER_OUT)/analysis/windows.txt: $(POWER_OUT)/tt.spef $(POWER_OUT)/workload/ports.txt $(POWER_OUT)/idle/quiet_idle.saif
	POWER_LAYOUT=$(POWER_LAYOUT) POWER_SPEF=$(POWER_OUT)/tt.spef POWER_SDC=$(POWER_SDC) POWER_DESIGN=$(DESIGN) \
	  POWER_OUT=$(POWER_OUT)/analysis POWER_WINDOWS="$(POWER_SAIFS)" $(CHECK_RUN) checks/power_analysis.tcl \
	  > $(POWER_OUT)/analysis.log 2>&1 || { tail -5 $(POWER_OUT)/analysis.log; exit 1; }

power-report: $(POWER_OUT)/analysis/windows.txt
	python3 checks/power_report.py --level $(LEVEL) --layout $(POWER_FINAL) --analysis $(POWER_OUT)/analysis \
	  $(foreach window,$(shell $(POWER_WINDOW) list),--window $(window)) --prefix "$(INSTANCE_PREFIX)" --out $(POWER_OUT) \
	  $(if $(POWER_BASE),--base $(POWER_BASE)/power.tsv --full-load-cut $(POWER_FULL_LOAD_CUT) \
	    --quiet-idle-share $(POWER_QUIET_IDLE_SHARE_$(LEVEL)))

# Sign-off's full-load window must hold exactly the workload's eight groups in
# the port trace of the same run on the final netlist, and the busy idle
# window must lie inside the table programming.
check-power-window: $(POWER_OUT)/workload/ports.txt
	@python3 checks/power_window.py check --trace $< --config $(POWER_CONFIG) --period-ns $(POWER_PERIOD_NS) \
	  --busy $$($(POWER_WINDOW) busy_idle)

# The same window one group (256 periods) later must fail, after the
# unshifted window has passed on the same trace.
check-power-window-fault: $(POWER_OUT)/workload/ports.txt
	@set -- $$($(POWER_WINDOW) full_load) && [ $$# -eq 2 ] || { echo "power: no full-load window"; exit 1; }; \
	log=$(POWER_OUT)/window_base.log; \
	python3 checks/power_window.py check --trace $< --config $(POWER_CONFIG) --period-ns $(POWER_PERIOD_NS) > $$log 2>&1 \
	  || { echo "fault window_shifted: the check fails on the unshifted window, so its fault proves nothing (log $$log)"; exit 1; }; \
	shift=$$(awk 'BEGIN { print 256 * $(POWER_PERIOD_NS) }'); \
	from=$$(awk "BEGIN { print $$1 + $$shift }"); to=$$(awk "BEGIN { print $$2 + $$shift }"); \
	log=$(POWER_OUT)/window_fault.log; \
	if python3 checks/power_window.py check --trace $< --config $(POWER_CONFIG) --period-ns $(POWER_PERIOD_NS) \
	    --from-ns $$from --to-ns $$to --source "sign-off's window shifted by 256 periods" > $$log 2>&1; then \
	  cat $$log; echo "fault window_shifted: the check passed, which is wrong"; exit 1; fi; \
	line=$$(grep -m1 '^FAIL  in_start beats' $$log); \
	[ -n "$$line" ] || { cat $$log; echo "fault window_shifted: the check failed without naming the beats outside"; exit 1; }; \
	echo "fault window_shifted: failed as it must: $$line"
