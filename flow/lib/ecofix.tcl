source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/report.tcl
source flow/lib/gds.tcl
source flow/lib/route_guards.tcl
set ecofix_margin 0.05   ;# ns of setup slack on the extraction; a block's ecofix.tcl may set it
if {[file exists $block_dir/ecofix.tcl]} { source $block_dir/ecofix.tcl }
read_corner_stage eco
set ::clock_tree_built 1

# The SDC takes the port budgets' reference registers from the timing loaded when it is read,
# so it is read after the extraction, as the sign-off reads it. Read before the extraction,
# run ab08's stage read -0.090 ns on files where this order reads -0.084 ns.
read_spef -corner slow $build_dir/eco_slow.spef
read_spef -corner fast $build_dir/eco_fast.spef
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
proc ecofix_route {changed label} {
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
    utl::report "$label: nets routed again: [llength $nets]"
    dict for {layer adjustment} $route_layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
    global_route -end_incremental -allow_congestion
    set_thread_count $route_threads
    detailed_route -output_drc [stage_report ecofix_${label}_drc.rpt] -droute_end_iter $route_end_iterations -verbose 1
    # Antenna repair as in the route stage: in run ab11 the sizing's route left one net into
    # A_MEN of line way 3 over the ratio, and the stage's antenna guard stopped it.
    set round 0
    while {[check_antennas] && $round < $antenna_route_rounds} {
        step ecofix_${label}_antenna_round_$round
        hold_routed_cells
        repair_antennas_in_fences $antenna_cell -ratio_margin $antenna_ratio_margin -allow_congestion
        detailed_placement
        release_routed_cells
        detailed_route -output_drc [stage_report ecofix_${label}_drc.rpt] -droute_end_iter $route_end_iterations -verbose 1
        incr round
    }
    set_thread_count 4
    check_nets_wired $nets $label
    filler_placement $fill_cells
    global_connect
    # extract_parasitics drops the router's patches from the database in memory (run ab08's
    # first try: 9,384 min-area and notch markers at the sign-off), so the layout is written
    # and extracted in a session of its own, and this one reads the result.
    write_db $build_dir/ecofix_$label.odb
    set ::env(ECOFIX_DB) $build_dir/ecofix_$label.odb
    set ::env(ECOFIX_SPEF) $build_dir/ecofix_$label
    exec openroad -no_init -threads 4 -exit flow/lib/ecofix_extract.tcl > $build_dir/logs/ecofix_${label}_extract.log 2>@1
    foreach corner {slow fast} { read_spef -corner $corner $build_dir/ecofix_${label}_$corner.spef }
    read_constraints func
}

step ecofix_input
ecofix_report "input"
set changes 0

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
utl::report "ECO fix cells changed: $changes"

# DATABASE, NETLIST AND TIMING
step reports
check_placement -verbose
write_db $build_dir/ecofix.odb
write_def $build_dir/ecofix.def
write_verilog -remove_cells $fill_cells $build_dir/ecofix.v
extract_corners $build_dir/ecofix
read_constraints func
report_timing_summary ecofix_timing
report_corner_timing ecofix_corners
report_clock_latencies ecofix_latency
report_densities ecofix_density
check_no_antennas [stage_report ecofix_antennas.rpt] ecofix
save_layout_image ecofix
stream_gds ecofix
