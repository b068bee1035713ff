# Each guard of the routing stages must stop on a bad copy of a routed layout: one signal
# net without its wires (GUARD_CASE wires), or every antenna diode cut off its net
# (GUARD_CASE antennas).
source flow/lib/common.tcl
source flow/lib/route_guards.tcl
read_physical_libraries
read_db $::env(GUARD_DB)
set block [ord::get_db_block]

switch $::env(GUARD_CASE) {
    wires {
        foreach net [$block getNets] {
            if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] >= 2} break
        }
        utl::report "wires taken from net [$net getName]"
        odb::dbWire_destroy [$net getWire]
        check_nets_wired [list $net] bad
    }
    antennas {
        set cut 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $antenna_cell} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                    $iterm disconnect
                    incr cut
                }
            }
        }
        utl::report "antenna diodes cut off their nets: $cut"
        check_no_antennas $::env(GUARD_OUT)/antennas.rpt bad
    }
}
utl::report "ROUTE GUARD SILENT"
