source flow/lib/session.tcl

set database $::env(CHECK_DATABASE)
load_views slow
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set passed 0
set failed 0
set inapplicable 0

proc result {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
        incr ::passed
    } else {
        puts "FAIL $name: $detail"
        incr ::failed
    }
}

# an item that the level cannot hold is neither passed nor failed, and is counted apart
proc not_applicable {name detail} {
    puts "N/A $name: $detail"
    incr ::inapplicable
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc box_area {box} {
    lassign $box x0 y0 x1 y1
    return [expr {max(0, $x1 - $x0) * max(0, $y1 - $y0)}]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

proc bounds {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc routing_level {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL"} {
        error "no layer $name"
    }
    return [$layer getRoutingLevel]
}

# the locked routing limits of the level
set limits [read [open signoff/$level.limits.toml]]
if {![regexp -line {^top_layer\s*=\s*"([^"]+)"} $limits -> top_layer] ||
    ![regexp -line {^top_supply_layer\s*=\s*"([^"]+)"} $limits -> top_supply_layer]} {
    error "signoff/$level.limits.toml names no top_layer or top_supply_layer"
}

# instances by kind
set core [bounds [$block getCoreArea]]
set die [bounds [$block getDieArea]]
set macro_insts {}
set cell_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_insts $inst
    } else {
        lappend cell_insts $inst
    }
}

# keep-out of each macro by name, every macro named
set halo_boxes {}
set unnamed {}
foreach inst $macro_insts {
    set distance ""
    foreach {pattern value} $macro_keep_out {
        if {[string match $pattern [$inst getName]]} {
            set distance $value
            break
        }
    }
    if {$distance eq ""} {
        lappend unnamed [$inst getName]
        set distance 0
    }
    lassign [bounds [$inst getBBox]] x0 y0 x1 y1
    lappend halo_boxes [$inst getName] [list [expr {$x0 - $distance}] [expr {$y0 - $distance}] [expr {$x1 + $distance}] [expr {$y1 + $distance}]]
}

# Utilization: standard cells, fill excluded, over the rows less the hard blockages on them. Rows are cut
# around every macro, so this is the core less the macros, their halos and every hard placement blockage.
# Partial blockages hold cells and count as free.
set hard_blockages {}
set partial_blockages 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
        incr partial_blockages
        continue
    }
    lappend hard_blockages [bounds [$blockage getBBox]]
}
set row_area 0.0
set blocked 0.0
foreach row [$block getRows] {
    set row_box [bounds [$row getBBox]]
    set row_area [expr {$row_area + [box_area $row_box]}]
    set covered {}
    foreach blockage $hard_blockages {
        set piece [overlap $row_box $blockage]
        if {[box_area $piece] > 0} {
            lappend covered $piece
        }
    }
    if {[llength $covered]} {
        set blocked [expr {$blocked + [union_area $covered]}]
    }
}
set free [expr {$row_area - $blocked}]
set cell_area 0.0
set fill_cells 0
foreach inst $cell_insts {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        incr fill_cells
        continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$free > 0 ? $cell_area / $free : 1.0}]

# Routed, the target holds within a point. Placed, the derivation's figure holds: the target scaled by the
# placed over the routed growth of the reference run.
set routed [expr {![string match *4_place* [file tail $database]]}]
set expected [expr {$routed ? $core_utilization : $core_utilization * $placed_growth / $growth_allowance}]
set stage [expr {$routed ? "routed" : "placed"}]
result utilization [expr {$free > 0 && abs($utilization - $expected) <= 0.01}] \
    [format "%s cells %.0f um2 (%d fill cells left out) over %.0f um2 of rows less %d hard blockages (%d partial counted free) is %.1f%%, expected %.1f%% plus or minus 1 (target %.0f%%)" \
        $stage $cell_area $fill_cells $free [llength $hard_blockages] $partial_blockages [expr {100 * $utilization}] [expr {100 * $expected}] [expr {100 * $core_utilization}]]

