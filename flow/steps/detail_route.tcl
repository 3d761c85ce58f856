# detailed route, then antennas again until none are left or the level's rounds run out; reports
# and the maze log take the stage's name
proc route_in_detail {stage} {
    # The router skips the technology LEF's LEF58 cut enclosure rules, which the kit's DRC deck checks.
    suppress_message DRT 349
    set route_args [list -output_drc $::reports/$stage.drc.rpt -output_maze $::build/$stage.maze.log -verbose 1]
    detailed_route {*}$route_args
    set round 0
    while {[check_antennas] && $round < $::antenna_iterations} {
        repair_antennas $::antenna_cell
        detailed_route {*}$route_args
        incr round
    }
    check_antennas -report_file $::reports/$stage.antennas.txt
    set violations [detailed_route_num_drvs]
    puts "$stage: $violations routing violations after $round antenna rounds"
    return $violations
}
