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

# Two-state builds with a C++ harness for the power report's activity
# (poppy verilate takes Verilator's options), tracing SAIF
SIM_VERILATE = poppy verilate
SIM_VERILATE_OPTIONS = --cc --exe --build --timing -j 4 --trace-saif --trace-underscore \
  --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN
SIM_VERILATE_TOP = --top-module
SIM_VERILATE_DIR = -Mdir
SIM_VERILATE_OUTPUT = -o
SIM_VERILATE_LIBRARY = -v
SIM_VERILATE_DEFINE = +define+
# every register and memory from a random start
SIM_VERILATE_RUN_OPTIONS = +verilator+rand+reset+2 +verilator+seed+1
