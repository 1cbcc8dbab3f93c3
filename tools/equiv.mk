# Equivalence of the global-placement netlist with the RTL (eqcheck)

# This file is read before the Makefile sets its own folders, so the
# prerequisites take the same defaults here.
EQUIV_DIR ?= build/equiv$(LEVEL_SUFFIX)
EQUIV_FLOW_DIR = $(or $(BUILD_DIR),build/flow)
EQUIV_FILELIST = $(or $(RTL_FILELIST),rtl/files.f)
EQUIV_RTL_LISTED = $(shell sed -e 's://.*::' -e 's:#.*::' $(EQUIV_FILELIST) 2>/dev/null)
EQUIV_RTL = $(foreach file,$(EQUIV_RTL_LISTED),$(if $(wildcard $(file)),$(file),$(dir $(EQUIV_FILELIST))$(file)))
EQUIV_TOP = $(or $(DESIGN),raa_enc)
# the database whose netlist is compared, and the libraries of its cells
EQUIV_DB ?= $(EQUIV_FLOW_DIR)/4_1_global_place.odb
EQUIV_LIBS ?= $(SYNTH_LIBS)
# The budget also shapes eqcheck's search: at 300 s the same netlist ended
# with no answer after 202 s, at 900 s it was proved in 5 s.
EQUIV_BUDGET_S ?= 900
EQUIV_COMMA := ,
EQUIV_SPACE := $(subst x, ,x)

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the resolved folder with its inputs in in/
EQUIV = eqcheck
EQUIV_JOB_TEMPLATE = tools/eqcheck/job.yaml.in
EQUIV_WRITE_NETLIST = tools/eqcheck/write_netlist.tcl

.PHONY: equivalence

equivalence: $(EQUIV_DIR)/in/raa_enc.v $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/job.yaml
	@cd "$$(readlink -f $(EQUIV_DIR))" && rm -f report.json eqcheck.log && \
	  start=$$(date +%s); \
	  $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict:" run.log | cut -c1-400; \
	  echo "equivalence: eqcheck exit $$status after $$(( $$(date +%s) - start )) s, log $(EQUIV_DIR)/run.log"; \
	  test $$status -eq 0

# netlist of the database (global placement by default), and its copy without scan_out
$(EQUIV_DIR)/in/raa_enc.v: $(EQUIV_DB) $(EQUIV_WRITE_NETLIST) flow/setup.tcl tools/equiv.mk
	mkdir -p $(EQUIV_DIR)/in
	EQUIV_DB=$(EQUIV_DB) EQUIV_NETLIST=$(EQUIV_DIR)/$(notdir $(basename $(EQUIV_DB))).v EQUIV_CANDIDATE=$@ \
	  $(PNR_RUN) $(EQUIV_WRITE_NETLIST) 2>&1 | tee $(EQUIV_DIR)/write_netlist.log

# reference from the RTL, flat, with the macros as boxes and scan_out removed
$(EQUIV_DIR)/in/ref.v: $(EQUIV_FILELIST) $(EQUIV_RTL) tools/equiv.mk
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(EQUIV_TOP) $(if $(filter raa_enc,$(EQUIV_TOP)),-G LANES=$(LANES)) $(addprefix --lib ,$(SYNTH_LIBS)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/ref.findings --threads $(THREADS) \
	  -o $@ $(EQUIV_RTL) 2>&1 | tee $(EQUIV_DIR)/ref.log

$(EQUIV_DIR)/job.yaml: $(EQUIV_JOB_TEMPLATE) tools/equiv.mk
	mkdir -p $(EQUIV_DIR)
	sed -e "s|@TOP@|$(EQUIV_TOP)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" -e "s|@THREADS@|$(THREADS)|" \
	  -e "s|@LIBERTY@|$(subst $(EQUIV_SPACE),$(EQUIV_COMMA)$(EQUIV_SPACE),$(foreach lib,$(realpath $(EQUIV_LIBS)),'$(lib)'))|" \
	  $< > $@
