# warnings that a stage may print, with the reason each is harmless
set harmless {
    RSZ-0062 "setup repair stopped short of its margin; the stage's timing report gives the slack, and sign-off judges it"
    RSZ-0064 "hold repair stopped short of its margin; the stage's timing report gives the slack, and sign-off judges it"
    DRT-0418 "the SRAMs' pins lie off the routing grid and the router reaches them off-grid; on run P5 sign-off's routing, DRC and LVS checks passed"
}

# tool lines without a message code, matched on their text
set harmless_text {
    "Warning: No mapping for purpose 'BLOCKAGE'" "KLayout reading the DEF's placement blockages, which carry no mask layer"
}

lassign $argv log marker
if {$log eq ""} {
    puts "usage: check_log.tcl LOG ?STAGE?"
    exit 2
}
if {![file exists $log] || [file size $log] == 0} {
    puts "check_log: $log is missing or empty"
    exit 1
}

set problems {}
set finished 0
set handle [open $log]
set number 0
while {[gets $handle line] >= 0} {
    incr number
    if {$marker eq "" && [string match "End of script.*" $line]} {
        set finished 1
    }
    if {$marker ne "" && $line eq "saved $marker"} {
        set finished 1
    }
    if {[regexp {\[(WARNING|ERROR) ([A-Z]+-[0-9]+)\]} $line -> kind code]} {
        if {$kind eq "WARNING" && [dict exists $harmless $code]} continue
        lappend problems "$number: $line"
    } elseif {[regexp {^(Error|ERROR|Warning):|: (warning|error): } $line]} {
        set known 0
        foreach {text reason} $harmless_text {
            if {[string first $text $line] == 0} {
                set known 1
            }
        }
        if {$known} continue
        lappend problems "$number: $line"
    }
}
close $handle

if {!$finished} {
    lappend problems [expr {$marker eq "" ? "no line 'End of script'" : "no line 'saved $marker'"}]
}
foreach problem $problems {
    puts "check_log: $log:$problem"
}
if {[llength $problems]} {
    puts "check_log: $log has [llength $problems] problems"
    exit 1
}
puts "check_log: $log is clean"
