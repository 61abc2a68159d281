proc lying_macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} { continue }
        set orient [$inst getOrient]
        if {$orient in {R90 R270 MXR90 MYR90}} {
            lappend found $inst
        }
    }
    return $found
}

# pin shape on M4, die coordinates
proc pin_box_m4 {iterm} {
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M4"} {
                set rect [$box getBox]
                set xform [[$iterm getInst] getTransform]
                $xform apply $rect
                return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    return {}
}

# access wires into the pins of lying macros, style stub or edge
# The middle of each access via is kept in ::lying_access_vias for the rule deck's count.
proc draw_lying_access {macros style {reach 0.120} {tail 0.300}} {
    set tech [ord::get_db_tech]
    set m4 [$tech findLayer M4]
    set m5 [$tech findLayer M5]
    set via45 [$tech findVia VIA45]
    set edge_vias [dict create -1 [$tech findVia VIA45_EDGE_S] 1 [$tech findVia VIA45_EDGE_N]]
    if {$style eq "edge" && [dict get $edge_vias -1] eq "NULL"} {
        error "access: VIA45_EDGE_S is not defined; read flow/lying/via_edge.lef first"
    }
    # A wire encoder rewrites the net's whole wire, so all pins of a net are drawn in one go.
    set by_net [dict create]
    foreach inst $macros {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} { continue }
            set net [$iterm getNet]
            if {$net eq "NULL"} { continue }
            dict lappend by_net [$net getName] $iterm
        }
    }
    set count 0
    set ::lying_access_vias {}
    dict for {name iterms} $by_net {
        set net [[lindex $iterms 0] getNet]
        if {[$net getWire] ne "NULL"} { error "access: net $name already has a wire" }
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        foreach iterm $iterms {
            set inst [$iterm getInst]
            set box [$inst getBBox]
            set pin [pin_box_m4 $iterm]
            if {$pin eq {}} { error "access: [$inst getName]/[[$iterm getMTerm] getName] has no M4 shape" }
            lassign $pin x0 y0 x1 y1
            set xc [expr {($x0 + $x1) / 2}]
            # pin edge
            if {$y0 == [$box yMin]} {
                set dir -1
                set edge $y0
            } elseif {$y1 == [$box yMax]} {
                set dir 1
                set edge $y1
            } else {
                error "access: [$inst getName]/[[$iterm getMTerm] getName] is on no horizontal edge"
            }
            if {$style eq "stub"} {
                # wrong-way M4 stub, kit via, M5
                set yc [expr {($y0 + $y1) / 2}]
                set yv [expr {$edge + $dir * [dbu $reach]}]
                set ye [expr {$yv + $dir * [dbu $tail]}]
                $encoder newPath $m4 ROUTED
                $encoder addPoint $xc $yc
                $encoder addPoint $xc $yv
                $encoder addTechVia $via45
                $encoder addPoint $xc $ye
                lappend ::lying_access_vias [list $xc $yv]
            } else {
                # The cut's middle sits 1 nm inside the edge, so the via's M4 ends flush
                # with the pin's inner side and stays off the obstruction.
                set yv [expr {$edge - $dir * [dbu 0.001]}]
                set ye [expr {$yv + $dir * [dbu $tail]}]
                $encoder newPath $m4 ROUTED
                $encoder addPoint $xc $yv
                $encoder addTechVia [dict get $edge_vias $dir]
                $encoder addPoint $xc $ye
                lappend ::lying_access_vias [list $xc $yv]
            }
            incr count
        }
        $encoder end
    }
    return $count
}
