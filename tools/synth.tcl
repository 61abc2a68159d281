set top $::env(TOP)
set lanes $::env(LANES)
set out $::env(SYNTH_DIR)
set reports $::env(SYNTH_REPORT_DIR)
file mkdir $out $reports

set_thread_count $::env(SYNTH_THREADS)

# libraries, slow corner
# a standard-cell file comes first because it fixes the time unit (ps); the macros' views follow
foreach lib $::env(LIB_SLOW) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIB) {
    read_liberty $lib
}

# wires as the layout will see them
read_lef -tech $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# cells kept out
# every flop must have a scan twin (DFFHQN to SDFH), so the other flop kinds, latches and
# asynchronous-reset flops are barred, as are the weak xp and x1p cells that the kit bars for
# layout and every clock gate but the ICGx1 that rtl/clock_gate.v places
set_dont_use {
    *xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*
    DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}
foreach pattern $::env(SYNTH_DONT_USE) {
    set_dont_use $pattern
}

# registers keep their names and polarity for the equivalence check and for scan
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -undefined fixed -parameter LANES=$lanes {*}$::env(RTL_FILES)
link_design $top

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FUNC)

# the word-level design as read, with the netlist's flops, is the golden of the equivalence check
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages -words $out/words.v

write_netlist $out/$top.v

report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_design_area > $reports/area.txt
report_memories > $reports/memories.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 -digits 1 > $reports/paths.txt
report_checks -path_count 400 -format end -digits 1 > $reports/endpoints.txt
report_self_check > $reports/self_check.txt

# cell classes
set total 0
set buffers 0
set ties 0
set macros 0
set registers 0
set gates 0
array set by_vt {R 0 L 0 SL 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr total
    if {[get_property $cell is_macro]} {
        incr macros
        continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        incr by_vt($vt)
    }
    if {[string match TIE* $master]} {
        incr ties
    } elseif {[string match ICG* $master]} {
        incr gates
    } elseif {[string match DFF* $master]} {
        incr registers
    } elseif {[get_property $cell is_buffer]} {
        incr buffers
    }
}
set standard [expr {$total - $macros}]
set slvt_share [expr {100.0 * $by_vt(SL) / $standard}]

set summary [open $reports/summary.txt w]
puts $summary "lanes $lanes"
puts $summary "cells $total"
puts $summary "standard_cells $standard"
puts $summary "cells_without_buffers_ties [expr {$standard - $buffers - $ties}]"
puts $summary "buffers $buffers"
puts $summary "ties $ties"
puts $summary "registers $registers"
puts $summary "clock_gates $gates"
puts $summary "macros $macros"
puts $summary "rvt $by_vt(R)"
puts $summary "lvt $by_vt(L)"
puts $summary "slvt $by_vt(SL)"
puts $summary [format "slvt_share_pct %.1f" $slvt_share]
puts $summary [format "worst_slack_ps %.1f" [worst_slack -max]]
puts $summary [format "total_negative_slack_ps %.1f" [total_negative_slack -max]]
close $summary

if {$slvt_share > $::env(SLVT_MAX_PCT)} {
    error [format "SLVT share %.1f%% is over %s%%" $slvt_share $::env(SLVT_MAX_PCT)]
}
