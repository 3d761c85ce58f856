source flow/lib/session.tcl
source scripts/port_slacks.tcl

set corner $::env(CHECK_CORNER)
set source $::env(CHECK_SOURCE)
set parasitics $::env(CHECK_PARASITICS)
set constraints $::env(CHECK_SDC)
set report $::env(CHECK_REPORT)

# the written-out SDC alone, without the sign-off procedures and the tree flag
open_stage $source $corner
read_spef $parasitics
read_sdc $constraints
read_spef $parasitics

set expected {}
set handle [open $report]
foreach line [split [read $handle] \n] {
    if {[regexp {^port (\S+) (input|output) (\S+) (\S+)$} $line -> name direction setup hold]} {
        dict set expected $name [list $direction $setup $hold]
    }
}
close $handle
if {![dict size $expected]} {
    puts "FAIL report: $report lists no port"
    exit 1
}

# every port within 0.5 ps of the committed SDC's slack, setup and hold
set failed 0
set compared 0
set tolerance 0.0005
foreach row [port_slacks] {
    lassign $row name direction setup hold
    if {![dict exists $expected $name]} {
        puts "FAIL $name: not in $report"
        incr failed
        continue
    }
    lassign [dict get $expected $name] want_direction want_setup want_hold
    set problems {}
    foreach check {setup hold} got [list $setup $hold] want [list $want_setup $want_hold] {
        if {$got eq "none" || $want eq "none"} {
            if {$got ne $want} {
                lappend problems "$check $got against $want"
            }
        } elseif {abs($got - $want) > $tolerance} {
            lappend problems "$check $got against $want"
        }
    }
    if {[llength $problems]} {
        puts "FAIL $name: [join $problems {, }] ns"
        incr failed
    }
    dict unset expected $name
    incr compared
}
foreach name [dict keys $expected] {
    puts "FAIL $name: in $report, not timed"
    incr failed
}
if {$failed} {
    puts "FAIL handoff_sdc: $failed of $compared ports differ from the committed SDC"
    exit 1
}
puts "PASS handoff_sdc: $compared ports, setup and hold within $tolerance ns of the committed SDC"
