source flow/settings.tcl
source flow/query.tcl
set_thread_count $::env(PNR_THREADS)

# final database and its parasitics, func mode
read_db $pnr_dir/final.odb
source flow/corners.tcl
read_spef $pnr_dir/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# the arbiter's frame, stage by stage: the worst setup path into the registers of each stage
# Pick: eligible vector to the winner and the function-state read address.
# Update: read data, forwarding and queue pick to the quota flop and the check registers.
# Check: deficit and quota check to the void and wait registers and to issue's head requests.
set arbiter u_fetch.u_arbiter
set stages [list \
    pick [list $arbiter.u_function* $arbiter.u_select* $arbiter.pointer* $arbiter.u_valid* \
        $arbiter.u_state_a.u_macro $arbiter.u_state_b.u_macro] \
    update [list $arbiter.qu_value* $arbiter.qu_one* $arbiter.mw_grants* $arbiter.mw_pointer* \
        $arbiter.d_over* $arbiter.d_rounds* $arbiter.d_credit* $arbiter.d_exact* $arbiter.d_shifted* \
        $arbiter.d_queue* $arbiter.d_valid*] \
    check [list $arbiter.dv_* $arbiter.dw_* $arbiter.void_entry* $arbiter.tokens* \
        u_fetch.u_issue.request_entry* u_fetch.u_issue.request_count*]]

set report [open $report_dir/frame_paths.txt w]
foreach corner {slow} {
    dict for {stage patterns} $stages {
        set pins {}
        foreach pattern $patterns {
            foreach cell [get_cells -quiet $pattern] {
                foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
                    lappend pins $pin
                }
            }
        }
        if {[llength $pins] == 0} {
            puts $report "$stage: no register matches"
            continue
        }
        set paths [find_timing_paths -path_delay max -corner $corner -to $pins -group_path_count 1]
        foreach path $paths {
            puts $report [format "%s %s: slack %.1f ps, %s to %s" $stage $corner \
                [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
        puts $report ""
        close $report
        report_checks -path_delay max -corner $corner -to $pins -fields {slew cap fanout} -digits 1 \
            >> $report_dir/frame_paths.txt
        set report [open $report_dir/frame_paths.txt a]
    }
}
close $report
