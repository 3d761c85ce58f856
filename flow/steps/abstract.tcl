source flow/lib/session.tcl

# one corner a session, since with several loaded every view gets the slow corner's clock-to-output
set corner $::env(FLOW_CORNER)
set source $::env(FLOW_SOURCE)
set timing_view 1
open_stage $source $corner

# a view from after the tree carries the tree's latency
if {$source ne "4_place"} {
    set clock_tree_built 1
}
load_constraints [lindex $modes 0]

# the top applies its own case analysis and derates to these arcs, so the view is written without either
release_test_controls
unset_timing_derate

# each corner's view from that corner's extraction, maximum RC at slow and minimum RC at fast
if {$source eq "4_place"} {
    estimate_parasitics -placement
} else {
    set parasitics [expr {$corner eq "typ" ? "$build/$source.spef" : "$build/$source.$corner.spef"}]
    if {![file exists $parasitics]} {
        error "abstract: $parasitics is missing"
    }
    read_spef $parasitics
    puts "abstract: $corner view from $parasitics"
}

set view $build/${design_top}_$corner_name($corner).lib
write_timing_model -library_name ${design_top}_$corner_name($corner) -cell_name $design_top $view
puts "abstract: $view"
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$design_top.lef
    puts "abstract: $build/$design_top.lef"
}
puts "saved abstract"
