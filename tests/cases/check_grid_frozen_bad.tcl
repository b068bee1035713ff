# The base layout against a copy of itself in which the first VDD strap on TopMetal1 lies one
# TopMetal1 track (3.28 um) east, and against a configuration whose first VSS feed point lies
# 1 um north. The grid check must fail the VDD straps and the VSS feed points, and pass the
# rest.
set out [expr {[info exists ::env(GRID_OUT)] ? $::env(GRID_OUT) : "build/grid_check/bad"}]
file mkdir $out

# LAYOUTS
foreach {side variable} {base GRID_BASE_DB revision GRID_DB} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $::env($variable)
    set blocks($side) [[$db getChip] getBlock]
}

# MOVED STRAP
set block $blocks(revision)
set shift [expr {round(3.28 * [$block getDbUnitsPerMicron])}]
set moved ""
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
        odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $shift}] [$box yMin] \
            [expr {[$box xMax] + $shift}] [$box yMax] [$box getWireShapeType]
        set moved [format "%.3f %.3f" [expr {double([$box xMin]) / [$block getDbUnitsPerMicron]}] [expr {double([$box yMin]) / [$block getDbUnitsPerMicron]}]]
        odb::dbSBox_destroy $box
        break
    }
    if {$moved ne ""} break
}
puts "moved the VDD strap at $moved by 3.28 um"

# MOVED FEED POINT
set config [open $::env(GRID_BASE_CONFIG)]
set text [read $config]
close $config
set start [string first "sources.VSS = \[" $text]
regexp -start $start -indices {\["TopMetal1", [0-9.]+, ([0-9.]+)\]} $text -> y_range
set y [string range $text {*}$y_range]
set text [string replace $text {*}$y_range [format %.2f [expr {$y + 1.0}]]]
set config [open $out/bad.toml w]
puts -nonewline $config $text
close $config
set ::env(GRID_CONFIG) $out/bad.toml
puts "moved the first VSS feed point from y $y by 1 um"

source scripts/check_grid_frozen.tcl
