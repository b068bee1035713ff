# ECO ROUND
# One round on the routed database: the failing paths read on parasitics extracted as the
# sign-off extracts them, the given edits and a repair on global routes, then legalization
# that moves only new or resized cells, and a new routing of every signal net. The outline, pins and grid are left as
# they are, so a round fits the frozen base.
#
# Routing: rounds that rerouted only the changed nets (r08: 786 nets, r09: 1,320) stopped
# converging in detailed routing with 9 to 150 violations left, most of them Metal4 shorts
# beside wires that were kept. Every signal wire is therefore drawn again from a fresh global
# routing with the route stage's settings and antenna rounds, which in the route stage ends
# with no violation.
# WIRE BUFFERS ON FAILING PATHS
# repair_design buffers a long net along its route at the time, and a driver that moved later
# keeps the chain: in r09 the worst path ran from a way merge at x = 805 um through nine wire
# buffers out to x = 359 um in channel C2 and back to the HRDATA register at x = 906 um.
# repair_timing can also leave a string of rebuffer cells on a path (ab01: 40 in a row on a
# region 1 tag burst address). The long-wire and rebuffer cells on the failing paths are
# taken out, and the repair buffers the nets again from where their pins are now. Fanout
# buffers are kept.
set eco_removed_buffers {wire rebuffer}   ;# name prefixes of the repair buffers drawn again

proc remove_wire_buffers {max_paths} {
    global eco_removed_buffers
    set pattern "^([join $eco_removed_buffers |])\[0-9\]+$"
    set names {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $max_paths -endpoint_path_count 1 -slack_max 0.0] {
        foreach point [get_property $path_end points] {
            set inst [get_cells -of_objects [get_property $point pin]]
            set name [get_full_name $inst]
            if {[regexp $pattern $name] && [string match sg13g2_buf_* [get_property $inst ref_name]] && $name ni $names} {
                lappend names $name
            }
        }
    }
    utl::report "[join $eco_removed_buffers {, }] cells removed from failing paths: [llength $names]"
    if {[llength $names]} { remove_buffers {*}$names }
}

# REBUFFER CHAINS
# repair_timing on global routes can string buffers in series at one spot: in ab02 the worst
# path ran through 19 rebuffer cells within 30 um (2.4 ns at the slow corner), all inserted by
# the round's own repair. A rebuffer cell on a failing path whose input comes from another
# rebuffer cell alone adds delay and isolates nothing, so it is taken out, and a second
# repair without buffering sizes the path again.
proc remove_rebuffer_chains {max_paths} {
    set names {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $max_paths -endpoint_path_count 1 -slack_max 0.0] {
        set previous ""
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set inst [get_cells -of_objects $pin]
            set name [get_full_name $inst]
            if {$name eq $previous} continue
            if {[regexp {^rebuffer[0-9]+$} $name] && [regexp {^rebuffer[0-9]+$} $previous]
                && [string match sg13g2_buf_* [get_property $inst ref_name]] && $name ni $names
                && [llength [get_pins -of_objects [get_nets -of_objects $pin]]] == 2} {
                lappend names $name
            }
            set previous $name
        }
    }
    utl::report "chained rebuffer cells removed from failing paths: [llength $names]"
    if {[llength $names]} { remove_buffers {*}$names }
}

# CLOCK DRIVERS
# The round routes the clock nets again too. In r11 a register-tree net that reaches a leaf
# buffer across the macro column, with a register of its own near the driver, came out longer
# than in the route stage, and that register's clock pin read 172 ps of slew at the typical
# corner against 150. A clock buffer whose register or SRAM clock pins read more than
# max_slew at the slow corner on the extraction is sized up once (on r11's extraction,
# buf_16 in place of buf_8 took that pin from 0.307 to 0.149 ns and its subtree 95 ps
# earlier). The sizing comes ahead of the new global routing, because the estimate on
# global routes stops (EST-0104) once a cell has been replaced after it.
set eco_clock_slew_max 0.20   ;# slow corner, about 110 ps at typical
set eco_clock_slew_all_pins 0  ;# 1: every input pin on the net counts, tree buffers and delay cells too

proc size_up_clock_drivers {max_slew} {
    global eco_clock_slew_all_pins
    set sized {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_buf_8"} continue
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getInst] getMaster] eq "NULL"} continue
            if {!$eco_clock_slew_all_pins && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            if {[string match *antenna* [[[$iterm getInst] getMaster] getName]]} continue
            set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set pin [get_pins -quiet $name]
            if {$pin eq ""} { utl::error FLW 62 "clock sink $name not found in the timing graph" }
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst > $max_slew} {
            set inst [$driver getInst]
            lappend sized [format "%s %.3f" [$inst getName] $worst]
            replace_cell [$inst getName] sg13g2_buf_16
        }
    }
    utl::report "clock buffers sized up: [llength $sized] ([join $sized {, }])"
}

