# Change 1 (ERR_INFO and CONFIG.REVISION): a patch applied to a copy of the
# released design, testbench and model, and a layout ECO on release 1.1

ECO_PATCH := eco/change1.patch
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_COPIED := rtl tb model sim tests/cases tests/formal design.json
ECO_COPIED_FILES := $(shell find $(ECO_COPIED) -type f -not -name '*.pyc' 2>/dev/null | sort)
ECO_FILELIST := $(ECO_DIR)/rtl.f
ECO_DESIGN := $(ECO_DIR)/design.json

.PHONY: eco-src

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
	sed -e 's:"rtl/:"$(ECO_SRC)/rtl/:' -e 's:"tb/:"$(ECO_SRC)/tb/:' $(ECO_SRC)/design.json > $(ECO_DESIGN)

# ---------------------------------------------------------------- layout

ECO_FLOW := $(ECO_DIR)/flow
ECO_FINAL := $(ECO_FLOW)/final
ECO_START := $(FINAL)/$(DESIGN).odb
ECO_LIBERTY := $(filter-out %_FAKE.lib,$(foreach vt,LVT SLVT RVT,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)))) \
  $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
ECO_ENV := DESIGN=$(DESIGN) LANES=$(LANES) BUILD_DIR=$(ECO_FLOW) SDC=$(SDC) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)

.PHONY: eco-synth eco-patch eco-layout eco-window eco-views eco-signoff eco-checks

# The rules below run the release's own rules again on the ECO's folder,
# where they must not stand beside them.
ifneq ($(abspath $(B)),$(abspath $(ECO_FLOW)))

# synthesis of the patched copy, with the release's script
eco-synth: $(ECO_FILELIST)
	$(MAKE) --no-print-directory synth BUILD_DIR=$(ECO_FLOW) RTL_FILELIST=$(ECO_FILELIST)

# nets that the patch must leave alone, read from the release's database
$(ECO_FLOW)/protected.txt: $(ECO_START) flow/change.tcl flow/setup.tcl flow/settings.tcl
	@mkdir -p $(ECO_FLOW)/logs
	$(ECO_ENV) CHANGE_STEP=protect CHANGE_START=$(ECO_START) CHANGE_PROTECTED=$@ \
	  $(PNR_RUN) flow/change.tcl > $(ECO_FLOW)/logs/protect.log 2>&1 || { tail -5 $(ECO_FLOW)/logs/protect.log; exit 1; }

