# deliberate test damage: the top with u_tile1 three rows further south and u_tile0 three rows further
# north, into the die's margins, which widens their channel by 22.68 um to more than 30 um, for
# check_floorplan to fail on the channels alone
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set step [expr {3 * [$site getHeight]}]

# the tiles move inside their columns, so no cell, keep-out, pin or orientation changes with them
foreach {name shift} [list u_tile1 [expr {-$step}] u_tile0 $step] {
    set tile [$block findInst $name]
    if {$tile eq "NULL"} {
        error "no instance $name in $::env(FAULT_SOURCE)"
    }
    set status [$tile getPlacementStatus]
    lassign [$tile getLocation] x y
    $tile setPlacementStatus PLACED
    $tile setLocation $x [expr {$y + $shift}]
    $tile setPlacementStatus $status
    puts "moved $name from y [ord::dbu_to_microns $y] um to [ord::dbu_to_microns [expr {$y + $shift}]] um"
}

write_db $::env(FAULT_TARGET)