# keep-outs: no cell inside a macro's keep-out, and no two macros closer than their keep-outs
set intruders 0
foreach inst $cell_insts {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set box [bounds [$inst getBBox]]
    foreach halo [concat [dict values $halo_boxes] $hard_blockages] {
        if {[box_area [overlap $box $halo]] > 0} {
            incr intruders
            break
        }
    }
}
set crowded {}
foreach {name halo} $halo_boxes {
    foreach inst $macro_insts {
        set other [$inst getName]
        if {$other ne $name && [box_area [overlap $halo [bounds [$inst getBBox]]]] > 0} {
            lappend crowded "$name-$other"
        }
    }
}
result keep_outs [expr {!$intruders && ![llength $crowded] && ![llength $unnamed]}] \
    "[llength $macro_insts] macros, $intruders cells inside a keep-out or a hard blockage, [llength $crowded] macros inside another's keep-out [lrange $crowded 0 3], [llength $unnamed] with no keep-out stated [lrange $unnamed 0 3]"

# macro orientation
set misoriented {}
foreach inst $macro_insts {
    set name [$inst getName]
    set expected ""
    foreach {pattern orientation} $macro_orientation {
        if {[string match $pattern $name]} {
            set expected $orientation
            break
        }
    }
    if {[$inst getOrient] ne $expected} {
        lappend misoriented "$name [$inst getOrient] (expected [expr {$expected eq "" ? "none stated" : $expected}])"
    }
}
result macro_orientation [expr {![llength $misoriented]}] "[llength $macro_insts] macros, [llength $misoriented] misoriented [lrange $misoriented 0 3]"

