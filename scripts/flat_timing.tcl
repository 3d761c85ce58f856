source flow/lib/kit.tcl
source flow/lib/design.tcl

set corner $::env(FLAT_CORNER)
if {$corner ni $corners} {
    error "flat timing: no corner $corner, expected one of $corners"
}
set mode $::env(FLAT_MODE)
set level [expr {[info exists ::env(FLAT_LEVEL)] ? $::env(FLAT_LEVEL) : "pi0_veto"}]
read_design $level
set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_parasitics $::env(FLAT_TILE_PARASITICS)
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/$level.$mode.sdc"}]

# Development only: without the top's parasitics the top's nets are left bare. The figures are
# printed, and the run still ends in a failure, so that it can never stand for the check.
set bare_top [expr {[info exists ::env(FLAT_DEVELOPMENT_BARE_TOP)] && $::env(FLAT_DEVELOPMENT_BARE_TOP) eq "1"}]

# drivers with loads but no parasitics, or with loads missing from their parasitics
set unannotated_limit 10

# inputs
set inputs [list $cell_liberty($corner) $tile_netlist $sdc]
foreach macro $macros {
    lappend inputs [sram_liberty $macro $corner]
}
if {$level eq "pair_tile"} {
    lappend inputs $tile_parasitics
} else {
    set top_netlist $::env(FLAT_TOP_NETLIST)
    lappend inputs $top_netlist $tile_parasitics
    if {!$bare_top} {
        set top_parasitics $::env(FLAT_TOP_PARASITICS)
        lappend inputs $top_parasitics
    }
}
set missing 0
foreach path $inputs {
    if {![file isfile $path] || [file size $path] == 0} {
        puts "FAIL input: $path is missing or empty"
        incr missing
    }
}
if {$missing} {
    exit 1
}

# netlists and libraries, the tile as a netlist and not as its timing view
read_liberty $cell_liberty($corner)
foreach macro $macros {
    read_liberty [sram_liberty $macro $corner]
}
read_verilog $tile_netlist
if {$level ne "pair_tile"} {
    read_verilog $top_netlist
}
link_design $level

# parasitics, the tile's once for each instance of it
set tiles {}
if {$level eq "pair_tile"} {
    read_spef $tile_parasitics
} else {
    if {!$bare_top} {
        read_spef $top_parasitics
    }
    foreach instance [get_cells *] {
        if {[get_property $instance ref_name] eq "pair_tile"} {
            lappend tiles [get_full_name $instance]
        }
    }
    if {[llength $tiles] != 4} {
        puts "FAIL tiles: [llength $tiles] instances of pair_tile, expected 4"
        exit 1
    }
    foreach tile [lsort $tiles] {
        read_spef -path $tile $tile_parasitics
    }
}

# the mode's constraints on the built clock tree
set clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        puts "FAIL clock: [get_full_name $clock] is not propagated"
        exit 1
    }
}

# annotation, counting only drivers whose nets have loads
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unloaded 0
set loaded {}
set partial 0
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        set section unannotated
        set found_unannotated $count
        continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set section partial
        set partial $count
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $section ne "unannotated"} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        set pin [[sta::top_instance] find_pin $name]
    }
    if {$pin eq "NULL" || $pin eq ""} {
        puts "FAIL annotation: unannotated driver $name not found"
        exit 1
    }
    set net [$pin net]
    if {$net eq "NULL" || [llength [sta::net_load_pins $net]] == 0} {
        incr unloaded
    } else {
        lappend loaded $name
    }
}
if {![info exists found_unannotated]} {
    puts "FAIL annotation: no count of unannotated drivers in the report"
    exit 1
}
puts "unannotated_unloaded_drivers_${mode}_$corner $unloaded"
puts "unannotated_loaded_drivers_${mode}_$corner [llength $loaded]"
puts "partially_annotated_drivers_${mode}_$corner $partial"
foreach name [lrange $loaded 0 19] {
    puts "  unannotated: $name"
}
set annotation_fail [expr {[llength $loaded] + $partial > $unannotated_limit}]
if {$annotation_fail} {
    puts "FAIL annotation: [expr {[llength $loaded] + $partial}] drivers lack parasitics, at most $unannotated_limit allowed"
    if {!$bare_top} {
        exit 1
    }
}

# figures, and the worst setup and hold slack held at zero or above
proc figure {name value} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        puts "FAIL figure: $name is $value"
        exit 1
    }
    puts "$name [format %.3f $value]"
}
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
figure setup_wns_ns_${mode}_$corner $setup_wns
figure setup_tns_ns_${mode}_$corner [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
figure hold_wns_ns_${mode}_$corner $hold_wns
set verdicts {}
foreach {check slack} [list setup $setup_wns hold $hold_wns] {
    set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
    lappend verdicts "$verdict $check: worst slack [format %.3f $slack] ns in $mode at $corner, at least 0"
}

# paths across the tile boundaries, into the tiles and out of them
if {[llength $tiles]} {
    set tile_inputs {}
    set tile_outputs {}
    foreach pin [get_pins [lmap tile $tiles {string cat $tile /*}]] {
        set name [get_full_name $pin]
        set direction [get_property $pin direction]
        if {$direction eq "input" && ![string match */clk $name]} {
            lappend tile_inputs $name
        } elseif {$direction eq "output"} {
            lappend tile_outputs $name
        }
    }
    foreach {direction pins} [list into $tile_inputs from $tile_outputs] {
        foreach {check delay} {setup max hold min} {
            set ends [find_timing_paths -through [get_pins $pins] -path_delay $delay -group_path_count 1]
            if {![llength $ends]} {
                puts "FAIL crossing: no $check path $direction the tiles"
                exit 1
            }
            figure ${check}_wns_ns_${mode}_${corner}_${direction}_tiles [sta::time_sta_ui [[lindex $ends 0] slack]]
        }
    }
    foreach {direction pins} [list into $tile_inputs from $tile_outputs] {
        puts "\nworst setup paths $direction the tiles"
        report_checks -through [get_pins $pins] -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 3
        puts "\nworst hold paths $direction the tiles"
        report_checks -through [get_pins $pins] -path_delay min -group_path_count 3 -digits 3
    }
}

puts "\nworst setup path"
report_checks -path_delay max -digits 3
puts "\nworst hold path"
report_checks -path_delay min -digits 3

puts ""
foreach line $verdicts {
    puts $line
}
if {$bare_top} {
    puts "FAIL development run without the top's parasitics"
    exit 1
}
if {[lsearch -glob $verdicts FAIL*] >= 0} {
    exit 1
}
puts "PASS flat timing in $mode at $corner"
