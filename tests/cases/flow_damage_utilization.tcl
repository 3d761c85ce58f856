# deliberate test damage: a placed tile with a sixth of its cell area taken out of its logic gates, which drops its utilization
# below the derivation's figure, for check_floorplan to fail on the utilization alone
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]

set total 0.0
set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set total [expr {$total + $area}]
    set name [$master getName]
    if {![$master isSequential] && [string match sg13g2_* $name] && ![string match sg13g2_tie* $name] && ![string match sg13g2_buf_* $name]} {
        lappend candidates $inst $area
    }
}
set removed 0.0
set count 0
foreach {inst area} $candidates {
    if {$removed > $total / 6} break
    odb::dbInst_destroy $inst
    set removed [expr {$removed + $area}]
    incr count
}
if {$removed <= $total / 6} {
    error "damage: only [format %.0f [expr {100 * $removed / $total}]]% of the cell area could be removed"
}

write_db $::env(FAULT_TARGET)
puts "removed $count cells, [format %.1f [expr {100 * $removed / $total}]]% of the cell area"
