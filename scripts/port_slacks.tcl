# worst setup and hold slack of the paths from each input and to each output, clocks left out
proc port_slacks {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set found {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        set row [list $name [get_property $port direction]]
        foreach delay {max min} {
            set slack none
            foreach end [find_timing_paths $side $port -path_delay $delay -group_path_count 1] {
                set value [sta::time_sta_ui [$end slack]]
                if {$slack eq "none" || $value < $slack} {
                    set slack [format %.4f $value]
                }
            }
            lappend row $slack
        }
        lappend found $row
    }
    return [lsort -index 0 $found]
}
