# Sizing on extracted parasitics, for the final stage's ECO and the routed ECO. A resized cell keeps
# its nets' extracted parasitics, so each trial below is timed on the routed wires; the nets on a
# changed cell are routed again afterwards and extracted.

# drivers over their load limit, from the timer's report; every line of it must parse
proc load_violators {file} {
    tee -file $file -quiet {report_check_types -max_capacitance -violators}
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    set pins {}
    foreach line $lines {
        set line [string trim $line]
        if {$line eq "" || $line eq "max capacitance" || [regexp {^-+$} $line]
            || [regexp {^Pin\s+Limit\s+Cap\s+Slack$} $line]} continue
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
            error "eco_sizing: unparsed line in $file: $line"
        }
        lappend pins $pin
    }
    return $pins
}

# the larger drives of a cell that repair may use, smallest first
proc larger_drives {master_name} {
    if {![regexp {^(.+)_([0-9]+)$} $master_name -> base drive]} {
        return {}
    }
    set cells {}
    for {set size [expr {$drive + 1}]} {$size <= 16} {incr size} {
        set cell ${base}_$size
        if {[[ord::get_db] findMaster $cell] eq "NULL"} continue
        set usable 1
        foreach pattern $::dont_use_cells {
            if {[string match $pattern $cell]} {
                set usable 0
            }
        }
        if {$usable} {
            lappend cells $cell
        }
    }
    return $cells
}

# The database escapes the brackets in instance names and the timer's names do not, so names are looked
# up exactly in the timer (patterns would read the brackets as character classes).
proc report_pin_instance {pin} {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [sta::find_instance $name]
    if {$inst eq "NULL" || $inst eq ""} {
        error "eco_sizing: $pin names no instance"
    }
    return [sta::sta_to_db_inst $inst]
}

proc resize {inst cell} {
    set timer_inst [sta::find_instance [string map {\\ {}} [$inst getName]]]
    if {$timer_inst eq "NULL" || $timer_inst eq ""} {
        error "eco_sizing: the timer has no instance [$inst getName]"
    }
    replace_cell $timer_inst [lindex [get_lib_cells $cell] 0]
}

# Each driver over its load limit takes the next drive of its cell, or, at its largest drive, a buffer
# at its pin that drives the net's loads (named PREFIX_N). Three rounds; a driver still over after them
# stops the stage. A buffered net keeps its routed parasitics on the driver's side until it is routed
# again, so a buffered pin is judged after the route.
proc size_overloaded_drivers {report_prefix buffer_prefix} {
    for {set round 1} {$round <= 3} {incr round} {
        set pins [lmap pin [load_violators $report_prefix.$round.txt] {
            if {[dict exists $::load_buffered $pin]} continue
            set pin
        }]
        if {![llength $pins]} {
            puts "eco_sizing: no driver over its load limit after [expr {$round - 1}] rounds,\
                [dict size $::load_buffered] buffered and judged after the route"
            return
        }
        set sized 0
        set buffered 0
        foreach pin $pins {
            set inst [report_pin_instance $pin]
            set cells [larger_drives [[$inst getMaster] getName]]
            if {[llength $cells]} {
                resize $inst [lindex $cells 0]
                incr sized
                continue
            }
            set pin_name [string range $pin [expr {[string last / $pin] + 1}] end]
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL"} {
                error "eco_sizing: no pin $pin_name on [$inst getName]"
            }
            set box [$iterm getBBox]
            set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
            set index [dict size $::load_buffered]
            insert_buffer -buffer_cell $::load_buffer_cell -net [[sta::find_pin $pin] net] \
                -location $location -buffer_name ${buffer_prefix}_$index -net_name ${buffer_prefix}_net_$index
            dict set ::load_buffered $pin ${buffer_prefix}_$index
            incr buffered
        }
        puts "eco_sizing: round $round, $sized drivers sized up, $buffered buffered"
    }
    set left [lmap pin [load_violators $report_prefix.4.txt] {
        if {[dict exists $::load_buffered $pin]} continue
        set pin
    }]
    if {[llength $left]} {
        error "eco_sizing: [llength $left] drivers still over their load limit after three rounds: [lrange $left 0 4]"
    }
}

