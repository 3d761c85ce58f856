# Diodes that the route step and the routed ECO put in, shared by both.

# A diode of MASTER named NAME on NET, at X and Y (database units), left PLACED for the legalizer.
proc place_diode {block master name net x y} {
    set diode [odb::dbInst_create $block $master $name]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    return $diode
}

# The pins of NET's diodes (instances of MASTER_NAME) as {found x y} lists, as getAvgXY gives them.
proc diode_points {net master_name} {
    set points {}
    foreach sink [$net getITerms] {
        if {[[[$sink getInst] getMaster] getName] eq $master_name} {
            lappend points [$sink getAvgXY]
        }
    }
    return $points
}

# Whether one of POINTS ({found x y} lists) lies within REACH um of X and Y (database units),
# measured along the axes.
proc diode_within {points x y reach} {
    foreach point $points {
        lassign $point found diode_x diode_y
        if {abs($diode_x - $x) + abs($diode_y - $y) <= [ord::microns_to_dbu $reach]} {
            return 1
        }
    }
    return 0
}
