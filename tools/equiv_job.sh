#!/bin/bash
# The golden is synthesis's own word-level reading of the RTL with the netlist's flops, so the
# check pairs registers by name (strict mode). Two asynchronous clocks rule out the pulse guards
# (control_rule: off), which leaves glitches and crossings to the crossing check.

libraries=$(for lib in $LIBS; do printf "'in/%s', " "$lib"; done)

cat <<JOB
input_paths: ['in/golden.v', 'in/netlist.v']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${libraries%, }]
coarse_cells: words
golden_x: free
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: $BUDGET
threads: $THREADS
report_json: 'report.json'
JOB
