# every register with an asynchronous clear must be one of the listed ones, and none of them may
# reach, through logic alone, a register, clock gate or macro pin of an SRAM wrapper. Such a path
# would let a reset decide an SRAM access between two clock edges.
set netlist $::env(CHECK_NETLIST)
set top $::env(CHECK_TOP)
set allowed $::env(CHECK_ALLOWED)
set sram_count $::env(CHECK_SRAMS)

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [lsort [glob $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x*_c2_bm_bist_slow_1p08V_125C.lib]] {
    read_liberty $lib
}
read_verilog $netlist
link_design $top

set cleared {}
set tied 0
foreach inst [get_cells -hierarchical *] {
    set pin [get_pins -quiet [get_full_name $inst]/RESET_B]
    if {[llength $pin] == 0} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
        puts "FAIL [get_full_name $inst]: RESET_B is unconnected"
        lappend cleared [get_full_name $inst]
        continue
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set tie 0
    foreach driver $drivers {
        if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] name] eq "sg13g2_tiehi"} {
            set tie 1
        }
    }
    if {$tie} {
        incr tied
    } else {
        lappend cleared [get_full_name $inst]
    }
}

set failed 0
foreach name $cleared {
    set ok 0
    foreach pattern $allowed {
        if {[string match $pattern $name]} {
            set ok 1
            break
        }
    }
    if {!$ok} {
        puts "FAIL $name: asynchronous clear on a register that is not listed"
        incr failed
    }
}

# an SRAM wrapper is the instance that holds the macro
set wrappers {}
foreach inst [get_cells -hierarchical *] {
    if {[string match RM_IHPSG13_* [get_property $inst ref_name]]} {
        set name [get_full_name $inst]
        set dot [string last . $name]
        lappend wrappers [expr {$dot < 0 ? $name : [string range $name 0 [expr {$dot - 1}]]}]
    }
}
if {[llength $wrappers] != $sram_count} {
    puts "FAIL $top: [llength $wrappers] SRAM macros found, $sram_count expected"
    incr failed
}

proc wrapper_of {name} {
    foreach wrapper $::wrappers {
        if {$name eq $wrapper || [string first $wrapper. $name] == 0} {
            return $wrapper
        }
    }
    return ""
}

# a cell with a clock pin, or one without a library view, ends a path
proc ends_path {inst} {
    set cell [get_lib_cells -quiet -of_objects $inst]
    if {[llength $cell] == 0} {
        return 1
    }
    foreach pin [get_lib_pins -of_objects $cell] {
        if {[get_property $pin is_clock]} {
            return 1
        }
    }
    return 0
}

proc clock_pin {pin} {
    set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
    if {[llength $cell] == 0} {
        return 0
    }
    set lib_pin [get_lib_pins -quiet [get_full_name $cell]/[get_property $pin lib_pin_name]]
    return [expr {[llength $lib_pin] > 0 && [get_property $lib_pin is_clock]}]
}

# registers outside the wrappers that decide an SRAM access: their outputs reach a wrapper through logic alone
set deciders [dict create]
foreach inst [get_cells -hierarchical *] {
    set wrapper [wrapper_of [get_full_name $inst]]
    if {$wrapper eq "" || ![ends_path $inst]} {
        continue
    }
    set frontier {}
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[get_property $pin direction] ne "output" && ![clock_pin $pin]} {
            lappend frontier $pin
        }
    }
    set seen [dict create]
    while {[llength $frontier] > 0} {
        set next {}
        foreach load $frontier {
            set net [get_nets -quiet -of_objects $load]
            if {[llength $net] == 0} {
                continue
            }
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set source [get_cells -of_objects $driver]
                set source_name [get_full_name $source]
                if {[dict exists $seen $source_name]} {
                    continue
                }
                dict set seen $source_name 1
                if {[ends_path $source]} {
                    if {[wrapper_of $source_name] eq ""} {
                        dict lappend deciders $source_name $wrapper
                    }
                } else {
                    lappend next {*}[get_pins -quiet -of_objects $source -filter "direction == input"]
                }
            }
        }
        set frontier $next
    }
}

# each listed register's fanout through logic alone
set reached 0
foreach name $cleared {
    set seen [dict create $name 1]
    set frontier [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
    set hits {}
    set decisions {}
    while {[llength $frontier] > 0} {
        set next {}
        foreach out $frontier {
            set net [get_nets -quiet -of_objects $out]
            if {[llength $net] == 0} {
                continue
            }
            foreach load [get_pins -quiet -of_objects $net] {
                if {[get_property $load direction] eq "output"} {
                    continue
                }
                set inst [get_cells -of_objects $load]
                set inst_name [get_full_name $inst]
                if {[ends_path $inst]} {
                    if {[wrapper_of $inst_name] ne ""} {
                        lappend hits [get_full_name $load]
                    } elseif {[dict exists $deciders $inst_name] && ![clock_pin $load]} {
                        lappend decisions "[get_full_name $load] ([join [lsort -unique [dict get $deciders $inst_name]] {, }])"
                    }
                } elseif {![dict exists $seen $inst_name]} {
                    dict set seen $inst_name 1
                    lappend next {*}[get_pins -quiet -of_objects $inst -filter "direction == output"]
                }
            }
        }
        set frontier $next
    }
    incr reached [llength $hits]
    foreach decision [lsort -unique $decisions] {
        puts "FAIL $name: reaches through logic alone $decision, a register that decides an SRAM access"
        incr failed
    }
    if {[llength $hits] > 0} {
        set by_wrapper [dict create]
        foreach hit [lsort -unique $hits] {
            dict lappend by_wrapper [wrapper_of $hit] [string range $hit [string length [wrapper_of $hit]] end]
        }
        dict for {wrapper pins} $by_wrapper {
            puts "FAIL $name: reaches SRAM wrapper $wrapper through logic alone, at [join $pins { }]"
            incr failed
        }
    }
}

puts "async_reset: [llength $cleared] registers with an asynchronous clear, $tied tied off, [llength $wrappers] SRAM wrappers,\
    [dict size $deciders] registers deciding their accesses, $reached wrapper pins reached through logic, $failed failures"
if {$failed > 0 || [llength $cleared] + $tied == 0} {
    exit 1
}
