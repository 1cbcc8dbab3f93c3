# Tool commands and options, included by the Makefile

THREADS ?= 4

# synthesis: gatesyn with the team's script
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)
# the constraints source sign-off's helper, which gatesyn may read only from a named folder
SDC_HELPER_DIR = /opt/signoff
export SDC_HELPER_DIR
SYNTH_DONT_USE = DFFHQx4_* SDF* DFFASRHQN* DFFLQ* *x1p*_ASAP7* *xp*_ASAP7*

# the router: laypnr runs the OpenROAD scripts of flow/
PNR = laypnr
PNR_RUN = $(PNR) -threads $(THREADS) -no_splash -exit
# laypnr's own commands, sourced by the flow at fixed points
FLOW_HOOKS = tools/hooks
export FLOW_HOOKS

TOOLS_NEEDED = $(SYNTH) $(PNR)
TOOL_VERSIONS = $(SYNTH) --version; $(PNR) -version

# simulation and equivalence commands
-include tools/sim.mk
-include tools/equiv.mk
