# Parasitics at the sign-off corners. The kit's extraction rules and the platform's layer RC are
# nominal, and sign-off times the slow corner with max RC and the fast corner with min RC, whose
# capacitances are 1.12 and 0.88 times nominal. In run P9 the final stage, timed at nominal, read
# -0.075 ns at the slow corner where sign-off read -0.218 ns, and 2 pins over their load limit where
# sign-off found 14, so the final stages repair and report at these corners too.
set rc_capacitance_factor(slow) 1.12
set rc_capacitance_factor(typ) 1.0
set rc_capacitance_factor(fast) 0.88

# One extraction, written as PREFIX.spef at nominal and as PREFIX.CORNER.spef for each corner, whose
# capacitance unit carries the corner's factor (*C_UNIT 1.12 PF), and each corner's file read for that
# corner. OpenRCX's adjust_rc is not used: within one session it scales from the factors of its earlier
# calls, so that after a second extraction a factor of 1.12 gave 1.4255 times nominal (run P10, whose
# final report read -1.119 ns at slow).
proc extract_corner_parasitics {prefix corner_list} {
    define_process_corner -ext_model_index 0 $::rcx_rules
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $prefix.spef
    set handle [open $prefix.spef]
    set spef [read $handle]
    close $handle
    if {[regexp -all -line {^\*C_UNIT 1 PF$} $spef] != 1} {
        error "rc_corners: $prefix.spef has not exactly one capacitance unit of 1 PF"
    }
    foreach corner $corner_list {
        regsub -line {^\*C_UNIT 1 PF$} $spef "*C_UNIT $::rc_capacitance_factor($corner) PF" scaled
        set handle [open $prefix.$corner.spef w]
        puts -nonewline $handle $scaled
        close $handle
    }
    read_corner_parasitics $prefix $corner_list
}

proc read_corner_parasitics {prefix corner_list} {
    foreach corner $corner_list {
        read_spef -corner $corner $prefix.$corner.spef
    }
}

# The platform's layer and wire RC for estimates, with each corner's capacitance. Every line of the
# platform's script must be one of the three forms below, or the stage stops.
proc set_corner_layer_rc {corner_list} {
    set handle [open $::rc_script]
    set lines [split [read $handle] \n]
    close $handle
    set set_lines 0
    foreach line $lines {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$} $line -> layer res cap]} {
            foreach corner $corner_list {
                set_layer_rc -corner $corner -layer $layer -resistance $res \
                    -capacitance [expr {$cap * $::rc_capacitance_factor($corner)}]
            }
        } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)$} $line -> kind res cap]} {
            foreach corner $corner_list {
                set_wire_rc -corner $corner -$kind -resistance $res \
                    -capacitance [expr {$cap * $::rc_capacitance_factor($corner)}]
            }
        } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)$} $line -> via res]} {
            foreach corner $corner_list {
                set_layer_rc -corner $corner -via $via -resistance $res
            }
        } else {
            error "rc_corners: unparsed line in $::rc_script: $line"
        }
        incr set_lines
    }
    if {!$set_lines} {
        error "rc_corners: no layer RC in $::rc_script"
    }
    puts "rc_corners: $set_lines settings of $::rc_script at [join $corner_list {, }],\
        capacitance times [join [lmap corner $corner_list {set ::rc_capacitance_factor($corner)}] {, }]"
}

# A routed stage's outputs: database, DEF and netlist (without fill) go out ahead of extraction, which
# drops the router's patches; then one extraction at each corner's RC, and the timing, skew and area
# reports named REPORT.
proc save_routed_stage {stage report} {
    write_db $::build/$stage.odb
    write_def $::build/$stage.def
    write_verilog -remove_cells $::fill_cells $::build/$stage.v
    extract_corner_parasitics $::build/$stage $::repair_corners
    hold_test_controls 0
    report_corner_timing $::reports/$report $::repair_corners
    report_placed_timing $::reports/$report
    tee -file $::reports/$report.clock.txt -quiet {report_clock_skew -digits 3}
    tee -file $::reports/$report.area.txt -quiet {report_design_area}
}
