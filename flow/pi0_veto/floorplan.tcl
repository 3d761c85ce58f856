proc micron {value} {
    return [ord::dbu_to_microns $value]
}

proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master match $pattern"
    }
    return [lindex $found 0]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

# The rails stop a block halo, in whole sites, short of an SRAM's west and east edges, and a tile's
# Metal5 supply ends at its edges. A TopMetal1 strap over such an end with less than a via's width of
# metal under it gets no via there (PDN-0110), so each block moves by whole sites, the least distance
# in the direction given, until neither end lies under a strap or within half a micron of one.
proc clear_of_straps {x width direction {gap -1}} {
    if {$gap < 0} {
        set gap [snap $::block_halo $::site_width]
    }
    set half_pitch [expr {$::strap_pitch / 2}]
    for {set step 0} {$step < 200} {incr step} {
        set trial [expr {$x + $direction * $step * $::site_width}]
        set clear 1
        foreach rail_end [list [expr {$trial - $gap}] [expr {$trial + $width + $gap}]] {
            set nearest [expr {round(($rail_end - $::strap_offset) / $half_pitch) * $half_pitch + $::strap_offset}]
            if {abs($rail_end - $nearest) < $::strap_width / 2 + 0.5} {
                set clear 0
            }
        }
        if {$clear} {
            return $trial
        }
    }
    error "floorplan: no spot near $x um keeps the rail ends clear of the straps"
}

# tiles and SRAMs
foreach name {u_tile0 u_tile1 u_tile2 u_tile3} {
    set tile($name) [find_macro pair_tile $name]
}
set tile_master [$tile(u_tile0) getMaster]
set tile_width [micron [$tile_master getWidth]]
set tile_height [micron [$tile_master getHeight]]

# the tile's supply stripes on Metal5, in its own coordinates
set supply_low $tile_width
set supply_high 0.0
foreach term [$tile_master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            if {[[$box getTechLayer] getName] eq "Metal5"} {
                set supply_low [expr {min($supply_low, [micron [$box xMin]])}]
                set supply_high [expr {max($supply_high, [micron [$box xMax]])}]
            }
        }
    }
}
if {$supply_high <= $supply_low} {
    error "floorplan: the tile abstract has no Metal5 supply"
}

set gain_master RM_IHPSG13_1P_256x16_c2_bm_bist
set table_master RM_IHPSG13_1P_256x32_c2_bm_bist
set list_master RM_IHPSG13_1P_256x48_c2_bm_bist
set feeder_row [list \
    [find_macro $table_master *theta*] \
    [find_macro $gain_master *gain0*] \
    [find_macro $gain_master *gain1*] \
    [find_macro $table_master *phi*]]
set srams $feeder_row
foreach sector {0 1 2 3} {
    foreach bank {0 1} {
        set list_bank($sector,$bank) [find_macro $list_master *list${sector}_${bank}*]
        lappend srams $list_bank($sector,$bank)
    }
}
set sram_height [micron [[[lindex $srams 0] getMaster] getHeight]]
set list_width [micron [[$list_bank(0,0) getMaster] getWidth]]
set row_width 0.0
foreach inst $feeder_row {
    set row_width [expr {$row_width + [micron [[$inst getMaster] getWidth]]}]
}

# A sector's two banks face each other across a channel of cells, bank 1 above bank 0, so that each bank's
# output registers lie on the side of the tile pins that they drive. The north and south pairs back onto
# each other across two keep-outs, since only a few wires run between them.
set bank_channel [expr {2 * $sram_pin_halo + $bank_cells}]
set pair_gap [expr {2 * $sram_halo}]
set feeder_band_min [expr {$sram_pin_halo + $sram_halo + $feeder_cells}]
set low_y(south) 0.0
set high_y(south) [snap [expr {$sram_height + $bank_channel}] $row_height]
set low_y(north) [snap [expr {$high_y(south) + $sram_height + $pair_gap}] $row_height]
set high_y(north) [snap [expr {$low_y(north) + $sram_height + $bank_channel}] $row_height]
set bank_top [expr {$high_y(north) + $sram_height}]
set stack_height [expr {$bank_top + $feeder_band_min + $sram_height}]
set column_height [expr {2 * $tile_height + $tile_channel}]

