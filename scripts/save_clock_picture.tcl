# CLOCK NETS
# The picture shows the wires of both clock trees over the macros and the cell outlines. The
# tree builder marks the nets it builds as clock nets, and the SRAM feeds and gated nets are
# marked here for the picture only, in a database that is not written back.
source flow/lib/common.tcl
set checked_db $build_dir/final.odb
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} { set checked_db $::env(CHECK_DB) }
set picture $build_dir/final_clock.png
if {[info exists ::env(PICTURE)] && $::env(PICTURE) ne ""} { set picture $::env(PICTURE) }
read_libraries slow
read_db $checked_db
set ::clock_tree_built 1
read_constraints func
set marked 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver eq ""} continue
    if {[llength [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] clocks]]} {
        $net setSigType CLOCK
        incr marked
    }
}
foreach port {clk_core clk_cfg} { [[[ord::get_db_block] findBTerm $port] getNet] setSigType CLOCK }
utl::report "clock nets: $marked"
save_image -resolution 1.0 \
    -display_option {Nets/Signal false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $picture
utl::report "picture $picture"
