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