# The core holds the tiles, the SRAMs with their keep-outs and the top's cells at the target utilization,
# with the routed top's growth over its synthesized cells. Its height follows from the die's aspect, in
# whole rows and at least the SRAM stack and the tile column, and its width from the area, but never less
# than the die's aspect gives at that height, since the strip is fixed by the die plan. Keep-outs
# against the core edge or against each other cover less than their sum, so the sizing is repeated
# from the placed keep-outs until it settles.
set margin_x [snap $core_margin $site_width]
set margin_y [snap $core_margin $row_height]
set cell_room [expr {$synth_area * $growth_allowance / $core_utilization}]
set covered [expr {4 * $tile_width * $tile_height}]
foreach inst $srams {
    set width [micron [[$inst getMaster] getWidth]]
    set covered [expr {$covered + ($width + 2 * $sram_halo) * ($sram_height + $sram_halo + $sram_pin_halo)}]
}
for {set round 0} {$round < 6} {incr round} {
    set core_area [expr {$covered + $cell_room}]
    set linear [expr {2 * $core_aspect * $margin_y - 2 * $margin_x}]
    set core_height [expr {(-$linear + sqrt($linear * $linear + 4 * $core_aspect * $core_area)) / (2 * $core_aspect)}]
    set core_height [snap [expr {max($core_height, $stack_height, $column_height)}] $row_height]
    set strip_width [expr {$core_aspect * ($core_height + 2 * $margin_y) - 2 * $margin_x}]
    set core_width [snap [expr {max($core_area / $core_height, $strip_width)}] $site_width]
    # the east tiles stand mirrored at the core's end, so the core grows until their supply ends clear the straps
    set supply_start [expr {$core_width - $supply_high}]
    set core_width [expr {[clear_of_straps $supply_start [expr {$supply_high - $supply_low}] 1 0.0] + $supply_high}]

    # tiles at the ends, pin edges towards the spine, two to a column and filling it
    set channel [expr {$core_height - 2 * $tile_height}]
    if {$channel > $tile_channel_max} {
        error "floorplan: the tile channel would be [format %.2f $channel] um, more than $tile_channel_max um"
    }
    set north_y [expr {$core_height - $tile_height}]
    set east_x [snap_down [expr {$core_width - $tile_width}] $site_width]
    set spot($tile(u_tile0)) [list 0 $north_y R0]
    set spot($tile(u_tile1)) [list 0 0 R0]
    set spot($tile(u_tile2)) [list $east_x 0 MY]
    set spot($tile(u_tile3)) [list $east_x $north_y MY]

    # list banks beside their tiles, across the channel that carries the load path to the tile pins
    set west_x [clear_of_straps [snap [expr {$tile_width + $column_channel}] $site_width] $list_width 1]
    set east_bank_x [clear_of_straps [snap_down [expr {$core_width - $tile_width - $column_channel - $list_width}] $site_width] $list_width -1]
    if {$east_bank_x - $west_x - $list_width < 2 * $sram_halo} {
        error "floorplan: the list banks do not fit side by side in the spine"
    }
    set bank_x(0) $west_x
    set bank_x(1) $west_x
    set bank_x(2) $east_bank_x
    set bank_x(3) $east_bank_x
    set half(0) north
    set half(1) south
    set half(2) south
    set half(3) north
    foreach sector {0 1 2 3} {
        set spot($list_bank($sector,0)) [list $bank_x($sector) $low_y($half($sector)) MX]
        set spot($list_bank($sector,1)) [list $bank_x($sector) $high_y($half($sector)) R0]
    }

    # feeder SRAMs along the north edge, split around the input pins
    set middle [expr {$core_width / 2}]
    set top_y [snap_down [expr {$core_height - $sram_height}] $row_height]
    set x [snap_down [expr {$middle - $pin_gap / 2 - 2 * $sram_halo - $row_width / 2}] $site_width]
    foreach inst $feeder_row {
        if {$inst eq [lindex $feeder_row 2]} {
            set x [snap [expr {$middle + $pin_gap / 2}] $site_width]
        }
        set x [clear_of_straps $x [micron [[$inst getMaster] getWidth]] 1]
        set spot($inst) [list $x $top_y R0]
        set x [snap [expr {$x + [micron [[$inst getMaster] getWidth]] + 2 * $sram_halo}] $site_width]
    }
    set feeder_band [expr {$top_y - $bank_top}]
    set spine [expr {$core_width - 2 * $tile_width}]
    if {$x - 2 * $sram_halo > $core_width - $tile_width - $column_channel} {
        error "floorplan: the feeder SRAMs do not fit in a spine of $spine um"
    }

    # The tile columns take no top cells: the channel between two tiles is reached only from the spine's end.
    # Rows are cut a block halo from the tiles' spine edges.
    set columns [list [list 0.0 0.0 [expr {$tile_width + $block_halo}] $core_height] \
        [list [expr {$east_x - $block_halo}] 0.0 $core_width $core_height]]

    # keep-outs, wider on the pin edge for pin access and the pin registers
    set halos $columns
    foreach inst $srams {
        lassign $spot($inst) x y orient
        set width [micron [[$inst getMaster] getWidth]]
        set below [expr {$orient eq "R0" ? $sram_pin_halo : $sram_halo}]
        set above [expr {$orient eq "R0" ? $sram_halo : $sram_pin_halo}]
        set box [list [expr {max(0.0, $x - $sram_halo)}] [expr {max(0.0, $y - $below)}] \
            [expr {min($core_width, $x + $width + $sram_halo)}] [expr {min($core_height, $y + $sram_height + $above)}]]
        set halo($inst) $box
        lappend halos $box
    }
    set tile_channels [list [list 0.0 $tile_height $tile_width $north_y] [list $east_x $tile_height $core_width $north_y]]
    set last_covered $covered
    set covered [union_area $halos]
    if {abs($covered - $last_covered) < 1.0} break
}
if {abs($covered - $last_covered) >= 1.0} {
    error "floorplan: the keep-out area did not settle in $round rounds"
}

