# OUTLINE
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
make_routing_tracks

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]

proc row_below {y} {
    global core_y0 row_height
    return [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}]
}

proc stack_column {channel_rows} {
    global column core_y1 row_height macro_patterns macro_pair_gap
    set cursor $core_y1
    set plan {}
    set index 0
    foreach {channel pair} $column {
        lassign $pair upper lower
        set upper_height [microns [[[find_macro [dict get $macro_patterns $upper]] getMaster] getHeight]]
        set lower_height [microns [[[find_macro [dict get $macro_patterns $lower]] getMaster] getHeight]]
        set upper_y [row_below [expr {$cursor - $upper_height}]]
        set lower_top [expr {$upper_y - [lindex $channel_rows $index] * $row_height}]
        set lower_y [expr {$lower_top - $lower_height}]
        dict set plan $channel [list $upper $upper_y R0 $lower $lower_y MX $lower_top $upper_y]
        set cursor [expr {$lower_y - $macro_pair_gap}]
        incr index
    }
    return [list $plan [expr {$cursor + $macro_pair_gap}]]
}

# Stack with empty channels first, then share the rows left over between the channels, with
# the shifts of the settings.
lassign [stack_column {0 0 0 0}] plan bottom
set spare_rows [expr {int(floor(($bottom - $core_y0) / $row_height + 1e-6))}]
set channel_rows {}
set index 0
foreach {channel pair} $column {
    lappend channel_rows [expr {$spare_rows / 4 + ($index < $spare_rows % 4) + [dict get $channel_row_shift $channel]}]
    incr index
}
lassign [stack_column $channel_rows] plan bottom

# A whole row left below the column would hold cells within 3 um of the last macro's back
# edge, which the sign-off reads as NW.b1 (518 markers along the south edge in run r08, where
# the pair gap was counted twice), so C4 takes any such row.
while {$bottom - $core_y0 >= $row_height - 1e-6} {
    lset channel_rows 3 [expr {[lindex $channel_rows 3] + 1}]
    lassign [stack_column $channel_rows] plan bottom
}

set macro_x1 0
foreach {channel entry} $plan {
    lassign $entry upper upper_y upper_orient lower lower_y lower_orient channel_y0 channel_y1
    foreach {name y orient} [list $upper $upper_y $upper_orient $lower $lower_y $lower_orient] {
        set inst [find_macro [dict get $macro_patterns $name]]
        $inst setOrient $orient
        $inst setLocation [database_units $core_x0] [database_units $y]
        $inst setPlacementStatus FIRM
        set macro_x1 [expr {max($macro_x1, [microns [[$inst getBBox] xMax]])}]
    }
    set height [expr {$channel_y1 - $channel_y0}]
    if {$height < $channel_min} { utl::error FLW 20 "channel $channel is $height um high, below $channel_min um" }
    dict set channels $channel [list $core_x0 $channel_y0 $macro_x1 $channel_y1]
    utl::report [format "%s: %s R0 above, %s MX below, %.2f um" $channel $upper $lower $height]
}

# KEEP-OUTS
# No rows under the macros or within their halos. IHP's cells carry their own well taps, so
# cutting the rows is all the tap step does on this kit.
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# CHANNEL FENCES
# Each channel between the halos is a fence of its own. It holds the cache-side cells that
# serve the macros of that channel alone (capture registers and the first levels of the way
# select), found by following nets out from the macro pins. A cell that the macros of two
# channels reach is left free, so the merge of the ways is placed east of the column where
# the channels' buses meet. The macros block Metal1 to Metal4, and a net between two channels
# would otherwise have to cross one.
proc row_above {y} {
    global core_y0 row_height
    return [expr {$core_y0 + ceil(($y - $core_y0) / $row_height - 1e-6) * $row_height}]
}

set macro_channel [dict create]
set channel_fill [dict create]
set channel_capacity [dict create]
foreach {channel pair} $column {
    foreach name $pair { dict set macro_channel [[find_macro [dict get $macro_patterns $name]] getName] $channel }
    lassign [dict get $channels $channel] x0 y0 x1 y1
    set y0 [row_above [expr {$y0 + $macro_halo_y}]]
    set y1 [row_below [expr {$y1 - $macro_halo_y}]]
    set x1 [expr {$core_x0 + floor(($x1 - $core_x0) / $site_width + 1e-6) * $site_width}]
    set region [odb::dbRegion_create $block $channel]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [database_units $x0] [database_units $y0] [database_units $x1] [database_units $y1]
    odb::dbGroup_create $region $channel
    set box [lindex [$region getBoundaries] 0]
    dict set channel_fill $channel 0.0
    dict set channel_capacity $channel [expr {$fence_density * [$box getDX] * [$box getDY]}]
}

