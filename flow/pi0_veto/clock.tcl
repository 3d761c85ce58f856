# The SRAM clock pins are held off the net while the register tree is built and then driven from a point
# of that tree about 0.8 ns ahead of the leaves, which covers the SRAM input hold with few delay cells.
set sram_clock_lead 0.8
set sram_clock_buffer sg13g2_buf_8

set block [ord::get_db_block]
set sram_clock_pins {}
set sram_clock_sources {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "pair_tile"} continue
    set pin [$inst findITerm A_CLK]
    lappend sram_clock_pins $pin
    lappend sram_clock_sources [$pin getNet]
    $pin disconnect
}
puts "clock: [llength $sram_clock_pins] SRAM clock pins held apart from the tree"

# Register tree, with the tiles balanced by the insertion delay of their timing views. Leaves are
# clustered by eight for IHP's fanout limit. The builder's obstruction avoidance treated the SRAM
# halos and tile columns as one block and put 115 of 424 leaf buffers at the north edge, up to 450 um
# from their registers, so it is turned off and the legalizer moves buffers out of the halos.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -repair_clock_nets -no_obstruction_aware
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# leaf arrival as the median over the top's own registers
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend arrivals [clock_arrival [get_full_name $pin]]
    }
}
set arrivals [lsort -real $arrivals]
set leaf_arrival [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set target [expr {$leaf_arrival - $sram_clock_lead}]
puts "clock: register leaves at [format %.3f $leaf_arrival] ns, SRAM pins aimed at [format %.3f $target] ns"

# each SRAM gets a buffer at its clock pin, fed from the tree net that reaches closest to the target
set tree_nets {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [$inst findITerm X]
    lappend tree_nets [list [$output getNet] [clock_arrival [$inst getName]/X] {*}[pin_location $output]]
}
# An SRAM may only be fed from a branch of its own clock that passes buffers alone, since a tap
# behind a clock gate would clock it only when that gate opens.
proc buffered_branches {source} {
    set found [list $source]
    set queue [list $source]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL" && $output ni $found} {
                lappend found $output
                lappend queue $output
            }
        }
    }
    return $found
}

set index 0
foreach pin $sram_clock_pins source $sram_clock_sources {
    lassign [pin_location $pin] x y
    set allowed [buffered_branches $source]
    set best ""
    set best_cost 1e9
    foreach candidate $tree_nets {
        lassign $candidate net arrival net_x net_y
        if {$net ni $allowed} continue
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        set cost [expr {abs($arrival - $target) + $distance / 2000.0}]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "clock: no ungated branch of [$source getName] for [[$pin getInst] getName]"
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_buffer_$index]
    set leaf [odb::dbNet_create $block sram_clock_$index]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $leaf
    $pin connect $leaf
    set outward [expr {[[$pin getInst] getOrient] eq "MX" ? 1 : -1}]
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {$y + $outward * ($sram_pin_halo + $row_height)}]]
    $buffer setPlacementStatus PLACED
    incr index
}
detailed_placement
global_connect
estimate_parasitics -placement

foreach pin $sram_clock_pins {
    set name [[$pin getInst] getName]/A_CLK
    puts "clock: $name at [format %.3f [clock_arrival $name]] ns"
}
