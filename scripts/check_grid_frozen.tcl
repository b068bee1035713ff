# A test case may have loaded the blocks already.
set failures 0
proc verdict {item ok figure} {
    global failures
    if {$ok} {
        puts "PASS $item: $figure"
    } else {
        puts "FAIL $item: $figure"
        incr failures
    }
}

proc finish {} {
    global failures
    if {$failures} {
        puts "GRID FROZEN FAIL $failures"
        exit 1
    }
    puts "GRID FROZEN PASS"
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# DATABASES
# Each layout is read into a database of its own, so the two blocks stay side by side.
proc open_block {file} {
    if {![file isfile $file]} { return "" }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    return [[$db getChip] getBlock]
}

foreach {side variable default} {
    base GRID_BASE_DB build/nusakan_xip/final.odb
    revision GRID_DB build/nusakan_xip_ab/final.odb
} {
    if {[info exists blocks($side)]} continue
    set file [setting $variable $default]
    set blocks($side) [open_block $file]
    if {$blocks($side) eq ""} {
        verdict database 0 "no file $file"
        finish
    }
    puts "$side database $file"
}

# TOPMETAL1 STRAPS
# Every special-wire shape of the net on TopMetal1, vias aside, in microns.
proc strap_shapes {block net_name} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { return {} }
    set units [$block getDbUnitsPerMicron]
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
            set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {double($value) / $units}]}]
            lappend shapes [list [$box getWireShapeType] {*}$corners]
        }
    }
    return [lsort $shapes]
}

proc only_in {list other} {
    return [lmap item $list {expr {$item in $other ? [continue] : "([join $item { }])"}}]
}

foreach net {VDD VSS} {
    set frozen [strap_shapes $blocks(base) $net]
    set shapes [strap_shapes $blocks(revision) $net]
    if {![llength $frozen]} {
        verdict straps_$net 0 "no TopMetal1 shapes in the base"
        continue
    }
    set missing [only_in $frozen $shapes]
    set added [only_in $shapes $frozen]
    set detail ""
    if {[llength $missing]} { append detail ", missing [join [lrange $missing 0 4] { }]" }
    if {[llength $added]} { append detail ", added [join [lrange $added 0 4] { }]" }
    verdict straps_$net [expr {![llength $missing] && ![llength $added]}] \
        "[llength $shapes] TopMetal1 shapes against [llength $frozen], [llength $missing] missing, [llength $added] added$detail"
}

# FEED POINTS
# The [power] sources of both sign-off configurations, read with Python's TOML parser.
set reader {
import sys, tomllib
with open(sys.argv[1], "rb") as config:
    sources = tomllib.load(config).get("power", {}).get("sources", {})
for net, points in sorted(sources.items()):
    for layer, x, y in points:
        print(f"{net} {layer} {x:.3f} {y:.3f}")
}
foreach {side variable default} {
    base GRID_BASE_CONFIG signoff/nusakan_xip.toml
    revision GRID_CONFIG signoff/nusakan_xip_ab.toml
} {
    set file [setting $variable $default]
    if {[catch {exec python3 -c $reader $file} text]} {
        verdict config_$side 0 "cannot read the sources of $file: [lindex [split $text \n] end]"
        set points($side) {}
        continue
    }
    puts "$side configuration $file"
    set points($side) [split $text \n]
}

foreach net {VDD VSS} {
    set frozen [lsort [lsearch -all -inline $points(base) "$net *"]]
    set own [lsort [lsearch -all -inline $points(revision) "$net *"]]
    if {![llength $frozen]} {
        verdict sources_$net 0 "no feed points in the base configuration"
        continue
    }
    set missing [lmap point $frozen {expr {$point in $own ? [continue] : "([lrange $point 1 end])"}}]
    set added [lmap point $own {expr {$point in $frozen ? [continue] : "([lrange $point 1 end])"}}]
    set detail ""
    if {[llength $missing]} { append detail ", missing [join [lrange $missing 0 4] { }]" }
    if {[llength $added]} { append detail ", added [join [lrange $added 0 4] { }]" }
    verdict sources_$net [expr {![llength $missing] && ![llength $added]}] \
        "[llength $own] feed points against [llength $frozen], [llength $missing] missing, [llength $added] added$detail"
}

finish
