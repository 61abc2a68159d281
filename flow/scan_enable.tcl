# The scan enable reaches every scan cell and clock gate. It is constant in every timed
# mode, so the timing repair leaves it alone; a tree is built here by location instead:
# the loads are halved along the longer side until a cluster fits one buffer, and the
# buffers are clustered the same way up to the port.
set block [ord::get_db_block]
set db [ord::get_db]
set port_net [[$block findBTerm $scan_enable_port] getNet]
set leaf_fanout 24
set branch_fanout 12
set leaf_master [$db findMaster BUFx4_ASAP7_75t_R]
set branch_master [$db findMaster BUFx12_ASAP7_75t_R]

proc split_clusters {points limit} {
    if {[llength $points] <= $limit} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    concat [split_clusters [lrange $points 0 [expr {$half - 1}]] $limit] \
        [split_clusters [lrange $points $half end] $limit]
}

set points {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
}
puts "scan enable: [llength $points] loads"

set level 0
set limit $leaf_fanout
set master $leaf_master
while {[llength $points] > $branch_fanout} {
    set next {}
    set index 0
    foreach cluster [split_clusters $points $limit] {
        set name "scan_enable_${level}_$index"
        set buffer [odb::dbInst_create $block $master "${name}_buffer"]
        set net [odb::dbNet_create $block $name]
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $port_net
        set sum_x 0
        set sum_y 0
        foreach point $cluster {
            lassign $point x y iterm
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $cluster]}]
        set y [expr {$sum_y / [llength $cluster]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [list $x $y [$buffer findITerm A]]
        incr index
    }
    puts "scan enable: level $level, $index buffers"
    set points $next
    set limit $branch_fanout
    set master $branch_master
    incr level
}
