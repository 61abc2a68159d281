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