# the cells that drive the data path of a path end, launching register included; the path's pins
# include its clock network, which is left out
proc data_path_drivers {end} {
    set insts {}
    foreach pin [[$end path] pins] {
        if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output" || [sta::is_clock $pin]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        lappend insts $inst
    }
    return $insts
}

proc endpoint_slack {name} {
    set ends [find_timing_paths -to [sta::find_pin $name] -path_delay max -group_path_count 1]
    if {![llength $ends]} {
        error "eco_sizing: no setup path to $name"
    }
    return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# Setup: for each endpoint under TARGET, worst first, every cell on its path tries its larger drives;
# the trial that gains most at the endpoint stays, if it gains at least 2 ps, leaves the total negative
# slack no worse and hold no worse than HOLD_MARGIN (or than it was). Up to five sizes an endpoint a
# pass, and three passes.
proc size_for_setup {target hold_margin} {
    set kept 0
    set trials 0
    for {set pass 1} {$pass <= 3} {incr pass} {
        set ends [find_timing_paths -path_delay max -slack_max $target -group_path_count 200 -endpoint_path_count 1]
        if {![llength $ends]} break
        set endpoints [lmap end $ends {get_full_name [[$end path] pin]}]
        set pass_kept 0
        foreach endpoint $endpoints {
            for {set step 0} {$step < 5} {incr step} {
                set slack [endpoint_slack $endpoint]
                if {$slack >= $target} break
                set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
                set hold_floor [expr {min([sta::time_sta_ui [sta::worst_slack_cmd min]], $hold_margin)}]
                set end [lindex [find_timing_paths -to [sta::find_pin $endpoint] -path_delay max -group_path_count 1] 0]
                set best_gain 0.002
                set best {}
                foreach inst [data_path_drivers $end] {
                    set master [[$inst getMaster] getName]
                    foreach cell [lrange [larger_drives $master] 0 1] {
                        resize $inst $cell
                        incr trials
                        set gain [expr {[endpoint_slack $endpoint] - $slack}]
                        if {$gain > $best_gain
                            && [sta::time_sta_ui [sta::total_negative_slack_cmd max]] >= $tns
                            && [sta::time_sta_ui [sta::worst_slack_cmd min]] >= $hold_floor} {
                            set best_gain $gain
                            set best [list $inst $cell]
                        }
                        resize $inst $master
                    }
                }
                if {![llength $best]} break
                lassign $best inst cell
                puts "eco_sizing: [$inst getName] [[$inst getMaster] getName] -> $cell,\
                    $endpoint [format %+.3f $slack] ns by [format %.3f $best_gain] ns"
                resize $inst $cell
                incr kept
                incr pass_kept
            }
        }
        if {!$pass_kept} break
    }
    puts "eco_sizing: $kept cells sized for setup in $trials trials"
}

# A cell that grows in place overlaps its neighbours, and where the rows are full the legalizer takes
# it to the nearest gap, which was up to 250 um away (trial of this stage on run P12's final
# database: u_lists.u_list3_1.read_data[14], whose SRAM output then drove 0.14 pF against 0.06).
# So the row makes room: the neighbours on one side move along the row, as few as reach a gap,
# and never past a fixed cell, a placement blockage or the row's end.

# each row segment's movable cells and its fixed intervals, by the row's lower edge
proc index_rows {} {
    set block [ord::get_db_block]
    set ::eco_rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend ::eco_rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
    }
    set ::eco_row_cells [dict create]
    set ::eco_row_fixed [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {![[$inst getMaster] isBlock]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                dict lappend ::eco_row_cells [$box yMin] $inst
            } else {
                dict lappend ::eco_row_fixed [$box yMin] [list [$box xMin] [$box xMax]]
            }
            continue
        }
        foreach y [dict keys $::eco_rows] {
            foreach segment [dict get $::eco_rows $y] {
                if {[$box yMin] < [lindex $segment 2] && [$box yMax] > $y} {
                    dict lappend ::eco_row_fixed $y [list [$box xMin] [$box xMax]]
                    break
                }
            }
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        foreach y [dict keys $::eco_rows] {
            foreach segment [dict get $::eco_rows $y] {
                if {[$box yMin] < [lindex $segment 2] && [$box yMax] > $y} {
                    dict lappend ::eco_row_fixed $y [list [$box xMin] [$box xMax]]
                    break
                }
            }
        }
    }
}

