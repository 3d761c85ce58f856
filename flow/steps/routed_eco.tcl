# Routed ECO: the setup and load violations that the final stage's extraction still shows are
# repaired on that extraction. Cells are sized (and a driver at its largest drive gets a buffer at
# its pin), only the changed cells are legalized, and only the nets on them are routed again; every
# other wire stays as the final stage laid it.
source flow/lib/session.tcl
source flow/steps/rc_corners.tcl
source flow/steps/eco_sizing.tcl
source flow/steps/detail_route.tcl
source flow/steps/diodes.tcl

# Setup: a driver on a path under TARGET that is at its largest drive and whose output slew is over
# SLEW_LIMIT (ns) gets a buffer at its pin that drives the net's loads (named PREFIX_N). Such a driver
# sits on a long wire that sizing cannot mend. As with a load buffer, the net keeps its routed
# parasitics on the driver's side until it is routed again, so the buffer is judged after the route.
proc buffer_slow_drivers {target slew_limit buffer_prefix} {
    set ends [find_timing_paths -path_delay max -slack_max $target -group_path_count 200 -endpoint_path_count 1]
    set seen [dict create]
    set buffered 0
    foreach end $ends {
        foreach pin [[$end path] pins] {
            if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output" || [sta::is_clock $pin]} continue
            set name [get_full_name $pin]
            if {[dict exists $seen $name] || [dict exists $::load_buffered $name]} continue
            dict set seen $name 1
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {[[$inst getMaster] isBlock] || [llength [larger_drives [[$inst getMaster] getName]]]} continue
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {$slew <= $slew_limit} continue
            set iterm [$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]]
            if {$iterm eq "NULL"} {
                error "eco_sizing: no pin $name in the database"
            }
            set box [$iterm getBBox]
            set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
            insert_buffer -buffer_cell $::load_buffer_cell -net [$pin net] -location $location \
                -buffer_name ${buffer_prefix}_$buffered -net_name ${buffer_prefix}_net_$buffered
            puts "eco_sizing: $name ([[$inst getMaster] getName]) at [format %.3f $slew] ns of slew buffered as ${buffer_prefix}_$buffered"
            incr buffered
        }
    }
    puts "eco_sizing: $buffered drivers at their largest drive buffered for setup, judged after the route"
}

# Slew and load with a margin. The ECO's route of the changed nets moves their neighbours' wires too,
# and sign-off extracts a little above the flow: in run P19 the routed ECO left eight pins of four
# sg13g2_o21ai_1 nets at 3.0 to 3.1 ns of slew against 2.507 ns (those nets were on no path under the
# setup target), and the route moved u_lists.u_list0_1.read_data[15] from 292 fF to 311 fF against
# 300 fF. A driver whose net is over a fraction of its cell's slew or load limit is treated as over it.
# The limits are read from the Liberty views at slow: the standard cells' by pin, with the library's
# default where a pin has none, and each SRAM's as its tightest input slew limit for every pin, since its
# limits stand on buses.
proc read_liberty_limits {file limits_name tightest} {
    upvar $limits_name limits
    set handle [open $file]
    set defaults [dict create max_transition "" max_capacitance ""]
    set cells {}
    set cell ""
    set pin ""
    set least ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*default_(max_transition|max_capacitance)\s*:\s*"?([0-9.eE+-]+)"?} $line -> kind value]} {
            dict set defaults $kind $value
        } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
            lappend cells $cell
            set pin ""
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
        } elseif {$cell ne "" && [regexp {^\s*(max_transition|max_capacitance)\s*:\s*"?([0-9.eE+-]+)"?} $line -> kind value]} {
            if {$tightest} {
                if {$kind eq "max_transition" && ($least eq "" || $value < $least)} {
                    set least $value
                }
            } elseif {$pin ne ""} {
                set limits($kind,$cell/$pin) $value
            }
        }
    }
    close $handle
    if {![llength $cells]} {
        error "routed_eco: no cell in $file"
    }
    foreach cell $cells {
        if {$tightest} {
            if {$least eq ""} {
                error "routed_eco: no slew limit in $file"
            }
            set limits(max_transition,$cell) $least
            continue
        }
        dict for {kind value} $defaults {
            if {$value eq ""} {
                error "routed_eco: no default_$kind in $file"
            }
            set limits($kind,$cell) $value
        }
    }
}

