# Change 2 (release 1.6): a write to APB_STATUS or CONFIG ends with PSLVERR and
# CONFIG.REVISION reads 2. The RTL, testbench and model change is a patch
# applied to a copy; the layout change is a metal-only fix on each level's
# release 1.5 database, which make rebuilds from the frozen design.

ECO_PATCH := eco/change2.patch
ECO_DIR := build/eco2
ECO_SRC := $(ECO_DIR)/src
ECO_COPIED := rtl tb model sim tests/cases tests/formal design.json
ECO_COPIED_FILES := $(shell find $(ECO_COPIED) -type f -not -name '*.pyc' 2>/dev/null | sort)
ECO_FILELIST := $(ECO_DIR)/rtl.f
ECO_DESIGN := $(ECO_DIR)/design.json

.PHONY: eco-src eco-bench eco-mutant-proof

eco-src: $(ECO_FILELIST) $(ECO_DESIGN)

# The copy is redone only when the patch or a copied file changes content.
$(ECO_DIR)/src.stamp: $(ECO_PATCH) $(ECO_COPIED_FILES) eco/eco.mk FORCE
	@mkdir -p $(ECO_DIR)
	@sha256sum $(ECO_PATCH) $(ECO_COPIED_FILES) eco/eco.mk | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco source: inputs changed"; fi

# The copy keeps the repository's layout, so its testbench script runs in
# it as it does at the root. The file list and design description for the
# root name the copy's files.
$(ECO_FILELIST) $(ECO_DESIGN) &: $(ECO_DIR)/src.stamp
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model sim design.json $(ECO_SRC)/
	cp -r tests/cases tests/formal $(ECO_SRC)/tests/
	patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $(ECO_PATCH)
	sed 's:^rtl/:$(ECO_SRC)/rtl/:' $(ECO_SRC)/rtl/files.f > $(ECO_FILELIST)
	sed -e 's:"rtl/:"$(ECO_SRC)/rtl/:' -e 's:"tb/:"$(ECO_SRC)/tb/:' -e 's:"tests/:"$(ECO_SRC)/tests/:' \
	  -e 's:"model/:"$(ECO_SRC)/model/:' $(ECO_SRC)/design.json > $(ECO_DESIGN)

# The draw's surviving mutant of apb_regs, proved invisible at the unit's
# ports on the patched copy, whose apb_regs the change touches
eco-mutant-proof: $(ECO_FILELIST)
	bash $(ECO_SRC)/tests/formal/apb_mutant/run.sh $(ECO_DIR)/formal/apb_mutant

# the patched bench on RTL at LANES 8, 4 and 6, with the stack of four copies
eco-bench: $(ECO_FILELIST)
	cd $(ECO_SRC) && for lanes in 8 4 6; do tb/run_bench.sh $$lanes || exit 1; done

# ---------------------------------------------------------------- the fix, one level

# Each level's fix has its own folder beside its own start: release 1.5's
# final database of that level.
FIX_FLOW := $(ECO_DIR)/flow$(LEVEL_SUFFIX)
FIX_DIR := $(FIX_FLOW)/fix
FIX_FINAL := $(FIX_FLOW)/final
FIX_START := $(FINAL)/$(DESIGN).odb
# M5 to M9 and their vias keep release 1.5's masks.
FIX_TOP_LAYER ?= M4
FIX_ENV = DESIGN=$(DESIGN) LANES=$(LANES) BUILD_DIR=$(FIX_FLOW) SDC=$(SDC) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
  LEVEL=$(LEVEL) FIX_DIR=$(FIX_DIR)
FIX_INPUTS := $(FIX_START) $(FINAL)/$(DESIGN).def flow/fix.tcl flow/fix_splice.py eco/eco.mk $(FLOW_COMMON)
FIX_MADE := $(foreach ext,odb def v spef,-o $(FIX_FINAL)/$(DESIGN).$(ext))

.PHONY: fix-synth fix fix-timing fix-window fix-views fix-layout

# The rules below run the release's own rules again on the fix's folder,
# where they must not stand beside them.
ifneq ($(abspath $(B)),$(abspath $(FIX_FLOW)))

# synthesis of the patched copy, with the release's script: the reference
# that sign-off's equivalence and the gate-level change start from
fix-synth: $(ECO_FILELIST)
	$(MAKE) --no-print-directory synth BUILD_DIR=$(FIX_FLOW) RTL_FILELIST=$(ECO_FILELIST)