# Moves for INST, grown from OLD_X1 to its present right edge, with its neighbours pushed right
# (direction 1) or with itself and its neighbours pushed left by the growth (direction -1), as a list
# of cells and shifts; "none" where the row has no room that way.
proc room_moves {inst old_x1 direction} {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y [$box yMin]
    set growth [expr {$x1 - $old_x1}]
    set row {}
    foreach segment [dict get $::eco_rows $y] {
        lassign $segment row_x0 row_x1
        if {$row_x0 <= $x0 && $old_x1 <= $row_x1} {
            set row $segment
        }
    }
    if {$row eq ""} {
        error "eco_sizing: [$inst getName] lies in no row"
    }
    lassign $row row_x0 row_x1
    set items {}
    foreach cell [dict get $::eco_row_cells $y] {
        if {$cell eq $inst} continue
        set cell_box [$cell getBBox]
        lappend items [list $cell_box $cell]
    }
    set fixed {}
    if {[dict exists $::eco_row_fixed $y]} {
        set fixed [dict get $::eco_row_fixed $y]
    }
    set moves {}
    if {$direction > 0} {
        set edge $x1
        set ahead {}
        foreach item $items {
            lassign $item cell_box cell
            if {[$cell_box xMin] >= $old_x1} {
                lappend ahead [list [$cell_box xMin] [$cell_box xMax] $cell]
            }
        }
        foreach interval $fixed {
            lassign $interval f0 f1
            if {$f1 > $old_x1} {
                lappend ahead [list $f0 $f1 fixed]
            }
        }
        foreach item [lsort -integer -index 0 $ahead] {
            lassign $item c0 c1 cell
            if {$c0 >= $edge} break
            if {$cell eq "fixed"} {
                return none
            }
            set shift [expr {$edge - $c0}]
            lappend moves $cell $shift
            set edge [expr {$c1 + $shift}]
        }
        if {$edge > $row_x1} {
            return none
        }
    } else {
        set edge [expr {$x0 - $growth}]
        lappend moves $inst [expr {-$growth}]
        set behind {}
        foreach item $items {
            lassign $item cell_box cell
            if {[$cell_box xMax] <= $x0} {
                lappend behind [list [$cell_box xMin] [$cell_box xMax] $cell]
            }
        }
        foreach interval $fixed {
            lassign $interval f0 f1
            if {$f0 < $x0} {
                lappend behind [list $f0 $f1 fixed]
            }
        }
        foreach item [lsort -integer -decreasing -index 1 $behind] {
            lassign $item c0 c1 cell
            if {$c1 <= $edge} break
            if {$cell eq "fixed"} {
                return none
            }
            set shift [expr {$edge - $c1}]
            lappend moves $cell $shift
            set edge [expr {$c0 + $shift}]
        }
        if {$edge < $row_x0} {
            return none
        }
    }
    return $moves
}

# Makes room for each grown cell (a dict of instance to its right edge before it grew), the side with
# fewer cells to move first; returns the cells moved along their rows. A grown cell without room either
# way is left to the legalizer.
proc make_room {grown} {
    index_rows
    set moved [dict create]
    dict for {inst old_x1} $grown {
        if {[[$inst getBBox] xMax] <= $old_x1} continue
        set right [room_moves $inst $old_x1 1]
        set left [room_moves $inst $old_x1 -1]
        set moves $right
        if {$right eq "none" || ($left ne "none" && [llength $left] < [llength $right])} {
            set moves $left
        }
        if {$moves eq "none"} {
            puts "eco_sizing: no room in the row of [$inst getName]; the legalizer places it"
            continue
        }
        foreach {cell shift} $moves {
            set location [$cell getLocation]
            $cell setLocation [expr {[lindex $location 0] + $shift}] [lindex $location 1]
            dict incr moved $cell 0
            dict set moved $cell [expr {abs([dict get $moved $cell]) + abs($shift)}]
        }
    }
    return $moved
}
