# SLOW AND FAST CORNERS
# Setup is repaired at the slow corner and hold at the fast one, so the stages after
# placement load both libraries before the database.
proc read_corner_stage {name} {
    global build_dir
    define_corners slow fast
    foreach corner {slow fast} {
        foreach file [liberty_files $corner] { read_liberty -corner $corner $file }
    }
    read_db $build_dir/$name.odb
}

proc report_corner_timing {name} {
    set file [stage_report $name.rpt]
    set out [open $file w]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
        set hold_wns [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
        puts $out [format "%s wns %.3f tns %.3f hold_wns %.3f hold_tns %.3f" $corner $wns $tns $hold_wns $hold_tns]
        utl::report [format "%s: wns %.3f ns, tns %.2f ns, hold wns %.3f ns, hold tns %.2f ns" $corner $wns $tns $hold_wns $hold_tns]
    }
    close $out
    foreach corner {slow fast} {
        report_checks -scenes $corner -path_delay max -group_path_count 5 -digits 3 >> $file
        report_checks -scenes $corner -path_delay min -group_path_count 5 -digits 3 >> $file
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# CLOCK LATENCIES
# The SRAM clock pins are listed beside the registers' spread, since the read path and the
# macros' input hold depend on where the macros sit in the tree.
proc report_clock_latencies {name} {
    set out [open [stage_report $name.rpt] w]
    foreach corner {slow fast} {
        utl::redirectStringBegin
        report_clock_latency -scenes $corner -include_internal_latency -digits 3
        foreach inst [macro_instances] {
            utl::report "[$inst getName]/A_CLK"
            report_arrival -scene $corner -digits 3 [get_pins -of_objects [get_cells [$inst getName]] -filter "name == A_CLK"]
        }
        puts $out "$corner\n[utl::redirectStringEnd]"
    }
    close $out
}

# SIGN-OFF PARASITICS
# The sign-off extracts with the same reference rules, but gives each cut the resistance
# below, ten times the technology LEF's and the platform's, and scales the capacitance by
# 1.12 at the slow corner and 0.88 at the fast one (the headers of its SPEF files). In run
# r09 the flow's nominal extraction read the worst setup path 0.39 ns better than the
# sign-off's. These procedures extract, and estimate, as the sign-off reads.
set signoff_cut_ohms [dict create Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2]
set corner_cap_scale [dict create slow 1.12 typical 1.0 fast 0.88]

# Writes BASE.spef (nominal capacitance) and BASE_CORNER.spef for each corner, and reads
# the latter if asked. The cut resistances are put back afterwards, so that the database
# keeps its own.
proc extract_corners {base {corners {slow fast}} {read 1}} {
    global platform signoff_cut_ohms corner_cap_scale
    set tech [ord::get_db_tech]
    set held [dict create]
    dict for {name ohms} $signoff_cut_ohms {
        set layer [$tech findLayer $name]
        dict set held $name [$layer getResistance]
        $layer setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $base.spef
    dict for {name ohms} $held { [$tech findLayer $name] setResistance $ohms }
    foreach corner $corners {
        scale_spef_capacitance $base.spef ${base}_$corner.spef [dict get $corner_cap_scale $corner]
        if {$read} { read_spef -corner $corner ${base}_$corner.spef }
    }
}

# The capacitance unit in the header carries the scale, as in the sign-off's files.
proc scale_spef_capacitance {from to scale} {
    set in [open $from]
    set out [open $to w]
    set found 0
    while {[gets $in line] >= 0} {
        if {!$found && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
            set line [format "*C_UNIT %g %s" [expr {$value * $scale}] $unit]
            set found 1
        }
        puts $out $line
        if {$found} break
    }
    fcopy $in $out
    close $in
    close $out
    if {!$found} { utl::error FLW 60 "$from has no *C_UNIT line" }
}

# The global-route estimate with the same cut resistances and capacitance scale, per
# corner, on the per-layer values fitted to an extracted layout (layer_rc in setup.tcl).
proc set_signoff_estimate {} {
    global layer_rc signoff_cut_ohms corner_cap_scale
    foreach corner {slow fast} {
        set scale [dict get $corner_cap_scale $corner]
        set total_ohms 0.0
        set total_cap 0.0
        dict for {layer values} $layer_rc {
            lassign $values ohms cap
            set_layer_rc -corner $corner -layer $layer -resistance $ohms -capacitance [expr {$cap * $scale}]
            set total_ohms [expr {$total_ohms + $ohms}]
            set total_cap [expr {$total_cap + $cap * $scale}]
        }
        set count [dict size $layer_rc]
        set_wire_rc -corner $corner -signal -resistance [expr {$total_ohms / $count}] -capacitance [expr {$total_cap / $count}]
        set_wire_rc -corner $corner -clock -resistance [expr {$total_ohms / $count}] -capacitance [expr {$total_cap / $count}]
        dict for {name ohms} $signoff_cut_ohms {
            if {$name eq "Cont"} continue
            set_layer_rc -corner $corner -via $name -resistance [expr {$ohms / 1000.0}]
        }
    }
}
