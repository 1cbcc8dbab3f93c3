# raa_enc implementation flow: synthesis to GDS, hand-off views and sign-off

include tools/tools.mk
.DEFAULT_GOAL := all

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Levels: raa_enc at 1.0 GHz, raa_enc_fast, its 1.2 GHz speed grade from
# the same RTL in the same outline, and raa_enc_lanes4, the four-lane
# derivative in its own outline. Each has its own build folder, constraints,
# layout settings (flow/levels) and sign-off configuration. The top module,
# its file list and the lane count belong to the level, so they are set
# here and not taken from the environment.
LEVEL ?= raa_enc
LEVELS := raa_enc raa_enc_fast raa_enc_lanes4
ifeq ($(LEVEL),raa_enc)
LEVEL_SUFFIX :=
CONSTRAINTS_SUFFIX :=
override DESIGN := raa_enc
override LANES := 8
override RTL_FILELIST := rtl/files.f
else ifeq ($(LEVEL),raa_enc_fast)
LEVEL_SUFFIX := _fast
CONSTRAINTS_SUFFIX := _fast
override DESIGN := raa_enc
override LANES := 8
override RTL_FILELIST := rtl/files.f
else ifeq ($(LEVEL),raa_enc_lanes4)
LEVEL_SUFFIX := _lanes4
CONSTRAINTS_SUFFIX :=
override DESIGN := raa_enc_lanes4
override LANES := 4
override RTL_FILELIST := rtl/raa_enc_lanes4.f
else
$(error LEVEL must be one of $(LEVELS), not $(LEVEL))
endif

BUILD_DIR ?= build/flow$(LEVEL_SUFFIX)
SDC ?= constraints/flow$(CONSTRAINTS_SUFFIX).sdc
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

B := $(BUILD_DIR)
LOGS := $(B)/logs
RTL_LISTED := $(shell sed -e 's://.*::' -e 's:#.*::' $(RTL_FILELIST) 2>/dev/null)
RTL_FILES := $(foreach file,$(RTL_LISTED),$(if $(wildcard $(file)),$(file),$(dir $(RTL_FILELIST))$(file)))
SDC_FILES := $(SDC) $(filter-out $(SDC),$(wildcard $(dir $(SDC))*.sdc $(dir $(SDC))*.tcl))

export LEVEL DESIGN LANES BUILD_DIR SDC PLATFORM_DIR THREADS RTL_FILELIST

# synthesis libraries: slow corner, LVT, macros last
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
MACROS := fakeram7_64x256 fakeram7_256x256 fakeram7_256x32
SYNTH_LIBS := $(foreach group,AO INVBUF OA SIMPLE SEQ,$(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_LVT_SS_nldm_*)))) \
  $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
SYNTH_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SYNTH_LIBS SYNTH_LEFS TECH_LEF SYNTH_DONT_USE
export SYNTH_DIR := $(B)

# final outputs, where sign-off reads them
FINAL := $(B)/final
VIEWS := $(B)/views
VIEW_SDC ?= constraints/func$(CONSTRAINTS_SUFFIX).sdc
VIEW_SHIFT_SDC ?= constraints/shift.sdc
VIEW_CORNERS := ss tt ff
# the spares that a metal-only fix used, marked in the spare list
VIEW_USED_SPARES ?=
export VIEW_SDC VIEW_SHIFT_SDC VIEW_USED_SPARES

# GDS: the kit's cells (tap cells are RVT), the memories as black boxes
GDS_LEFS := $(TECH_LEF) $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON ?= $(or $(PYTHON_EXE),python3)
# parasitics as sign-off extracts them, for the ECO's repair
RCX_RUN = openroad -no_splash -threads $(THREADS) -exit

