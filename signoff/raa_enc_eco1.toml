include = "signoff/raa_enc.limits.toml"
name = "raa_enc_eco1"
design = "build/eco/design.json"

# the patched RTL, resynthesized, and the ECO's layout
[files]
synth = "build/eco/flow/synth/raa_enc.v"
def = "build/eco/flow/final/raa_enc.def"
gds = "build/eco/flow/final/raa_enc.gds"

# release 1.1's routed database, rebuilt by make from the frozen design
[frozen]
start = "build/flow/final/raa_enc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "change 1 is made on release 1.1's routed layout; the chip keeps its pins, outline and placement"
# Cells that the patch leaves without load, the old next-state logic of
# the registers whose logic it rebuilt, and the old names of the
# registers that take the patched synthesis's names (flow/change.tcl writes
# both lists to change.counts). Old cells on the feedthroughs' branch nets
# are kept, rewired in place, or tied to pass a branch signal to new logic,
# so that those nets keep their wires.
except = [
  "_28023_", "_28039_", "_28081_", "_28118_", "_28121_", "_28122_", "_28123_", "_28125_",
  "_28126_", "_28127_", "_28129_", "_28130_", "_28131_", "_28132_", "_28133_", "_28134_",
  "_28135_", "_28136_", "_28137_", "_28138_", "_28139_", "_28140_", "_28141_", "_28142_",
  "_28143_", "_28144_", "_28145_", "_28146_", "_28147_", "_28148_", "_28149_", "_28150_",
  "_28151_", "_28152_", "_28153_", "_28154_", "_28155_", "_28156_", "_28157_", "_28158_",
  "_28159_", "_28276_", "_29406_", "_29407_", "_29408_", "_29409_", "_29410_", "_29412_",
  "_30480_", "_30481_", "_30482_", "_30483_", "_30484_", "_30485_", "_30486_", "_30487_",
  "_30488_", "_30489_", "_30504_", "_30506_", "_30508_", "_30518_", "_44787_", "_44788_",
  "_44789_", "_44790_", "_44796_", "_44844_", "_44856_", "_44857_", "_44858_", "hold19441",
  "hold23225", "hold23407", "hold23408", "hold23409",
  "u_apb_regs.evt_dropped_q$_DFF_P_", "u_apb_regs.evt_group_in_q$_DFF_P_",
  "u_in_asm.commit_q$_DFF_P_", "u_in_asm.evt_dropped$_DFF_P_", "u_in_asm.noncanon_q[0]$_DFF_P_",
  "u_in_asm.noncanon_q[1]$_DFF_P_", "u_in_asm.noncanon_q[2]$_DFF_P_",
  "u_in_asm.noncanon_q[3]$_DFF_P_", "u_in_asm.noncanon_q[4]$_DFF_P_",
  "u_in_asm.noncanon_q[5]$_DFF_P_", "u_in_asm.noncanon_q[6]$_DFF_P_",
  "u_in_asm.noncanon_q[7]$_DFF_P_", "u_in_asm.start_q$_SDFF_PP0_", "u_in_asm.valid_q$_DFF_P_",
  "u_in_asm.word_valid_q$_DFF_P_", "u_msg_bank.g_bank[0].g_part[0].we_q$_DFF_P_",
  "u_msg_bank.g_bank[0].g_part[1].we_q$_DFF_P_", "u_msg_bank.g_bank[1].g_part[0].we_q$_DFF_P_",
  "u_msg_bank.g_bank[1].g_part[1].we_q$_DFF_P_"
]

# the ECO's own count (flow/change.tcl, change.counts, and flow/restore.tcl,
# restore.counts), set before the run: 337 cells added (160 from the patch,
# 8 ties and inverters that take the branch nets' signals from cells on
# them, 154 load buffers, 15 repair, hold and delay cells) and 19 registers
# renamed, so 356 under new names; no cell moved; 791 nets with new pins or
# wires, new or taken out; 36 cells given the faster flavour in place
[[goal]]
figure = "cells_added"
max = 356

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 791

[[goal]]
figure = "cells_resized"
max = 36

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
modes = ["func"]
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

# Scan shift passes between the clocks only through the two lockup latches, which hold
# the last clk bit for half a cycle before the pclk flops take it and the other way round.
[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
modes = ["shift"]
reason = "scan shift path through a lockup latch; both clocks run at 100 MHz in shift and the latch gives the half-cycle hold margin"

# lockup latches between the clk and pclk parts of chain 6
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock; they are transparent only while their clock is low and hold the shifted bit across the change"
