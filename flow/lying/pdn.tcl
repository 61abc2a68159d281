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

define_pdn_grid -name macro -macro -orient {R0 MY} -cells {fakeram.*} -halo 0 -voltage_domains CORE
add_straps macro M5
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M8} -cut_pitch $cut_pitch(V6)

define_pdn_grid -name regfile -macro -orient {R0 MY} -cells {fakeregfile.*} -halo 0 -voltage_domains CORE
add_straps regfile M5_regfile
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M8} -cut_pitch $cut_pitch(V6)

# A lying macro's M4 supply bars run north to south, so M6 straps cross them and M7 straps
# carry the supplies up to the core's M8.
define_pdn_grid -name lying -macro -orient {R90 R270 MXR90 MYR90} -cells {fakeram7_2048x39} -halo 0 -voltage_domains CORE
add_pdn_stripe -grid lying -layer M6 -width 0.288 -spacing 0.288 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid lying -layer M7 -width 0.288 -spacing 0.288 -pitch 10.8 -offset 2.16
add_pdn_connect -grid lying -layers {M4 M6}
add_pdn_connect -grid lying -layers {M6 M7} -cut_pitch $cut_pitch(V6)
add_pdn_connect -grid lying -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
