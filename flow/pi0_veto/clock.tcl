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

# The builder clusters registers by distance alone, and 11 of its nets had registers on both sides of
# an upper bank, where the wire runs round the SRAMs (run P5E: a collector leaf with 0.105 pF of wire
# read 164 ps of slew at sign-off's typical corner, against 150). The registers on the far side of such
# a row get a buffer of their own, of the driver's master and fed from the driver's input net.
# the builder leaves its buffers at Steiner points, some inside halos, so they are legalized first
detailed_placement
set sram_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "pair_tile"} {
        set box [$inst getBBox]
        lappend sram_boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
}
proc inst_middle {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set core_box [$block getCoreArea]
set core_middle [ord::dbu_to_microns [expr {([$core_box xMin] + [$core_box xMax]) / 2}]]
set split_reach 75.0
# A new buffer beyond a row may leave its driver's net split in turn, so the nets are visited again
# until every driver with registers or buffers beyond a row lies outside the row's span.
proc split_at_rows {} {
    set block [ord::get_db_block]
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            set direction [[$iterm getMTerm] getIoType]
            if {$direction eq "OUTPUT"} {
                set driver [$iterm getInst]
            } elseif {$direction eq "INPUT"} {
                lappend sinks $iterm
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
        lassign [inst_middle $driver] driver_x driver_y
        foreach box $::sram_boxes {
            lassign $box x0 y0 x1 y1
            if {$driver_x < $x0 - $::sram_halo || $driver_x > $x1 + $::sram_halo} continue
            set far {}
            foreach iterm $sinks {
                lassign [inst_middle [$iterm getInst]] x y
                if {$x < $x0 - $::sram_halo || $x > $x1 + $::sram_halo} continue
                if {($driver_y < $y0 && $y > $y1) || ($driver_y > $y1 && $y < $y0)} {
                    lappend far $iterm
                }
            }
            if {![llength $far]} continue
            # the way round is the row's end towards the spine's middle, since the tiles' load nets fill
            # the halo strip at its other end; a net that ends near the middle's end is left alone
            set end [expr {($x0 + $x1) / 2 < $::core_middle ? $x1 + $::sram_halo : $x0 - $::sram_halo}]
            set reach [expr {abs($driver_x - $end)}]
            foreach iterm $far {
                set reach [expr {max($reach, abs([lindex [inst_middle [$iterm getInst]] 0] - $end))}]
            }
            if {$reach < $::split_reach} continue
            set name clock_split_buffer_$::split_nets
            set buffer [odb::dbInst_create $block [$driver getMaster] $name]
            set far_net [odb::dbNet_create $block clock_split_$::split_nets]
            $far_net setSigType CLOCK
            [$buffer findITerm A] connect [[$driver findITerm A] getNet]
            [$buffer findITerm X] connect $far_net
            set sum_x 0.0
            set sum_y 0.0
            foreach iterm $far {
                $iterm disconnect
                $iterm connect $far_net
                lassign [inst_middle [$iterm getInst]] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set x [expr {$sum_x / [llength $far]}]
            set y [expr {$sum_y / [llength $far]}]
            $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
            $buffer setPlacementStatus PLACED
            puts "clock: [llength $far] of [llength $sinks] sinks of [$net getName] beyond [format "%.0f to %.0f" $y0 $y1] um\
                moved to $name at [format "%.0f %.0f" $x $y]"
            incr split
            incr ::split_nets
            break
        }
    }
    return $split
}
set split_nets 0
for {set round 0} {$round < 10} {incr round} {
    set split [split_at_rows]
    if {!$split} break
}
if {$split} {
    error "clock: tree nets still split at an SRAM row after $round rounds"
}
puts "clock: $split_nets tree nets split at an SRAM row"
detailed_placement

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
