source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/report.tcl
source flow/lib/gds.tcl
source flow/lib/route_guards.tcl

# AREA RECOVERY ON THE ROUTED DATABASE
# The repair of the flow and of the ECO round buffered and sized on global routes, and many of
# its cells now sit on paths with slack on the extraction. This stage takes repair buffers
# out and sizes cells down on the timing ECO's routed database, and routes again only the
# nets that it changes. Each change is timed at once, on the extraction for the nets it leaves
# alone and a placement estimate with the fitted wire values for the nets it merges, and is
# kept only where every guard below holds; otherwise it is undone.
#
# - setup slack at the slow corner of every path through the changed nets stays at or above
#   recover_setup_margin, and the worst slack of the design does not fall
# - hold slack of those paths stays at or above min(value before, hold_margin), and the
#   worst hold slack at the fast corner at or above min(value before, 0), as in the timing ECO
# - slew on the changed nets within repair_max_slew, load within the driver's Liberty
#   max_capacitance, both less recover_electrical_margin percent; fanout within the
#   Liberty's default_max_fanout, and a merged net spans at most max_wire_length
#
# Two phases, buffer removal and then sizing, each followed by legalization of the changed
# cells alone, global and detailed routing of the changed nets, and an extraction in an
# OpenROAD session of its own. A block's recover.tcl may set the margins.
#
# The router draws a merged net with detours that the placement estimate does not see. On
# ab08's layout after a first removal pass, the extraction read the wire capacitance of
# nets longer than 50 um 5% above the estimate at the median and 25 to 28% above it at the
# 90th percentile, and a path kept at 0.10 ns on the estimate ended at -0.007 ns. The
# estimate of the changed nets therefore takes the fitted wire values times
# recover_estimate_scale. The setup margin keeps the timing ECO's 0.05 ns floor on top of
# the rest of the estimate's error.
#
# Sizing down is off by default (recover_size_down 0). On ab08's layout it sized 3,284 cells
# down while keeping 0.022 ns of setup slack on the estimate, but once their nets were routed
# again the extraction read -0.210 ns, and the sign-off -0.148 ns with 17 SRAM input slews
# over their limit (run record ab08r). Removal alone, with every buffer
# ahead of an SRAM pin kept, passed the sign-off's slack and electrical checks on that layout.
set recover_size_down 0
set recover_setup_margin 0.10   ;# ns of setup slack on the extraction and estimate
set recover_estimate_scale 1.3
set recover_electrical_margin 30   ;# percent below the slew and load limits
set recover_buffer_prefixes {wire rebuffer split max_length max_cap load_slew fanout hold}
# Ports, the clock tree, tie cells, diodes, the channel feeds and the SRAM select trees are
# the floorplan's or the tree's, and keep their size.
set recover_kept_prefixes {input output channel_feed select_tree sram_ clk clock_ gate_drive scan_input ANTENNA}
if {[file exists $block_dir/recover.tcl]} { source $block_dir/recover.tcl }

read_corner_stage ecofix
set ::clock_tree_built 1
# the SDC after the extraction, as in the timing ECO
read_spef -corner slow $build_dir/ecofix_slow.spef
read_spef -corner fast $build_dir/ecofix_fast.spef
read_constraints func
set_signoff_estimate
set_dont_use $repair_dont_use
suppress_message RSZ 26

# The wire values of the placement estimate, as set_signoff_estimate sets them, scaled.
foreach corner {slow fast} {
    set scale [expr {[dict get $corner_cap_scale $corner] * $recover_estimate_scale}]
    set total_ohms 0.0
    set total_cap 0.0
    dict for {layer values} $layer_rc {
        lassign $values ohms cap
        set total_ohms [expr {$total_ohms + $ohms * $recover_estimate_scale}]
        set total_cap [expr {$total_cap + $cap * $scale}]
    }
    set count [dict size $layer_rc]
    set_wire_rc -corner $corner -signal -resistance [expr {$total_ohms / $count}] -capacitance [expr {$total_cap / $count}]
}

set block [ord::get_db_block]

# TIMING, AREA AND POWER
proc recover_worst {} { sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max] }
proc recover_tns {} { sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] }
proc recover_hold {} { sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min] }

proc recover_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