proc net_neighbours {net} {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} { return {} }
    return [lmap iterm [$net getITerms] {$iterm getInst}]
}

set east_cells {}
dict for {hierarchy allowed} $fence_channels {
    set assigned [dict create]
    set shared [dict create]
    set frontier {}
    foreach inst [macro_instances] {
        set channel [dict get $macro_channel [$inst getName]]
        if {$channel ni $allowed} continue
        dict set assigned [$inst getName] $channel
        lappend frontier $inst
    }
    while {[llength $frontier]} {
        set reached [dict create]
        set reached_by [dict create]
        foreach inst $frontier {
            set channel [dict get $assigned [$inst getName]]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                foreach neighbour [net_neighbours $net] {
                    set name [$neighbour getName]
                    if {[dict exists $assigned $name] || [dict exists $shared $name]} continue
                    if {![string match $hierarchy.* $name]} continue
                    dict set reached $name $neighbour
                    dict set reached_by $name $channel 1
                }
            }
        }
        set frontier {}
        dict for {name neighbour} $reached {
            set channels_reaching [dict keys [dict get $reached_by $name]]
            set channel [lindex $channels_reaching 0]
            set master [$neighbour getMaster]
            set area [expr {double([$master getWidth]) * [$master getHeight]}]
            if {[llength $channels_reaching] > 1 || [dict get $channel_fill $channel] + $area > [dict get $channel_capacity $channel]} {
                dict set shared $name 1
                continue
            }
            dict set assigned $name $channel
            dict set channel_fill $channel [expr {[dict get $channel_fill $channel] + $area}]
            lappend frontier $neighbour
        }
    }

    # A cell still assigned to one channel can share a net with a cell of another channel,
    # where the two waves met. Every such cell is left free as well. Nets of more than 64
    # pins (scan enable, resets) are buffered for each channel later, and are not counted.
    foreach net [$block getNets] {
        if {![llength [net_neighbours $net]]} continue
        set net_channels [dict create]
        set net_cells {}
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            if {![dict exists $assigned $name]} continue
            dict set net_channels [dict get $assigned $name] 1
            if {![[[$iterm getInst] getMaster] isBlock]} { lappend net_cells $name }
        }
        if {[dict size $net_channels] < 2} continue
        foreach name [lsort -unique $net_cells] {
            set channel [dict get $assigned $name]
            set master [[$block findInst $name] getMaster]
            dict set channel_fill $channel [expr {[dict get $channel_fill $channel] - double([$master getWidth]) * [$master getHeight]}]
            dict unset assigned $name
            dict set shared $name 1
        }
    }
    # CLOCK GATES
    # A gate's output net has more than 64 pins, so the walk reaches a gate only through its
    # enable, which can come from another channel. In run r08 the tag ways' capture gates sat
    # in C3 and their registers in C4, and the gated clocks crossed two macros with 1.5 ns of
    # slew. Each gate whose registers are all in one channel joins that channel, and its
    # enable reaches it by a feed buffer at the column's edge.
    foreach inst [$block getInsts] {
        if {![string match *lgcp* [[$inst getMaster] getName]] || ![string match $hierarchy.* [$inst getName]]} continue
        set sink_channels [dict create]
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set name [[$iterm getInst] getName]
            dict set sink_channels [expr {[dict exists $assigned $name] ? [dict get $assigned $name] : "east"}] 1
        }
        set channel [lindex [dict keys $sink_channels] 0]
        if {[dict size $sink_channels] != 1 || $channel eq "east"} continue
        dict set assigned [$inst getName] $channel
        dict unset shared [$inst getName]
    }

    set counts [dict create east 0]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match $hierarchy.* $name] || [[$inst getMaster] isBlock]} continue
        if {![dict exists $assigned $name]} {
            lappend east_cells $inst
            dict incr counts east
            continue
        }
        set channel [dict get $assigned $name]
        [$block findGroup $channel] addInst $inst
        dict incr counts $channel
    }
    utl::report "fence $hierarchy: $counts"
}
# EAST CACHE LOGIC
# The cache cells of no single channel belong east of the column. Left free, the placer put
# the way-select merge between its inputs over the macros, and legalization then moved it
# into a channel. These cells are marked, and each legalization moves them to the column's
# east edge instead of into a fence.
foreach inst $east_cells { odb::dbBoolProperty_create $inst east_of_column 1 }

