# ECO ROUND
# One incremental round on the routed database: the given edits and a timing repair, then
# legalization that moves only new or resized cells, and routing of the nets that changed.
# The outline, pins and grid are left as they are, so a round fits the frozen base.
proc eco_round {edits} {
    global build_dir eco_setup_margin eco_hold_margin hold_buffer_percent fill_cells
    global antenna_cell antenna_ratio_margin antenna_route_rounds route_end_iterations
    set block [ord::get_db_block]
    foreach corner {slow fast} { read_spef -corner $corner $build_dir/final.spef }
    remove_fillers
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
    }
    global_route -start_incremental

    # EDITS AND REPAIR
    # Scan shift paths need hold repair too, so the scan enable and mode are left free for it.
    uplevel #0 $edits
    repair_electrical "" 0
    read_constraints func
    repair_timing -setup -setup_margin $eco_setup_margin
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports scan_mode]
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
    read_constraints func

    # LEGALIZATION
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getMaster]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    adopt_fenced_cells 0
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }

    # CHANGED NETS
    # The router keeps the wires of a net whose pins did not move, so every net on a new,
    # resized or moved cell loses its wires first.
    set changed [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
        }
    }
    dict for {name net} $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    utl::report "ECO nets rerouted: [dict size $changed]"

    # ROUTING
    global_route -end_incremental -allow_congestion
    set round 0
    while {1} {
        detailed_route \
            -output_drc [stage_report eco_drc.rpt] \
            -droute_end_iter $route_end_iterations \
            -verbose 1
        if {![check_antennas] || $round >= $antenna_route_rounds} break
        repair_antennas_in_fences $antenna_cell -ratio_margin $antenna_ratio_margin -allow_congestion
        incr round
    }
    filler_placement $fill_cells
    global_connect
    check_supplies
}
