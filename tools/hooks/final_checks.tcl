# opens, dead ends and rings by metal alone
set faults [check_wiring]
puts "final: $faults wiring faults"
if {$faults > 0} {
    error "final: $faults wiring faults"
}
