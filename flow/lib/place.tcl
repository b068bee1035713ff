source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
read_stage pdn
read_constraints func
set_parasitic_estimate

# SRAM CLOCK LEAD
# Until the tree is built the clocks are ideal, and the plan puts the SRAM clock pins
# sram_clock_lead ahead of the registers (specification, section Clock tree). With
# sram_lead_at_placement the placement times the SRAM clock pins with that lead, so that the
# timing-driven placement and the setup repair see the paths into the SRAMs as the tree will
# time them. On run ab11's placement, ideal clocks read fetch_hready into A_MEN of line way 3
# at +0.215 ns and the lead at -0.585 ns, and after the tree that path was ab11's worst
# (-0.216 ns after the timing ECO); with the lead, the paths into the SRAMs lead the list.
# The lead is sram_placement_lead, the plan's lead with the spread that the sign-off's
# derates add to it on the routed tree (block setup).
if {$sram_lead_at_placement} {
    set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13*" *] -filter "name == A_CLK"]
    if {[llength $sram_clock_pins] != 8} { utl::error FLW 31 "SRAM clock pins found: [llength $sram_clock_pins], expected 8" }
    set_clock_latency -$sram_placement_lead $sram_clock_pins
}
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

# WAY MERGE AT THE CHANNEL MOUTHS
# A line way's read data is caught by capture registers fenced along its pin edge, and each
# capture register drives one gate of the way merge, which also takes the way's hit select.
# Placement puts that gate beside its capture register, up to 760 um west of the channel's
# mouth, so the late hit select is spread out along the whole channel and the merged bit
# comes back east to the HRDATA registers (run ab06: 2.18 ns from the select's driver at the
# mouth of C3 to a merge gate at x = 104 um in C1, and 1.86 ns from that gate's output to the
# next merge stage at the column's edge). The capture register's output is ready early in
# the cycle, so where mouth_merge_macros names the ways, these gates (found by query: the
# combinational, fenced loads of the capture registers on those macros' A_DOUT pins) are
# placed at the east end of their channel before global placement and held there while it
# runs, so that the select's buffers and the next merge stage are placed around them: each
# way's gates in a block mouth_merge_depth wide on the rows nearest its pin edge, in the
# order of the A_DOUT pins along the edge. Legalization then places them on the rows.
# The macros that a cell's outputs reach through buffers
proc served_macros {cell} {
    set macros {}
    set nets {}
    foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {[[$inst getMaster] isBlock]} {
                lappend macros [$inst getName]
            } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            } else {
                lappend macros [$inst getName]
            }
        }
    }
    return [lsort -unique $macros]
}

