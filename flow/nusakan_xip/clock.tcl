# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take at most eight
# sinks and the builder's trunks get a buffer every 100 um. The SRAM clock pins are taken off
# before the tree is built and fed afterwards at their own lead (see below), because the tree
# builder balances them with the registers.
set block [ord::get_db_block]
set sram_pins {}
foreach inst [macro_instances] { lappend sram_pins [$inst findITerm A_CLK] }
set sram_root [[lindex $sram_pins 0] getNet]
foreach pin $sram_pins { $pin disconnect }

# TREE FROM THE FLOORPLAN
# Left to itself, the builder put a branch point of the clk_core register tree over the
# macros, legalization moved its buffer into channel C3, and that buffer drove a leaf buffer
# in C1 across the macro column (run r12: 0.446 ns of slew at the leaf's input, register
# arrivals spread over 0.849 ns). The macros block Metal1 to Metal4, so such a net runs over
# them on Metal5. The tree is therefore laid out from the floorplan: the clock port's loads
# are sorted by region (the channel fences, found by query, and the east region) and by
# kind (clock gates and registers), each group gets a tap buffer of its own, a channel's
# taps stand at its east mouth, and a trunk of buffers runs north from the port along the
# column's east edge and feeds the taps at each mouth. The builder then builds a subtree
# below each tap and below each gate, so no builder net spans two regions.
set clock_column_x1 0
foreach inst [macro_instances] { set clock_column_x1 [expr {max($clock_column_x1, [[$inst getBBox] xMax])}] }
set clock_site [database_units $site_width]
set clock_core_x0 [[$block getCoreArea] xMin]
set clock_mouth_x [expr {$clock_column_x1 + [database_units [expr {$macro_halo_x + 2.0}]]}]
set clock_mouth_x [expr {$clock_core_x0 + int(ceil(double($clock_mouth_x - $clock_core_x0) / $clock_site)) * $clock_site}]
set clock_channel_boxes {}
set clock_mouth_y [dict create]
foreach region [channel_regions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
        lappend clock_channel_boxes [list $box $group]
        dict set clock_mouth_y [$group getName] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}

proc clock_region {inst} {
    set group [$inst getGroup]
    if {$group ne "NULL" && [dict exists $::clock_mouth_y [$group getName]]} { return [$group getName] }
    return [pin_channel [location $inst] $::clock_channel_boxes $::clock_column_x1]
}

proc is_clock_gate {inst} {
    return [string match *lgcp* [[$inst getMaster] getName]]
}

proc new_clock_buffer {name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::cts_buffers 0]] $name]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    return $buffer
}

# Moves the loads of a clock port's net onto taps, one for each region and kind. Returns the
# taps as a dict of {region kind} to buffer; the taps' inputs are left unconnected.
proc clock_taps {port prefix east_location} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set loads [dict create]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set kind [expr {[is_clock_gate $inst] ? "gates" : "regs"}]
        dict lappend loads [list [clock_region $inst] $kind] $iterm
    }
    set taps [dict create]
    foreach key [lsort [dict keys $loads]] {
        lassign $key region kind
        if {$region eq "east"} {
            lassign $east_location x y
        } else {
            set x $::clock_mouth_x
            set y [dict get $::clock_mouth_y $region]
        }
        set buffer [new_clock_buffer ${prefix}_${region}_$kind $x $y]
        set tap_net [[$buffer findITerm X] getNet]
        foreach iterm [dict get $loads $key] {
            $iterm disconnect
            $iterm connect $tap_net
        }
        dict set taps $key $buffer
        utl::report [format "%s: %d loads, tap at (%.1f, %.1f)" [$buffer getName] [llength [dict get $loads $key]] [microns $x] [microns $y]]
    }
    return $taps
}

