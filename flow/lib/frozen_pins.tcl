# PIN SHAPES
proc pin_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lappend shapes [list [$bpin getPlacementStatus] [lsort $boxes]]
    }
    return [lsort $shapes]
}

proc area_corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# PIN COPY
# Every block pin takes the shapes, layers and placement status of its namesake in the
# signed-off layout, which must have the same die, core and ports.
proc copy_pins {db_file} {
    if {![file exists $db_file]} { utl::error FLW 80 "no database $db_file to copy the pins from" }
    set base_db [odb::dbDatabase_create]
    odb::read_db $base_db $db_file
    set base [[$base_db getChip] getBlock]
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]

    # OUTLINE
    if {[$base getDbUnitsPerMicron] != [$block getDbUnitsPerMicron]} {
        utl::error FLW 81 "$db_file has [$base getDbUnitsPerMicron] units per micron, the block [$block getDbUnitsPerMicron]"
    }
    foreach {name getter} {die getDieArea core getCoreArea} {
        set frozen [area_corners [$base $getter]]
        set own [area_corners [$block $getter]]
        if {$frozen ne $own} { utl::error FLW 82 "$name area $own differs from $frozen in $db_file" }
    }

    # PORTS
    set missing {}
    foreach bterm [$block getBTerms] {
        if {[$base findBTerm [$bterm getName]] eq "NULL"} { lappend missing "[$bterm getName] (not in $db_file)" }
    }
    foreach bterm [$base getBTerms] {
        if {[$block findBTerm [$bterm getName]] eq "NULL"} { lappend missing "[$bterm getName] (not in the block)" }
    }
    if {[llength $missing]} {
        puts [join [lrange $missing 0 19] \n]
        utl::error FLW 83 "[llength $missing] ports are missing on one side"
    }

    # SHAPES
    set changed 0
    foreach bterm [$block getBTerms] {
        set frozen [$base findBTerm [$bterm getName]]
        if {[pin_shapes $bterm] ne [pin_shapes $frozen]} { incr changed }
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        foreach bpin [$frozen getBPins] {
            set copy [odb::dbBPin_create $bterm]
            foreach box [$bpin getBoxes] {
                set layer [$tech findLayer [[$box getTechLayer] getName]]
                odb::dbBox_create $copy $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
            $copy setPlacementStatus [$bpin getPlacementStatus]
        }
        if {[pin_shapes $bterm] ne [pin_shapes $frozen]} { utl::error FLW 84 "[$bterm getName] differs from $db_file after the copy" }
    }
    utl::report "pins copied from $db_file: [llength [$block getBTerms]] ports, $changed moved"
    odb::dbDatabase_destroy $base_db
}
