# Timing repair on global-route parasitics: setup in functional mode as after the tree, hold with the
# test controls free, then the new and moved cells legalized and their nets routed again globally.
# Reports take the stage's name: STAGE_global before the repair and STAGE after it. The route stage
# and the top's ECO stage share it.
proc repair_on_global_routes {stage congestion} {
    hold_test_controls 0
    estimate_parasitics -global_routing
    report_corner_timing $::reports/${stage}_global $::repair_corners
    repair_timing -setup -setup_margin $::setup_margin -skip_gate_cloning -verbose
    release_test_controls
    repair_timing -hold -hold_margin $::hold_margin -verbose
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::reports/$stage.congestion_repair.rpt {*}$congestion
    hold_test_controls 0
    estimate_parasitics -global_routing
    report_corner_timing $::reports/$stage $::repair_corners
    report_placed_timing $::reports/$stage
}