# clk_core: the east region's taps stand at the trunk's middle, between the mouths of C2
# and C3, and the channels' taps at their mouths. The trunk's stations are those points,
# with buffers between them no more than clock_trunk_step apart.
set core_port_net [[$block findBTerm clk_core] getNet]
set east_y [expr {([dict get $clock_mouth_y C2] + [dict get $clock_mouth_y C3]) / 2}]
set core_taps [clock_taps clk_core clk_tap [list [expr {$clock_mouth_x + [database_units 10]}] $east_y]]
set stations [dict create]
dict for {key buffer} $core_taps {
    dict lappend stations [lindex [$buffer getLocation] 1] $buffer
}
set port_y [[[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox] yMax]
set step [database_units $clock_trunk_step]
set trunk_y [expr {$port_y + [database_units 10]}]
set buffer [new_clock_buffer clk_trunk_0 $clock_mouth_x $trunk_y]
[$buffer findITerm A] connect $core_port_net
set trunk_net [[$buffer findITerm X] getNet]
set trunk_count 1
set clock_station_net [dict create]
foreach y [lsort -integer [dict keys $stations]] {
    set gap [expr {$y - $trunk_y}]
    set count [expr {int(ceil(double($gap) / $step))}]
    for {set index 1} {$index <= $count} {incr index} {
        set buffer [new_clock_buffer clk_trunk_$trunk_count $clock_mouth_x [expr {$trunk_y + $gap * $index / $count}]]
        [$buffer findITerm A] connect $trunk_net
        set trunk_net [[$buffer findITerm X] getNet]
        incr trunk_count
    }
    set trunk_y [expr {max($trunk_y, $y)}]
    foreach tap [dict get $stations $y] {
        [$tap findITerm A] connect $trunk_net
        regexp {^clk_tap_(.*)_(gates|regs)$} [$tap getName] -> region kind
        dict set clock_station_net $region $trunk_net
    }
}
utl::report "clk_core trunk: $trunk_count buffers"

# clk_cfg: its loads lie east of the column; the taps stand beside its port.
set cfg_port [lindex [[$block findBTerm clk_cfg] getBPins] 0]
set cfg_x [[$cfg_port getBBox] xMin]
set cfg_y [expr {[[$cfg_port getBBox] yMax] + [database_units 10]}]
set cfg_taps [clock_taps clk_cfg clk_cfg_tap [list $cfg_x $cfg_y]]
set cfg_port_net [[$block findBTerm clk_cfg] getNet]
dict for {key buffer} $cfg_taps { [$buffer findITerm A] connect $cfg_port_net }

# The builder builds a tree below each tap and each clock gate, and nothing above them. It
# would move a tap to the middle of its loads, which leaves the trunk to drive a wire of
# 400 um or more into the region unbuffered, so the taps are held in place while it runs.
# The taps in clock_split_taps are left to the split tree below.
if {![info exists clock_split_taps]} { set clock_split_taps {} }
set built_nets {}
foreach taps [list $core_taps $cfg_taps] {
    dict for {key buffer} $taps {
        if {[$buffer getName] ni $clock_split_taps} { lappend built_nets [[[$buffer findITerm X] getNet] getName] }
    }
}
foreach inst [$block getInsts] {
    if {![is_clock_gate $inst]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} { lappend built_nets [$net getName] }
}

set taps [concat [dict values $core_taps] [dict values $cfg_taps]]
foreach tap $taps { $tap setPlacementStatus FIRM }
clock_tree_synthesis \
    -clk_nets [join $built_nets " "] \
    -root_buf [lindex $cts_buffers 0] \
    -buf_list $cts_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -macro_clustering_size $cts_cluster_size \
    -macro_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -apply_ndr none \
    -repair_clock_nets
set_propagated_clock [all_clocks]
foreach tap $taps { $tap setPlacementStatus PLACED }

# SPLIT TAPS
# The builder's H-tree gives each of its leaves an equal share of the sinks, wherever they
# lie. Below the east gate tap of run ab08 that left leaf buffers driving seven clock gates
# over up to 470 um, and the head of a gate's delay chain read 0.151 ns of slew once
# routed. A tap named in clock_split_taps gets a tree of its own instead. It is built here
# because the builder has just moved each clock gate to the middle of its registers, and
# ahead of the balancing, which sizes the gates' chains on it. The tap's loads are halved
# across the longer side of their box until every load of a part lies within
# clock_split_reach of the part's buffer and a part holds at most cts_cluster_size loads.
# A part's buffer stands at the point of the part's box nearest its parent's, so that no
# branch doubles back, and a parent further away than clock_split_reach feeds it through
# buffers spaced evenly between the two. The tap drives one buffer at the centroid of its
# loads, over a wire as long as the one that the builder leaves.
set clock_split_count 0

proc split_buffer {net x y to_x to_y} {
    set distance [expr {abs($to_x - $x) + abs($to_y - $y)}]
    set stages [expr {max(1, int(ceil(double($distance) / [database_units $::clock_split_reach])))}]
    for {set index 1} {$index <= $stages} {incr index} {
        set buffer [new_clock_buffer clk_split_[incr ::clock_split_count] \
            [expr {$x + ($to_x - $x) * $index / $stages}] [expr {$y + ($to_y - $y) * $index / $stages}]]
        [$buffer findITerm A] connect $net
        set net [[$buffer findITerm X] getNet]
    }
    return $buffer
}

# Drives the loads, each {iterm x y}, from the net of a buffer at (x, y)
proc split_clock_loads {net x y loads} {
    set reach 0
    foreach load $loads {
        lassign $load iterm load_x load_y
        set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
    }
    if {[llength $loads] <= $::cts_cluster_size && $reach <= [database_units $::clock_split_reach]} {
        foreach load $loads {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $net
        }
        return
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $loads] / 2}]
    foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
        set part_xs [lmap load $part {lindex $load 1}]
        set part_ys [lmap load $part {lindex $load 2}]
        set part_x [expr {min(max($x, [tcl::mathfunc::min {*}$part_xs]), [tcl::mathfunc::max {*}$part_xs])}]
        set part_y [expr {min(max($y, [tcl::mathfunc::min {*}$part_ys]), [tcl::mathfunc::max {*}$part_ys])}]
        set buffer [split_buffer $net $x $y $part_x $part_y]
        split_clock_loads [[$buffer findITerm X] getNet] $part_x $part_y $part
    }
}