proc pin_limit {limits_name kind cell pin} {
    upvar $limits_name limits
    if {[info exists limits($kind,$cell/$pin)]} {
        return $limits($kind,$cell/$pin)
    }
    if {[info exists limits($kind,$cell)]} {
        return $limits($kind,$cell)
    }
    return ""
}

proc timer_pin {iterm} {
    set name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "routed_eco: the timer has no pin $name"
    }
    return $pin
}

# drivers whose nets are over SLEW_FRACTION of a pin's slew limit or LOAD_FRACTION of the driver's load limit
proc electrical_violators {report slew_fraction load_fraction} {
    read_liberty_limits $::cell_liberty(slow) limits 0
    foreach macro $::macros {
        read_liberty_limits [sram_liberty $macro slow] limits 1
    }
    set drivers {}
    set handle [open $report w]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        # tie cells drive constants, which have no transition to judge
        if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]
            || [regexp {tiehi|tielo} [[[$driver getInst] getMaster] getName]]} continue
        set pin [timer_pin $driver]
        if {[sta::is_clock $pin]} continue
        set cell [[[$driver getInst] getMaster] getName]
        set load [expr {[[$pin net] capacitance [sta::cmd_scene] max] * 1e12}]
        set load_limit [pin_limit limits max_capacitance $cell [[$driver getMTerm] getName]]
        set over [expr {$load_limit ne "" && $load > $load_fraction * $load_limit}]
        set worst ""
        foreach other [$net getITerms] {
            set slew_limit [pin_limit limits max_transition [[[$other getInst] getMaster] getName] [[$other getMTerm] getName]]
            if {$slew_limit eq ""} continue
            set other_pin [timer_pin $other]
            set slew [expr {max([get_property $other_pin slew_max_rise], [get_property $other_pin slew_max_fall])}]
            if {$slew > $slew_fraction * $slew_limit} {
                set over 1
                set worst [format "%s at %.3f ns of %.3f" [get_full_name $other_pin] $slew $slew_limit]
            }
        }
        if {$over} {
            lappend drivers [get_full_name $pin]
            puts $handle [format "%s %s: %.1f fF of %s fF%s" [get_full_name $pin] $cell [expr {1000 * $load}] \
                [expr {$load_limit eq "" ? "none" : [format %.0f [expr {1000 * $load_limit}]]}] \
                [expr {$worst eq "" ? "" : ", slew $worst"}]]
        }
    }
    close $handle
    return $drivers
}

# each such driver takes the next drive of its cell, or a buffer at its pin at the largest drive; three rounds
proc size_electrical_violators {report_prefix buffer_prefix slew_fraction load_fraction} {
    for {set round 1} {$round <= 3} {incr round} {
        set pins [lmap pin [electrical_violators $report_prefix.$round.txt $slew_fraction $load_fraction] {
            if {[dict exists $::load_buffered $pin]} continue
            set pin
        }]
        if {![llength $pins]} {
            puts "routed_eco: no driver over its slew or load margin after [expr {$round - 1}] rounds"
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
            set iterm [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
            set box [$iterm getBBox]
            set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
            set index [dict size $::load_buffered]
            insert_buffer -buffer_cell $::load_buffer_cell -net [[sta::find_pin $pin] net] \
                -location $location -buffer_name ${buffer_prefix}_$index -net_name ${buffer_prefix}_net_$index
            dict set ::load_buffered $pin ${buffer_prefix}_$index
            incr buffered
        }
        puts "routed_eco: margin round $round, $sized drivers sized up, $buffered buffered"
    }
}

# Signal nets with a wire on one of LAYERS within REACH of X and Y (database units), read from the wires'
# paths.
proc nets_near {x y reach layers} {
    set nets {}
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        set near 0
        while {!$near && [$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                set rect [$shape cget -shape]
                if {[$rect isVia]} continue
                set layer [$rect getTechLayer]
                if {$layer eq "NULL" || [lsearch -exact $layers [$layer getName]] < 0} continue
                if {[$rect xMin] <= $x + $reach && [$rect xMax] >= $x - $reach
                        && [$rect yMin] <= $y + $reach && [$rect yMax] >= $y - $reach} {
                    set near 1
                    break
                }
            }
        }
        if {$near} {
            lappend nets $net
        }
    }
    return $nets
}

