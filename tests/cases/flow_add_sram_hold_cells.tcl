# deliberate test damage: a copy of the routed top with a hold cell put in front of FAULT_COUNT SRAM
# input pins, so that the SRAM hold-cell count passes its limit
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set wanted $::env(FAULT_COUNT)
set added 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "pair_tile"} continue
    foreach iterm [$inst getITerms] {
        if {$added >= $wanted} break
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {![string match A_ADDR* [[$iterm getMTerm] getName]] && ![string match A_DIN* [[$iterm getMTerm] getName]]} continue
        set cell [odb::dbInst_create $block $master fault_hold_$added]
        set delayed [odb::dbNet_create $block fault_hold_net_$added]
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $delayed
        $iterm disconnect
        $iterm connect $delayed
        lassign [$iterm getAvgXY] found x y
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        incr added
    }
}
if {$added < $wanted} {
    error "flow_add_sram_hold_cells: only $added SRAM input pins found"
}
write_db $::env(FAULT_TARGET)
puts "added $added hold cells on SRAM inputs"