set free_area [expr {$core_width * $core_height - $covered}]
set die_aspect [expr {($core_width + 2 * $margin_x) / ($core_height + 2 * $margin_y)}]
puts "floorplan: tile columns, SRAMs and keep-outs [format %.0f $covered] um2,\
    [format %.0f $synth_area] um2 of top cells grown by [format %.3f $growth_allowance] at [format %.0f [expr {100 * $core_utilization}]]% need [format %.0f $cell_room] um2"
puts "floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um, die aspect [format %.3f $die_aspect], spine [format %.2f $spine] um,\
    tile channel [format %.2f $channel] um, feeder band [format %.2f $feeder_band] um, [format %.0f $free_area] um2 free,\
    expected utilization [format %.1f [expr {100 * $synth_area * $growth_allowance / $free_area}]]%"
init_core $core_width $core_height $core_margin
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# blocks fixed at their spots, on the site grid
set block [ord::get_db_block]
set core [$block getCoreArea]
set origin_x [micron [$core xMin]]
set origin_y [micron [$core yMin]]
foreach inst [array names spot] {
    lassign $spot($inst) x y orient
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu [expr {$origin_x + $x}]] [ord::microns_to_dbu [expr {$origin_y + $y}]]
    $inst setPlacementStatus FIRM
    puts "floorplan: [$inst getName] at [format %.2f [expr {$origin_x + $x}]] [format %.2f [expr {$origin_y + $y}]] $orient"
}

# no rows under the blocks, hard keep-outs around the SRAMs
cut_rows -halo_width_x $block_halo -halo_width_y $block_halo
proc add_blockage {box {density ""}} {
    lassign $box x0 y0 x1 y1
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [ord::microns_to_dbu [expr {$::origin_x + $x0}]] [ord::microns_to_dbu [expr {$::origin_y + $y0}]] \
        [ord::microns_to_dbu [expr {$::origin_x + $x1}]] [ord::microns_to_dbu [expr {$::origin_y + $y1}]]]
    if {$density ne ""} {
        $blockage setMaxDensity $density
    }
}
foreach inst $srams {
    add_blockage $halo($inst)
}
foreach box $tile_channels {
    if {[lindex $box 3] > [lindex $box 1]} {
        add_blockage $box
    }
}

# The channels between the tiles and the bank columns carry the load path to the tile pins, about half
# of their Metal2 and Metal4 tracks on run P14, so they take cells only at a low density.
set channel_top [expr {$bank_top + $sram_halo}]
add_blockage [list $tile_width 0.0 [expr {$west_x - $sram_halo}] $channel_top] $column_density
add_blockage [list [expr {$east_bank_x + $list_width + $sram_halo}] 0.0 [expr {$core_width - $tile_width}] $channel_top] $column_density
puts "floorplan: column channels [format %.2f [expr {$west_x - $tile_width}]] um wide, cells at most $column_density% dense"

# ports centred on the north and south edges, spaced by whole tracks
proc place_centred_pins {names edge layer pitch} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set middle [expr {([micron [$die xMin]] + [micron [$die xMax]]) / 2}]
    set start [expr {round(($middle - ([llength $names] - 1) * $pitch / 2) / $::track_pitch_x) * $::track_pitch_x}]
    if {$edge eq "north"} {
        set y [expr {[micron [$die yMax]] - 0.5}]
    } else {
        set y [expr {[micron [$die yMin]] + 0.5}]
    }
    set index 0
    foreach name $names {
        set x [expr {$start + $index * $pitch}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.2 1.0} -force_to_die_boundary -placed_status
        incr index
    }
    puts "pins: [llength $names] on the $edge edge from [format %.2f $start] um, [format %.2f $pitch] um apart"
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach port [get_ports $pattern] {
            lappend matched [get_name $port]
        }
        set matched [lsort -dictionary $matched]
        if {![llength $matched]} {
            error "pins: $pattern matches no port"
        }
        lappend names {*}$matched
    }
    return $names
}

