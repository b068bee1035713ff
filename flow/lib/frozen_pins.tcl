# PIN COPY
# Every signal pin takes the shapes, layers and placement status that the pin file gives, and
# the file must have the block's die, core and signal ports. The supply pins are the power
# grid's.
proc copy_pins {pin_file} {
    if {![file exists $pin_file]} { utl::error FLW 80 "no pin file $pin_file" }
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set shapes [dict create]
    set file [open $pin_file]
    while {[gets $file line] >= 0} {
        if {[string match #* $line] || $line eq ""} continue
        set fields $line
        switch [lindex $fields 0] {
            units {
                if {[lindex $fields 1] != [$block getDbUnitsPerMicron]} {
                    utl::error FLW 81 "$pin_file has [lindex $fields 1] units per micron, the block [$block getDbUnitsPerMicron]"
                }
            }
            die - core {
                set box [$block [expr {[lindex $fields 0] eq "die" ? "getDieArea" : "getCoreArea"}]]
                set own [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {$own ne [lrange $fields 1 4]} { utl::error FLW 82 "[lindex $fields 0] area $own differs from [lrange $fields 1 4] in $pin_file" }
            }
            pin { dict lappend shapes [lindex $fields 1] [lrange $fields 2 end] }
            default { utl::error FLW 85 "$pin_file: cannot read '$line'" }
        }
    }
    close $file

    # PORTS
    set missing {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![dict exists $shapes [$bterm getName]]} { lappend missing "[$bterm getName] (not in $pin_file)" }
    }
    dict for {name entries} $shapes {
        if {[$block findBTerm $name] eq "NULL"} { lappend missing "$name (not in the block)" }
    }
    if {[llength $missing]} {
        puts [join [lrange $missing 0 19] \n]
        utl::error FLW 83 "[llength $missing] ports are missing on one side"
    }

    # SHAPES
    dict for {name entries} $shapes {
        set bterm [$block findBTerm $name]
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        foreach entry $entries {
            lassign $entry layer x0 y0 x1 y1 status
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
            $bpin setPlacementStatus $status
        }
    }
    utl::report "pins copied from $pin_file: [dict size $shapes] ports"
}
