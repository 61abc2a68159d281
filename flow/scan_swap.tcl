# Every flop becomes its scan twin under the same name, with SE on the scan enable and SI
# left open until the chains are stitched after global placement. The twins of the
# DFFHQN flops have only QN as well, so the function is unchanged and a chain inverts at
# every cell.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_term [$block findBTerm $scan_enable_port]
if {$scan_enable_term eq "NULL"} {
    error "no port $scan_enable_port to drive the scan enables"
}
set scan_enable [$scan_enable_term getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block $scan_enable_port]
    $scan_enable_term connect $scan_enable
}

set swapped [dict create]
set refused [dict create]
set area_before 0
set area_after 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFF|SDF|DHL|DLL|ASYNC)[A-Z0-9]*x[0-9]+_ASAP7_75t_(R|L|SL)$} [$master getName] -> family vt]} {
        continue
    }
    if {$family eq "SDF"} {
        continue
    }
    regexp {^([A-Z0-9]+x[0-9]+)_} [$master getName] -> kind
    set twin_index [lsearch -exact $scan_twin $kind]
    if {$twin_index < 0 || $twin_index % 2 != 0} {
        dict incr refused [$master getName]
        continue
    }
    set twin [$db findMaster "[lindex $scan_twin [expr {$twin_index + 1}]]_ASAP7_75t_$vt"]

    set name [$inst getName]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    incr area_before [expr {[$master getWidth] * [$master getHeight]}]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr area_after [expr {[$twin getWidth] * [$twin getHeight]}]
    dict incr swapped "$kind -> [$twin getName]"
}

dict for {kind count} $swapped {
    puts "scan swap: $count x $kind"
}
set scale [expr {pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}]
puts [format "scan swap: flop area %.1f um2 before, %.1f um2 after" \
    [expr {$area_before / $scale}] [expr {$area_after / $scale}]]
if {[dict size $refused] > 0} {
    error "flops without a scan twin: $refused"
}
