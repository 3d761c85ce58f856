source flow/lib/session.tcl

set database $::env(CHECK_DATABASE)
set parasitics $::env(CHECK_PARASITICS)
# one corner a session, the slow one unless named
set corner slow
if {[info exists ::env(CHECK_CORNER)]} {
    set corner $::env(CHECK_CORNER)
}
load_views $corner
read_db $database
set clock_tree_built 1
load_constraints [lindex $modes 0]
read_spef $parasitics
set block [ord::get_db_block]
set failed 0

# a register-file flop is gated when its clock net traces back through buffers to a clock gate
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return port
        }
        set master [[$driver getMaster] getName]
        if {$master eq $::clock_gate_cell} {
            return gate
        }
        if {![string match sg13g2_buf_* $master]} {
            return $master
        }
        set net [[$driver findITerm A] getNet]
    }
    return unknown
}

set flops 0
set gated 0
foreach inst [$block getInsts] {
    if {![string match u_reg_file.* [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [[$inst getMaster] getName] eq $clock_gate_cell} continue
    incr flops
    if {[clock_source $clock] eq "gate"} {
        incr gated
    }
}
set share [expr {$flops ? 100.0 * $gated / $flops : 0.0}]
set ok [expr {$flops > 0 && $share >= 90.0}]
puts "[expr {$ok ? "PASS" : "FAIL"}] gated_flops: $gated of $flops register-file flops behind clock gates, [format %.1f $share]%, target 90%"
incr failed [expr {!$ok}]

# register-file read at the session's corner, extracted
set group [lsearch -exact $timing_groups reg_file_read]
if {$group < 0} {
    puts "FAIL reg_file_read_slack_ns: the level names no timing group reg_file_read"
    exit 1
}
lassign [lrange $timing_groups $group [expr {$group + 2}]] name from to
set slack [worst_slack -from [get_cells $from] -to [get_cells $to]]
set ok [expr {$slack >= 0}]
puts "[expr {$ok ? "PASS" : "FAIL"}] reg_file_read_slack_ns: [format %.3f $slack] at $corner_name($corner), extracted\
    ([file tail $parasitics])"
incr failed [expr {!$ok}]
exit [expr {$failed ? 1 : 0}]