# Total power at the slow corner with OpenSTA's default activity (0.1 at the inputs, clocks
# from their periods); the sign-off's power check uses the workload's activity instead.
proc recover_power {} {
    return [lindex [sta::design_power [sta::find_scene slow]] 3]
}

proc recover_report {label} {
    set figures [list [recover_worst] [recover_tns] [recover_hold] [recover_area] \
        [dict get [floorplan_densities] utilization] [recover_power]]
    lassign $figures wns tns hold area utilization power
    utl::report [format "%s: wns %.3f ns, tns %.3f ns, fast hold wns %.3f ns, cell area %.0f um2, utilization %.2f%%, power %.2f mW" \
        $label $wns $tns $hold $area [expr {100 * $utilization}] [expr {1000 * $power}]]
    return $figures
}

# LIMITS
# Liberty max_capacitance of each cell's outputs (the smallest where a cell has two) and
# the default fanout limit, from the slow library.
proc recover_liberty_limits {} {
    set in [open [lindex [liberty_files slow] 0]]
    set caps [dict create]
    set fanout 0
    set cell ""
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} continue
        if {[regexp {^\s*default_max_fanout\s*:\s*([0-9.]+)} $line -> fanout]} continue
        if {$cell ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> cap]} {
            if {![dict exists $caps $cell] || $cap < [dict get $caps $cell]} { dict set caps $cell $cap }
        }
    }
    close $in
    return [list $caps $fanout]
}

lassign [recover_liberty_limits] recover_max_caps recover_max_fanout
set recover_slew_limit [expr {$repair_max_slew * (1 - $recover_electrical_margin / 100.0)}]
set recover_cap_factor [expr {1 - $recover_electrical_margin / 100.0}]
utl::report [format "limits: setup margin %.3f ns, slew %.3f ns, %.0f%% of max_capacitance, fanout %d, wire %.0f um" \
    $recover_setup_margin $recover_slew_limit [expr {100 * $recover_cap_factor}] $recover_max_fanout $max_wire_length]

proc recover_prefix {name} {
    regexp {^([A-Za-z_]+?)_?[0-9]*$} $name -> prefix
    return [expr {[info exists prefix] ? $prefix : ""}]
}

proc recover_kept {name} {
    global recover_kept_prefixes
    foreach prefix $recover_kept_prefixes {
        if {[string match $prefix* $name]} { return 1 }
    }
    return 0
}

proc recover_is_clock_net {net} {
    set db_net [sta::sta_to_db_net $net]
    return [expr {[$db_net getSigType] eq "CLOCK" || [clock_net $db_net]}]
}

proc recover_driver {net} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1 || [llength [get_ports -quiet -of_objects $net]]} { return "" }
    return [lindex $drivers 0]
}

proc recover_loads {net} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {![string match *antenna* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend loads $pin }
    }
    return $loads
}

# Slew at every pin and load at the driver of a net, against the limits.
proc recover_electrical_ok {net} {
    global recover_slew_limit recover_cap_factor recover_max_caps recover_max_fanout
    set driver [recover_driver $net]
    if {$driver eq ""} { return 0 }
    if {[llength [recover_loads $net]] > $recover_max_fanout} { return 0 }
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin slew_max] > $recover_slew_limit} { return 0 }
    }
    set master [get_property [get_cells -of_objects $driver] ref_name]
    if {![dict exists $recover_max_caps $master]} { return 0 }
    set scene [sta::find_scene slow]
    set load [expr {[sta::Net_pin_capacitance $net $scene max] + [sta::Net_wire_capacitance $net $scene max]}]
    return [expr {$load <= $recover_cap_factor * [dict get $recover_max_caps $master] * 1e-12}]
}

proc recover_pin_location {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] located x y
    if {!$located} {
        set box [[$iterm getInst] getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
    }
    return [list $x $y]
}

proc recover_span {pins} {
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [recover_pin_location $pin] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
}

# Slack guards at the pins whose paths a change can reach, with the floors taken before it.
proc recover_slacks {pins} {
    set slacks {}
    foreach pin $pins { lappend slacks [list $pin [get_property $pin slack_max] [get_property $pin slack_min]] }
    return $slacks
}