$(FIX_FLOW)/fix.stamp: $(FIX_INPUTS) FORCE
	@mkdir -p $(FIX_DIR) $(FIX_FLOW)/logs
	@{ echo "$(LEVEL) $(DESIGN) $(LANES) $(SDC) $(THREADS) $(FIX_TOP_LAYER)"; sha256sum $(FIX_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "fix: inputs changed"; fi

# Edit, route in a scratch session, splice, then the final files. The scan
# chains are the start's, since no flop moves or changes its scan pins.
$(FIX_FINAL)/$(DESIGN).odb $(FIX_FINAL)/$(DESIGN).def $(FIX_FINAL)/$(DESIGN).v $(FIX_FINAL)/$(DESIGN).spef &: $(FIX_FLOW)/fix.stamp
	@mkdir -p $(FIX_FINAL) $(FIX_FLOW)/logs
	$(FIX_ENV) FIX_STEP=edit FIX_START=$(FIX_START) $(PNR_RUN) flow/fix.tcl 2>&1 | tee $(FIX_FLOW)/logs/fix_edit.log
	$(FIX_ENV) FIX_STEP=route FIX_TOP_LAYER=$(FIX_TOP_LAYER) $(PNR_RUN) flow/fix.tcl > $(FIX_FLOW)/logs/fix_route.log 2>&1 \
	  || { tail -5 $(FIX_FLOW)/logs/fix_route.log; exit 1; }
	@grep -E '^fix:|Number of violations' $(FIX_FLOW)/logs/fix_route.log | tail -3
	python3 flow/fix_splice.py --start $(FINAL)/$(DESIGN).def --edited $(FIX_DIR)/1_edit.def --routed $(FIX_DIR)/2_route.def \
	  --nets $(FIX_DIR)/fix_nets.txt --boxes $(FIX_DIR)/fix_boxes.txt --out $(FIX_DIR)/3_fixed.def \
	  --report $(FIX_DIR)/splice.rpt --windows $(FIX_DIR)/drc_windows.tsv
	cp $(B)/scan_chains.txt $(FIX_FLOW)/scan_chains.txt
	$(FIX_ENV) FIX_STEP=finish $(PNR_RUN) flow/fix.tcl 2>&1 | tee $(FIX_FLOW)/logs/fix_finish.log
	cat $(FIX_FLOW)/fix.summary >> $(FIX_FLOW)/runs.txt

# the fix's own timing at SS and FF, one corner to a session
fix-timing: $(FIX_FINAL)/$(DESIGN).spef
	for corner in ss ff; do \
	  $(FIX_ENV) VIEW_CORNER=$$corner FIX_STEP=timing $(PNR_RUN) flow/fix.tcl > $(FIX_FLOW)/logs/fix_timing_$$corner.log 2>&1 \
	    || { tail -8 $(FIX_FLOW)/logs/fix_timing_$$corner.log; exit 1; }; \
	  sed -n '/^fix timing/,$$p' $(FIX_FLOW)/logs/fix_timing_$$corner.log; \
	done

# the feedthrough window on the fixed layout, one corner to a session
fix-window: $(FIX_FINAL)/$(DESIGN).spef
	for corner in ss ff; do \
	  $(FIX_ENV) VIEW_CORNER=$$corner WINDOW_DB=$(FIX_FINAL)/$(DESIGN).odb WINDOW_PARASITICS=$(FIX_FINAL)/$(DESIGN).spef \
	    WINDOW_OUT=$(FIX_FINAL)/$(DESIGN).window_$$corner.tsv $(PNR_RUN) flow/window.tcl > $(FIX_FLOW)/logs/final.window_$$corner.log 2>&1 \
	    || { tail -5 $(FIX_FLOW)/logs/final.window_$$corner.log; exit 1; }; \
	done

# GDS, pictures and views of the fixed layout, by the release's rules on its
# folder; the final files are made above and taken as they are
fix-views: $(FIX_FINAL)/$(DESIGN).odb
	$(MAKE) --no-print-directory gds views BUILD_DIR=$(FIX_FLOW) RTL_FILELIST=$(ECO_FILELIST) VIEW_USED_SPARES=$(FIX_DIR)/fix_spares.txt $(FIX_MADE)

# the fix's area: only its nets' wires, and its spares marked
$(FIX_FINAL)/$(DESIGN).fix.png: $(FIX_FINAL)/$(DESIGN).def flow/picture.tcl
	mkdir -p -m 700 $(FIX_FLOW)/viewer
	PICTURE_STAGE=final/$(DESIGN) PICTURE_RESOLUTION=0.02 PICTURE_NAME=$(DESIGN).fix PICTURE_FIX=$(FIX_DIR) BUILD_DIR=$(FIX_FLOW) \
	  QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(FIX_FLOW))/viewer openroad -no_splash -exit flow/picture.tcl \
	  2>&1 | tee $(FIX_FLOW)/logs/final.fix_picture.log

fix-layout: $(FIX_FINAL)/$(DESIGN).odb fix-timing fix-window fix-views $(FIX_FINAL)/$(DESIGN).fix.png

endif

# ---------------------------------------------------------------- sign-off and checks of the fix, one level

FIX_SIGNOFF_CONFIG := signoff/$(LEVEL)_eco2.toml
FIX_CHECKS := $(ECO_DIR)/checks$(LEVEL_SUFFIX)
FIX_SIGNOFF_OUT := build/signoff/$(LEVEL)_eco2
# Release 1.5's select need of the bottom copy of a stack, SS then FF (ps),
# which the integration notes promise the chip; the fix must not raise it.
FIX_SELECT_NEED_raa_enc := 1.9 65.2
FIX_SELECT_NEED_raa_enc_fast := -11.3 59.3
FIX_CHECK_VARS = BUILD_DIR=$(FIX_FLOW) RTL_FILELIST=$(ECO_FILELIST) CHECKS_OUT=$(FIX_CHECKS) \
  SPARES_USED=$(FIX_DIR)/fix_spares.txt STACK_SELECT_NEED_ss=$(word 1,$(FIX_SELECT_NEED_$(LEVEL))) \
  STACK_SELECT_NEED_ff=$(word 2,$(FIX_SELECT_NEED_$(LEVEL))) $(FIX_MADE)
# further DRC draws over the fix's windows, each in a folder of its own
FIX_DRC_RUNS := $(ECO_DIR)/drc$(LEVEL_SUFFIX)
FIX_DRC_SEED ?= 1

.PHONY: fix-checks fix-equivalence fix-lef fix-check-faults fix-drc-seed fix-drc-windows fix-drc-draws fix-signoff-level

ifneq ($(abspath $(B)),$(abspath $(FIX_FLOW)))

# the fixed netlist against the patched RTL
fix-equivalence:
	$(MAKE) --no-print-directory final-equivalence BUILD_DIR=$(FIX_FLOW) RTL_FILELIST=$(ECO_FILELIST) \
	  FINAL_EQUIV_DIR=$(ECO_DIR)/equiv$(LEVEL_SUFFIX) $(FIX_MADE)

# The chip keeps release 1.5's abstract.
fix-lef:
	@cmp $(VIEWS)/$(DESIGN).lef $(FIX_FLOW)/views/$(DESIGN).lef \
	  && echo "PASS  abstract equal to release 1.5's ($(VIEWS)/$(DESIGN).lef)" \
	  || { echo "FAIL  abstract differs from release 1.5's ($(VIEWS)/$(DESIGN).lef)"; exit 1; }

# every project check on the fixed layout and views, each run even when an
# earlier one fails
fix-checks:
	@failed=""; \
	$(MAKE) --no-print-directory project-checks $(FIX_CHECK_VARS) || failed="$$failed project-checks"; \
	$(MAKE) --no-print-directory fix-equivalence || failed="$$failed fix-equivalence"; \
	$(MAKE) --no-print-directory fix-lef || failed="$$failed fix-lef"; \
	if [ -n "$$failed" ]; then echo "fix checks failed:$$failed"; exit 1; fi; \
	echo "fix checks: all passed"

# Bad inputs on the fixed layout: its spare list without the last spare that
# the fix used, which the spare check must name, and the stack check's bad
# inputs with the select bounds of release 1.5, its faster select included.
FIX_FAULTS_OUT := $(FIX_CHECKS)/faults
fix-check-faults:
	@mkdir -p $(FIX_FAULTS_OUT)/spare_used_unlisted
	@grep -v '^#' $(FIX_DIR)/fix_spares.txt | head -n -1 > $(FIX_FAULTS_OUT)/spare_used_unlisted/spares_used.txt
	@left=$$(grep -v '^#' $(FIX_DIR)/fix_spares.txt | tail -n 1); \
	if $(MAKE) --no-print-directory check-spares $(FIX_CHECK_VARS) SPARES_USED=$(FIX_FAULTS_OUT)/spare_used_unlisted/spares_used.txt \
	    CHECK_LOG_DIR=$(FIX_FAULTS_OUT)/spare_used_unlisted > $(FIX_FAULTS_OUT)/spare_used_unlisted/make.log 2>&1; then \
	  echo "fault spare_used_unlisted: the spare check passed, which is wrong"; exit 1; fi; \
	line=$$(grep -h -m1 -E "^FAIL  spare cells in use .*$$left in use but not listed" $(FIX_FAULTS_OUT)/spare_used_unlisted/make.log); \
	if [ -z "$$line" ]; then echo "fault spare_used_unlisted: the spare check failed without naming $$left"; exit 1; fi; \
	echo "fault spare_used_unlisted: failed as it must: $$line"
	@$(MAKE) --no-print-directory check-stack-faults $(FIX_CHECK_VARS)
	@echo "fix-check-faults: every check failed on its bad input"

# one more DRC draw of the fixed layout: make fix-drc-seed FIX_DRC_SEED=N
fix-drc-seed:
	signoff run $(FIX_SIGNOFF_CONFIG) --only drc --seed $(FIX_DRC_SEED) --out $(FIX_DRC_RUNS)/seed$(FIX_DRC_SEED) -j $(SIGNOFF_JOBS) \
	  2>&1 | tail -5

# the fix's windows against every finished DRC run of the fixed layout so far
FIX_WINDOW_ARGS = --windows $(FIX_DIR)/drc_windows.tsv \
  --width $$(sed -n 's/^DIEAREA ( \(-*[0-9]*\) \(-*[0-9]*\) ) ( \([0-9]*\) \([0-9]*\) ) ;/\3/p' $(FIX_FINAL)/$(DESIGN).def | awk '{print $$1 / 1000}') \
  --height $$(sed -n 's/^DIEAREA ( \(-*[0-9]*\) \(-*[0-9]*\) ) ( \([0-9]*\) \([0-9]*\) ) ;/\4/p' $(FIX_FINAL)/$(DESIGN).def | awk '{print $$1 / 1000}')
fix-drc-windows:
	$(PYTHON) checks/drc_windows.py $(FIX_WINDOW_ARGS) --out $(FIX_DIR)/drc_windows_checked.tsv \
	  $(wildcard $(FIX_SIGNOFF_OUT)) $(sort $(patsubst %/report.json,%,$(wildcard $(FIX_DRC_RUNS)/seed*/report.json)))

# Further draws until every window is checked, FIX_DRC_PARALLEL at a time
# (eco/drc_draws.sh); the window check then records them
FIX_DRC_SEEDS ?= $(shell seq 1 80)
FIX_DRC_PARALLEL ?= 4
fix-drc-draws:
	PYTHON=$(PYTHON) bash eco/drc_draws.sh $(FIX_SIGNOFF_CONFIG) $(FIX_DRC_RUNS) $(FIX_DRC_PARALLEL) $(SIGNOFF_JOBS) \
	  $(FIX_SIGNOFF_OUT) "$(FIX_DRC_SEEDS)" $(FIX_WINDOW_ARGS)
	$(MAKE) --no-print-directory fix-drc-windows

# The fix of one level: layout, views, its sign-off run and its checks. The
# run's status waits in a file, so that the checks run as well.
fix-signoff-level: fix-layout fix-synth
	@mkdir -p $(FIX_FLOW)/logs && rm -f $(FIX_FLOW)/logs/signoff.status $(FIX_FLOW)/logs/release_checks.status
	signoff run $(FIX_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(FIX_FLOW)/logs/signoff.log; \
	  echo $$? > $(FIX_FLOW)/logs/signoff.status
	$(MAKE) fix-checks; status=$$?; $(if $(DRY_RUN),,echo $$status > $(FIX_FLOW)/logs/release_checks.status)
	@status=$$(cat $(FIX_FLOW)/logs/signoff.status); checks=$$(cat $(FIX_FLOW)/logs/release_checks.status); \
	  echo "signoff: $(LEVEL)_eco2 exit $$status, project checks exit $$checks"; \
	  [ "$$status" -eq 0 ] && [ "$$checks" -eq 0 ]

endif

# Release 1.5 against the fix: path tables of both layouts with sign-off's
# parasitics, sign-off's figures of both runs and the stack's select need.
# It reads the outputs of make signoff, so it runs after it.
.PHONY: fix-compare
ifneq ($(abspath $(B)),$(abspath $(FIX_FLOW)))
fix-compare:
	$(MAKE) --no-print-directory paths
	$(MAKE) --no-print-directory paths BUILD_DIR=$(FIX_FLOW) SIGNOFF_PARASITICS=$(FIX_SIGNOFF_OUT)/parasitics $(FIX_MADE)
	python3 checks/fix_compare.py --level $(LEVEL) --splice $(FIX_DIR)/splice.rpt --spares $(FIX_DIR)/fix_spares.txt \
	  --base-paths $(FINAL)/paths --fix-paths $(FIX_FINAL)/paths \
	  --base-report build/signoff/$(LEVEL)/report.json --fix-report $(FIX_SIGNOFF_OUT)/report.json \
	  --base-stack $(CHECKS_OUT)/stack --fix-stack $(FIX_CHECKS)/stack --out $(FIX_FLOW)/compare.rpt
endif
