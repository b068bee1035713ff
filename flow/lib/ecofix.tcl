source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/report.tcl
source flow/lib/gds.tcl
source flow/lib/route_guards.tcl
set ecofix_margin 0.05   ;# ns of setup slack on the extraction; a block's ecofix.tcl may set it
set ecofix_clock_slew [expr {0.9 * $clock_plan_slew}]   ;# ns, slow corner, every clock tree pin
set ecofix_sram_slew_margin 10   ;# percent below the SRAM inputs' Liberty max_transition
set ecofix_clock_advance 1   ;# launch registers of failing paths may take their clock a tree level earlier
if {[file exists $block_dir/ecofix.tcl]} { source $block_dir/ecofix.tcl }
# The stage reads the ECO round's layout and writes ecofix, or with ECOFIX_STAGE set to
# "recover reclose" reads the area recovery's layout and writes reclose: the area
# recovery's route changes the coupling of nets beside those it routes again, which its
# guard does not time (run ab14: +0.025 ns before the recovery, -0.041 ns after it).
set ecofix_in eco
set ecofix_out ecofix
if {[info exists ::env(ECOFIX_STAGE)]} { lassign $::env(ECOFIX_STAGE) ecofix_in ecofix_out }
read_corner_stage $ecofix_in
set ::clock_tree_built 1

# The SDC takes the port budgets' reference registers from the timing loaded when it is read,
# so it is read after the extraction, as the sign-off reads it. Read before the extraction,
# run ab08's stage read -0.090 ns on files where this order reads -0.084 ns.
read_spef -corner slow $build_dir/${ecofix_in}_slow.spef
read_spef -corner fast $build_dir/${ecofix_in}_fast.spef
read_constraints func
set_signoff_estimate
set_dont_use $repair_dont_use

# TIMING ECO ON THE ROUTED DATABASE
# The ECO round routes every signal net again, and its repair works on global routes, so a
# few paths can still miss on the extraction afterwards. This stage fixes them on the ECO
# round's routed database and routes again only the nets of the cells that it changes; every
# other wire stays as the round drew it. Two moves, each on the cells of the paths whose setup
# slack on the extraction (as the sign-off extracts) is under ecofix_margin:
#
# 1. A cell that a channel fence adopted although every pin on its nets lies east of the
#    macro column leaves the fence for the median of those pins. The ECO round's
#    legalization puts each new cell west of the column's edge into the nearest fence
#    (adopt_fenced_cells); in run ab07e a wire buffer of the round's repair, whose driver
#    and three loads all stand east of the column, was legalized in C3 at x = 409 um, 385 um
#    west of them, on the worst path (-0.090 ns on the flow's extraction).
# 2. Each cell on those paths is tried one size up at a time (same function, larger drive),
#    and kept where the worst setup slack or the TNS at the slow corner improves while the
#    fast corner's hold slack stays at least min(its value before, 0).
#
# Ahead of them, three electrical moves and a clock move, routed together:
#
# 3. A dummy load of the tree builder (a buffer or inverter on a clock net whose output
#    drives nothing) that stands east of the column while its net's other pins lie in a
#    channel moves into that channel, at the median of those pins. The tree stage's fence
#    rule counts a buffer's output net alone, and a dummy load has none, so in run ab13 the
#    tree stage legalized 20 of them at the column's edge, up to 780 um from their nets'
#    registers (tree slew 0.191 ns at one, and two clock nets across the column).
# 4. A tree buffer whose loads read more than ecofix_clock_slew of slew at the slow corner is
#    sized up to the smallest drive that brings them under it, where the worst setup slack
#    falls by no more than 0.005 ns and hold stays as in move 2. The tree stage's leaf rule
#    kept sg13g2_buf_4 on leaves that read up to 0.179 ns once routed in run ab13.
# 5. A driver of an SRAM input whose slew reads over the macro's Liberty max_transition less
#    ecofix_sram_slew_margin percent is sized up the same way (run ab13: A_WEN of line way 2
#    at 0.621 ns against 0.595 ns after the area recovery).
# 6. With ecofix_clock_advance, the launch register of a path under the margin takes its
#    clock from the input net of its leaf buffer, one tree level earlier, where the setup
#    slack of every path into the register and the fast corner's hold slack of every path
#    out of it both keep their margins after the gain (useful skew). In run ab13 the four
#    failing endpoints all started at slot 0's region flag, whose leaf buffer and wire took
#    0.18 ns, while paths into the flag had 5.46 ns of setup slack and paths out of it
#    0.22 ns of hold slack at the fast corner. The move runs again after the sizing below,
#    on its extraction.
#
# Each move is followed by legalization that moves only the changed cells, an incremental
# global route and detailed route of their nets, and a new extraction, so the next move and
# the stage's report read routed wires. A stage that finds nothing to change writes the
# ECO round's layout again. A block's ecofix.tcl may set ecofix_margin.

