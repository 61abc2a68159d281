source flow/settings.tcl
source flow/query.tcl
set_thread_count $::env(PNR_THREADS)

# final database at one corner, func mode
# Every functional path into a macro input passes its collar's mux, so the slack at the
# macro's inputs is the functional timing through the collar.
set corner $::env(COLLAR_CORNER)
read_db $pnr_dir/final.odb
foreach lib [concat $::env(COLLAR_LIBS) $::env(MACRO_LIB)] {
    read_liberty $lib
}
read_spef $pnr_dir/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set side [expr {$corner eq "ss" ? "max" : "min"}]
set roles [find_macro_roles]
set report [open $report_dir/collar_paths_$corner.txt w]
foreach {group controller group_roles lanes} $bist_groups {
    foreach macro [group_macros $roles $group_roles $lanes] {
        set name [plain_name $macro]
        set pins {}
        foreach iterm [$macro getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"
                && [[$iterm getMTerm] getName] ni $macro_clock_pins} {
                lappend pins [get_pins "$name/[[$iterm getMTerm] getName]"]
            }
        }
        set paths [find_timing_paths -path_delay $side -to $pins -group_path_count 1]
        if {[llength $paths] == 0} {
            puts $report [format "%-10s %-55s %s no path" $group $name $side]
            continue
        }
        set path [lindex $paths 0]
        puts $report [format "%-10s %-55s %s slack %7.1f ps from %s to %s" $group $name $side \
            [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
}
close $report