# Paths are sized to this target before the route of the changed nets, which then costs some of it: on
# trial T42 the reroute around its 134 new diodes took u_collector.g_queue[0].entry[24] from +0.064 ns
# after sizing to -0.012 ns (a few fF more on each of its nets), which flat timing read too. The target
# leaves twice that loss above the 0.05 ns that served before.
set routed_eco_setup_target 0.20

open_stage_corners 7_final $repair_corners
set clock_tree_built 1
load_constraints [lindex $modes 0]
set_corner_layer_rc $repair_corners
read_corner_parasitics $build/7_final $repair_corners
set block [ord::get_db_block]
hold_test_controls 0
report_corner_timing $reports/routed_eco_before $repair_corners
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "routed_eco: before, setup [format %.3f $setup_before] ns, hold [format %.3f $hold_before] ns"

# each instance's master, placement and status, to find what the repairs change
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

remove_fillers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# global routes of every net, from which the incremental route of the changed nets starts
global_route -congestion_iterations 50 -allow_congestion
global_route -start_incremental

# Loads: each driver over its limit on the extraction takes the next drive, or a buffer at its pin.
set load_buffer_cell sg13g2_buf_8
set load_buffered [dict create]
suppress_message STA 1651
size_overloaded_drivers $reports/routed_eco_load routed_eco
# margins of 10% on slew and load
size_electrical_violators $reports/routed_eco_margin routed_eco_margin 0.9 0.9
unsuppress_message STA 1651

# Setup: cells on the paths that miss the target are sized on the extraction, one trial at a time, and a
# size stays only where it gains at the endpoint without a loss in setup or hold anywhere else.
size_for_setup $routed_eco_setup_target $hold_margin

# A driver at its largest drive whose output slew on such a path is over 1 ns, well under the cells'
# 2.5 ns limit, sits on a long wire (run P18: a sg13g2_o21ai_1 at 4.2 ns driving 0.29 pF in the
# collector), so it gets a buffer at its pin.
suppress_message STA 1651
buffer_slow_drivers $routed_eco_setup_target 1.0 routed_eco_setup
unsuppress_message STA 1651

