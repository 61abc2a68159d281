source flow/settings.tcl
source flow/query.tcl
source flow/views/common.tcl
set_thread_count $::env(VIEWS_THREADS)

set out $::env(VIEWS_OUT)
set raw [file rootname $out].raw.lef
set obstructed_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M8 M9}
set supply_nets {VDD VSS}

read_db $pnr_dir/final.odb
write_abstract_lef -bloat_occupied_layers $raw

# supply pins from the special wires
# The abstract writer gives each supply only the pin shapes of its port, which lie on M9, so
# the M8 straps that the chip grid also lands on are taken from the special wiring.
set block [ord::get_db_block]
set supply_shapes [dict create]
foreach name $supply_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "abstract: no net $name in the final database"
    }
    set rects {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer ni $supply_layers} {
                continue
            }
            lappend rects [list $layer [microns [$box xMin]] [microns [$box yMin]] \
                [microns [$box xMax]] [microns [$box yMax]]]
        }
    }
    dict set supply_shapes $name [lsort -unique $rects]
}

proc supply_pin {name use rects layers} {
    set text [list "  PIN $name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"]
    foreach layer $layers {
        lappend text "      LAYER $layer ;"
        foreach rect [lsort -real -index 2 [lsort -real -index 1 $rects]] {
            lassign $rect rect_layer x0 y0 x1 y1
            if {$rect_layer eq $layer} {
                lappend text [format "        RECT %.3f %.3f %.3f %.3f ;" $x0 $y0 $x1 $y1]
            }
        }
    }
    lappend text "    END" "  END $name"
    return $text
}

# rewrite: own header, supply pins replaced, obstructions kept on the signal layers only
set lines [read_written $raw {^#}]

set result [list "# [generated_note "LEF abstract of $top"]"]
set skipping ""
set in_obstruction 0
set keep_layer 0
foreach line $lines {
    if {$skipping ne ""} {
        if {[regexp "^\\s*END $skipping\\s*$" $line]} {
            set skipping ""
        }
        continue
    }
    if {[regexp {^\s*PIN (\S+)\s*$} $line -> pin] && $pin in $supply_nets} {
        set skipping $pin
        continue
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
        foreach name $supply_nets use {POWER GROUND} {
            lappend result {*}[supply_pin $name $use [dict get $supply_shapes $name] $supply_layers]
        }
        set in_obstruction 1
        lappend result $line
        continue
    }
    if {$in_obstruction} {
        if {[regexp {^\s*LAYER (\S+)} $line -> layer]} {
            set keep_layer [expr {$layer in $obstructed_layers}]
        } elseif {[regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
            set keep_layer 1
        }
        if {!$keep_layer} {
            continue
        }
    }
    lappend result $line
}

write_lines $out.unchecked $result

# the written abstract must hold what integration needs
check_abstract $out.unchecked $supply_nets $supply_layers $obstructed_layers [llength [$block getBTerms]]
file rename -force $out.unchecked $out
file delete $raw
