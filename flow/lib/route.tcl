source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/report.tcl
# RESTART
# With ROUTE_RESTART=detailed the stage starts again from the detailed routes that the last
# run kept ahead of its antenna rounds.
set restart [expr {[info exists ::env(ROUTE_RESTART)] ? $::env(ROUTE_RESTART) : ""}]
if {$restart ni {"" detailed}} { utl::error FLW 51 "unknown ROUTE_RESTART $restart" }
read_corner_stage [expr {$restart eq "detailed" ? "route_detailed" : "cts"}]
set ::clock_tree_built 1
read_constraints func
set_parasitic_estimate
set_dont_use $repair_dont_use
set_thread_count $route_threads

# TRIAL ROUTING
# A trial (make route ROUTE_TRIAL=1) accepts any overflow at global routing and cuts detailed
# routing short, so that the later stages can be run while the floorplan is still open. Its
# layout is not clean.
set end_iterations $route_end_iterations
set antenna_rounds $antenna_route_rounds
if {$route_trial} {
    set end_iterations $route_trial_iterations
    set antenna_rounds 1
}

if {$restart eq ""} {
    # GLOBAL ROUTING
    # The channels' buses meet the east region at the column's east end. With adjustments of
    # 0.65 on Metal2 and 0.5 on Metal3 a trial left 1,481 gcells of overflow there, and more
    # iterations of the router made it worse. With the lighter adjustments below it left 27
    # after ten iterations. A few dozen are left to the detailed router, more stop the stage.
    step global_route
    file delete [stage_report route_congestion.rpt] [stage_report route_congestion_repaired.rpt]
    dict for {layer adjustment} $route_layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
    global_route -congestion_report_file [stage_report route_congestion.rpt] -verbose \
        -allow_congestion -congestion_iterations $route_congestion_iterations
    check_overflow [stage_report route_congestion.rpt]
    estimate_parasitics -global_routing
    report_corner_timing route_global_timing

    # REPAIR ON GLOBAL ROUTES
    # The routed wires are longer than the placement estimate, mostly on the channel buses, so
    # slew, setup and hold are repaired once more before the wires are drawn. A trial leaves this
    # out, since its detours are not the final wires. Buffers added here join the fences but feed
    # no second channel, because an insertion during incremental routing leaves its parasitics
    # inconsistent (EST-0104).
    if {$route_repair && !$route_trial} {
        step repair_global_route
        repair_electrical -global_routing 0
        read_constraints func
        if {$route_repair_setup} { repair_timing -setup -setup_margin $setup_margin -repair_tns 100 }
        unset_case_analysis [get_ports scan_en]
        unset_case_analysis [get_ports scan_mode]
        repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
        read_constraints func
        global_route -start_incremental
        adopt_fenced_cells 0
        detailed_placement
        global_route -end_incremental -congestion_report_file [stage_report route_congestion_repaired.rpt] \
            -allow_congestion -congestion_iterations $route_congestion_iterations
        check_overflow [stage_report route_congestion_repaired.rpt]
        estimate_parasitics -global_routing
        report_corner_timing route_repaired_timing
    }

    # ANTENNAS
    # Diodes found on the global routes are placed before detailed routing. On a trial the
    # incremental reroute behind each round cannot settle the overflow, so its diodes wait for
    # the detailed wires.
    if {!$route_trial} {
        step antennas
        repair_antennas_in_fences $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin -allow_congestion
        detailed_placement
        check_placement -verbose
    }

    # DETAILED ROUTING
    # The globally routed database is kept, so that detailed routing can be run again alone.
    write_db $build_dir/route_global.odb
    step detailed_route
    detailed_route \
        -output_drc [stage_report route_drc.rpt] \
        -droute_end_iter $end_iterations \
        -verbose 1

    write_db $build_dir/route_detailed.odb
}

# ANTENNAS AFTER ROUTING
# Diodes are added round by round, and the routed cells that they move lose their wires
# (hold_routed_cells and release_routed_cells, in the common procedures, which the ECO round
# shares).
set round 0
while {[check_antennas] && $round < $antenna_rounds} {
    step antenna_round_$round
    hold_routed_cells
    repair_antennas_in_fences $antenna_cell -ratio_margin $antenna_ratio_margin -allow_congestion
    detailed_placement
    release_routed_cells
    check_placement -verbose
    detailed_route \
        -output_drc [stage_report route_drc.rpt] \
        -droute_end_iter $end_iterations \
        -verbose 1
    incr round
}

# CHECKS AND REPORTS
step reports
write_stage route
check_antennas -report_file [stage_report route_antennas.rpt]
set drc_file [open [stage_report route_drc.rpt]]
set drc_markers [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
set out [open [stage_report route_summary.rpt] w]
puts $out "router_drc_markers $drc_markers"
puts $out "antenna_violations [check_antennas]"
close $out
utl::report "router DRC markers: $drc_markers"
estimate_parasitics -global_routing
report_timing_summary route_timing
report_corner_timing route_corners