# Clock pins: sign-off holds their slew to 150 ps at the typical corner, which this session, at slow and
# fast, does not load. A clock leaf whose slowest sink reads over clock_sink_slew_slow at slow takes the next
# drive of its buffer. The figure is the typical limit with a tenth of margin, times the least ratio of slow
# to typical slew seen on the clock pins near the limit (1.40 in trial P33, where seven sinks of one leaf
# read 153 to 157 ps at typical and 212 to 220 ps at slow, and sign-off failed them).
# A leaf whose buffer stands more than clock_leaf_reach from its sinks' centroid, with every sink within
# clock_leaf_spread of it, takes instead a buffer of its driver's cell at that centroid, which drives the
# sinks, since its slew would otherwise rest on a long wire that the route can lengthen: in trial P36 the
# crossbar leaf clknet_4_10_0, whose sg13g2_buf_8 stood 725 um from its seven sinks, was sized to
# sg13g2_buf_16 and had read 128 ps at typical in trial P35 (0.155 pF), but its rerouted wire went round
# the new SRAM-input diodes (0.189 pF) and sign-off read 187 ps. Sinks spread wider stay on their sized
# driver: in trial P38 a buffer at the centroid of the six sinks of clknet_4_15_0, spread 286 um, read
# 169 ps in sign-off, where its driver sized to sg13g2_buf_16 had passed in P36. The buffer adds about
# 0.1 ns to the sinks' clock at slow and 0.04 ns at fast, so a leaf takes it only where its sinks'
# inputs keep clock_leaf_hold_floor of hold and their outputs clock_leaf_setup_floor of setup (on P35's
# final database the sinks of clknet_4_10_0 read 0.148 ns of hold at the scan input of write_data[142]
# and 5.78 ns of setup from their outputs); else it is sized.
set clock_sink_slew_slow 0.189
set clock_leaf_reach 300.0
set clock_leaf_spread 100.0
set clock_leaf_hold_floor 0.10
set clock_leaf_setup_floor 0.5
set clock_sized 0
set clock_buffered 0
set clock_leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set worst 0.0
    set sinks {}
    foreach iterm [$net getITerms] {
        # flip-flop clock pins only, which are what sign-off's limit counts (4,654 pins in P33): sizing a
        # tile's or a clock gate's leaf would move a whole branch
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_s?dfr} [[[$iterm getInst] getMaster] getName]]} continue
        set pin [sta::find_pin [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
        if {$pin eq "NULL" || $pin eq ""} continue
        set worst [expr {max($worst, [get_property $pin slew_max])}]
        lappend sinks $iterm $pin
    }
    if {$worst <= $clock_sink_slew_slow} continue
    lappend clock_leaves $net $driver $worst $sinks
}
# the leaves are read first, and changed after, so that no change moves the slews read
foreach {net driver worst sinks} $clock_leaves {
    set sum_x 0.0
    set sum_y 0.0
    set clock_pins {}
    set hold_in 1e9
    set setup_out 1e9
    foreach {iterm pin} $sinks {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend clock_pins $pin
        set inst_name [string map {\\ {}} [[$iterm getInst] getName]]
        foreach {name kind} {D hold SCD hold Q setup} {
            set data_pin [sta::find_pin $inst_name/$name]
            if {$data_pin eq "NULL" || $data_pin eq ""} continue
            set slack [get_property $data_pin [expr {$kind eq "hold" ? "slack_min" : "slack_max"}]]
            if {![string is double -strict $slack]} continue
            if {$kind eq "hold"} {
                set hold_in [expr {min($hold_in, $slack)}]
            } else {
                set setup_out [expr {min($setup_out, $slack)}]
            }
        }
    }
    set count [expr {[llength $sinks] / 2}]
    set centroid_x [expr {round($sum_x / $count)}]
    set centroid_y [expr {round($sum_y / $count)}]
    set spread 0
    foreach {iterm pin} $sinks {
        lassign [$iterm getAvgXY] found x y
        set spread [expr {max($spread, abs($x - $centroid_x) + abs($y - $centroid_y))}]
    }
    set spread [ord::dbu_to_microns $spread]
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [ord::dbu_to_microns [expr {abs($driver_x - $centroid_x) + abs($driver_y - $centroid_y)}]]
    set driver_cell [[[$driver getInst] getMaster] getName]
    if {$distance > $clock_leaf_reach && $spread <= $clock_leaf_spread && $hold_in >= $clock_leaf_hold_floor
            && $setup_out >= $clock_leaf_setup_floor} {
        insert_buffer -buffer_cell $driver_cell -load_pins $clock_pins \
            -location [list [ord::dbu_to_microns $centroid_x] [ord::dbu_to_microns $centroid_y]] \
            -buffer_name routed_eco_clock_$clock_buffered -net_name routed_eco_clock_net_$clock_buffered
        [[lindex $sinks 0] getNet] setSigType CLOCK
        incr clock_buffered
        puts "routed_eco: clock net [$net getName], [format %.3f $worst] ns at a sink at slow, driver\
            [format %.0f $distance] um from its $count sinks (spread [format %.0f $spread] um), which take a $driver_cell at their centroid\
            (their inputs' hold [format %.3f $hold_in] ns, outputs' setup [format %.3f $setup_out] ns)"
        continue
    }
    set cells [larger_drives $driver_cell]
    if {![llength $cells]} {
        puts "routed_eco: clock net [$net getName] reads [format %.3f $worst] ns at a sink and its driver is at its largest drive"
        continue
    }
    resize [$driver getInst] [lindex $cells 0]
    incr clock_sized
    puts "routed_eco: clock net [$net getName], [format %.3f $worst] ns at a sink at slow, driver\
        [format %.0f $distance] um from its sinks (spread [format %.0f $spread] um), sized to [lindex $cells 0]"
}
puts "routed_eco: $clock_sized clock drivers sized up and $clock_buffered clock leaves buffered at their sinks for the typical clock-pin slew"