set block [ord::get_db_block]
set column_x1 0
foreach inst [macro_instances] { set column_x1 [expr {max($column_x1, [[$inst getBBox] xMax])}] }

proc ecofix_worst {} { sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max] }
proc ecofix_tns {} { sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] }
proc ecofix_hold {} { sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min] }

proc ecofix_report {label} {
    utl::report [format "%s: wns %.3f ns, tns %.3f ns, fast hold wns %.3f ns" $label [ecofix_worst] [ecofix_tns] [ecofix_hold]]
}

# The database instance of a timing-graph cell name (the database keeps brackets escaped).
proc ecofix_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { utl::error FLW 70 "path cell $name not found in the database" }
    return $inst
}

# Cells on the paths whose setup slack at the slow corner is under the margin, each as its
# database instance and its timing-graph instance.
proc ecofix_path_cells {margin} {
    set names {}
    set cells {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set name [get_full_name [get_cells -of_objects $pin]]
            if {$name in $names} continue
            lappend names $name
            lappend cells [list [ecofix_inst $name] [get_cells -of_objects $pin]]
        }
    }
    set found {}
    foreach cell $cells {
        if {![[[lindex $cell 0] getMaster] isBlock]} { lappend found $cell }
    }
    return $found
}

proc ecofix_pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ecofix_median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Move 1: fenced cells whose nets lie east of the column, each with the median of those pins.
proc ecofix_unfence_targets {cells column_x1} {
    set targets {}
    foreach cell $cells {
        set inst [lindex $cell 0]
        if {[$inst getGroup] eq "NULL"} continue
        set xs {}
        set ys {}
        set east 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[llength [$net getBTerms]]} { set east 0 }
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                lassign [ecofix_pin_center $other] x y
                if {$x < $column_x1} { set east 0 }
                lappend xs $x
                lappend ys $y
            }
        }
        if {$east && [llength $xs]} { lappend targets [list $inst [ecofix_median $xs] [ecofix_median $ys]] }
    }
    return $targets
}

proc ecofix_unfence {targets} {
    set moved {}
    foreach target $targets {
        lassign $target inst x y
        set group [$inst getGroup]
        lassign [$inst getLocation] x0 y0
        $group removeInst $inst
        $inst setLocation $x $y
        lappend moved $inst
        utl::report [format "unfenced %s (%s) from %s at %.1f %.1f to %.1f %.1f" [$inst getName] \
            [[$inst getMaster] getName] [$group getName] [microns $x0] [microns $y0] [microns $x] [microns $y]]
    }
    return $moved
}

# Larger drives of a cell's function, smallest first: sg13g2_FUNCTION_N.
proc ecofix_larger_masters {master} {
    global repair_dont_use
    if {![regexp {^(sg13g2_.+)_([0-9]+)$} $master -> family size]} { return {} }
    set found {}
    foreach cell [get_lib_cells -quiet */${family}_*] {
        set name [get_name $cell]
        if {[regexp "^${family}_(\[0-9\]+)\$" $name -> other] && $other > $size && $name ni $repair_dont_use && $name ni $found} {
            lappend found $name
        }
    }
    return [lsort -dictionary $found]
}

