# deliberate test damage: the placed top with u_tile1 three rows further south, which widens its channel
# to u_tile0 from 22.68 um to 34.02 um, for check_floorplan to fail on the channels alone
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set tile [$block findInst u_tile1]
if {$tile eq "NULL"} {
    error "no instance u_tile1 in $::env(FAULT_SOURCE)"
}

# The strip under the west tiles is blocked to cells and the move stays in the column, so no cell,
# keep-out, pin or orientation changes with it.
set site [[lindex [$block getRows] 0] getSite]
set drop [expr {3 * [$site getHeight]}]
set status [$tile getPlacementStatus]
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation $x [expr {$y - $drop}]
$tile setPlacementStatus $status

write_db $::env(FAULT_TARGET)
puts "moved u_tile1 from y [ord::dbu_to_microns $y] um to [ord::dbu_to_microns [expr {$y - $drop}]] um, status $status"
