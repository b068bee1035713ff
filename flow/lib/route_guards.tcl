# ROUTE GUARDS
# A stage that routes only the nets of the cells it changed stops where one of those nets is
# left without wires, or where the layout has an antenna violation, since the sign-off would
# find either only hours later.
proc check_nets_wired {nets label} {
    set unrouted {}
    foreach net $nets {
        if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
    }
    if {[llength $unrouted]} { utl::error FLW 71 "$label: nets left without wires: [join $unrouted {, }]" }
}

proc check_no_antennas {report label} {
    if {[check_antennas -report_file $report]} { utl::error FLW 72 "$label: antenna violations, see $report" }
}