# Removal: an asynchronous reset pin fed from an input port's buffer alone is timed against the port's
# budget in shift mode, where the tester drives rst_n, and in trial P33 the reset synchronizer's two
# cleared stages missed removal at fast by 0.025 ns (sign-off, shift mode) and at slow by 0.152 ns
# (check-flat-timing), since their leaf lies later than the register that the input budget counts from.
# Such pins take delay cells from the port's buffer. The same path's maximum delay of 7.5 ns in func
# mode bounds them at slow: sg13g2_dlygate4sd3_1 (0.67 ns) missed it by 0.060 ns (trial P34). With the
# shortest cell, sg13g2_dlygate4sd1_1, trial P35 met that bound by 0.286 ns (run P35R) but missed removal
# in the flat design by 0.031 ns at fast (shift mode), whose budget counts from a clock arrival 0.093 ns
# earlier than the top's alone, since the mean takes in the tiles' registers. The cells are therefore
# sg13g2_buf_1 and then sg13g2_dlygate4sd2_1, which give the path 0.077 ns more than the shortest cell at
# fast and 0.173 ns more at slow (the cells' tables at the pins' 15 fF), leaving about 0.05 ns of removal
# in the flat design and 0.11 ns against the maximum delay.
set removal_cells {sg13g2_dlygate4sd2_1 sg13g2_buf_1}
set removal_inserted 0
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} continue
    foreach iterm [[$port getNet] getITerms] {
        set buffer [$iterm getInst]
        if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
        set output [[$buffer findITerm X] getNet]
        if {$output eq "NULL"} continue
        set reset_pins {}
        set sum_x 0.0
        set sum_y 0.0
        foreach load [$output getITerms] {
            if {[[$load getMTerm] getName] ne "RESET_B"} continue
            set pin [sta::find_pin [string map {\\ {}} [[$load getInst] getName]]/RESET_B]
            if {$pin eq "NULL" || $pin eq ""} {
                error "routed_eco: the timer has no pin [[$load getInst] getName]/RESET_B"
            }
            lappend reset_pins $pin
            set load_iterm $load
            set box [$load getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        }
        if {![llength $reset_pins]} continue
        set location [list [ord::dbu_to_microns [expr {round($sum_x / [llength $reset_pins])}]] \
            [ord::dbu_to_microns [expr {round($sum_y / [llength $reset_pins])}]]]
        # inserted from the pins back, so that the last cell named comes first from the port; each
        # inserted cell is found as the new driver of one of the pins, since its name takes a suffix
        set loads $reset_pins
        set first_load $load_iterm
        foreach cell $removal_cells {
            insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
                -buffer_name routed_eco_removal_$removal_inserted -net_name routed_eco_removal_net_$removal_inserted
            set inserted [[[$first_load getNet] getFirstOutput] getInst]
            if {[[$inserted getMaster] getName] ne $cell} {
                error "routed_eco: [[$first_load getInst] getName] is not driven by the inserted $cell"
            }
            set first_load [$inserted findITerm A]
            set loads [list [sta::find_pin [string map {\\ {}} [$inserted getName]]/A]]
            incr removal_inserted
        }
        puts "routed_eco: [llength $reset_pins] reset pins behind [$port getName] take [join [lreverse $removal_cells] { and }]"
    }
}

# Input hold in the flat design: an input port's budget counts from the mean clock arrival at the
# registers, which in the flat design takes in the tiles' registers and lies earlier than this session's,
# where the tiles are timing views (0.064 ns at fast in func mode on trial P35, where check-flat-timing
# read -0.008 ns from in_valid to u_feeder.word_valid and sign-off +0.056 ns). Each register input that
# an input port reaches with less than input_hold_target of hold slack here takes the shortest delay cell
# at its pin (about 0.1 ns at fast), unless its setup slack is under input_hold_setup_floor, which leaves
# the cell's 0.3 ns at slow and a margin. The pin registers of the SRAMs lie behind leaves later than the
# mean, so most such inputs are theirs (trial P35: 0.012 to 0.06 ns in the flat design).
set input_hold_target 0.15
set input_hold_setup_floor 1.0
set input_hold_cell sg13g2_dlygate4sd1_1
# the candidates are read first, and their setup slack after, since the timer's path ends outlive neither
# a change to the netlist nor another search
set input_hold_ends {}
foreach end [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $input_hold_target] {
    lappend input_hold_ends [$end pin] [sta::time_sta_ui [$end slack]]
}
set input_hold_candidates {}
foreach {pin hold} $input_hold_ends {
    if {[get_property $pin direction] ne "input" || [lsearch -exact {D SCD} [get_property $pin lib_pin_name]] < 0} {
        continue
    }
    set name [get_full_name $pin]
    if {[dict exists $input_hold_candidates $name]} continue
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup]} {
        error "routed_eco: no setup slack at $name ('$setup')"
    }
    dict set input_hold_candidates $name [list $pin $hold $setup]
}
set input_hold_pins {}
dict for {name slacks} $input_hold_candidates {
    lassign $slacks pin hold setup
    if {$setup < $input_hold_setup_floor} {
        puts "routed_eco: $name, hold [format %.3f $hold] ns from an input, left for its setup slack of\
            [format %.3f $setup] ns"
        continue
    }
    lappend input_hold_pins $name
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set index [llength $input_hold_pins]
    insert_buffer -buffer_cell $input_hold_cell -load_pins [list $pin] -location $location \
        -buffer_name routed_eco_input_hold_$index -net_name routed_eco_input_hold_net_$index
    puts "routed_eco: $name, hold [format %.3f $hold] ns from an input and setup [format %.3f $setup] ns,\
        takes $input_hold_cell"
}
puts "routed_eco: [llength $input_hold_pins] register inputs take a delay cell for input hold"