# Move 2: greedy sizing. Returns the resized cells.
proc ecofix_size {cells} {
    set hold_floor [expr {min([ecofix_hold], 0.0)}]
    set sized {}
    foreach cell $cells {
        lassign $cell inst sta_inst
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
        }
        if {$clock} continue
        set best ""
        set best_wns [ecofix_worst]
        set best_tns [ecofix_tns]
        foreach candidate [ecofix_larger_masters $master] {
            replace_cell $sta_inst $candidate
            set wns [ecofix_worst]
            set tns [ecofix_tns]
            if {[ecofix_hold] >= $hold_floor
                && ($wns > $best_wns + 0.0005 || ($wns >= $best_wns - 0.0001 && $tns > $best_tns + 0.0005))} {
                set best $candidate
                set best_wns $wns
                set best_tns $tns
            }
        }
        if {$best eq ""} {
            replace_cell $sta_inst $master
            continue
        }
        replace_cell $sta_inst $best
        lappend sized $inst
        utl::report [format "sized %s %s to %s: wns %.3f ns, tns %.3f ns" $name $master $best $best_wns $best_tns]
    }
    return $sized
}

# Legalization of the changed cells alone, and routing of their nets. The incremental global
# routing was started ahead of the changes, so that it follows them.
proc ecofix_route {changed label {extra_nets {}}} {
    global fill_cells route_layer_adjustments route_end_iterations route_threads build_dir
    global antenna_cell antenna_ratio_margin antenna_route_rounds
    set block [ord::get_db_block]
    remove_fillers
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || $inst in $changed} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    set nets {}
    foreach inst $changed {
        lassign [$inst getLocation] x y
        utl::report [format "%s at %.1f %.1f" [$inst getName] [microns $x] [microns $y]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || $net in $nets} continue
            lappend nets $net
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    foreach net $extra_nets {
        if {$net in $nets} continue
        lappend nets $net
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    utl::report "$label: nets routed again: [llength $nets]"
    dict for {layer adjustment} $route_layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
    global_route -end_incremental -allow_congestion
    set_thread_count $route_threads
    detailed_route -output_drc [stage_report ${::ecofix_out}_${label}_drc.rpt] -droute_end_iter $route_end_iterations -verbose 1
    # Antenna repair as in the route stage: in run ab11 the sizing's route left one net into
    # A_MEN of line way 3 over the ratio, and the stage's antenna guard stopped it.
    set round 0
    while {[check_antennas] && $round < $antenna_route_rounds} {
        step ecofix_${label}_antenna_round_$round
        hold_routed_cells
        repair_antennas_in_fences $antenna_cell -ratio_margin $antenna_ratio_margin -allow_congestion
        detailed_placement
        release_routed_cells
        detailed_route -output_drc [stage_report ${::ecofix_out}_${label}_drc.rpt] -droute_end_iter $route_end_iterations -verbose 1
        incr round
    }
    set_thread_count 4
    check_nets_wired $nets $label
    filler_placement $fill_cells
    global_connect
    # extract_parasitics drops the router's patches from the database in memory (run ab08's
    # first try: 9,384 min-area and notch markers at the sign-off), so the layout is written
    # and extracted in a session of its own, and this one reads the result.
    write_db $build_dir/${::ecofix_out}_$label.odb
    set ::env(ECOFIX_DB) $build_dir/${::ecofix_out}_$label.odb
    set ::env(ECOFIX_SPEF) $build_dir/${::ecofix_out}_$label
    exec openroad -no_init -threads 4 -exit flow/lib/ecofix_extract.tcl > $build_dir/logs/${::ecofix_out}_${label}_extract.log 2>@1
    foreach corner {slow fast} { read_spef -corner $corner $build_dir/${::ecofix_out}_${label}_$corner.spef }
    read_constraints func
}


# TIMING-GRAPH PINS
proc ecofix_pin {iterm} {
    return [get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

proc ecofix_is_clock_pin {iterm} {
    return [expr {[llength [get_property [ecofix_pin $iterm] clocks]] > 0}]
}

proc ecofix_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc ecofix_worst_load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set worst [expr {max($worst, [get_property [ecofix_pin $iterm] slew_max])}]
    }
    return $worst
}

# Move 3: dummy loads east of the column on a channel's clock net. Returns the moved cells.
proc ecofix_clock_loads {column_x1} {
    set block [ord::get_db_block]
    set boxes {}
    foreach region [channel_regions] {
        set group [lindex [$region getGroups] 0]
        foreach box [$region getBoundaries] { lappend boxes [list $box $group] }
    }
    set moved {}
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] || [$inst getGroup] ne "NULL"} continue
        set input ""
        set output_used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
            if {[$iterm isOutputSignal]} { set output_used 1 } elseif {[$iterm isInputSignal]} { set input $iterm }
        }
        if {$output_used || $input eq "" || ![ecofix_is_clock_pin $input]} continue
        lassign [ecofix_pin_center $input] x y
        if {$x < $column_x1} continue
        set xs {}
        set ys {}
        set channels {}
        foreach other [[$input getNet] getITerms] {
            if {[$other getInst] eq $inst} continue
            lassign [ecofix_pin_center $other] ox oy
            set channel [pin_channel [list $ox $oy] $boxes $column_x1]
            if {$channel eq "east"} continue
            lappend xs $ox
            lappend ys $oy
            if {$channel ni $channels} { lappend channels $channel }
        }
        if {[llength $channels] != 1} continue
        set group [[ord::get_db_block] findGroup [lindex $channels 0]]
        if {$group eq "NULL"} { utl::error FLW 73 "no fence group [lindex $channels 0]" }
        lassign [$inst getLocation] x0 y0
        $inst setLocation [ecofix_median $xs] [ecofix_median $ys]
        $group addInst $inst
        lappend moved $inst
        utl::report [format "dummy load %s (%s) from %.1f %.1f into %s at %.1f %.1f" [$inst getName] \
            [[$inst getMaster] getName] [microns $x0] [microns $y0] [$group getName] \
            [microns [ecofix_median $xs]] [microns [ecofix_median $ys]]]
    }
    return $moved
}

