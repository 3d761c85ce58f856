source scripts/settings.tcl
settings POWER name database parasitics activity scope {libraries LIBERTY} period table
set annotation_limit 0.95

# inputs
set missing 0
foreach path [concat [list $database $parasitics $activity] $libraries] {
    if {![file isfile $path] || [file size $path] == 0} {
        puts "FAIL input: $path is missing"
        incr missing
    }
}
if {$missing} {
    exit 1
}

read_db $database
foreach library $libraries {
    read_liberty $library
}

# boundary of the level's functional constraints
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_case_analysis 0 [get_ports {test_mode scan_en}]

# parasitics
read_spef $parasitics
sta::redirect_string_begin
report_parasitic_annotation
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> bare]} {
    puts "FAIL parasitics $name: no annotation report"
    exit 1
}
set nets [llength [get_nets *]]
set share [expr {$nets ? 1.0 - double($bare) / $nets : 0.0}]
puts [format "parasitics %s: %d of %d nets annotated (%.1f%%)" $name [expr {$nets - $bare}] $nets [expr {100 * $share}]]
if {$share < $annotation_limit} {
    puts "FAIL parasitics $name: [format %.1f [expr {100 * $share}]]% of nets annotated, under [expr {100 * $annotation_limit}]%"
    exit 1
}

# activity
read_saif -scope $scope $activity
sta::redirect_string_begin
report_activity_annotation
set text [sta::redirect_string_end]
set annotated 0
set bare 0
regexp -line {^saif\s+(\d+)} $text -> annotated
regexp -line {^unannotated\s+(\d+)} $text -> bare
set pins [expr {$annotated + $bare}]
set share [expr {$pins ? double($annotated) / $pins : 0.0}]
puts [format "activity %s: %d of %d pins annotated from %s (%.1f%%)" $name $annotated $pins $scope [expr {100 * $share}]]
if {$share < $annotation_limit} {
    puts "FAIL activity $name: [format %.1f [expr {100 * $share}]]% of pins annotated from $scope, under [expr {100 * $annotation_limit}]%"
    exit 1
}

# groups as the tool counts them
sta::redirect_string_begin
report_power -digits 6
set text [sta::redirect_string_end]
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
        puts "FAIL power $name: no $group line in report_power"
        exit 1
    }
    puts "tool_group $name $group $internal $switching $leakage $total"
}

# every instance, with the tool's clock network: all outputs carry a clock
set scene [sta::cmd_scene]
set handle [open $table w]
foreach instance [get_cells *] {
    set power [sta::instance_power $instance $scene]
    set outputs 0
    set clocked 0
    foreach pin [get_pins -of_objects $instance -filter "direction==output"] {
        incr outputs
        if {[get_property $pin clocks] ne ""} {
            incr clocked
        }
    }
    set group combinational
    if {[get_property $instance is_macro]} {
        set group macro
    } elseif {$outputs == 0} {
        set group none
    } elseif {$clocked == $outputs} {
        set group clock
    }
    puts $handle "[get_full_name $instance]\t[get_property $instance ref_name]\t$group\t[join $power \t]"
}
close $handle
puts "instances $name: [llength [get_cells *]] written to $table"