proc merge_gates_to_mouths {pattern depth address_pins} {
    global row_height
    set columns 8
    set held {}
    foreach inst [macro_instances] {
        if {![string match $pattern [$inst getName]]} continue
        set gates {}
        set drivers {}
        foreach iterm [$inst getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            lassign [location $iterm] pin_x pin_y
            foreach capture [[$iterm getNet] getITerms] {
                if {![$capture isInputSignal]} continue
                set q [[$capture getInst] findITerm Q]
                if {$q eq "NULL" || [$q getNet] eq "NULL"} continue
                foreach load [[$q getNet] getITerms] {
                    if {![$load isInputSignal]} continue
                    set gate [$load getInst]
                    if {[[$gate getMaster] isBlock] || [$gate findITerm CLK] ne "NULL" || [$gate getGroup] eq "NULL"} continue
                    lappend gates [list $pin_x $gate]
                }
            }
        }
        if {![llength $gates]} { utl::error FLW 70 "no way merge gate found for [$inst getName]" }
        set group [[lindex $gates 0 1] getGroup]
        # The last select stage of the way's address and enables, where address_pins names
        # the pins: the first cell that is not a buffer ahead of each pin, when it serves
        # this macro alone. The fence walk leaves these cells free, since their inputs are
        # shared with the other ways' stages.
        if {$address_pins ne ""} {
            foreach iterm [$inst getITerms] {
                if {![regexp $address_pins [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
                lassign [location $iterm] pin_x pin_y
                set driver [[$iterm getNet] getFirstOutput]
                while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
                    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
                }
                if {$driver eq "NULL"} continue
                set cell [$driver getInst]
                if {[[$cell getMaster] isBlock] || [$cell findITerm CLK] ne "NULL"} continue
                if {[served_macros $cell] ne [list [$inst getName]]} continue
                if {[$cell getGroup] eq "NULL"} {
                    $group addInst $cell
                    set property [odb::dbBoolProperty_find $cell east_of_column]
                    if {$property ne "NULL"} { odb::dbProperty_destroy $property }
                }
                if {[$cell getGroup] eq $group} { lappend drivers [list $pin_x $cell] }
            }
        }
        set box [lindex [[$group getRegion] getBoundaries] 0]
        # the pin edge faces the channel: the south edge in R0, the north edge in MX
        set downward [expr {[$inst getOrient] eq "R0"}]
        set pitch [expr {[database_units $depth] / $columns}]
        set row [database_units $row_height]
        set index 0
        foreach entry [concat [lsort -integer -index 0 $gates] [lsort -integer -index 0 $drivers]] {
            set gate [lindex $entry 1]
            set x [expr {[$box xMax] - [database_units $depth] + ($index % $columns) * $pitch}]
            set offset [expr {($index / $columns) * $row}]
            set y [expr {$downward ? [$box yMax] - $row - $offset : [$box yMin] + $offset}]
            $gate setLocation $x $y
            $gate setPlacementStatus FIRM
            lappend held $gate
            incr index
        }
        utl::report "[$inst getName]: [llength $gates] way merge gates and [llength $drivers] address stages held at the mouth of [$group getName]"
    }
    return $held
}

# The early repair split the select nets into chains of buffers before any cell had its
# place (ab07: ten buffers in series from the mouth of C3 to the merge gates of C1, 3.3 ns
# on placement parasitics), and the merged bits into wire buffers along paths that the
# placement then shortened (eight buf_2 within 60 um, 0.77 ns). Once the gates have their
# places, the repair's buffers on the select nets (from the last driver that is not such a
# buffer) and on the nets out of the gates and out of the next stage are taken out, and
# each select net gets a tree of its own: one buffer for each eight of its loads in order
# of place, at their middle, with the loads of each channel fence taken apart. The
# electrical repair after the scan chains buffers the rest. In a first try of run ab19 the
# transfer start's enable net (ten loads in C1, C2 and C3) got one buffer for eight loads
# from C3 to C1 at y = 764 um, so line way 1's enable ran from the mouth of C1 down to C2
# and back.
proc resizer_buffer {inst} {
    return [expr {[regexp {^(fanout|wire|load_slew|max_length|split|rebuffer)[0-9]+$} [$inst getName]]
                  && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}

proc buffer_tree {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![resizer_buffer $inst]} continue
        lappend found [$inst getName] {*}[buffer_tree [[$inst findITerm X] getNet]]
    }
    return $found
}

proc root_net {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![resizer_buffer [$driver getInst]]} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

proc select_trees {gates buffer} {
    set block [ord::get_db_block]
    set roots [dict create]
    set removed {}
    foreach gate $gates {
        foreach iterm [$gate getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [root_net [$iterm getNet]]
            set driver [$net getFirstOutput]
            # the other input comes from the capture register
            if {$driver eq "NULL" || [[$driver getInst] findITerm CLK] ne "NULL"} continue
            dict set roots [$net getName] 1
        }
        # the gate's output and the next stage's
        foreach net [output_nets $gate] {
            lappend removed {*}[buffer_tree $net]
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [resizer_buffer [$load getInst]] || [[[$load getInst] getMaster] isBlock]} continue
                foreach next [output_nets [$load getInst]] { lappend removed {*}[buffer_tree $next] }
            }
        }
    }
    foreach name [dict keys $roots] { lappend removed {*}[buffer_tree [$block findNet $name]] }
    set removed [lsort -unique $removed]
    # remove_buffers without names would strip every buffer
    if {[llength $removed]} { remove_buffers {*}$removed }
    set inserted 0
    foreach name [dict keys $roots] {
        set net [$block findNet $name]
        set loads {}
        set fences [dict create]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [location $iterm] x y
            set group [[$iterm getInst] getGroup]
            set fence [expr {$group eq "NULL" ? "" : [$group getName]}]
            dict lappend fences $fence [list $y $x [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
            lappend loads $fence
        }
        if {[llength $loads] <= 8} continue
        dict for {fence members} $fences {
            set members [lsort -integer -index 0 [lsort -integer -index 1 $members]]
            for {set start 0} {$start < [llength $members]} {incr start 8} {
                set chunk [lrange $members $start [expr {$start + 7}]]
                if {[llength $chunk] < 2} continue
                set x [expr {[tcl::mathop::+ {*}[lmap load $chunk {lindex $load 1}]] / [llength $chunk]}]
                set y [expr {[tcl::mathop::+ {*}[lmap load $chunk {lindex $load 0}]] / [llength $chunk]}]
                insert_buffer -net [get_nets $name] -load_pins [get_pins [lmap load $chunk {lindex $load 2}]] \
                    -buffer_cell $buffer -location [list [microns $x] [microns $y]] -buffer_name select_tree -net_name select_tree_net
                incr inserted
            }
        }
    }
    utl::report "way merge: [llength $removed] repair buffers taken out, [dict size $roots] select nets given $inserted tree buffers"
}

set merge_gates {}
if {$mouth_merge_macros ne ""} { set merge_gates [merge_gates_to_mouths $mouth_merge_macros $mouth_merge_depth $mouth_address_pins] }

# TRANSFER START AT THE CHANNEL MOUTH
# A line way is read in the cycle in which the fetch port's address phase is sampled, so its
# enable comes from the AHB inputs through the start decode (HSEL, HTRANS, HREADY), the
# port's start signal and the line cache's shared enable gate. The start signal also loads
# the port's registers, and placement put the decode's inverter and the shared gate beside
# them at the die's middle (run ab18: the inverter at y = 454 um, the shared gate at the
# mouth of C3), so the path ran 800 um south from the north pins and 630 um back north to
# the line ways of C1, with 2.4 ns of wire buffers, and it missed by 0.44 ns after the timing
# ECO. Where mouth_start_ports names the AHB inputs (a regular expression), the cells on
# combinational paths from them to the pins that mouth_start_pins names on the line cache's
# macros (found by query: the cells that both a forward walk from the ports and a backward
# walk from the pins reach) are held beside the mouth of the channel, among those whose
# macros they serve, that lies nearest to the ports, just east of its fence, while global
# placement runs. The path then runs straight from the pins past the nearest channel to the
# others. Buffers, fenced cells and cells already held at a mouth are left to placement.
proc start_cone {ports pins macro_pattern depth} {
    set block [ord::get_db_block]
    set forward [dict create]
    set frontier {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || ![regexp $ports [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        lappend frontier [$bterm getNet]
    }
    for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL" || [dict exists $forward [$inst getName]]} continue
                dict set forward [$inst getName] 1
                lappend next {*}[output_nets $inst]
            }
        }
        set frontier $next
    }
    # the macros that each cell of the backward walk serves
    set served [dict create]
    foreach macro [macro_instances] {
        if {![string match $macro_pattern [$macro getName]]} continue
        set seen [dict create]
        set frontier {}
        foreach iterm [$macro getITerms] {
            if {[regexp $pins [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { lappend frontier [$iterm getNet] }
        }
        for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
            set next {}
            foreach net $frontier {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} continue
                set cell [$driver getInst]
                if {[[$cell getMaster] isBlock] || [$cell findITerm CLK] ne "NULL" || [dict exists $seen [$cell getName]]} continue
                dict set seen [$cell getName] 1
                dict lappend served [$cell getName] $macro
                foreach term [$cell getITerms] {
                    if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend next [$term getNet] }
                }
            }
            set frontier $next
        }
    }
    set cone [dict create]
    dict for {name macros} $served {
        if {[dict exists $forward $name]} { dict set cone $name $macros }
    }
    return $cone
}

