# Counts the placed standard cells (fill and decap left out) and lists the macros of both levels'
# last databases, run from the project's folder:
#   openroad -no_init -exit scripts/cell_census.tcl
# It stops with an error when a database is missing.
foreach {level db} [list pi0_veto build/pi0_veto/7_eco.odb pair_tile build/pair_tile/7_final.odb] {
    if {![file isfile $db]} {
        error "cell_census: $db is missing"
    }
    set d [odb::dbDatabase_create]
    odb::read_db $d $db
    set block [[$d getChip] getBlock]
    set cells 0
    set fill 0
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend macros "[$inst getName] [$master getName]"
            continue
        }
        if {[string match "*fill*" [$master getName]] || [string match "*decap*" [$master getName]]} {
            incr fill
            continue
        }
        incr cells
    }
    puts "$level: $cells placed cells, $fill fill cells left out, [llength $macros] macros"
    foreach macro [lsort $macros] {
        puts "  $macro"
    }
    odb::dbDatabase_destroy $d
}