# Sizes a driver up to the smallest drive whose loads read at most limit of slew, where the
# worst setup slack falls by no more than 0.005 ns and hold stays as in move 2. Returns 1
# where the cell was sized.
proc ecofix_size_for_slew {inst limit loads_of} {
    set sta_inst [get_cells [string map {\\ ""} [$inst getName]]]
    set master [[$inst getMaster] getName]
    set hold_floor [expr {min([ecofix_hold], 0.0)}]
    set wns_floor [expr {[ecofix_worst] - 0.005}]
    set before [$loads_of $inst]
    foreach candidate [ecofix_larger_masters $master] {
        replace_cell $sta_inst $candidate
        set slew [$loads_of $inst]
        if {$slew <= $limit && [ecofix_hold] >= $hold_floor && [ecofix_worst] >= $wns_floor} {
            utl::report [format "sized %s %s to %s for slew: %.3f to %.3f ns (limit %.3f ns)" \
                [$inst getName] $master $candidate $before $slew $limit]
            return 1
        }
    }
    replace_cell $sta_inst $master
    utl::report [format "slew of %s (%s) at %.3f ns against %.3f ns: no larger drive holds the guards" \
        [$inst getName] $master $before $limit]
    return 0
}

proc ecofix_tree_slew {inst} { return [ecofix_worst_load_slew [[$inst findITerm X] getNet]] }

# Move 4: tree buffers driving loads over ecofix_clock_slew. Nets whose dummy load moved are
# left to the route, since their wire shrinks.
proc ecofix_clock_slew {skipped_nets} {
    global ecofix_clock_slew
    set sized {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [$output getNet] in $skipped_nets} continue
        if {![ecofix_is_clock_pin $output]} continue
        if {[ecofix_tree_slew $inst] <= $ecofix_clock_slew} continue
        if {[ecofix_size_for_slew $inst $ecofix_clock_slew ecofix_tree_slew]} { lappend sized $inst }
    }
    return $sized
}

