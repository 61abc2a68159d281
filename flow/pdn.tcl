add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc add_straps {grid layer} {
    global strap
    dict with strap($layer) {
        add_pdn_stripe -grid $grid -layer [lindex [split $layer _] 0] -width $width -spacing $spacing -pitch $pitch -offset $offset
    }
}

# core: rails on M1 and M2, M5 straps to pick them up, mesh on M8 and M9 with pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M8 M9} {
    add_straps core $layer
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $cut_pitch(V6)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch(V8)

# macros: their M4 supply pins run east to west under the M5 straps
define_pdn_grid -name macro -macro -orient {R0 MY} -cells {fakeram.*} -halo 0 -voltage_domains CORE
add_straps macro M5
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M8} -cut_pitch $cut_pitch(V6)

# register files are 6 to 8 um wide, so the core pitch crossed each with one pair at most, and
# their current ran along the thin M4 pins to it (run S3: 33 mV at the doorbell FIFO)
define_pdn_grid -name regfile -macro -orient {R0 MY} -cells {fakeregfile.*} -halo 0 -voltage_domains CORE
add_straps regfile M5_regfile
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M8} -cut_pitch $cut_pitch(V6)

pdngen

# every supply pin must reach the mesh
check_power_grid -net VDD
check_power_grid -net VSS
