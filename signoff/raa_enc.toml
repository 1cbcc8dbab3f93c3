include = "signoff/raa_enc.limits.toml"
design = "design.json"

# the level's build folder; a trial's folder is given with -D build=...
[vars]
build = "build/flow"

[files]
synth = "$build/synth/raa_enc.v"
def = "$build/final/raa_enc.def"
gds = "$build/final/raa_enc.gds"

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
# Full load: the first in_start to the last out_valid of the workload run. The window
# opens a period before sign-off's simulator samples the first start, since the project's
# simulator takes the bench's first beat one period earlier (a race at a falling edge).
from_ns = 16453
to_ns = 19024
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