# The smallest Liberty max_transition of each SRAM's slow view.
proc ecofix_sram_limits {} {
    global sram_masters
    set limits [dict create]
    foreach file [liberty_files slow] {
        foreach master $sram_masters {
            if {![string match *${master}_* [file tail $file]]} continue
            set in [open $file]
            set values [regexp -all -inline {max_transition\s*:\s*"?([0-9.]+)"?\s*;} [read $in]]
            close $in
            set found {}
            foreach {match value} $values { lappend found $value }
            if {![llength $found]} { utl::error FLW 74 "$file: no max_transition" }
            dict set limits $master [tcl::mathfunc::min {*}$found]
        }
    }
    return $limits
}

proc ecofix_sram_load_slew {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal] || ![[[$load getInst] getMaster] isBlock]} continue
            set worst [expr {max($worst, [get_property [ecofix_pin $load] slew_max])}]
        }
    }
    return $worst
}

# Move 5: drivers of SRAM inputs over the Liberty limit less the margin.
proc ecofix_sram_slew {} {
    global ecofix_sram_slew_margin
    set limits [ecofix_sram_limits]
    set drivers {}
    set limit_of [dict create]
    foreach macro [macro_instances] {
        set master [[$macro getMaster] getName]
        if {![dict exists $limits $master]} continue
        set limit [expr {[dict get $limits $master] * (1 - $ecofix_sram_slew_margin / 100.0)}]
        foreach iterm [$macro getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
            if {[ecofix_is_clock_pin $iterm]} continue
            if {[get_property [ecofix_pin $iterm] slew_max] <= $limit} continue
            set driver [ecofix_driver [$iterm getNet]]
            if {$driver eq ""} continue
            set inst [$driver getInst]
            if {$inst ni $drivers} { lappend drivers $inst }
            set known [expr {[dict exists $limit_of [$inst getName]] ? [dict get $limit_of [$inst getName]] : $limit}]
            dict set limit_of [$inst getName] [expr {min($known, $limit)}]
        }
    }
    set sized {}
    foreach inst $drivers {
        if {[ecofix_size_for_slew $inst [dict get $limit_of [$inst getName]] ecofix_sram_load_slew]} { lappend sized $inst }
    }
    return $sized
}

# Move 6: the launch registers of the paths under the margin take their clock one tree level
# earlier. Returns the nets whose pins changed.
proc ecofix_advance {margin} {
    global hold_margin
    set block [ord::get_db_block]
    set nets {}
    # The launch registers are named first: a connection change frees the timing graph's
    # paths, and a path end read after it stops OpenROAD (run ab14's first try, signal 6).
    set names {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
        set start [get_property $path_end startpoint]
        if {[get_property $start is_port]} continue
        set name [get_full_name [get_cells -of_objects $start]]
        if {$name ni $names} { lappend names $name }
    }
    foreach name $names {
        set inst [ecofix_inst $name]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        set leaf_net [$clock_pin getNet]
        set leaf [ecofix_driver $leaf_net]
        if {$leaf eq "" || ![string match sg13g2_buf_* [[[$leaf getInst] getMaster] getName]]} continue
        set leaf_input [[$leaf getInst] findITerm A]
        set parent_net [$leaf_input getNet]
        if {$parent_net eq "NULL"} continue
        set parent [ecofix_driver $parent_net]
        if {$parent eq "" || ![string match sg13g2_buf_* [[[$parent getInst] getMaster] getName]]} continue
        set sta_clock [ecofix_pin $clock_pin]
        set sta_input [ecofix_pin $leaf_input]
        set gain_slow [expr {[get_property $sta_clock arrival_max_rise] - [get_property $sta_input arrival_max_rise]}]
        set gain_fast [expr {[get_property $sta_clock arrival_min_rise] - [get_property $sta_input arrival_min_rise]}]
        set setup_in 1e30
        set hold_out 1e30
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial] || $iterm eq $clock_pin} continue
            set pin [ecofix_pin $iterm]
            if {[$iterm isInputSignal]} {
                set setup_in [expr {min($setup_in, [get_property $pin slack_max])}]
            } elseif {[$iterm isOutputSignal]} {
                set hold_out [expr {min($hold_out, [get_property $pin slack_min])}]
            }
        }
        set ok [expr {$gain_slow > 0 && $setup_in - $gain_slow >= $margin && $hold_out - $gain_fast >= $hold_margin}]
        utl::report [format "clock advance of %s from %s to %s: gain %.3f ns slow, %.3f ns fast; setup in %.3f ns, hold out %.3f ns: %s" \
            $name [$leaf_net getName] [$parent_net getName] $gain_slow $gain_fast $setup_in $hold_out [expr {$ok ? "taken" : "refused"}]]
        if {!$ok} continue
        $clock_pin disconnect
        $clock_pin connect $parent_net
        foreach net [list $leaf_net $parent_net] {
            if {$net ni $nets} { lappend nets $net }
        }
    }
    return $nets
}