# channels between partitions
set partitions {}
foreach inst $macro_insts {
    if {[[$inst getMaster] getName] in $hard_blocks} {
        lappend partitions [$inst getName] [bounds [$inst getBBox]]
    }
}
set partitions [lsort -stride 2 -index 0 $partitions]
set channels {}
set crossed {}
set widest ""
foreach {name box} $partitions {
    foreach {other other_box} $partitions {
        if {[string compare $other $name] <= 0} continue
        lassign $box ax0 ay0 ax1 ay1
        lassign $other_box bx0 by0 bx1 by1
        if {min($ay1, $by1) > max($ay0, $by0) && max($bx0 - $ax1, $ax0 - $bx1) >= 0} {
            set strip [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
            set width [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        } elseif {min($ax1, $bx1) > max($ax0, $bx0) && max($by0 - $ay1, $ay0 - $by1) >= 0} {
            set strip [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
            set width [expr {max($by0 - $ay1, $ay0 - $by1)}]
        } else {
            continue
        }
        set crossing ""
        foreach inst $macro_insts {
            if {[$inst getName] in [list $name $other]} continue
            if {[box_area [overlap $strip [bounds [$inst getBBox]]]] > 0} {
                set crossing [$inst getName]
                break
            }
        }
        if {$crossing ne ""} {
            lappend crossed "$name-$other by $crossing"
            continue
        }
        lappend channels "$name-$other [format %.2f $width] um"
        if {$widest eq "" || $width > [lindex $widest 0]} {
            set widest [list $width $name $other]
        }
    }
}
set count [expr {[llength $partitions] / 2}]
# the specification's limit between partitions, as the floorplan's channel table states it
set channel_limit 30.0
set crossings [expr {[llength $crossed] ? " ([join $crossed ", "])" : ""}]
if {$count < 2} {
    set held [expr {$count ? "one partition ([lindex $partitions 0])" : "no partitions"}]
    not_applicable channels "$level holds $held, and a channel lies between two"
} elseif {$widest eq ""} {
    result channels 0 "no channel found between the $count partitions, [llength $crossed] gaps crossed by a macro$crossings"
} else {
    lassign $widest width name other
    result channels [expr {$width <= $channel_limit}] \
        "[llength $channels] channels between $count partitions ([join $channels ", "]), widest [format %.2f $width] um between $name and $other, limit [format %.0f $channel_limit] um, [llength $crossed] gaps set aside because a macro crosses them$crossings"
}

# pin sides and layers
set edge_layer(east) [lindex $pin_layers 0]
set edge_layer(west) [lindex $pin_layers 0]
set edge_layer(north) [lindex $pin_layers 1]
set edge_layer(south) [lindex $pin_layers 1]
lassign $die die_x0 die_y0 die_x1 die_y1
set misplaced {}
set signal_pins 0
set supply_pins 0
set supply_misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                incr supply_pins
                if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
                    lappend supply_misplaced "$name [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    set side ""
    foreach {pattern edge} $pin_sides {
        if {[string match $pattern $name]} {
            set side $edge
            break
        }
    }
    set pins [$bterm getBPins]
    if {$side eq "" || ![llength $pins]} {
        lappend misplaced "$name has no side or pin"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            incr signal_pins
            lassign [bounds $box] x0 y0 x1 y1
            switch $side {
                east {set touches [expr {abs($x1 - $die_x1) < 1e-3}]}
                west {set touches [expr {abs($x0 - $die_x0) < 1e-3}]}
                north {set touches [expr {abs($y1 - $die_y1) < 1e-3}]}
                south {set touches [expr {abs($y0 - $die_y0) < 1e-3}]}
            }
            set layer [[$box getTechLayer] getName]
            if {!$touches || $layer ne $edge_layer($side)} {
                lappend misplaced "$name on $layer at [format %.2f,%.2f $x0 $y0], expected the $side edge on $edge_layer($side)"
            }
        }
    }
}
result pin_sides [expr {![llength $misplaced]}] "$signal_pins signal pin shapes, [llength $misplaced] misplaced [lrange $misplaced 0 3]"
result supply_pins [expr {$supply_pins > 0 && ![llength $supply_misplaced]}] \
    "$supply_pins supply pin shapes on $supply_pin_layer, [llength $supply_misplaced] elsewhere [lrange $supply_misplaced 0 3]"

# scan: every flop a scan flop, its enable from the scan enable port through buffers only
set scan_masters {}
foreach plain [array names scan_twin] {
    lappend scan_masters $scan_twin($plain)
}
proc driven_by_port {net port} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}
set plain_flops {}
set scan_flops 0
set loose {}
foreach inst $cell_insts {
    set master [[$inst getMaster] getName]
    if {[info exists scan_twin($master)]} {
        lappend plain_flops [$inst getName]
    } elseif {$master in $scan_masters} {
        incr scan_flops
        set enable [[$inst findITerm SCE] getNet]
        set data [[$inst findITerm SCD] getNet]
        if {$enable eq "NULL" || $data eq "NULL" || ![driven_by_port $enable $scan_enable_port]} {
            lappend loose [$inst getName]
        }
    }
}
result scan_flops [expr {$scan_flops > 0 && ![llength $plain_flops] && ![llength $loose]}] \
    "$scan_flops scan flops, [llength $plain_flops] plain flops [lrange $plain_flops 0 3], [llength $loose] without SCD or an SCE from $scan_enable_port [lrange $loose 0 3]"

set missing {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    foreach {port direction} [list scan_in\[$chain\] INPUT scan_out\[$chain\] OUTPUT] {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getIoType] ne $direction} {
            lappend missing $port
        }
    }
}
result scan_ports [expr {![llength $missing]}] "$scan_chains chains, missing or of the wrong direction: [expr {[llength $missing] ? $missing : "none"}]"

# routing layers: the flow's settings and the database against the locked limits
lassign [split $signal_layers -] lowest highest
set signal_ok [expr {[routing_level $highest] <= [routing_level $top_layer]}]
set supply_ok [expr {$supply_pin_layer eq $top_supply_layer}]
set high_shapes 0
foreach net [$block getNets] {
    set special [expr {[$net getSigType] in {POWER GROUND}}]
    set limit [routing_level [expr {$special ? $top_supply_layer : $top_layer}]]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $limit} {
                incr high_shapes
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [routing_level $top_layer]} {
                incr high_shapes
            }
        }
    }
}
result routing_layers [expr {$signal_ok && $supply_ok && !$high_shapes}] \
    "signals $signal_layers against $top_layer, supply pins $supply_pin_layer against $top_supply_layer, $high_shapes shapes above them"

puts "$passed passed, $failed failed, $inapplicable not applicable"
exit [expr {$failed ? 1 : 0}]
