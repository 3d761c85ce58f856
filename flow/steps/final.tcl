source flow/lib/session.tcl

open_stage_corners 6_route $repair_corners
set clock_tree_built 1
load_constraints [lindex $modes 0]

# fixes on the routed database
if {[file exists flow/$level/eco.tcl]} {
    source flow/$level/eco.tcl
}

# database, layout and netlist go out ahead of extraction, which drops the router's patches
write_db $build/7_final.odb
write_def $build/7_final.def
write_verilog -remove_cells $fill_cells $build/7_final.v

# one extraction, written at nominal (7_final.spef) and at each corner's RC (7_final.CORNER.spef)
source flow/steps/rc_corners.tcl
extract_corner_parasitics $build/7_final $repair_corners

hold_test_controls 0
report_corner_timing $reports/final $repair_corners
report_placed_timing $reports/final
tee -file $reports/final.clock.txt -quiet {report_clock_skew -digits 3}
tee -file $reports/final.area.txt -quiet {report_design_area}
puts "saved 7_final"
