include = "signoff/wqs.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/wqs.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# timing modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# own macro models: the kit's fakeregfile models have other ports
[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"

# test ports are timed on clk outside shift mode, like the north edge
[[timing.port]]
name = ["scan_in*", "scan_out*", "bist_start", "bist_done", "bist_fail"]
modes = ["func", "bist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan shift at 100 MHz: every port keeps at least the north edge's budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a slave treats BUSY like IDLE, so only the upper transfer-type bit is decoded"

[[allow]]
what = "unread_input"
names = ["cpl_data[127]"]
reason = "bit 127 of a posted completion entry carries the phase tag, which replaces the engine's bit"

[[allow]]
what = "constant_output"
names = ["rm_arlen", "rm_arsize", "rm_arburst", "wm_awlen", "wm_awsize", "wm_awburst", "wm_wlast"]
reason = "every read fetches one 64-byte entry in two 32-byte beats and every write posts one 16-byte entry in one beat, so these AXI fields are fixed"

[[allow]]
what = "constant_output"
names = ["rm_araddr[0]", "rm_araddr[1]", "rm_araddr[2]", "rm_araddr[3]", "rm_araddr[4]", "rm_araddr[5]"]
reason = "work-queue entries are 64 bytes and aligned, so the low six address bits of a read are zero"

[[allow]]
what = "constant_output"
names = ["wm_awaddr[0]", "wm_awaddr[1]", "wm_awaddr[2]", "wm_awaddr[3]"]
reason = "completion entries are 16 bytes and aligned, so the low four address bits of a write are zero"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, open on the low phase of the clock that a chain leaves, where a chain passes from hclk to clk registers"

# clock-domain crossings, all inside cfg_cdc and the reset synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.core_ack", "u_cfg_cdc.core_active", "u_cfg_cdc.core_ready_flag", "u_cfg_cdc.core_reset_flag",
        "u_cfg_cdc.fabric_request", "u_core_regs.bist_done", "u_core_regs.status_idle"]
reason = "request and acknowledge handshake of the configuration bridge and the core's status bits, each through a two-flop synchronizer (sync2)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.meta"]
reason = "the core reset is synchronized in assertion and release; scan bypasses the synchronizer only with test_mode at 1"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset.u_sync.meta"]
reason = "the fabric reset is synchronized in assertion and release; scan bypasses the synchronizer only with test_mode at 1"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.request_write", "u_ahb_regs.request_target", "u_ahb_regs.request_index", "u_ahb_regs.core_wdata",
        "u_ahb_regs.ctx_data", "u_ahb_regs.request_core"]
to = ["u_cfg_cdc.cfg_write", "u_cfg_cdc.cfg_target", "u_cfg_cdc.cfg_index", "u_cfg_cdc.cfg_wdata"]
reason = "request fields held by the fabric side while the request is up, captured on the core side only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.bist_fail"]
to = ["u_cfg_cdc.core_bist_fail"]
reason = "BIST fail is set with done and held while done is up, and the fabric side takes it only after the synchronized done, in the same cycle as its done flop"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.core_rdata", "u_cfg_cdc.core_error"]
to = ["u_ahb_regs.ahb_hrdata", "u_ahb_regs.ctx_data", "u_cfg_cdc.response_error"]
reason = "read data and error held by the core side from before its acknowledge until the request drops, used by the fabric side only after the synchronized acknowledge"

# hand-off views, each equal to the one just built from the final layout
[[rebuilt]]
committed = "views/wqs.lef"
built = "build/views/wqs.lef"

[[rebuilt]]
committed = "views/wqs_*.lib"
built = "build/views/wqs_*.lib"

[[rebuilt]]
committed = "views/wqs_*.sdc"
built = "build/views/wqs_*.sdc"

[[rebuilt]]
committed = "views/wqs_pins_*.txt"
built = "build/views/wqs_pins_*.txt"

[[rebuilt]]
committed = "views/wqs_scan_chains.txt"
built = "build/views/wqs_scan_chains.txt"