proc recover_timing_ok {slacks} {
    global recover_setup_margin recover_worst_floor recover_hold_floor hold_margin
    foreach entry $slacks {
        lassign $entry pin setup hold
        if {[get_property $pin slack_max] < min($setup, $recover_setup_margin)} { return 0 }
        if {[get_property $pin slack_min] < min($hold, $hold_margin)} { return 0 }
    }
    return [expr {[recover_worst] >= $recover_worst_floor && [recover_hold] >= $recover_hold_floor}]
}

# A buffer in front of SRAM pins stays: their Liberty slew limit is 0.6 ns, and in a first
# removal pass on ab08's layout five SRAM inputs read 0.61 to 0.67 ns once routed.
# Buffers are taken out in an ODB journal so that a change that fails its guards can be
# undone. The undo brings the buffer's output net back without its wire and both nets
# without parasitics, so those are estimated again and the net is routed again with the
# changed ones.
proc recover_remove {name} {
    global recover_setup_margin recover_max_fanout max_wire_length
    set block [ord::get_db_block]
    set cell [get_cells $name]
    set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
    set in_net [get_nets -quiet -of_objects $input]
    set out_net [get_nets -quiet -of_objects $output]
    if {$in_net eq "" || $out_net eq ""} { return 0 }
    if {[recover_is_clock_net $in_net] || [recover_is_clock_net $out_net]} { return 0 }
    set driver [recover_driver $in_net]
    if {$driver eq "" || [recover_driver $out_net] eq ""} { return 0 }
    if {[get_property $output slack_max] < $recover_setup_margin || [get_property $driver slack_max] < $recover_setup_margin} { return 0 }
    set loads [concat [lsearch -all -inline -not -exact [recover_loads $in_net] $input] [recover_loads $out_net]]
    if {[llength $loads] > $recover_max_fanout} { return 0 }
    foreach pin $loads {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { return 0 }
    }
    if {[recover_span [concat [list $driver] $loads]] > $max_wire_length} { return 0 }

    set slacks [recover_slacks [list $driver]]
    set driver_name [get_full_name $driver]
    set names [list [get_full_name $in_net] [get_full_name $out_net]]
    odb::dbDatabase_beginEco $block
    remove_buffers $name
    set kept [expr {[get_cells -quiet $name] eq ""}]
    if {$kept} {
        set kept [expr {[recover_timing_ok $slacks] && [recover_electrical_ok [get_nets -of_objects [get_pins $driver_name]]]}]
    }
    if {$kept} {
        odb::dbDatabase_endEco $block
        return 1
    }
    odb::dbDatabase_undoEco $block
    foreach net_name $names {
        set net [get_nets -quiet $net_name]
        if {$net ne ""} { est::estimate_parasitic_net $net }
    }
    return 0
}

# Smaller drives of a cell's function, smallest first: sg13g2_FUNCTION_N.
proc recover_smaller_masters {master} {
    global repair_dont_use
    if {![regexp {^(sg13g2_.+)_([0-9]+)$} $master -> family size]} { return {} }
    set found {}
    foreach cell [get_lib_cells -quiet */${family}_*] {
        set name [get_name $cell]
        if {[regexp "^${family}_(\[0-9\]+)\$" $name -> other] && $other < $size && $name ni $repair_dont_use && $name ni $found} {
            lappend found $name
        }
    }
    return [lsort -dictionary $found]
}

# A smaller cell loads its input nets less, so their drivers speed up and their hold slack
# is guarded as well. Drivers of SRAM pins keep their size, as their buffers stay.
proc recover_size {name} {
    global recover_setup_margin
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set pins $outputs
    set nets {}
    foreach pin [get_pins -of_objects $cell] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [recover_is_clock_net $net]} { return "" }
        if {[get_property $pin direction] eq "output"} {
            if {[get_property $pin slack_max] < $recover_setup_margin || [recover_driver $net] eq ""} { return "" }
            foreach load [recover_loads $net] {
                if {[[[[sta::sta_to_db_pin $load] getInst] getMaster] isBlock]} { return "" }
            }
            lappend nets $net
        } else {
            set driver [recover_driver $net]
            if {$driver ne ""} { lappend pins $driver }
        }
    }
    set slacks [recover_slacks $pins]
    foreach candidate [recover_smaller_masters $master] {
        replace_cell $cell $candidate
        set kept [recover_timing_ok $slacks]
        foreach net $nets {
            if {$kept && ![recover_electrical_ok $net]} { set kept 0 }
        }
        if {$kept} { return $candidate }
    }
    replace_cell $cell $master
    return ""
}