foreach tap [concat [dict values $core_taps] [dict values $cfg_taps]] {
    if {[$tap getName] ni $clock_split_taps} continue
    set tap_net [[$tap findITerm X] getNet]
    set loads {}
    foreach iterm [$tap_net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] located x y
        lappend loads [list $iterm $x $y]
    }
    set first $clock_split_count
    set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / [llength $loads]}]
    set root [new_clock_buffer clk_split_[incr clock_split_count] $x $y]
    [$root findITerm A] connect $tap_net
    split_clock_loads [[$root findITerm X] getNet] $x $y $loads
    utl::report "[$tap getName]: [llength $loads] loads on a split tree of [expr {$clock_split_count - $first}] buffers"
}

# CLOCK GATE OUTPUTS
# sg13g2_slgcp_1 is a weak driver, and the tree builder puts the root buffer of a gate's
# subtree in the middle of its registers, up to 400 um away along a channel. In run r08 such
# wires gave 1.53 ns of slew at the root buffers of the tag ways' capture trees. A gate whose
# output reaches further than clock_gate_drive_reach drives a tree buffer beside itself.
set gate_buffers 0
foreach inst [$block getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    lassign [$output getAvgXY] located x y
    set reach 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] located load_x load_y
        set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
    }
    if {[microns $reach] <= $clock_gate_drive_reach} continue
    insert_buffer -net [get_nets [$net getName]] -buffer_cell [lindex $cts_buffers 0] \
        -location [list [microns $x] [microns $y]] -buffer_name gate_drive -net_name gate_drive_net
    incr gate_buffers
}
utl::report "clock gates given a buffer: $gate_buffers"

# LEAF BUFFERS
# The builder makes every tree buffer a buf_8 (run ab06: 2,066 of them, 48,700 um2, 45,077
# um2 in the east region), though a buffer whose loads are a cluster of registers drives
# 30 to 60 fF. Where clock_leaf_buffer names a smaller buffer, each tree buffer that drives
# only register and SRAM clock pins becomes one, and goes back to buf_8 where a load's
# slew then reads over clock_leaf_slew at the slow corner on placement parasitics. The
# balancing below follows, on the new delays.
if {$clock_leaf_buffer ne ""} {
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]] || [[$inst getMaster] getName] ne [lindex $cts_buffers 0]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} continue
        set sinks_only 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {![[$load getMaster] isBlock] && [$load findITerm CLK] eq "NULL"} { set sinks_only 0; break }
            if {[is_clock_gate $load]} { set sinks_only 0; break }
        }
        if {$sinks_only} { lappend leaves $inst }
    }
    foreach inst $leaves { replace_cell [$inst getName] $clock_leaf_buffer }
    estimate_parasitics -placement
    set restored 0
    foreach inst $leaves {
        set worst 0.0
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins -quiet [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
            if {$pin eq ""} continue
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst > $clock_leaf_slew} {
            replace_cell [$inst getName] [lindex $cts_buffers 0]
            incr restored
        }
    }
    utl::report "leaf clock buffers made $clock_leaf_buffer: [expr {[llength $leaves] - $restored}] of [llength $leaves] ($restored kept at [lindex $cts_buffers 0])"
}

