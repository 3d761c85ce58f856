source flow/lib/session.tcl
source flow/steps/diodes.tcl

open_stage_corners 5_cts $repair_corners
set clock_tree_built 1
load_constraints [lindex $modes 0]
release_test_controls

# Every input that a cell reads gets a diode at its pin. A hardened block's abstract states its own
# figures, so the repair after global route sees the nets into it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} continue
    set pin [$bterm getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
    place_diode $block $diode_master input_diode_$diodes $net $x $y
    incr diodes
}
puts "route: $diodes diodes at input ports"

detailed_placement
global_connect

# global route
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set congestion {}
if {[info exists route_allow_congestion] && $route_allow_congestion} {
    set congestion -allow_congestion
}
global_route -congestion_iterations 50 -congestion_report_file $reports/route.congestion.rpt -verbose {*}$congestion

# repair with global-route parasitics
source flow/steps/global_repair.tcl
repair_on_global_routes route $congestion

# antennas seen by global route
source flow/steps/detail_route.tcl
repair_antennas_to_margin -iterations 5
check_placement -verbose

# detailed route, then antennas
set violations [route_in_detail route]

# fill, then the supplies of every new cell
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

tee -file $reports/route.area.txt -quiet {report_design_area}
save_stage 6_route
if {$violations && !([info exists route_allow_violations] && $route_allow_violations)} {
    error "route: $violations routing violations, see $reports/route.drc.rpt"
}