proc recover_master_area {name} {
    set master [[ord::get_db] findMaster $name]
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# NETS TO ROUTE AGAIN
# The pins of every signal net at the start of a phase. A net whose pins differ afterwards,
# a net of a changed cell and a net without wires are routed again.
proc recover_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

proc recover_snapshot {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [recover_net_pins $net]
    }
    return $pins
}

proc recover_changed_nets {snapshot changed} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        set pin_count [expr {[$net getITermCount] + [$net getBTermCount]}]
        if {$pin_count < 2} continue
        if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne [recover_net_pins $net] || [$net getWire] eq "NULL"} {
            lappend nets $net
        }
    }
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || $net in $nets} continue
            lappend nets $net
        }
    }
    return $nets
}

# Legalization of the changed cells alone, and routing of the changed nets. On a routed
# database global_route routes only the nets without wires, so their wires are taken up
# first. Merged nets need new guides, but global_route sees none of the wires it keeps
# and draws the guides through full gcells: routed on such guides, the nets of 3,284 cells
# sized down on ab08's layout took detours that left -0.210 ns of setup slack where the
# sizing had kept 0.022 ns. A sized cell keeps its nets, so they are routed again in their
# old guides (old_guides 1). The incremental mode of the global router is not used: it
# rejects a buffer removal whose merged net has detailed wires (GRT-0703).
proc recover_route {changed nets label {old_guides 0}} {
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
    set names {}
    foreach net $nets {
        lappend names [$net getName]
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    utl::report "$label: nets routed again: [llength $nets]"
    if {!$old_guides} {
        dict for {layer adjustment} $route_layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
        global_route -allow_congestion
    }
    set_thread_count $route_threads
    detailed_route -output_drc [stage_report recover_${label}_drc.rpt] -droute_end_iter $route_end_iterations -verbose 1

    # Merged nets are longer than either piece, so a few may need diodes. Cells that the
    # diodes push aside lose their wires and are routed again, as in the ECO round.
    set round 0
    while {[check_antennas] && $round < $antenna_route_rounds} {
        step recover_${label}_antenna_round_$round
        hold_routed_cells
        repair_antennas_in_fences $antenna_cell -ratio_margin $antenna_ratio_margin -allow_congestion
        detailed_placement
        release_routed_cells
        detailed_route -output_drc [stage_report recover_${label}_drc.rpt] -droute_end_iter $route_end_iterations -verbose 1
        incr round
    }
    set_thread_count 4
    set routed {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL"} { lappend routed $net }
    }
    check_nets_wired $routed $label
    filler_placement $fill_cells
    global_connect

    # extract_parasitics drops the router's patches from the database in memory, so the
    # layout is written and extracted in a session of its own, and this one reads the result.
    write_db $build_dir/recover_$label.odb
    set ::env(ECOFIX_DB) $build_dir/recover_$label.odb
    set ::env(ECOFIX_SPEF) $build_dir/recover_$label
    exec openroad -no_init -threads 4 -exit flow/lib/ecofix_extract.tcl > $build_dir/logs/recover_${label}_extract.log 2>@1
    foreach corner {slow fast} { read_spef -corner $corner $build_dir/recover_${label}_$corner.spef }
    read_constraints func
}

# Guards and floors are read with the scan enable and mode free, so that the shift paths,
# which the func constraints hold constant, keep their hold slack too. The func case
# analysis is put back by hand afterwards: the constraints are not read again, since the
# port budgets refer to the register nearest the clock's mean arrival, which the changes
# can move.
proc recover_free_scan {} {
    global recover_worst_floor recover_hold_floor recover_setup_margin
    unset_case_analysis [get_ports {scan_en scan_mode}]
    set recover_worst_floor [expr {min([recover_worst], $recover_setup_margin)}]
    set recover_hold_floor [expr {min([recover_hold], 0.0)}]
}

proc recover_log {file lines} {
    set out [open [stage_report $file] w]
    puts $out [join $lines \n]
    close $out
}

step recover_input
set before [recover_report "input"]
set changes [list]

# BUFFER REMOVAL
# Largest buffers first. Placement estimates replace the extraction only on the nets that a
# removal touches.
step recover_remove
est::set_parasitics_src placement
recover_free_scan
set candidates {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[recover_prefix $name] ni $recover_buffer_prefixes || [$inst isDoNotTouch]} continue
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} continue
    lappend candidates [list $name [recover_master_area $master]]
}
set candidates [lsort -real -decreasing -index 1 [lsort -index 0 $candidates]]
utl::report "buffers tried: [llength $candidates]"
set snapshot [recover_snapshot]
set removed {}
set removed_area 0.0
foreach candidate $candidates {
    lassign $candidate name area
    set master [get_property [get_cells $name] ref_name]
    if {[recover_remove $name]} {
        lappend removed "$name $master"
        set removed_area [expr {$removed_area + $area}]
    }
}
utl::report [format "buffers removed: %d, %.0f um2" [llength $removed] $removed_area]
recover_log recover_removed.rpt $removed
set_case_analysis 0 [get_ports {scan_en scan_mode}]
if {[llength $removed]} {
    recover_route {} [recover_changed_nets $snapshot {}] remove
    recover_report "after removal"
}