step ecofix_input
ecofix_report "input"
set changes 0

step ecofix_electrical
global_route -start_incremental
set moved_loads [ecofix_clock_loads $column_x1]
set moved_load_nets {}
foreach inst $moved_loads {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend moved_load_nets [$iterm getNet] }
    }
}
set clock_sized [ecofix_clock_slew $moved_load_nets]
set sram_sized [ecofix_sram_slew]
set advanced_nets {}
if {$ecofix_clock_advance && [ecofix_worst] < $ecofix_margin} { set advanced_nets [ecofix_advance $ecofix_margin] }
utl::report "dummy loads moved: [llength $moved_loads], tree buffers sized for slew: [llength $clock_sized], SRAM drivers sized for slew: [llength $sram_sized], clock nets changed by clock advance: [llength $advanced_nets]"
set electrical [concat $moved_loads $clock_sized $sram_sized]
if {[llength $electrical] || [llength $advanced_nets]} {
    ecofix_route $electrical electrical [concat $moved_load_nets $advanced_nets]
    incr changes [expr {[llength $electrical] + [llength $advanced_nets]}]
    ecofix_report "after the electrical and clock moves"
} else {
    global_route -end_incremental -allow_congestion
}

step ecofix_unfence
set targets [ecofix_unfence_targets [ecofix_path_cells $ecofix_margin] $column_x1]
utl::report "cells taken out of the fences: [llength $targets]"
if {[llength $targets]} {
    global_route -start_incremental
    set moved [ecofix_unfence $targets]
    ecofix_route $moved unfence
    incr changes [llength $moved]
    ecofix_report "after unfencing"
}

step ecofix_size
if {[ecofix_worst] < $ecofix_margin} {
    global_route -start_incremental
    set sized [ecofix_size [ecofix_path_cells $ecofix_margin]]
    utl::report "cells sized up: [llength $sized]"
    if {[llength $sized]} {
        ecofix_route $sized size
        incr changes [llength $sized]
        ecofix_report "after sizing"
    }
}

# Move 6 once more, on the extraction after the sizing: in run ab14's first try the sizing's
# route left u_aes.state[54] at -0.011 ns from u_sequencer.target, a launch register that
# the first round, before the electrical moves' route, had not found under the margin.
step ecofix_advance
if {$ecofix_clock_advance && [ecofix_worst] < $ecofix_margin} {
    global_route -start_incremental
    set advanced_nets [ecofix_advance $ecofix_margin]
    utl::report "clock nets changed by the second clock advance: [llength $advanced_nets]"
    if {[llength $advanced_nets]} {
        ecofix_route {} advance $advanced_nets
        incr changes [llength $advanced_nets]
        ecofix_report "after the second clock advance"
    } else {
        global_route -end_incremental -allow_congestion
    }
}
utl::report "ECO fix cells changed: $changes"

# DATABASE, NETLIST AND TIMING
step reports
check_placement -verbose
write_db $build_dir/$ecofix_out.odb
write_def $build_dir/$ecofix_out.def
write_verilog -remove_cells $fill_cells $build_dir/$ecofix_out.v
extract_corners $build_dir/$ecofix_out
read_constraints func
report_timing_summary ${ecofix_out}_timing
report_corner_timing ${ecofix_out}_corners
report_clock_latencies ${ecofix_out}_latency
report_densities ${ecofix_out}_density
check_no_antennas [stage_report ${ecofix_out}_antennas.rpt] $ecofix_out
save_layout_image $ecofix_out
stream_gds $ecofix_out