# The channel fence beside a macro's pin edge: the south edge in R0, the north edge in MX
proc macro_channel {macro} {
    set box [$macro getBBox]
    set edge [expr {[$macro getOrient] eq "R0" ? [$box yMin] : [$box yMax]}]
    set best ""
    set best_distance 0
    foreach region [channel_regions] {
        set fence [lindex [$region getBoundaries] 0]
        set distance [expr {min(abs([$fence yMin] - $edge), abs([$fence yMax] - $edge))}]
        if {$best eq "" || $distance < $best_distance} {
            set best $region
            set best_distance $distance
        }
    }
    return $best
}

proc start_cells_to_mouth {ports pins macro_pattern depth} {
    global row_height
    set block [ord::get_db_block]
    set port_x 0
    set port_y 0
    set port_count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || ![regexp $ports [$bterm getName]]} continue
        set box [$bterm getBBox]
        set port_x [expr {$port_x + ([$box xMin] + [$box xMax]) / 2}]
        set port_y [expr {$port_y + ([$box yMin] + [$box yMax]) / 2}]
        incr port_count
    }
    if {!$port_count} { utl::error FLW 73 "mouth_start_ports matches no input port" }
    set port_x [expr {$port_x / $port_count}]
    set port_y [expr {$port_y / $port_count}]
    set held {}
    set slots [dict create]
    dict for {name macros} [start_cone $ports $pins $macro_pattern $depth] {
        set cell [$block findInst $name]
        if {[string match sg13g2_buf_* [[$cell getMaster] getName]] || [$cell getGroup] ne "NULL"
            || [$cell getPlacementStatus] eq "FIRM"} continue
        set mouth ""
        foreach macro [lsort -unique $macros] {
            set fence [lindex [[macro_channel $macro] getBoundaries] 0]
            set x [$fence xMax]
            set y [expr {([$fence yMin] + [$fence yMax]) / 2}]
            set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
            if {$mouth eq "" || $distance < [lindex $mouth 2]} { set mouth [list $x $y $distance] }
        }
        lassign $mouth x y
        set key "$x,$y"
        set index [expr {[dict exists $slots $key] ? [dict get $slots $key] : 0}]
        dict set slots $key [expr {$index + 1}]
        # four cells a row, 4 um apart, 10 um east of the fence, rows up from the middle
        set x [expr {$x + [database_units 10] + ($index % 4) * [database_units 4]}]
        set y [expr {$y + ($index / 4) * [database_units $row_height]}]
        $cell setLocation $x $y
        $cell setPlacementStatus FIRM
        lappend held $cell
        utl::report [format "start cell %s (%s) held at (%.1f, %.1f), serving %d macros" $name \
            [[$cell getMaster] getName] [microns $x] [microns $y] [llength [lsort -unique $macros]]]
    }
    utl::report "[llength $held] transfer start cells held at the channel mouths"
    return $held
}

# The switch and its settings stand in the setup of the revision that uses them.
set start_cells {}
if {[info exists mouth_start_ports] && $mouth_start_ports ne ""} {
    set start_cells [start_cells_to_mouth $mouth_start_ports $mouth_start_pins $mouth_start_macros $mouth_start_depth]
}

# GLOBAL PLACEMENT
# The placer's own repair is kept virtual: buffers it would add join no fence, so the
# channels' nets would be pulled out to the east region. With the small channel fences the
# overflow starts below the first default reweight point (64%), and the virtual repair then
# met cells still stacked on one spot and stopped with RSZ-2008. The first timing pass waits
# until the cells have spread to 45%.
step global_placement
global_placement -density $place_density -timing_driven -timing_driven_net_reweight_overflow {45 20} -keep_resize_below_overflow 0
foreach gate [concat $merge_gates $start_cells] { $gate setPlacementStatus PLACED }
if {[llength $merge_gates]} { select_trees $merge_gates $mouth_merge_buffer }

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