# MACRO CROSSINGS
# The SRAM views leave Metal2 and Metal4 tracks open between their obstruction strips, so the
# global router can take a net straight across a macro, where the detailed router finds no
# legal path past the macro's supply pins and the Metal5 straps. On r09's tree a route stage
# with more repair buffers took a net from C2 across line way 3 so, and it kept 11 to 14
# shorts after 64 iterations and again after a reroute of the net. The ECO's global routing
# gets no capacity on those layers over the macros, two gcells in from their edges so that
# the pins keep theirs.
proc close_macro_crossings {} {
    set inset [expr {2 * 7.2}]
    foreach inst [macro_instances] {
        set box [$inst getBBox]
        set area [list [expr {[microns [$box xMin]] + $inset}] [expr {[microns [$box yMin]] + $inset}] \
            [expr {[microns [$box xMax]] - $inset}] [expr {[microns [$box yMax]] - $inset}]]
        foreach layer {Metal2 Metal4} {
            set_global_routing_region_adjustment $area -layer $layer -adjustment 1.0
        }
    }
}

proc design_cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

proc eco_round {edits} {
    global build_dir eco_recover_area eco_setup_margin eco_hold_margin hold_buffer_percent fill_cells
    global antenna_cell antenna_ratio_margin antenna_iterations antenna_route_rounds route_end_iterations
    global route_layer_adjustments route_congestion_iterations eco_wire_buffer_paths eco_clock_slew_max
    set block [ord::get_db_block]
    step eco_extraction
    extract_corners $build_dir/eco_input
    set_signoff_estimate
    report_corner_timing eco_input_corners
    remove_fillers
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
    }

    # EDITS AND REPAIR
    # The failing paths are read on the extraction. Once their buffers are out, a merged net
    # keeps the extracted parasitics of one of its old pieces and a new net has none, so a
    # repair on the extraction sees short wires: on r09 it read +0.078 ns, and the routed
    # round -4.178 ns. The repair therefore works on a fresh global route with the fitted
    # wire values, after every signal wire is taken up (the global router takes a net with
    # wires for routed and leaves its pins without a route). Scan shift paths need hold repair
    # too, so the scan enable and mode are left free for it.
    step eco_repair
    uplevel #0 $edits
    size_up_clock_drivers $eco_clock_slew_max
    remove_wire_buffers $eco_wire_buffer_paths
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr rerouted }
    }
    utl::report "ECO nets rerouted: $rerouted"
    dict for {layer adjustment} $route_layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
    close_macro_crossings
    global_route -allow_congestion -congestion_iterations $route_congestion_iterations
    estimate_parasitics -global_routing
    report_corner_timing eco_global_corners
    repair_electrical -global_routing 0
    read_constraints func
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
    remove_rebuffer_chains $eco_wire_buffer_paths
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffering

    # AREA RECOVERY
    # Where eco_recover_area is set (percent of the paths with slack), cells on paths that
    # kept slack beyond the round's setup margin are sized down and buffers that they no
    # longer need are taken out, after the setup repair and ahead of the electrical and hold
    # repairs, which follow every change.
    if {$eco_recover_area > 0} {
        set area_before [design_cell_area]
        repair_timing -recover_power $eco_recover_area -setup_margin $eco_setup_margin
        utl::report [format "area recovery: cell area %.0f to %.0f um2" $area_before [design_cell_area]]
    }

    # SLEW AFTER THE TIMING REPAIR
    # In ab02 the round left a fanout buffer of the smallest size on a fill-data net that runs
    # across C4 to both tag ways, whose SRAM inputs then read 1.16 ns of slew against 0.595.
    # Setup repair sizes drivers down and takes buffers out, so the electrical repair runs
    # again after it.
    repair_electrical "" 0
    read_constraints func
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports scan_mode]
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
    read_constraints func
    report_corner_timing eco_repaired_corners

    # LEGALIZATION
    global_route -start_incremental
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
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]} {
            incr changed
        }
    }
    utl::report "ECO cells new, resized or moved: $changed"

    # ROUTING
    step eco_global_route
    file delete [stage_report eco_congestion.rpt]
    global_route -end_incremental -congestion_report_file [stage_report eco_congestion.rpt] \
        -allow_congestion -congestion_iterations $route_congestion_iterations
    check_overflow [stage_report eco_congestion.rpt]
    repair_antennas_in_fences $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin -allow_congestion
    detailed_placement
    check_placement -verbose
    step eco_detailed_route
    detailed_route \
        -output_drc [stage_report eco_drc.rpt] \
        -droute_end_iter $route_end_iterations \
        -verbose 1
    set round 0
    while {[check_antennas] && $round < $antenna_route_rounds} {
        step eco_antenna_round_$round
        hold_routed_cells
        repair_antennas_in_fences $antenna_cell -ratio_margin $antenna_ratio_margin -allow_congestion
        detailed_placement
        release_routed_cells
        check_placement -verbose
        detailed_route \
            -output_drc [stage_report eco_drc.rpt] \
            -droute_end_iter $route_end_iterations \
            -verbose 1
        incr round
    }
    check_antennas -report_file [stage_report eco_antennas.rpt]
    set drc_file [open [stage_report eco_drc.rpt]]
    set markers [regexp -all -line {^violation type} [read $drc_file]]
    close $drc_file
    utl::report "ECO router DRC markers: $markers"
    filler_placement $fill_cells
    global_connect
    check_supplies
}
