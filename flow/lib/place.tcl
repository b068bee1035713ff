source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
read_stage pdn
read_constraints func
set_parasitic_estimate
set_dont_use $repair_dont_use

# PIN ORDER
# The floorplan put each pin on its edge without cell positions. A first placement without
# the pins lets the pin placer order them, within the edge spans that the floorplan stored.
# Once the pins are frozen, every run copies them from the pin file instead.
step pin_order
global_placement -skip_io -density $place_density
if {[info exists frozen_pins]} {
    source flow/lib/frozen_pins.tcl
    copy_pins $frozen_pins
} else {
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20 -min_distance 2
}

# EARLY REPAIR
# Tie cells come before the case analysis is first lifted, because STA loses the constants
# of tie cells created after that. The repair on the first placement splits the nets above
# the kit's fanout limit of 8: timing-driven placement otherwise stops with RSZ-2008 on
# such a net (64 loads still clumped early in placement).
step early_repair
buffer_ports -inputs -outputs
repair_tie_fanout -separation 5 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 5 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_electrical

# GLOBAL PLACEMENT
# The placer's own repair is kept virtual: buffers it would add join no fence, so the
# channels' nets would be pulled out to the east region. With the small channel fences the
# overflow starts below the first default reweight point (64%), and the virtual repair then
# met cells still stacked on one spot and stopped with RSZ-2008. The first timing pass waits
# until the cells have spread to 45%.
step global_placement
global_placement -density $place_density -timing_driven -timing_driven_net_reweight_overflow {45 20} -keep_resize_below_overflow 0

# SCAN CHAINS
# The scan inputs had no loads when the ports were buffered, and a chain whose first flop lies
# near its port would start without a buffer (scan_in[1] in run r08).
step scan_stitch
scan_stitch [stage_report scan_chains.txt]
foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell sg13g2_buf_2 -buffer_name scan_input -net_name scan_input_net
}

# WIRES AND SCAN NETS
step repair_design
repair_electrical

# MACRO PIN ROWS
# repair_design leaves a net above the kit's fanout limit of 8 when its loads are a straight
# row of macro pins (the tag stores' bit masks), because its load regions never split such a
# row. Each of these nets gets a buffer for every eight pins along the row, 5 um into the
# channel. insert_buffer crashes unless it is given the names.
step macro_pin_fanout
set row_buffers 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] <= 8 || 0 in [lmap iterm $loads {[[$iterm getInst] getMaster] isBlock}]} continue
    set loads [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $loads]
    set size [expr {int(ceil(double([llength $loads]) / ceil([llength $loads] / 8.0)))}]
    for {set start 0} {$start < [llength $loads]} {incr start $size} {
        set group [lrange $loads $start [expr {$start + $size - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap iterm $group {lindex [location $iterm] 0}]] / [llength $group]}]
        set y [lindex [location [lindex $group 0]] 1]
        set y [expr {[[[lindex $group 0] getInst] getOrient] eq "MX" ? $y + [database_units 5] : $y - [database_units 5]}]
        incr row_buffers
        insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] \
            -load_pins [lmap iterm $group {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
            -location [list [microns $x] [microns $y]] -buffer_name macro_row -net_name macro_row_net
    }
}
utl::report "buffers on macro pin rows: $row_buffers"

# SHARED TIE CELLS
# repair_tie_fanout gives every tied pin a tie cell of its own. Every flop of the kit has a
# reset pin, and one without a reset gets a tie: in run r12 that made 5,073 tie cells of
# 7.26 um2 each, one load apiece, 21,969 um2 of them in the east region (2.2 points of its
# density). The pins carry constants, so a tie cell serves up to tie_fanout_max loads
# within tie_share_radius of it, in the same fence, and the others are taken out before
# legalization.
step tie_sharing
proc share_ties {} {
    global tie_high tie_low tie_fanout_max tie_share_radius
    set block [ord::get_db_block]
    set radius [database_units $tie_share_radius]
    set removed 0
    set kept 0
    foreach tie [list $tie_high $tie_low] {
        lassign $tie master_name port
        set ties {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $master_name} continue
            set net [[$inst findITerm $port] getNet]
            if {$net eq "NULL"} continue
            lassign [location $inst] x y
            lappend ties [list [$inst getName] $inst $net $x $y]
        }
        set ties [lsort -integer -index 3 $ties]
        set done [dict create]
        set count [llength $ties]
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $ties $i] name inst net x y
            if {[dict exists $done $name]} continue
            dict set done $name 1
            incr kept
            set group [$inst getGroup]
            set loads [expr {[llength [$net getITerms]] - 1}]
            for {set j [expr {$i + 1}]} {$j < $count && $loads < $tie_fanout_max} {incr j} {
                # a cell taken out earlier is known by its name alone
                lassign [lindex $ties $j] other_name other other_net ox oy
                if {$ox - $x > $radius} break
                if {[dict exists $done $other_name] || abs($oy - $y) > $radius || [$other getGroup] ne $group} continue
                set other_loads [lmap iterm [$other_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
                if {$loads + [llength $other_loads] > $tie_fanout_max} continue
                foreach iterm $other_loads {
                    $iterm disconnect
                    $iterm connect $net
                }
                incr loads [llength $other_loads]
                dict set done $other_name 1
                # repair_tie_fanout marks its tie cells and nets dont-touch
                $other setDoNotTouch 0
                $other_net setDoNotTouch 0
                odb::dbInst_destroy $other
                odb::dbNet_destroy $other_net
                incr removed
            }
        }
    }
    utl::report "tie cells kept: $kept, taken out: $removed"
}
share_ties

# LEGALIZATION
# Timing is repaired on a legal placement, so that the last legalization moves only the
# cells that the repair changed.
step legalize
adopt_fenced_cells
detailed_placement

# SETUP REPAIR
# Rebuffering can string dozens of rebuffer cells in series on a side path, which later
# becomes critical. Such chains are taken out, the wires are repaired again, and a second
# pass repairs without rebuffering.
if {$place_repair_timing} {
    step repair_timing
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin

    step remove_chains
    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
            lappend chained [$inst getName] [[[lindex $loads 0] getInst] getName]
        }
    }
    set chained [lsort -unique $chained]
    utl::report "rebuffer cells in chains: [llength $chained]"
    # remove_buffers without names would strip every buffer
    if {[llength $chained]} { remove_buffers {*}$chained }
    repair_electrical
    repair_timing -setup -setup_margin $setup_margin -sequence unbuffer,sizeup,swap,split,clone
}

# DETAILED PLACEMENT
step detailed_placement
adopt_fenced_cells
if {[catch detailed_placement message]} {
    write_db $build_dir/place_failed.odb
    utl::error FLW 30 "detailed placement failed, database kept in $build_dir/place_failed.odb: $message"
}
optimize_mirroring
check_placement -verbose
check_macros

# CHECKS AND REPORTS
step reports
estimate_parasitics -placement
check_constraints
report_timing_summary place_timing
report_densities place_density
write_stage place
save_layout_image place