# the gate-level patch: the patched synthesis against the release's
# netlist, made again when an input changes content
ECO_PATCH_INPUTS := $(ECO_FLOW)/synth/$(DESIGN).v $(FINAL)/$(DESIGN).v $(ECO_FLOW)/protected.txt flow/eco_patch.py
$(ECO_FLOW)/patch.stamp: eco-synth $(ECO_FLOW)/protected.txt FORCE
	@sha256sum $(ECO_PATCH_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco patch: inputs changed"; fi

$(ECO_FLOW)/patch.tsv: $(ECO_FLOW)/patch.stamp
	python3 flow/eco_patch.py --layout-netlist $(FINAL)/$(DESIGN).v --new-synth $(ECO_FLOW)/synth/$(DESIGN).v \
	  --liberty $(ECO_LIBERTY) --forbid-nets $(ECO_FLOW)/protected.txt \
	  --out $@ --report $(ECO_FLOW)/patch.rpt 2>&1 | tee $(ECO_FLOW)/logs/patch.log

eco-patch: $(ECO_FLOW)/patch.tsv

# Release 1.1's endpoint slack: with the router's parasitics and the
# flow's constraints at the fast corner for the change's hold check, and
# with parasitics extracted as sign-off extracts them, in each mode and
# corner, for the flavour swaps. Sessions run side by side, two threads each.
ECO_REFERENCE := $(ECO_FLOW)/reference
ECO_REFERENCE_TABLES := flow_ff func_ss func_ff shift_ss shift_ff
ECO_REFERENCE_INPUTS := $(ECO_START) $(FINAL)/$(DESIGN).def $(FINAL)/$(DESIGN).spef flow/restore.tcl flow/extract.tcl \
  constraints/func.sdc constraints/shift.sdc $(FLOW_COMMON)
$(ECO_REFERENCE)/reference.stamp: $(ECO_REFERENCE_INPUTS) FORCE
	@mkdir -p $(ECO_REFERENCE)
	@sha256sum $(ECO_REFERENCE_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco reference: inputs changed"; fi

$(foreach table,$(ECO_REFERENCE_TABLES),$(ECO_REFERENCE)/$(table).tsv): THREADS = 2
$(foreach table,$(ECO_REFERENCE_TABLES),$(ECO_REFERENCE)/$(table).tsv) &: $(ECO_REFERENCE)/reference.stamp
	@mkdir -p $(ECO_FLOW)/logs
	PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT_DEF=$(FINAL)/$(DESIGN).def EXTRACT_SPEF=$(ECO_REFERENCE)/release.spef \
	  $(RCX_RUN) flow/extract.tcl > $(ECO_FLOW)/logs/reference_extract.log 2>&1 || { tail -5 $(ECO_FLOW)/logs/reference_extract.log; exit 1; }
	@for table in $(ECO_REFERENCE_TABLES); do \
	  mode=$${table%_*}; corner=$${table#*_}; \
	  spef=$$([ $$mode = flow ] && echo $(FINAL)/$(DESIGN).spef || echo $(ECO_REFERENCE)/release.spef); \
	  $(ECO_ENV) VIEW_CORNER=$$corner RESTORE_STEP=reference RESTORE_DB=$(ECO_START) RESTORE_SPEF=$$spef \
	    RESTORE_SDC=constraints/$$mode.sdc RESTORE_OUT=$(ECO_REFERENCE)/$$table.tsv \
	    $(PNR_RUN) flow/restore.tcl > $(ECO_FLOW)/logs/reference_$$table.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	for table in $(ECO_REFERENCE_TABLES); do \
	  [ -s $(ECO_REFERENCE)/$$table.tsv ] || { echo "eco reference: no table $$table"; tail -5 $(ECO_FLOW)/logs/reference_$$table.log; status=1; }; \
	done; exit $$status

# The layout change is redone only when its inputs change content.
ECO_CHANGED := $(ECO_FLOW)/changed
ECO_CHANGE_INPUTS := $(ECO_START) $(ECO_FLOW)/patch.tsv $(ECO_FLOW)/protected.txt $(B)/scan_chains.txt $(ECO_REFERENCE)/flow_ff.tsv \
  flow/change.tcl flow/report.tcl $(FLOW_COMMON)
$(ECO_FLOW)/change.stamp: $(ECO_CHANGE_INPUTS) FORCE
	@mkdir -p $(ECO_FLOW)
	@{ echo "$(DESIGN) $(LANES) $(THREADS)"; sha256sum $(ECO_CHANGE_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco change: inputs changed"; fi

$(ECO_CHANGED)/$(DESIGN).odb $(ECO_CHANGED)/$(DESIGN).def $(ECO_CHANGED)/$(DESIGN).spef $(ECO_FLOW)/change.rebuilt $(ECO_FLOW)/scan_chains.txt &: $(ECO_FLOW)/change.stamp
	@mkdir -p $(ECO_FLOW)/logs
	$(ECO_ENV) CHANGE_STEP=apply CHANGE_START=$(ECO_START) CHANGE_PROTECTED=$(ECO_FLOW)/protected.txt \
	  CHANGE_PATCH=$(ECO_FLOW)/patch.tsv CHANGE_REPORT=$(ECO_FLOW)/patch.rpt CHANGE_CHAINS_IN=$(B)/scan_chains.txt CHANGE_CHAINS_OUT=$(ECO_FLOW)/scan_chains.txt \
	  CHANGE_HOLD_REFERENCE=$(ECO_REFERENCE)/flow_ff.tsv $(PNR_RUN) flow/change.tcl 2>&1 | tee $(ECO_FLOW)/logs/change.log
	@if [ -f $(ECO_FLOW)/change.summary ]; then cat $(ECO_FLOW)/change.summary >> $(ECO_FLOW)/runs.txt; fi

# Release 1.1's register slack given back by flavour swaps in place, judged
# with parasitics extracted as sign-off extracts them: func first, then
# shift on top. No wire or placement changes, so the change's GDS-ready
# wiring and parasitics go on as they are.
ECO_RESTORE := $(ECO_FLOW)/restore
ECO_RESTORE_INPUTS := $(ECO_CHANGED)/$(DESIGN).odb $(ECO_CHANGED)/$(DESIGN).def $(ECO_CHANGED)/$(DESIGN).spef $(ECO_FLOW)/change.rebuilt \
  $(ECO_FLOW)/protected.txt $(foreach table,$(ECO_REFERENCE_TABLES),$(ECO_REFERENCE)/$(table).tsv) flow/restore.tcl flow/extract.tcl \
  flow/report.tcl constraints/func.sdc constraints/shift.sdc $(FLOW_COMMON)
RESTORE_ENV = $(ECO_ENV) RESTORE_STEP=swap RESTORE_DB=$(ECO_CHANGED)/$(DESIGN).odb RESTORE_SPEF=$(ECO_RESTORE)/changed.spef \
  RESTORE_REFERENCE=$(ECO_REFERENCE) RESTORE_REBUILT=$(ECO_FLOW)/change.rebuilt RESTORE_PROTECTED=$(ECO_FLOW)/protected.txt
$(ECO_FLOW)/restore.stamp: $(ECO_RESTORE_INPUTS) FORCE
	@sha256sum $(ECO_RESTORE_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco restore: inputs changed"; fi

$(ECO_FINAL)/$(DESIGN).odb $(ECO_FINAL)/$(DESIGN).def $(ECO_FINAL)/$(DESIGN).v $(ECO_FINAL)/$(DESIGN).spef &: $(ECO_FLOW)/restore.stamp
	@mkdir -p $(ECO_RESTORE) $(ECO_FLOW)/logs
	PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT_DEF=$(ECO_CHANGED)/$(DESIGN).def EXTRACT_SPEF=$(ECO_RESTORE)/changed.spef \
	  $(RCX_RUN) flow/extract.tcl > $(ECO_FLOW)/logs/restore_extract.log 2>&1 || { tail -5 $(ECO_FLOW)/logs/restore_extract.log; exit 1; }
	$(RESTORE_ENV) RESTORE_SDC=constraints/func.sdc RESTORE_OUT=$(ECO_RESTORE)/swaps_func.tsv \
	  $(PNR_RUN) flow/restore.tcl 2>&1 | tee $(ECO_FLOW)/logs/restore_func.log
	$(RESTORE_ENV) RESTORE_SDC=constraints/shift.sdc RESTORE_APPLY=$(ECO_RESTORE)/swaps_func.tsv RESTORE_OUT=$(ECO_RESTORE)/swaps.tsv \
	  RESTORE_FINAL=$(ECO_FINAL) RESTORE_FINAL_SPEF=$(ECO_CHANGED)/$(DESIGN).spef $(PNR_RUN) flow/restore.tcl 2>&1 | tee $(ECO_FLOW)/logs/restore_shift.log
	@if [ -f $(ECO_FLOW)/restore.summary ]; then cat $(ECO_FLOW)/restore.summary >> $(ECO_FLOW)/runs.txt; fi

# the feedthrough window on the ECO's layout, one corner to a session
eco-window: $(ECO_FINAL)/$(DESIGN).spef
	for corner in ss ff; do \
	  $(ECO_ENV) VIEW_CORNER=$$corner WINDOW_DB=$(ECO_FINAL)/$(DESIGN).odb WINDOW_PARASITICS=$(ECO_FINAL)/$(DESIGN).spef \
	    WINDOW_OUT=$(ECO_FINAL)/$(DESIGN).window_$$corner.tsv $(PNR_RUN) flow/window.tcl > $(ECO_FLOW)/logs/final.window_$$corner.log 2>&1 \
	    || { tail -5 $(ECO_FLOW)/logs/final.window_$$corner.log; exit 1; }; \
	done

# GDS, picture and views of the ECO's layout, by the release's rules on
# its folder; the final files are made above and taken as they are
ECO_MADE := $(foreach ext,odb def v spef,-o $(ECO_FINAL)/$(DESIGN).$(ext))
eco-views: $(ECO_FINAL)/$(DESIGN).odb
	$(MAKE) --no-print-directory gds views BUILD_DIR=$(ECO_FLOW) RTL_FILELIST=$(ECO_FILELIST) $(ECO_MADE)

eco-layout: $(ECO_FINAL)/$(DESIGN).odb eco-window eco-views


# ---------------------------------------------------------------- sign-off and checks

ECO_SIGNOFF_CONFIG := signoff/$(DESIGN)_eco1.toml
ECO_CHECKS := $(ECO_DIR)/checks
ECO_CHECK_VARS := BUILD_DIR=$(ECO_FLOW) RTL_FILELIST=$(ECO_FILELIST) CHECKS_OUT=$(ECO_CHECKS) \
  MODEL_OUT=$(ECO_CHECKS)/models STACK_OUT=$(ECO_CHECKS)/stack $(ECO_MADE)
ECO_EQUIV_LIBS := $(SYNTH_LIBS) $(foreach group,AO INVBUF OA SIMPLE SEQ,$(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_SLVT_SS_nldm_*))))

.PHONY: eco-equivalence

# The sign-off run's status waits in a file, so that the checks run as well.
eco-signoff: eco-layout eco-synth
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(ECO_FLOW)/logs/signoff.log; \
	  echo $$? > $(ECO_FLOW)/logs/signoff.status

# the ECO's final netlist against the patched RTL
eco-equivalence: $(ECO_FINAL)/$(DESIGN).odb
	$(MAKE) --no-print-directory equivalence EQUIV_DIR=$(ECO_DIR)/equiv EQUIV_DB=$(ECO_FINAL)/$(DESIGN).odb \
	  EQUIV_LIBS="$(ECO_EQUIV_LIBS)" RTL_FILELIST=$(ECO_FILELIST) BUILD_DIR=$(ECO_FLOW) $(ECO_MADE)

# the project's checks on the ECO's layout and views, and its comparison
# with release 1.1; each runs even when an earlier one fails
eco-checks: eco-layout
	@failed=""; \
	$(MAKE) --no-print-directory project-checks $(ECO_CHECK_VARS) || failed="$$failed project-checks"; \
	$(MAKE) --no-print-directory eco-equivalence || failed="$$failed eco-equivalence"; \
	$(MAKE) --no-print-directory check-eco-compare || failed="$$failed check-eco-compare"; \
	if [ -n "$$failed" ]; then echo "eco checks failed:$$failed"; exit 1; fi; \
	echo "eco checks: all passed"

endif
