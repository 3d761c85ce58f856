source flow/lib/session.tcl

open_stage_corners 6_route $repair_corners
set clock_tree_built 1
load_constraints [lindex $modes 0]

# fixes on the routed database
if {[file exists flow/$level/eco.tcl]} {
    source flow/$level/eco.tcl
}

# database, layout, netlist, and one extraction written at nominal (7_final.spef) and at each corner's
# RC (7_final.CORNER.spef), with the reports
source flow/steps/rc_corners.tcl
save_routed_stage 7_final final
puts "saved 7_final"