# Antennas at the tile outputs: the top's check reads a tile's output as a driver with diffusion, but
# the kit's deck, made stricter so that a driver joined only through a higher metal does not protect,
# found the gates of hold cells on five tile-output nets at ratios up to 928 against 200 on the routed
# top of trial P33, each on a net whose diodes stood at other pins. Each hold cell that a hardened block
# drives takes a diode beside its input, unless one already stands within diode_reach of that pin.
set diode_reach 5.0
set eco_diodes 0
set diode_master [[ord::get_db] findMaster $antenna_cell]
# A gate that a hardened block drives from farther than block_diode_distance takes one too: on the 4:1 top
# of trial P40 the stricter deck found the placement buffer place7742 (sg13g2_buf_2), the only gate on
# u_tile3's output flag_bits[6], at a cumulative ratio of 394.12 against 200 from Metal3 up, 704 um from
# the tile's pin. The distance is the SRAM inputs' below; on P40's final database 134 of the 611 gates
# that the tiles drive stood farther than that without a diode within diode_reach.
set block_diode_distance 250.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        set points [diode_points $net $antenna_cell]
        lassign [$output getAvgXY] found_output output_x output_y
        if {!$found_output} {
            error "routed_eco: no pin shape for [$inst getName]/[[$output getMTerm] getName]"
        }
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} continue
            set sink_master [[$sink getInst] getMaster]
            if {[$sink_master isBlock] || [$sink_master getName] eq $antenna_cell} continue
            lassign [$sink getAvgXY] found x y
            set far [expr {abs($output_x - $x) + abs($output_y - $y) > [ord::microns_to_dbu $block_diode_distance]}]
            if {[$sink_master getName] ne "sg13g2_dlygate4sd3_1" && !$far} continue
            if {[diode_within $points $x $y $diode_reach]} continue
            place_diode $block $diode_master routed_eco_diode_$eco_diodes $net $x $y
            lappend points [list 1 $x $y]
            incr eco_diodes
        }
    }
}
puts "routed_eco: $eco_diodes diodes beside hold cells that a hardened block drives and gates that it drives from more than $block_diode_distance um"

# Antennas at the SRAM inputs: on trial P35's routed top the stricter deck found one gate inside
# u_lists.u_list2_1 at a cumulative ratio of 201.77 against 200 on Metal4 and above, under the pins of
# A_ADDR[5] and A_ADDR[4], whose buffers stand 441 and 463 um away. The SRAM's own wiring to its gates
# counts on top of the top's route, which the flow's repair reads only through the macro's abstract.
# Each SRAM input whose driver stands more than sram_diode_distance from the pin takes a diode beside
# the pin, unless one already stands within diode_reach (P35: 29 inputs from 292 to 464 um, the next
# at 181 um).
set sram_diode_distance 250.0
set sram_diodes 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $macros [[$inst getMaster] getName]] < 0} continue
    foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        set net [$input getNet]
        if {[$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [$input getAvgXY] found x y
        lassign [$driver getAvgXY] found_driver driver_x driver_y
        if {!$found || !$found_driver} {
            error "routed_eco: no pin shape for [$inst getName]/[[$input getMTerm] getName] or its driver"
        }
        if {abs($driver_x - $x) + abs($driver_y - $y) <= [ord::microns_to_dbu $sram_diode_distance]} continue
        if {[diode_within [diode_points $net $antenna_cell] $x $y $diode_reach]} continue
        place_diode $block $diode_master routed_eco_sram_diode_$sram_diodes $net $x $y
        incr sram_diodes
    }
}
puts "routed_eco: $sram_diodes diodes beside SRAM inputs driven from more than $sram_diode_distance um"