# FETCH ADDRESS SELECT
# The fetch port's address and enables reach the line ways and line tags through select
# stages of the line cache. The fence walk put the first stage in C3 beside the line tags,
# and placement put the way merge 350 um east of the column (ab04: about 2,350 um of wire
# from fetch_haddr[10] to A_ADDR[7] of line way 2, with 13 wire buffers, against 886 um
# between the two points). The cells on combinational paths from the fetch port's inputs to
# the address and enable pins of the line cache's macros are found by query and placed in
# a strip along the column's east edge from the mouth of C3 to that of C1, an inclusive
# region that other cells may share.
proc combinational {inst} {
    if {[[$inst getMaster] isBlock]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK GATE}} { return 0 }
    }
    return 1
}

proc select_cone {iterms forward} {
    set seen [dict create]
    set frontier $iterms
    for {set level 0} {$level < $::fetch_select_depth && [llength $frontier]} {incr level} {
        set next {}
        foreach iterm $frontier {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                if {$forward ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
                set inst [$other getInst]
                if {![combinational $inst] || [dict exists $seen [$inst getName]]} continue
                dict set seen [$inst getName] $inst
                foreach term [$inst getITerms] {
                    if {$forward ? [$term isOutputSignal] : [$term isInputSignal]} { lappend next $term }
                }
            }
        }
        set frontier $next
    }
    return $seen
}

if {$fetch_select_ports ne ""} {
    set first [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || ![string match $fetch_select_ports [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        foreach iterm [[$bterm getNet] getITerms] {
            if {![$iterm isInputSignal] || ![combinational [$iterm getInst]]} continue
            dict set first [[$iterm getInst] getName] [$iterm getInst]
        }
    }
    set starts {}
    dict for {name inst} $first {
        foreach term [$inst getITerms] { if {[$term isOutputSignal]} { lappend starts $term } }
    }
    set macro_pins {}
    foreach inst [macro_instances] {
        if {![string match $fetch_select_macros [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[regexp $fetch_select_pins [[$iterm getMTerm] getName]]} { lappend macro_pins $iterm }
        }
    }
    set forward [dict merge $first [select_cone $starts 1]]
    set backward [select_cone $macro_pins 0]
    set select_cells {}
    dict for {name inst} $forward {
        if {[dict exists $backward $name]} { lappend select_cells $inst }
    }
    set c1 [lindex [[$block findRegion [lindex $column 0]] getBoundaries] 0]
    set c3 [lindex [[$block findRegion [lindex $column 4]] getBoundaries] 0]
    set strip_x0 [expr {$core_x0 + ceil(($macro_x1 + $macro_halo_x - $core_x0) / $site_width) * $site_width}]
    set strip_x1 [expr {$strip_x0 + floor($fetch_select_width / $site_width) * $site_width}]
    set region [odb::dbRegion_create $block fetch_select]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [database_units $strip_x0] [$c3 yMin] [database_units $strip_x1] [$c1 yMax]
    set select_group [odb::dbGroup_create $region fetch_select]
    set unfenced 0
    foreach inst $select_cells {
        set group [$inst getGroup]
        if {$group ne "NULL"} { $group removeInst $inst; incr unfenced }
        set property [odb::dbBoolProperty_find $inst east_of_column]
        if {$property ne "NULL"} { odb::dbProperty_destroy $property }
        $select_group addInst $inst
    }
    utl::report [format "fetch select: %d cells (%d taken from channel fences) in x %.2f to %.2f um, y %.2f to %.2f um" \
        [llength $select_cells] $unfenced $strip_x0 $strip_x1 [microns [$c3 yMin]] [microns [$c1 yMax]]]
}

dict for {channel fill} $channel_fill {
    utl::report [format "fence %s: %.1f%% filled" $channel [expr {100 * $fill / [dict get $channel_capacity $channel] * $fence_density}]]
}

# PINS
# Pins take the east part of the north and south edges, beside the logic region, and the
# whole east edge.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    return $names
}

set die_x1 [microns [[$block getDieArea] xMax]]
set die_y1 [microns [[$block getDieArea] yMax]]
set east_x0 [expr {ceil($macro_x1 + $macro_halo_x)}]
set east_x1 [expr {floor($die_x1 - 20)}]
set north_pins [port_names fetch_*]
set east_pins [port_names flash_*]
set south_pins [port_names {clk_core clk_cfg rst_core_n rst_cfg_n scan_* cfg_* key_* alarm}]
if {[llength $north_pins] + [llength $east_pins] + [llength $south_pins] != [llength [get_ports *]]} {
    utl::error FLW 22 "some ports have no edge"
}
set_io_pin_constraint -region top:$east_x0-$east_x1 -pin_names $north_pins
set_io_pin_constraint -region right:20-[expr {floor($die_y1 - 20)}] -pin_names $east_pins
set_io_pin_constraint -region bottom:$east_x0-$east_x1 -pin_names $south_pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20 -min_distance 2
