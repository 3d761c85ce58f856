# The tile fills its column at the top, two tiles and their channel spanning the top's core, so its
# height is fixed in rows and its width follows from the cell area and its growth at the target.
set margin_y [snap $core_margin $row_height]
set core_height [expr {$die_rows * $row_height - 2 * $margin_y}]
set core_area [expr {$synth_area * $growth_allowance / $core_utilization}]
set core_width [snap [expr {$core_area / $core_height}] $site_width]
puts "floorplan: [format %.0f $synth_area] um2 of cells at [expr {round(100 * $core_utilization)}]% needs [format %.0f $core_area] um2,\
    core $core_width x [format %.2f $core_height] um, die $die_rows rows tall with a $core_margin um margin"
init_core $core_width $core_height $core_margin

# pins on the edge that faces the spine, grouped as the spine delivers them
set pin_groups {
    ld0_valid ld0_addr* ld0_data*
    ld1_valid ld1_addr* ld1_data*
    - clk rst_n test_mode scan_en scan_in* scan_out* -
    win_start win_count* win_lo* win_hi*
    - flag_valid flag_bits*
}
place_edge_pins east $pin_groups
