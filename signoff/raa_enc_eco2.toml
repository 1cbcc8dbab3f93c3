include = "signoff/raa_enc.limits.toml"
name = "raa_enc_eco2"
design = "build/eco2/design.json"

# The fix's build folder, and its start: release 1.5's final layout of the
# same level, which make rebuilds from the frozen design.
[vars]
build = "build/eco2/flow"
start = "build/flow"

[files]
synth = "$build/synth/raa_enc.v"
def = "$build/final/raa_enc.def"
gds = "$build/final/raa_enc.gds"

# A metal-only fix: the base layers, ports, pins, outline, placement and
# clock tree stay as release 1.5 drew them, and so do M5 to M9 with their vias,
# since the fix's nets are routed on M1 to M4 alone.
[frozen]
start = "$start/final/raa_enc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "change 2 is made in metal on release 1.5's routed layout, so the chip keeps its base masks, its pins and the upper metal masks"

# The fix adds, removes, moves and resizes no cell. It reroutes the nets
# whose pins change and no other: at each level two new nets (the two spare
# NAND2 outputs), the three nets that gain a spare input (the two read-only
# decodes and inverted pwrite), the spare group's high tie, which loses four
# inputs, and the two read data gates' outputs and response inputs that swap
# between bits 4 and 5, so 10 nets (flow/fix.tcl, fix_nets.txt). Set before
# the first release run of release 1.6.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 10

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories: our own behavioural models (the kit's ORs writes, and the 64x256 has none)
[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.sv"]

# scan is stitched in layout
[[inserted]]
hold = { scan_en_i = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"

# static IR: the specification's macro estimates on top of Liberty power
[power]
mode = "func"
macro_mw.fakeram7_256x256 = 5.0
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram7_256x32 = 1.0

# crossings between clk and pclk, and the asynchronous reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn_i"]
modes = ["func", "shift"]
reason = "both reset pins are asynchronous; each reaches only two-flop synchronisers, rst_n one in each clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.ctrl_en_q*", "u_apb_regs.req_q*", "u_apb_regs.ack_q*", "u_apb_regs.u_presetn_sync.stage2_q*"]
reason = "CTRL.EN, the request and acknowledge toggles, and the APB reset's copy for the core, each through sync2"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.pay_*"]
reason = "request payload, held while the request toggle is outstanding and loaded on clk only once the synchronised toggle differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.resp_*"]
reason = "response words, written with the acknowledge toggle and read on pclk only after the synchronised acknowledge matches the request"

# lockup latches between the clk and pclk parts of chain 6
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock; they are transparent only while their clock is low and hold the shifted bit across the change"

# Release 1.3 meets the macros' input hold with one cell per pin, which the
# plan counts at about 3,300 cells fewer than release 1.2's 31,851 placed
# cells, and the bound of 28,600 was set from that figure. Release 1.5 adds
# 66 groups of spare cells, 792 cells in the trial spares-s4, and the bound
# is raised by that count before the first release run of release 1.5.
[[goal]]
figure = "placed_cells"
max = 29392