# inputs of each stage and of each stage gate
FLOW_COMMON := flow/setup.tcl flow/settings.tcl flow/levels/$(LEVEL).tcl $(SDC_FILES) tools/tools.mk $(wildcard $(FLOW_HOOKS)/*.tcl)
STAGE_INPUTS_1_synth := $(RTL_FILELIST) $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk
STAGE_INPUTS_2_floorplan := $(B)/1_synth.v $(B)/1_synth.gate flow/floorplan.tcl flow/scan.tcl $(FLOW_COMMON)
STAGE_INPUTS_3_pdn := $(B)/2_floorplan.odb $(B)/2_floorplan.gate flow/pdn.tcl $(FLOW_COMMON)
STAGE_INPUTS_4_1_global_place := $(B)/3_pdn.odb $(B)/3_pdn.gate flow/place.tcl flow/scan.tcl $(FLOW_COMMON)
STAGE_INPUTS_4_1_spares := $(B)/4_1_global_place.odb $(B)/4_1_global_place.gate flow/spares.tcl $(FLOW_COMMON)
STAGE_INPUTS_4_2_place := $(B)/4_1_spares.odb flow/place.tcl flow/feedthroughs.tcl $(FLOW_COMMON)
STAGE_INPUTS_5_cts := $(B)/4_2_place.odb flow/cts.tcl flow/macro_hold.tcl flow/feedthroughs.tcl flow/window.tcl flow/report.tcl $(FLOW_COMMON)
STAGE_INPUTS_6_1_global_route := $(B)/5_cts.odb flow/route.tcl flow/macro_hold.tcl flow/report.tcl $(FLOW_COMMON)
STAGE_INPUTS_6_2_route := $(B)/6_1_global_route.odb flow/route.tcl flow/report.tcl $(FLOW_COMMON)
STAGE_INPUTS_6_3_fill := $(B)/6_2_route.odb flow/route.tcl $(FLOW_COMMON)
STAGE_INPUTS_7_eco := $(B)/6_3_fill.odb flow/eco.tcl flow/extract.tcl flow/macro_hold.tcl flow/window.tcl flow/feedthroughs.tcl flow/report.tcl $(FLOW_COMMON)
STAGE_INPUTS_7_2_eco := $(B)/7_eco.odb flow/eco.tcl flow/extract.tcl flow/macro_hold.tcl flow/window.tcl flow/feedthroughs.tcl flow/report.tcl $(FLOW_COMMON)
STAGE_INPUTS_8_final := $(B)/7_2_eco.odb flow/final.tcl flow/window.tcl flow/report.tcl $(FLOW_COMMON)
STAGE_INPUTS_9_gds := $(FINAL)/$(DESIGN).def flow/gds.py $(GDS_LEFS) $(GDS_CELLS)
STAGE_INPUTS_9_views := $(FINAL)/$(DESIGN).odb $(FINAL)/$(DESIGN).spef flow/views.tcl flow/scan.tcl $(VIEW_SDC) $(VIEW_SHIFT_SDC) $(VIEW_USED_SPARES) $(FLOW_COMMON)
STAGE_INPUTS_1_synth.gate := $(B)/1_synth.v flow/checks.tcl $(FLOW_COMMON)
STAGE_INPUTS_2_floorplan.gate := $(B)/2_floorplan.odb flow/checks.tcl $(FLOW_COMMON)
STAGE_INPUTS_3_pdn.gate := $(B)/3_pdn.odb flow/checks.tcl $(FLOW_COMMON)
STAGE_INPUTS_4_1_global_place.gate := $(B)/4_1_global_place.odb flow/checks.tcl $(FLOW_COMMON)

# A new stage adds its inputs above, its name here and a rule below.
STAGES := 1_synth 2_floorplan 3_pdn 4_1_global_place 4_1_spares 4_2_place 5_cts 6_1_global_route 6_2_route 6_3_fill 7_eco 7_2_eco 8_final 9_gds 9_views
GATED := 1_synth 2_floorplan 3_pdn 4_1_global_place

.PHONY: all synth floorplan pdn global-place spares place cts global-route route fill eco final gds views paths placed-paths signoff signoff-slack \
  mutant-proof mutant-proof-fault \
  ci ci-place check-gates check-tools picture clean versions FORCE

all: place

synth: $(B)/1_synth.v $(B)/synth/$(DESIGN).v
floorplan: $(B)/2_floorplan.odb
pdn: $(B)/3_pdn.odb
global-place: $(B)/4_1_global_place.odb
spares: $(B)/4_1_spares.odb
place: $(B)/4_2_place.odb
ci-place: $(B)/synth/$(DESIGN).v $(B)/4_1_global_place.gate $(B)/4_1_spares.odb check-gates
ci:
	bash tests/ci.sh

# The sign-off draw's surviving mutant, proved invisible at its unit's
# ports, and a visible mutant on which the same proof must fail
FORMAL_OUT := build/formal
mutant-proof:
	bash tests/formal/apb_mutant/run.sh $(FORMAL_OUT)/apb_mutant

mutant-proof-fault:
	@mkdir -p $(FORMAL_OUT)
	@if bash tests/formal/apb_mutant/run.sh $(FORMAL_OUT)/apb_visible visible > $(FORMAL_OUT)/apb_visible.log 2>&1; then \
	  echo "fault visible: the proof passed, which is wrong"; exit 1; fi; \
	grep -q '^counterexample: ' $(FORMAL_OUT)/apb_visible.log \
	  || { echo "fault visible: the proof failed without a counterexample (log $(FORMAL_OUT)/apb_visible.log)"; exit 1; }; \
	echo "fault visible: failed as it must: $$(grep -m1 'failed assertion' $(FORMAL_OUT)/apb_visible.log)"
picture: $(B)/4_2_place.png
cts: $(B)/5_cts.odb
global-route: $(B)/6_1_global_route.odb
route: $(B)/6_3_fill.odb
fill: $(B)/6_3_fill.odb
eco: $(B)/7_2_eco.odb
final: $(FINAL)/$(DESIGN).def
gds: $(FINAL)/$(DESIGN).gds $(FINAL)/$(DESIGN).png
views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).shift.sdc \
  $(VIEWS)/$(DESIGN).gds

# The stamp holds a hash of the stage's inputs and settings. It is
# rewritten only when that hash changes, so dates alone redo nothing.
define stamp_rule
$(B)/$(1).stamp: $$(STAGE_INPUTS_$(1)) FORCE
	@mkdir -p $(LOGS)
	@{ echo "$$(LEVEL) $$(DESIGN) $$(LANES) $$(SDC) $$(THREADS) $$(SYNTH_LIBS)"; sha256sum $$(STAGE_INPUTS_$(1)); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stage $(1): inputs changed"; fi
endef

# a stage gate fails the build on a constraint, macro, supply or scan fault
define gate_rule
$(B)/$(1).gate: $(B)/$(1).gate.stamp
	CHECK_STAGE=$(1) $$(PNR_RUN) flow/checks.tcl 2>&1 | tee $(LOGS)/$(1).checks.log
	touch $$@
endef

$(foreach stage,$(STAGES) $(addsuffix .gate,$(GATED)),$(eval $(call stamp_rule,$(stage))))
$(foreach stage,$(GATED),$(eval $(call gate_rule,$(stage))))

$(B)/1_synth.v: $(B)/1_synth.stamp
	$(SYNTH_RUN) 2>&1 | tee $(LOGS)/1_synth.log

# the synthesized netlist where sign-off reads it
$(B)/synth/$(DESIGN).v: $(B)/1_synth.v
	mkdir -p $(dir $@) && cp $< $@

$(B)/2_floorplan.odb: $(B)/2_floorplan.stamp
	$(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

$(B)/3_pdn.odb: $(B)/3_pdn.stamp
	$(PNR_RUN) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log

$(B)/4_1_global_place.odb: $(B)/4_1_global_place.stamp
	STEP=global $(PNR_RUN) flow/place.tcl 2>&1 | tee $(LOGS)/4_1_global_place.log

$(B)/4_1_spares.odb: $(B)/4_1_spares.stamp
	$(PNR_RUN) flow/spares.tcl 2>&1 | tee $(LOGS)/4_1_spares.log
	cat $(B)/4_1_spares.summary >> $(B)/runs.txt

$(B)/4_2_place.odb: $(B)/4_2_place.stamp
	STEP=detail $(PNR_RUN) flow/place.tcl 2>&1 | tee $(LOGS)/4_2_place.log
	cat $(B)/4_2_place.summary >> $(B)/runs.txt

# Each stage from the clock tree on adds its summary to the run log, also
# when it fails its own bounds; its database is then kept as NAME.failed.odb.
define logged_stage
	status=0; $(1) 2>&1 | tee $(LOGS)/$(2).log || status=$$?; \
	  if [ -f $(B)/$(2).summary ]; then cat $(B)/$(2).summary >> $(B)/runs.txt; rm $(B)/$(2).summary; fi; \
	  if [ $$status -ne 0 ] && [ -f $(B)/$(2).odb ]; then mv $(B)/$(2).odb $(B)/$(2).failed.odb; fi; \
	  exit $$status
endef


# The feedthrough window is timed one corner to a session, since with both
# corners loaded the forwarded clock gets the slow latency at the fast one.
# $(1) layout stage, $(2) corner, $(3) parasitics (placement, extract or a SPEF)
window = VIEW_CORNER=$(2) WINDOW_DB=$(B)/$(1).odb WINDOW_PARASITICS=$(3) WINDOW_OUT=$(B)/$(1).window_$(2).tsv \
  $(PNR_RUN) flow/window.tcl > $(LOGS)/$(subst /,_,$(1)).window_$(2).log 2>&1 \
  || { tail -5 $(LOGS)/$(subst /,_,$(1)).window_$(2).log; exit 1; }

# The tree stage reports the window with placement parasitics; the pads
# go in at the ECO, timed on extracted wires.
$(B)/5_cts.odb: $(B)/5_cts.stamp
	$(call logged_stage,$(PNR_RUN) flow/cts.tcl,5_cts)
	$(call window,5_cts,ss,placement)
	$(call window,5_cts,ff,placement)

$(B)/6_1_global_route.odb: $(B)/6_1_global_route.stamp
	$(call logged_stage,STEP=global $(PNR_RUN) flow/route.tcl,6_1_global_route)

$(B)/6_2_route.odb: $(B)/6_2_route.stamp
	$(call logged_stage,STEP=detail $(PNR_RUN) flow/route.tcl,6_2_route)

$(B)/6_3_fill.odb: $(B)/6_3_fill.stamp
	$(call logged_stage,STEP=fill $(PNR_RUN) flow/route.tcl,6_3_fill)

# $(1) layout stage: its parasitics as sign-off extracts them
extract = PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT_DEF=$(B)/$(1).def EXTRACT_SPEF=$(B)/$(1).rcx.spef \
  $(RCX_RUN) flow/extract.tcl > $(LOGS)/$(1).extract.log 2>&1 || { tail -5 $(LOGS)/$(1).extract.log; exit 1; }

$(B)/7_eco.odb: $(B)/7_eco.stamp
	$(call window,6_3_fill,ss,extract)
	$(call window,6_3_fill,ff,extract)
	$(call extract,6_3_fill)
	$(call logged_stage,ECO_FROM=6_3_fill ECO_TO=7_eco $(PNR_RUN) flow/eco.tcl,7_eco)

$(B)/7_2_eco.odb: $(B)/7_2_eco.stamp
	$(call window,7_eco,ss,extract)
	$(call window,7_eco,ff,extract)
	$(call extract,7_eco)
	$(call logged_stage,ECO_FROM=7_eco ECO_TO=7_2_eco $(PNR_RUN) flow/eco.tcl,7_2_eco)

$(FINAL)/$(DESIGN).odb $(FINAL)/$(DESIGN).def $(FINAL)/$(DESIGN).v $(FINAL)/$(DESIGN).spef &: $(B)/8_final.stamp
	mkdir -p $(FINAL)
	$(call logged_stage,$(PNR_RUN) flow/final.tcl,8_final)
	$(call window,final/$(DESIGN),ss,$(FINAL)/$(DESIGN).spef)
	$(call window,final/$(DESIGN),ff,$(FINAL)/$(DESIGN).spef)

$(FINAL)/$(DESIGN).gds: $(B)/9_gds.stamp
	$(PYTHON) flow/gds.py --def $(FINAL)/$(DESIGN).def --top $(DESIGN) --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
	  --black-box 'fakeram7_.*' --out $@ 2>&1 | tee $(LOGS)/9_gds.log

# pictures of the routed block: full size and about 600 px tall for the README
$(FINAL)/$(DESIGN).png: $(FINAL)/$(DESIGN).def flow/picture.tcl
	mkdir -p -m 700 $(B)/viewer
	PICTURE_STAGE=final/$(DESIGN) PICTURE_RESOLUTION=0.05 QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(B))/viewer \
	  openroad -no_splash -exit flow/picture.tcl 2>&1 | tee $(LOGS)/final.picture.log
	PICTURE_STAGE=final/$(DESIGN) PICTURE_HEIGHT=600 PICTURE_NAME=$(DESIGN).small QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(B))/viewer \
	  openroad -no_splash -exit flow/picture.tcl 2>&1 | tee -a $(LOGS)/final.picture.log
	PICTURE_STAGE=final/$(DESIGN) PICTURE_HEIGHT=900 PICTURE_NAME=$(DESIGN).spares PICTURE_MARK='spare_*' QT_QPA_PLATFORM=offscreen \
	  XDG_RUNTIME_DIR=$(abspath $(B))/viewer openroad -no_splash -exit flow/picture.tcl 2>&1 | tee -a $(LOGS)/final.picture.log

# views: the abstract, netlist, pins, SDC and SPEF first, then one
# session for each corner's timing model
$(VIEWS)/$(DESIGN).lef: $(B)/9_views.stamp
	VIEW_STEP=abstract $(PNR_RUN) flow/views.tcl 2>&1 | tee $(LOGS)/9_views.log

$(VIEWS)/$(DESIGN).shift.sdc: $(VIEWS)/$(DESIGN).lef
	VIEW_STEP=shift $(PNR_RUN) flow/views.tcl 2>&1 | tee $(LOGS)/9_views_shift.log

# the GDS beside the other views, so that one folder holds the hand-off
$(VIEWS)/$(DESIGN).gds: $(FINAL)/$(DESIGN).gds
	mkdir -p $(VIEWS) && cp $< $@

$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN).lef
	VIEW_STEP=liberty VIEW_CORNER=$* $(PNR_RUN) flow/views.tcl 2>&1 | tee $(LOGS)/9_views_$*.log

# Worst endpoints by path class on the routed block: setup at SS and
# hold at FF, in each mode, with sign-off's extracted parasitics where a
# whole run left them and the flow's own extraction otherwise. The
# placed tables time the tree stage's layout on placement estimates.
PLACED_PATHS_DIR := $(B)/5_cts.paths
placed-paths: $(B)/5_cts.odb flow/paths.tcl
	@mkdir -p $(PLACED_PATHS_DIR)
	@for table in func_ss_setup func_ff_hold; do \
	  set -- $$(echo $$table | tr _ ' '); \
	  PATHS_MODE=$$1 PATHS_CHECK=$$3 VIEW_CORNER=$$2 PATHS_DB=$(B)/5_cts.odb PATHS_SPEF=placement \
	    PATHS_REPORT=$(PLACED_PATHS_DIR)/$$table.rpt $(PNR_RUN) flow/paths.tcl > $(PLACED_PATHS_DIR)/$$table.log 2>&1 \
	    || { tail -5 $(PLACED_PATHS_DIR)/$$table.log; exit 1; }; \
	  sed -n '1p;/by class/,$$p' $(PLACED_PATHS_DIR)/$$table.rpt; \
	done

PATHS_DIR := $(FINAL)/paths
PATHS_LAYOUT ?= $(FINAL)/$(DESIGN).def
SIGNOFF_PARASITICS := build/signoff/$(LEVEL)/parasitics
PATH_TABLES := func_ss_setup shift_ss_setup func_ff_hold shift_ff_hold

paths: $(foreach table,$(PATH_TABLES),$(PATHS_DIR)/$(table).rpt)

$(PATHS_DIR)/%.rpt: flow/paths.tcl FORCE
	@mkdir -p $(PATHS_DIR)
	@set -- $(subst _, ,$*); corner=$$2; tag=$$(echo $$corner | tr a-z A-Z); \
	  spef=$(FINAL)/$(DESIGN).spef; [ -f $(SIGNOFF_PARASITICS)/$$tag.spef ] && spef=$(SIGNOFF_PARASITICS)/$$tag.spef; \
	  PATHS_MODE=$$1 PATHS_CHECK=$$3 VIEW_CORNER=$$corner PATHS_DB=$(PATHS_LAYOUT) PATHS_SPEF=$$spef PATHS_REPORT=$@ \
	  $(PNR_RUN) flow/paths.tcl > $(PATHS_DIR)/$*.log 2>&1 || { tail -5 $(PATHS_DIR)/$*.log; exit 1; }
	@sed -n '1p;/by class/,$$p' $@

# Sign-off: each level to GDS and views, its whole sign-off run, then the
# project's own checks on its final layout and views and the equivalence
# of its final netlist. One whole run at a time: each takes up to 36 GB.
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_JOBS ?= 4
# --record on the release run, which writes runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: signoff-level signoff-level-start

# Every level in turn, each in a make of its own, the later ones also when
# an earlier one fails. Each make is given its level's folder and
# constraints, since this make exports its own. A level whose build stopped
# before its run has no status files.
signoff:
	@failed=""; \
	for level in $(LEVELS); do \
	  suffix=$${level#raa_enc}; constraints=$${suffix/_lanes4/}; \
	  $(MAKE) --no-print-directory signoff-level LEVEL=$$level BUILD_DIR=build/flow$$suffix \
	    SDC=constraints/flow$$constraints.sdc VIEW_SDC=constraints/func$$constraints.sdc || failed="$$failed $$level"; \
	done; \
	for level in $(LEVELS); do \
	  logs=build/flow$${level#raa_enc}/logs; \
	  if [ -f $$logs/signoff.status ] && [ -f $$logs/release_checks.status ]; then \
	    echo "signoff: $$level exit $$(cat $$logs/signoff.status), project checks exit $$(cat $$logs/release_checks.status)"; \
	  else \
	    echo "signoff: $$level has no sign-off status: its build to GDS and views or its run stopped (logs in $$logs)"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi

# The level's configuration reads the level's own build folder, so the
# block is built there; a status left by an earlier run goes before the
# build starts.
SIGNOFF_BUILD_DIR := build/flow$(LEVEL_SUFFIX)
signoff-level-start:
	@[ "$(B)" = "$(SIGNOFF_BUILD_DIR)" ] \
	  || { echo "signoff: $(SIGNOFF_CONFIG) reads $(SIGNOFF_BUILD_DIR), not BUILD_DIR=$(B)"; exit 1; }
	@mkdir -p $(LOGS) && rm -f $(LOGS)/signoff.status $(LOGS)/release_checks.status

# One level: LEVEL, in its own build folder. The sign-off run's status waits
# in a file, so that the checks run as well; no line with a run calls make,
# which "make -n" would run, and "make -n" writes no status.
DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))
signoff-level: signoff-level-start gds views $(B)/synth/$(DESIGN).v
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(LOGS)/signoff.log; echo $$? > $(LOGS)/signoff.status
	@grep -q '^release-checks:' checks/checks.mk 2> /dev/null || { echo "signoff: no release-checks target (checks/checks.mk is missing)"; exit 1; }
	$(MAKE) release-checks; status=$$?; $(if $(DRY_RUN),,echo $$status > $(LOGS)/release_checks.status)
	@status=$$(cat $(LOGS)/signoff.status); checks=$$(cat $(LOGS)/release_checks.status); \
	  echo "signoff: $(LEVEL) exit $$status, project checks exit $$checks"; \
	  [ "$$status" -eq 0 ] && [ "$$checks" -eq 0 ]

# slack and electrical checks alone, between layouts
signoff-slack: gds
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical --out build/signoff_slack$(LEVEL_SUFFIX) -j $(SIGNOFF_JOBS) 2>&1 | tee $(LOGS)/signoff_slack.log

# Each bad input must make the gate fail with a report of its fault.
GATE_CASES := sdc_unmatched unconstrained macro_overlap macro_off_track supply_open scan_broken
check-gates: $(B)/4_1_global_place.gate
	@for case in $(GATE_CASES); do \
	  dir=$(B)/gate_cases/$$case; rm -rf $$dir; \
	  GATE_CASE=$$case $(PNR_RUN) flow/gate_cases.tcl > $(LOGS)/gate_$$case.log 2>&1 || { echo "gate case $$case: not built"; exit 1; }; \
	  if CHECK_STAGE=4_1_global_place BUILD_DIR=$$dir SDC=$$dir/case.sdc $(PNR_RUN) flow/checks.tcl >> $(LOGS)/gate_$$case.log 2>&1; then \
	    echo "gate case $$case: passed the gate, which is wrong"; exit 1; \
	  fi; \
	  grep -q "^stage 4_1_global_place: [1-9]" $$dir/4_1_global_place.checks.rpt || { echo "gate case $$case: no fault reported"; exit 1; }; \
	  echo "gate case $$case: failed as it must ($$(sed -n 2p $$dir/4_1_global_place.checks.rpt))"; \
	done

# a picture of any saved stage, drawn by OpenROAD's viewer from its DEF
$(B)/%.png: $(B)/%.odb flow/picture.tcl
	mkdir -p -m 700 $(B)/viewer
	PICTURE_STAGE=$* QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(B))/viewer \
	  openroad -no_splash -exit flow/picture.tcl 2>&1 | tee $(LOGS)/$*.picture.log

versions:
	@$(TOOL_VERSIONS)

check-tools:
	@for tool in $(TOOLS_NEEDED) openroad; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

clean:
	rm -rf $(B)/*.v $(B)/*.odb $(B)/*.def $(B)/*.stamp $(B)/*.gate $(B)/*.rpt $(B)/*.png $(B)/*.summary $(B)/scan_chains.txt \
	  $(B)/gate_cases $(B)/synth $(B)/viewer $(FINAL) $(VIEWS) $(LOGS)

FORCE:

# project checks of the targets that sign-off does not measure
-include checks/checks.mk

# power at three activities, against release 1.7's layouts as run record
# power-1 measured them, and sign-off's full-load window
POWER_RELEASE_BASE = runs/power-1/$(LEVEL)
include checks/power.mk

# the four-lane level's bench copy against its generator
include tb/bench.mk

# the four-lane draw's survivors: a proof and a fault run
include tests/formal/mutants_lanes4.mk

# the clock-gated assembler against release 1.7's: a proof and a fault run
include tests/formal/in_asm_gating.mk


# One level against release 1.7 (release-16's run), after this level's
# release checks: path classes, sign-off figures, spares and the select need.
# COMPARE_BASE_POWER may name a run of power and ir alone on the earlier
# layout, whose figures then stand in for that run's: release 1.7's whole run
# averaged its power over the table programming as well.
COMPARE_BASE ?=
COMPARE_BASE_NAME ?= release-16
COMPARE_BASE_POWER ?=
.PHONY: compare-release
compare-release:
	@test -n "$(COMPARE_BASE)" || { echo "compare-release: give COMPARE_BASE, the earlier run's folder of this level"; exit 1; }
	python3 checks/release_compare.py --level $(LEVEL) --base-name $(COMPARE_BASE_NAME) --new-name this \
	  --base-paths $(COMPARE_BASE)/paths --new-paths $(FINAL)/paths \
	  --base-report $(COMPARE_BASE)/report.json --new-report build/signoff/$(LEVEL)/report.json \
	  $(if $(COMPARE_BASE_POWER),--base-power-report $(COMPARE_BASE_POWER)) \
	  --base-power-table $(POWER_RELEASE_BASE)/power.tsv --new-power-table $(POWER_OUT)/power.tsv \
	  --base-spares $(COMPARE_BASE)/$(DESIGN).spares --new-spares $(VIEWS)/$(DESIGN).spares \
	  --base-stack $(COMPARE_BASE)/stack --new-stack $(CHECKS_OUT)/stack --out $(B)/compare.rpt
