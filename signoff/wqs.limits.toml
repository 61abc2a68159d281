# Farsund-WQS, one flat level: the specification's limits

kind = "block"
kit = "asap7"

# planned size 82,000 cells; ceiling at twice that
cells = 164000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock 1.05 GHz, fabric clock 400 MHz, both at 100 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.952
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func", "bist"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# north edge, to and from the PCIe DMA block
[[timing.port]]
name = ["db_*", "rm_*", "wm_*", "irq_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# south edge, to and from the FC protocol engine
[[timing.port]]
name = ["wqe_*", "cpl_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# west edge, AHB-Lite on the fabric clock
[[timing.port]]
name = ["ahb_*"]
modes = ["func", "bist"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# every other port and every port in scan shift
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# macro power for the IR-drop analysis (estimates)
[power.macro_mw]
fakeram_256x128 = 4.0
fakeram7_2048x39 = 4.0
fakeram7_256x32 = 2.0
fakeregfile_128x64 = 2.0
fakeregfile_64x64 = 2.0
fakeregfile_32x46 = 2.0

# sustained workload at 4 lanes: one entry every three cycles
[[goal]]
figure = "bench_entries_per_kcycle"
min = 333

# doorbell to AXI read address without contention
[[goal]]
figure = "bench_db_to_ar_cycles"
max = 12

# one function wins back-to-back grants
[[goal]]
figure = "bench_same_function_grant_cycles"
max = 2

# one BIST run over every macro
[[goal]]
figure = "bench_bist_macros_passed"
min = 31

# outline fixed at RTL freeze by the 63% rule on the frozen netlist:
# die 417.96 x 173.07 um (core 413.64 x 168.75 um)
[[goal]]
figure = "die_area_um2"
min = 72330
max = 72340
