# Chains are stitched by location after the first global placement. The block is cut into
# horizontal bands of equal cell count, one chain each. A chain starts at the west edge
# with its band's hclk cells, crosses to the clk cells through a lockup latch clocked by
# hclk, runs east along the upper half of its band and comes back west along the lower
# half, so both of its ports sit on the west edge.
set block [ord::get_db_block]
set db [ord::get_db]

# units: a synchronizer's stages stay together, first stage ahead
set stages [synchronizer_stages $async_ports]
set followers {}
dict for {first second} $stages {
    if {$second ne ""} {
        lappend followers $second
    }
}
set units {}
set cell_count 0
foreach inst [$block getInsts] {
    if {![is_scan_cell $inst] || $inst in $followers} {
        continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock eq ""} {
        error "scan cell [plain_name $inst] has no clock from a port"
    }
    set cells [list $inst]
    if {[dict exists $stages $inst] && [dict get $stages $inst] ne ""} {
        lappend cells [dict get $stages $inst]
    }
    lassign [centre_of $inst] x y
    lappend units [list $x $y $clock $cells]
    incr cell_count [llength $cells]
}
puts "scan stitch: $cell_count cells, [dict size $stages] synchronizer first stages"

# bands of equal cell count, south to north
set units [lsort -integer -index 1 $units]
set per_chain [expr {double($cell_count) / $scan_chains}]
set bands {}
set band {}
set taken 0
foreach unit $units {
    lappend band $unit
    incr taken [llength [lindex $unit 3]]
    if {$taken >= round($per_chain * ([llength $bands] + 1)) && [llength $bands] < $scan_chains - 1} {
        lappend bands $band
        set band {}
    }
}
lappend bands $band

# order inside a band: hclk cells first, then the clk cells in passes that alternate east and west
proc band_order {band passes core_clock} {
    set fabric {}
    set core {}
    foreach unit $band {
        if {[lindex $unit 2] eq $core_clock} {
            lappend core $unit
        } else {
            lappend fabric $unit
        }
    }
    set order [lsort -integer -index 0 $fabric]
    set core [lsort -integer -decreasing -index 1 $core]
    set size [expr {int(ceil(double([llength $core]) / $passes))}]
    for {set pass 0} {$pass < $passes} {incr pass} {
        set slice [lrange $core [expr {$pass * $size}] [expr {($pass + 1) * $size - 1}]]
        if {$pass % 2 == 0} {
            set order [concat $order [lsort -integer -index 0 $slice]]
        } else {
            set order [concat $order [lsort -integer -decreasing -index 0 $slice]]
        }
    }
    return $order
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[plain_name $inst]_$pin"]
        $iterm connect $net
    }
    return $net
}

# stitch
set lockup [$db findMaster $lockup_master]
set chain_file [open $pnr_dir/scan_chains.partial w]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "no port scan_in or scan_out of chain $chain"
    }
    set previous_net [$scan_in getNet]
    set previous_clock ""
    set previous_inst ""
    set position 0
    set length 0
    foreach unit [band_order [lindex $bands $chain] $scan_passes $clock_port] {
        set clock [lindex $unit 2]
        foreach inst [lindex $unit 3] {
            if {$previous_clock ne "" && $clock ne $previous_clock} {
                set latch [odb::dbInst_create $block $lockup "scan_lockup_$chain"]
                [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
                [$latch findITerm D] connect $previous_net
                set previous_net [output_net $latch Q]
                $latch setLocation {*}[$previous_inst getLocation]
                $latch setPlacementStatus PLACED
                puts $chain_file "$chain $position lockup [plain_name $latch] $previous_clock"
                incr position
            }
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} {
                $si disconnect
            }
            $si connect $previous_net
            puts $chain_file "$chain $position scan [plain_name $inst] $clock"
            incr position
            incr length
            set previous_net [output_net $inst QN]
            set previous_clock $clock
            set previous_inst $inst
        }
    }

    # the RTL ties scan_out low; the tie cell goes once its port is taken over
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous_net
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$old_net getITerms] {
                if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                    odb::dbInst_destroy [$iterm getInst]
                }
            }
            odb::dbNet_destroy $old_net
        }
    }
    lappend lengths $length
}
close $chain_file
file rename -force $pnr_dir/scan_chains.partial $pnr_dir/scan_chains.txt

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan stitch: chain lengths $lengths"
if {$longest > (1.0 + $scan_balance) * $shortest} {
    error "scan chains unbalanced: $shortest to $longest cells"
}