set setup_sized [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_sized [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "routed_eco: after sizing on the extraction, setup [format %.3f $setup_sized] ns, hold [format %.3f $hold_sized] ns"

# changed and new instances, and the right edge of each changed one before it grew
set changed {}
set grown [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend changed $inst
        continue
    }
    lassign [dict get $before $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        lappend changed $inst
        dict set grown $inst [expr {[lindex $location 0] + [[[ord::get_db] findMaster $master] getWidth]}]
    }
}
puts "routed_eco: [llength $changed] instances changed or new"

# room in the rows for the grown cells
set shoved [make_room $grown]
set shift_total 0
dict for {inst shift} $shoved {
    incr shift_total $shift
}
puts "routed_eco: [dict size $shoved] cells moved along their rows to make room, by\
    [format %.2f [ord::dbu_to_microns $shift_total]] um in all"

# the legalizer places the new cells and any grown cell without room; every other cell is held FIRM
set free [dict create]
foreach inst $changed {
    dict set free [$inst getName] 1
}
dict for {inst shift} $shoved {
    dict set free [$inst getName] 1
}
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $free [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved {}
set worst 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    set location [lindex [dict get $before $name] 1]
    if {$location eq [$inst getLocation]} continue
    if {![dict exists $free $name]} {
        error "routed_eco: $name moved although it was held"
    }
    lappend moved $inst
    set distance [expr {abs([lindex $location 0] - [lindex [$inst getLocation] 0])
        + abs([lindex $location 1] - [lindex [$inst getLocation] 1])}]
    if {$distance > $worst} {
        set worst $distance
        set worst_name $name
    }
}
puts "routed_eco: [llength $moved] cells moved, the farthest [format %.2f [ord::dbu_to_microns $worst]] um\
    [expr {$worst ? "($worst_name)" : ""}]"

# the wires of every net on a changed or moved cell are taken up, and those nets routed again
set cleared 0
set cleared_nets [dict create]
foreach inst [concat $changed $moved] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [dict exists $cleared_nets [$net getName]]} continue
        dict set cleared_nets [$net getName] 1
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
}
puts "routed_eco: [dict size $cleared_nets] nets on changed or moved cells, $cleared routed nets cleared"

# Nets at sign-off's DRC markers are routed again with them. Trial P40 and release candidate P41 (the
# same files) had one M2.b marker (Metal2 space or notch, 0.21 um) at (1709.28, 720.12) beside
# u_lists.u_list0_1: the final stage's route of u_feeder.write_pointer[27] steps one track west in two
# Metal2 jogs whose centres lie 0.245 um apart, so that two inner corners of the one net stand 0.205 um
# apart across the step, a notch that the router's rules do not hold. Every signal net with a Metal2 wire
# within reroute_reach of a point is taken up (at that point, _17052_ and u_feeder.write_pointer[27]).
set reroute_points {{1709.28 720.12}}
set reroute_reach 1.0
foreach point $reroute_points {
    lassign $point point_x point_y
    set found {}
    foreach net [nets_near [ord::microns_to_dbu $point_x] [ord::microns_to_dbu $point_y] \
            [ord::microns_to_dbu $reroute_reach] Metal2] {
        lappend found [$net getName]
        if {[dict exists $cleared_nets [$net getName]]} continue
        dict set cleared_nets [$net getName] 1
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
    if {![llength $found]} {
        puts "routed_eco: no routed net within $reroute_reach um of ($point_x, $point_y); the point no longer\
            matches this layout"
    } else {
        puts "routed_eco: at ($point_x, $point_y) the nets [join $found {, }] are routed again"
    }
}
global_route -end_incremental -congestion_report_file $reports/routed_eco.congestion.rpt -allow_congestion

set violations [route_in_detail routed_eco]

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

save_routed_stage 7_eco routed_eco
if {$violations} {
    error "routed_eco: $violations routing violations, see $reports/routed_eco.drc.rpt"
}
puts "saved 7_eco"