# BALANCE
# The builder balances nothing across the nets that it was given, so each gate's registers
# and each register tap's registers form a group, and a group whose mean arrival at the slow
# corner lies more than clock_balance_tolerance ahead of the latest group of its clock gets a
# chain ahead of its gate or tap: first delay cells of about clock_delay_cell_stage each
# for the bulk of the gap, which take a third of the area that buffers would for the same
# delay, then buffers, in rounds sized by the delay per buffer that the last round gave.
# A delay cell driving one buffer input nearby has an output slew of about 0.07 ns at the
# slow corner (Liberty, 1 fF to 23 fF: 0.046 to 0.177 ns), within the tree's slew budget.
proc clock_group_head {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[is_clock_gate $inst] || [regexp {^clk(_cfg)?_tap_} [$inst getName]]} { return $inst }
        if {[[$inst getMaster] getName] ni [concat $::cts_buffers $::clock_delay_cell]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc clock_of_head {head} {
    set name [$head getName]
    if {[string match clk_cfg_tap_* $name]} { return clk_cfg }
    if {[string match clk_tap_* $name]} { return clk_core }
    set above [clock_group_head [$head findITerm CLK]]
    if {$above eq ""} { return "" }
    return [clock_of_head $above]
}

proc clock_groups {} {
    set groups [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_clock_gate $inst] || [[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set head [clock_group_head $iterm]
        if {$head eq ""} continue
        dict lappend groups [$head getName] [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
    set means [dict create]
    dict for {name arrivals} $groups {
        set head [[ord::get_db_block] findInst $name]
        dict set means [clock_of_head $head] $name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    return $means
}

proc delay_ahead {head count cell} {
    set name [$head getName]
    set pin [expr {[is_clock_gate $head] ? "CLK" : "A"}]
    set location [lmap value [location $head] {microns $value}]
    for {set index 0} {$index < $count} {incr index} {
        set net [get_nets [[[$head findITerm $pin] getNet] getName]]
        insert_buffer -net $net -load_pins [get_pins $name/$pin] -buffer_cell $cell \
            -location $location -buffer_name clock_delay -net_name clock_delay_net
    }
}

set balance_stage $clock_align_stage
set balance_cells 0
for {set round 0} {$round < 4} {incr round} {
    set coarse [expr {$round == 0}]
    estimate_parasitics -placement
    set means [clock_groups]
    set added [dict create]
    dict for {clock groups} $means {
        set latest [tcl::mathfunc::max {*}[dict values $groups]]
        dict for {name mean} $groups {
            set deficit [expr {$latest - $mean}]
            if {$deficit <= $clock_balance_tolerance} continue
            if {$coarse} {
                set count [expr {int(floor(($deficit - $clock_balance_tolerance / 2) / $clock_delay_cell_stage))}]
                if {$count < 1} continue
                delay_ahead [$block findInst $name] $count $clock_delay_cell
            } else {
                set count [expr {max(1, round(($deficit - $clock_balance_tolerance / 2) / $balance_stage))}]
                delay_ahead [$block findInst $name] $count $clock_delay_buffer
            }
            incr balance_cells $count
            dict set added $name [list $count $mean]
        }
    }
    if {!$coarse && ![dict size $added]} break
    estimate_parasitics -placement
    set gains {}
    dict for {clock groups} [clock_groups] {
        dict for {name mean} $groups {
            if {![dict exists $added $name]} continue
            lassign [dict get $added $name] count before
            lappend gains [expr {($mean - $before) / $count}]
        }
    }
    if {![llength $gains]} continue
    set gain [expr {[tcl::mathop::+ {*}$gains] / [llength $gains]}]
    if {!$coarse} { set balance_stage [expr {max(0.02, $gain)}] }
    utl::report [format "clock balance round %d: %d groups delayed, %.3f ns a cell" $round [dict size $added] $gain]
}
foreach net [$block getNets] {
    if {[string match clock_delay_net* [$net getName]]} { $net setSigType CLOCK }
}
utl::report "clock delay cells and buffers: $balance_cells"
estimate_parasitics -placement
dict for {clock groups} [clock_groups] {
    set values [dict values $groups]
    utl::report [format "%s: %d groups, mean arrivals %.3f to %.3f ns" $clock [dict size $groups] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# SRAM CLOCK PINS
# Each macro pair gets one buffer in its channel, between the two A_CLK pins. It is fed from
# the trunk at its channel's mouth through a tree buffer there and a chain beside the pair's
# buffer, delay cells first and then buffers, sized in rounds so that the pins arrive the
# planned lead ahead of the registers' mean. Clocking the macros early shortens the read
# path into the DOUT capture registers and covers the macros' input hold time of up to
# 0.85 ns without delay cells.
proc register_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property [get_property $pin clocks] name] ne $clock} continue
        if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

proc sram_pair_arrival {buffer} {
    set arrivals {}
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend arrivals [get_property [get_pins [[$iterm getInst] getName]/A_CLK] arrival_max_rise]
        }
    }
    return [tcl::mathfunc::max {*}$arrivals]
}

estimate_parasitics -placement
set sram_target [expr {[register_arrival clk_core] - $sram_clock_lead}]
set sram_buffers {}
foreach {channel pair} $column {
    if {![dict exists $clock_station_net $channel]} { utl::error FLW 70 "channel $channel has no clock tap, so its macros have no feed" }
    set pins {}
    foreach name $pair { lappend pins [[find_macro [dict get $macro_patterns $name]] findITerm A_CLK] }
    set xs [lmap pin $pins {lindex [$pin getAvgXY] 1}]
    set ys [lmap pin $pins {lindex [$pin getAvgXY] 2}]
    set x [expr {([tcl::mathop::+ {*}$xs]) / 2}]
    set y [expr {([tcl::mathop::+ {*}$ys]) / 2}]
    set buffer [new_clock_buffer sram_clock_$channel $x $y]
    foreach pin $pins { $pin connect [[$buffer findITerm X] getNet] }
    set feed [new_clock_buffer sram_feed_$channel $clock_mouth_x [dict get $clock_mouth_y $channel]]
    [$feed findITerm A] connect [dict get $clock_station_net $channel]
    [$buffer findITerm A] connect [[$feed findITerm X] getNet]
    lappend sram_buffers $buffer
}
global_connect

estimate_parasitics -placement
foreach buffer $sram_buffers {
    set deficit [expr {$sram_target - [sram_pair_arrival $buffer]}]
    set count [expr {max(0, int(floor(($deficit - $clock_balance_tolerance / 2) / $clock_delay_cell_stage)))}]
    if {$count} { delay_ahead $buffer $count $clock_delay_cell }
}
set stage $clock_align_stage
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set added [dict create]
    foreach buffer $sram_buffers {
        set arrival [sram_pair_arrival $buffer]
        set deficit [expr {$sram_target - $arrival}]
        if {$deficit <= $stage / 2} continue
        set count [expr {max(1, round($deficit / $stage))}]
        delay_ahead $buffer $count $clock_delay_buffer
        dict set added [$buffer getName] [list $count $arrival]
    }
    if {![dict size $added]} break
    estimate_parasitics -placement
    set gains {}
    foreach buffer $sram_buffers {
        if {![dict exists $added [$buffer getName]]} continue
        lassign [dict get $added [$buffer getName]] count before
        lappend gains [expr {([sram_pair_arrival $buffer] - $before) / $count}]
    }
    set stage [expr {max(0.02, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
}
foreach buffer $sram_buffers {
    utl::report [format "%s: A_CLK at %.3f ns against %.3f" [$buffer getName] [sram_pair_arrival $buffer] $sram_target]
}
foreach net [$block getNets] {
    if {[string match clock_delay_net* [$net getName]]} { $net setSigType CLOCK }
}

# CLOCK ALIGNMENT
# clk_cfg has a few hundred registers and a shallow tree, so it would arrive well ahead of
# clk_core. A chain at its root brings its mean arrival to that of clk_core at the slow
# corner, so that paths between the two clocks need no hold delay: delay cells for the bulk
# of the gap, then tree buffers in rounds, each sized by the delay per buffer that the last
# one gave.
proc clock_gap {} {
    return [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_cfg slow]}]
}

estimate_parasitics -placement
set cfg_net [get_nets [[[$block findBTerm clk_cfg] getNet] getName]]
set gap [clock_gap]
set added 0
# A tree buffer drives the taps, since a delay cell is a weak driver.
insert_buffer -net $cfg_net -buffer_cell [lindex $cts_buffers 0] -buffer_name clock_align_$added
incr added
estimate_parasitics -placement
set gap [clock_gap]
set cells [expr {max(0, int(floor(($gap - $clock_balance_tolerance / 2) / $clock_delay_cell_stage)))}]
for {set index 0} {$index < $cells} {incr index} {
    insert_buffer -net $cfg_net -buffer_cell $clock_delay_cell -buffer_name clock_align_$added
    incr added
}
estimate_parasitics -placement
set gap [clock_gap]
set stage $clock_align_stage
for {set round 0} {$round < 3 && $gap > $stage / 2} {incr round} {
    set stages [expr {round($gap / $stage)}]
    for {set index 0} {$index < $stages} {incr index} {
        insert_buffer -net $cfg_net -buffer_cell [lindex $cts_buffers 0] -buffer_name clock_align_$added
        incr added
    }
    estimate_parasitics -placement
    set next [clock_gap]
    set stage [expr {max(0.02, ($gap - $next) / $stages)}]
    set gap $next
}
utl::report [format "clk_cfg alignment: %d delay cells and buffers, clk_core later by %.3f ns at the slow corner" $added $gap]