set pin_pitch [expr {3 * $track_pitch_x}]
set north_pins [port_names {scan_in* test_mode scan_en clk rst_n in_valid in_ready in_data*}]
set south_pins [port_names {out_valid out_ready out_data* scan_out*}]
set unplaced [expr {[llength [get_ports *]] - [llength $north_pins] - [llength $south_pins]}]
if {$unplaced} {
    error "pins: $unplaced ports are on neither edge"
}
place_centred_pins $north_pins north [lindex $pin_layers 1] $pin_pitch
place_centred_pins $south_pins south [lindex $pin_layers 1] $pin_pitch

# An SRAM's tied pins (BIST, byte masks, delay select) had a tie cell each, about 130 of them under
# every bank's pin edge, and they overflowed the bank channels in global routing. Neighbouring pins
# of one polarity now share a tie cell by eights, the fanout limit.
proc pin_x {iterm} {
    set box [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry]
    return [[lindex $box 0] xMin]
}

set tie_masters [list [lindex $tie_high 0] [lindex $tie_low 0]]
set shared_ties 0
set removed_ties 0
foreach inst $srams {
    foreach master $tie_masters {
        set tied {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getITermCount] != 2} continue
            foreach other [$net getITerms] {
                if {[[[$other getInst] getMaster] getName] eq $master} {
                    lappend tied [list [pin_x $iterm] $iterm [$other getInst] $net]
                }
            }
        }
        set tied [lsort -integer -index 0 $tied]
        for {set first 0} {$first < [llength $tied]} {incr first 8} {
            set group [lrange $tied $first [expr {$first + 7}]]
            set kept_net [lindex $group 0 3]
            foreach entry [lrange $group 1 end] {
                lassign $entry x iterm tie net
                $iterm disconnect
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $net
                $iterm connect $kept_net
                incr removed_ties
            }
            incr shared_ties
        }
    }
}
puts "floorplan: SRAM pins tied through $shared_ties shared tie cells, $removed_ties tie cells removed"

# The collector's slot flag registers are fixed in the middle column, between its select registers and
# out_data, so that the output multiplexer stays local and only the flag inputs cross the spine. Left to
# the placer, they sat at the tiles' flag pins in the spine's four corners and the multiplexer spanned
# 1.75 mm (out_data[45] missed setup by 8.3 ns at the global routes of run P8). Each bit's three slot
# registers share its flag input and stand side by side, with a free row and a gap between the groups.
set flag_registers 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_collector\.g_slot\[(\d)\]\.flags\[(\d+)\]} $name -> slot bit]} {
        set flag_register([expr {$bit / 16}],[expr {$bit % 16}],$slot) $inst
        incr flag_registers
    }
}
if {$flag_registers != 192} {
    error "floorplan: $flag_registers slot flag registers found, 192 expected"
}

set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set flop_width [[$flag_register(0,0,0) getMaster] getWidth]
set group_pitch [ord::microns_to_dbu 76.8]
set array_width [expr {3 * $group_pitch + 3 * $flop_width}]
set site_dbu [ord::microns_to_dbu $site_width]
set row_dbu [ord::microns_to_dbu $row_height]
set array_x [expr {[$core xMin] + (([$core xMax] - [$core xMin] - $array_width) / 2 / $site_dbu) * $site_dbu}]
set array_y [expr {[$core yMin] + round(([ord::microns_to_dbu 300.0] - [$core yMin] - 16 * $row_dbu) / $row_dbu) * $row_dbu}]
foreach sector {0 1 2 3} {
    for {set index 0} {$index < 16} {incr index} {
        set y [expr {$array_y + 2 * $index * $row_dbu}]
        foreach slot {0 1 2} {
            set inst $flag_register($sector,$index,$slot)
            $inst setOrient [dict get $row_orient $y]
            $inst setLocation [expr {$array_x + $sector * $group_pitch + $slot * $flop_width}] $y
            $inst setPlacementStatus FIRM
        }
    }
}
puts "floorplan: 192 slot flag registers fixed at [format %.2f [micron $array_x]] [format %.2f [micron $array_y]],\
    [format %.2f [micron $array_width]] x [format %.2f [expr {31 * $row_height}]] um"