# SIZING DOWN
# Largest saving first. Sizing keeps the nets, so their extraction stays in use.
step recover_size
set sized {}
if {$recover_size_down} {
    recover_free_scan
    set candidates {}
    foreach cell [get_cells *] {
        set inst [sta::sta_to_db_inst $cell]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[recover_kept [$inst getName]] || [string match sg13g2_tie* [$master getName]]} continue
        set smaller [recover_smaller_masters [$master getName]]
        if {![llength $smaller]} continue
        set saving [expr {[recover_master_area [$master getName]] - [recover_master_area [lindex $smaller 0]]}]
        lappend candidates [list [get_full_name $cell] $saving $inst]
    }
    set candidates [lsort -real -decreasing -index 1 [lsort -index 0 $candidates]]
    utl::report "cells tried for a smaller size: [llength $candidates]"
    set snapshot [recover_snapshot]
    set sized_insts {}
    set sized_area 0.0
    foreach candidate $candidates {
        lassign $candidate name saving inst
        set master [get_property [get_cells $name] ref_name]
        set smaller [recover_size $name]
        if {$smaller eq ""} continue
        lappend sized "$name $master $smaller"
        lappend sized_insts $inst
        set sized_area [expr {$sized_area + [recover_master_area $master] - [recover_master_area $smaller]}]
    }
    utl::report [format "cells sized down: %d, %.0f um2" [llength $sized] $sized_area]
    recover_log recover_sized.rpt $sized
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    if {[llength $sized]} {
        recover_route $sized_insts [recover_changed_nets $snapshot $sized_insts] size 1
    }
}
set after [recover_report "output"]

lassign $before wns0 tns0 hold0 area0 util0 power0
lassign $after wns1 tns1 hold1 area1 util1 power1
utl::report [format "area recovery: %d buffers removed, %d cells sized down, %.0f um2 (%.0f to %.0f um2), utilization %.2f%% to %.2f%%" \
    [llength $removed] [llength $sized] [expr {$area0 - $area1}] $area0 $area1 [expr {100 * $util0}] [expr {100 * $util1}]]
utl::report [format "area recovery: wns %.3f to %.3f ns, tns %.3f to %.3f ns, fast hold wns %.3f to %.3f ns, power %.2f to %.2f mW" \
    $wns0 $wns1 $tns0 $tns1 $hold0 $hold1 [expr {1000 * $power0}] [expr {1000 * $power1}]]

# DATABASE, NETLIST AND TIMING
step reports
check_placement -verbose
write_db $build_dir/recover.odb
write_def $build_dir/recover.def
write_verilog -remove_cells $fill_cells $build_dir/recover.v
extract_corners $build_dir/recover
read_constraints func
report_timing_summary recover_timing
report_corner_timing recover_corners
report_clock_latencies recover_latency
report_densities recover_density
check_no_antennas [stage_report recover_antennas.rpt] recover
save_layout_image recover
stream_gds recover
