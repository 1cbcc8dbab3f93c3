# Simulator commands of the project checks, included by tools/tools.mk

# poppy: four-state, compiles and runs in one call, exits 1 on $error
SIM = poppy sim
SIM_OPTIONS = --threads 4 --build-threads 4 --timescale 1ns/1ps
SIM_TOP = --top
SIM_LIBRARY = -v
SIM_FILELIST = -f
SIM_DEFINE = +define+
# gate level: the kit's cell models without their timing
SIM_NETLIST_OPTIONS = -nospecify -notimingchecks
